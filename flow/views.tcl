# Roach-PLOC hand-off layout views

set_thread_count $::env(THREADS)
set final $::env(RESULTS_DIR)/final
set views $::env(RESULTS_DIR)/views
set work $::env(RESULTS_DIR)/views_work
file mkdir $views $work

# Copy the GDS and the netlist
file copy -force $final/roach_ploc.gds $views/roach_ploc.gds
file copy -force $final/roach_ploc.v $views/roach_ploc.v

# Read the final database
read_db $final/roach_ploc.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Find the monitor keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "No hard placement blockage for the monitor keep-out"
}

# Sort the routing obstructions into the monitor's openings
# The keep-out is blocked on M1 to M5, the access corridor on M7 from the north edge and the landing on M6. The
# top routes to the monitor through exactly these, so the abstract leaves them open and covers the rest.
set openings [dict create]
set found [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer in {M1 M2 M3 M4 M5} && $rect eq $keepout} {
    set name keep-out
  } elseif {$layer eq "M7" && [$box yMax] == [$die yMax]} {
    set name corridor
  } elseif {$layer eq "M6"} {
    set name landing
  } else {
    error "Routing obstruction on $layer at $rect is neither keep-out, corridor nor landing"
  }
  dict lappend openings $layer $rect
  dict incr found $name
  puts [format "Opening %s on %s: %.3f %.3f %.3f %.3f um" $name $layer {*}[lmap edge $rect {ord::dbu_to_microns $edge}]]
}
foreach {name count} {keep-out 5 corridor 1 landing 1} {
  if {![dict exists $found $name] || [dict get $found $name] != $count} {
    error "Expected $count $name obstructions in the database"
  }
}

# Write the pins
# write_abstract_lef gives the pins as the top expects them. Its OBS section is replaced below.
write_abstract_lef $work/roach_ploc.pins.lef
set handle [open $work/roach_ploc.pins.lef]
set written [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $written]
set macro_end [string first "\nEND roach_ploc\n" $written]
if {$obs_start < 0 || $macro_end < $obs_start || [string first "\n  OBS\n" $written $obs_start+1] >= 0} {
  error "write_abstract_lef gave no single OBS section at the end of the macro"
}

# Find the top layer of the supply mesh
set top_level 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}

# Collect the supply shapes
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        dict lappend supply [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Collect the pin access areas
# A cover keeps the wide-metal spacing from every pin on its layer, so the top can reach the pin's face without
# a spacing error against the cover.
set access [dict create]
set own_access [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [$die dx] [expr {max([$box getDX], [$box getDY])}]]
      set area [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      dict lappend access [$layer getName] $area
      if {[$bterm getNet] ne "NULL"} {
        dict lappend own_access "[[$bterm getNet] getName] [$layer getName]" $area
      }
    }
  }
}

proc rect_set {rects} {
  set sets [odb::Polygon90Sets]
  foreach rect $rects {
    $sets push [odb::newSetFromRect {*}$rect]
  }
  return [odb::orSets $sets]
}

proc microns {dbu} {
  set text [format "%.3f" [ord::dbu_to_microns $dbu]]
  return [string trimright [string trimright $text 0] .]
}

# List a routed wire's patches as offsets from their points, in order
# The decoder's getRect takes output arguments that Tcl cannot pass, so the offsets are read from the wire's data,
# where each patch is opcode 14 followed by three operands.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      for {set operand 0} {$operand < 4} {incr operand} {
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
    }
  }
  return $offsets
}

# List a routed wire's shapes on the routing layers as {layer x1 y1 x2 y2}
# A segment gets half the wire's width on each side and its points' extensions at the ends.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set half 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last] == 3} {
        lassign $last x0 y0 extension0
        if {$y0 == $y && $x0 != $x} {
          set ends [expr {$x0 < $x ? [list [expr {$x0 - $extension0}] [expr {$x + $extension}]]
            : [list [expr {$x - $extension}] [expr {$x0 + $extension0}]]}]
          lappend shapes [list $layer [lindex $ends 0] [expr {$y - $half}] [lindex $ends 1] [expr {$y + $half}]]
        } elseif {$x0 == $x && $y0 != $y} {
          set ends [expr {$y0 < $y ? [list [expr {$y0 - $extension0}] [expr {$y + $extension}]]
            : [list [expr {$y - $extension}] [expr {$y0 + $extension0}]]}]
          lappend shapes [list $layer [expr {$x - $half}] [lindex $ends 0] [expr {$x + $half}] [lindex $ends 1]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [[$decoder getLayer] getName]
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      set last [list $x $y $half]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {![info exists patches]} {
        set patches [wire_patches $wire]
      }
      set patches [lassign $patches dx1 dy1 dx2 dy2]
      if {$dx2 eq ""} {
        error "[[$wire getNet] getName] has more patches than its wire data"
      }
      lassign $last x y
      lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# Find the block's own shapes inside another net's pin access area
# The router may end a wire of one net inside the access area of a neighbouring pin. The top cannot use that
# metal, so the cover takes the part of the shape that lies outside its own net's access areas. Such a cover
# lies at the layer's minimum spacing from the neighbouring pin at least, since the routed layout keeps it.
set access_sets [dict create]
set access_bounds [dict create]
dict for {name rects} $access {
  dict set access_sets $name [rect_set $rects]
  set bounds [lindex $rects 0]
  foreach rect $rects {
    set bounds [list [expr {min([lindex $bounds 0], [lindex $rect 0])}] [expr {min([lindex $bounds 1], [lindex $rect 1])}] \
      [expr {max([lindex $bounds 2], [lindex $rect 2])}] [expr {max([lindex $bounds 3], [lindex $rect 3])}]]
  }
  dict set access_bounds $name $bounds
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3]
    && [lindex $b 1] < [lindex $a 3]}
}
set foreign [dict create]
set foreign_count 0
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [wire_shapes $wire]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set rect [lrange $shape 1 4]
    if {![dict exists $access_bounds $layer] || ![overlaps $rect [dict get $access_bounds $layer]]} {
      continue
    }
    set inside [odb::andSet [odb::newSetFromRect {*}$rect] [dict get $access_sets $layer]]
    if {[dict exists $own_access "[$net getName] $layer"]} {
      set inside [odb::subtractSet $inside [rect_set [dict get $own_access "[$net getName] $layer"]]]
    }
    foreach piece [odb::getRectangles $inside] {
      dict lappend foreign $layer [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
      incr foreign_count
      puts [format "Covered %s's shape on %s in another pin's access area: %.3f %.3f %.3f %.3f um" [$net getName] \
        $layer {*}[lmap edge [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] {ord::dbu_to_microns $edge}]]
    }
  }
}
puts "Shapes of other nets in pin access areas: $foreign_count"

# Build each routing layer's cover
# Each layer is covered over the die except its openings and the pin access areas. Supply shapes that cross an
# opening stay covered.
set obs "\n  OBS\n"
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set total 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set cover [odb::newSetFromRect {*}$die_rect]
  if {[dict exists $openings $name]} {
    set opening [rect_set [dict get $openings $name]]
    set cover [odb::subtractSet $cover $opening]
    if {[dict exists $supply $name]} {
      set cover [odb::orSet $cover [odb::andSet $opening [rect_set [dict get $supply $name]]]]
    }
  }
  if {[dict exists $access $name]} {
    set cover [odb::subtractSet $cover [rect_set [dict get $access $name]]]
  }
  if {[dict exists $foreign $name]} {
    set cover [odb::orSet $cover [rect_set [dict get $foreign $name]]]
  }
  set rects [odb::getRectangles $cover]
  append obs "    LAYER $name ;\n"
  foreach rect $rects {
    append obs "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
  }
  puts "Cover on $name: [llength $rects] rectangles"
  incr total [llength $rects]
}
append obs "  END\n"

# Write the abstract
set handle [open $views/roach_ploc.lef w]
puts -nonewline $handle [string replace $written $obs_start $macro_end $obs]
close $handle
puts "Wrote $views/roach_ploc.lef: [file size $views/roach_ploc.lef] bytes, $total obstruction rectangles"
