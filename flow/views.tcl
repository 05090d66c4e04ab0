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
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [$die dx] [expr {max([$box getDX], [$box getDY])}]]
      dict lappend access [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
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
