# Roach-PLOC floorplan check

set passed 0
set failed 0

# Run one check and count its outcome
# The body returns a pass flag and a detail line. A body that stops with an error fails.
proc check {name body} {
  global passed failed
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "could not run: $outcome"]
  }
  lassign $outcome ok detail
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Convert units and test overlaps
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# List a routed wire's segments and vias as layer names with a box
# A via stands at the last point and lists both of its layers.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last] == 2} {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend shapes [list [list $layer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] \
          [expr {max($y1, $y2)}]]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 2} {
        lassign $last x y
        lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $x $y $x $y]
      }
    }
  }
  return $shapes
}

# Show at most five problems
proc summary {problems fine} {
  if {[llength $problems] == 0} {
    return $fine
  }
  set shown [join [lrange $problems 0 4] {; }]
  if {[llength $problems] > 5} {
    append shown "; [expr {[llength $problems] - 5}] more"
  }
  return $shown
}

# Read the database and the level's locked limits
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/roach_ploc.limits.toml"}]
if {[catch {
  read_db $::env(CHECK_DB)
  set handle [open $limits_file]
  set limits [read $handle]
  close $handle
  if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer]
      || ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    error "no routing layers in the limits"
  }
} message]} {
  puts "FAIL read: $message"
  puts "0 passed, 1 failed"
  exit 1
}
puts "Checking $::env(CHECK_DB)"

# Find the core and the die
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set tolerance 2

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Report the utilization
check utilization {
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double($core_width) * $core_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  list [expr {$cell_area > 0 && $macro_area > 0}] [format \
    "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), the 53%% target applies at the frozen outline" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

# Check the outline
# The die is the block's boundary at the top, so its area and aspect are held to the locked limits.
check outline {
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> area_max]
      || ![regexp {figure\s*=\s*"die_aspect_ratio"[^\[]*\nmin\s*=\s*([0-9.]+)\s*\nmax\s*=\s*([0-9.]+)} $limits -> \
        ratio_min ratio_max]} {
    error "no die limits in the limits file"
  }
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  set ratio [expr {$die_width / $die_height}]
  set problems {}
  if {$ratio < $ratio_min || $ratio > $ratio_max} {
    lappend problems [format "die aspect %.4f outside %s to %s" $ratio $ratio_min $ratio_max]
  }
  if {$die_area > $area_max} {
    lappend problems [format "die area %.1f um2 over %s" $die_area $area_max]
  }
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "die origin not at 0 0"
  }
  list [expr {[llength $problems] == 0}] [format "die %.3f x %.3f um, %.1f um2, %.4f:1 with the long side east-west, core %.3f x %.3f um; %s" \
    $die_width $die_height $die_area $ratio [microns $core_width] [microns $core_height] [summary $problems "within the limits"]]
}

# Check the keep-out
check keep-out {
  set size [dbu 24]
  set left [expr {[$die xMin] + round(0.4 * [$die dx]) - $size / 2}]
  set bottom [expr {([$die yMin] + [$die yMax]) / 2 - $size / 2}]
  set right [expr {$left + $size}]
  set top [expr {$bottom + $size}]
  set problems {}
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([$box xMin] - $left) <= $tolerance && abs([$box yMin] - $bottom) <= $tolerance
        && abs([$box xMax] - $right) <= $tolerance && abs([$box yMax] - $top) <= $tolerance} {
      set hard 1
    }
  }
  if {!$hard} {
    lappend problems "no hard placement blockage of 24 x 24 um there"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([$box xMin] - $left) <= $tolerance && abs([$box yMin] - $bottom) <= $tolerance
        && abs([$box xMax] - $right) <= $tolerance && abs([$box yMax] - $top) <= $tolerance} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $blocked} {
      lappend problems "no routing blockage on $layer"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $left $bottom $right $top]} {
      lappend problems "instance [$inst getName] inside"
    }
  }
  set low_layers {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $left $bottom $right $top]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $low_layers} {
            lappend problems "[$net getName] special wire on $layer inside"
            break
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape layers x1 y1 x2 y2
      if {$x1 > $right || $x2 < $left || $y1 > $top || $y2 < $bottom} {
        continue
      }
      foreach layer $layers {
        if {$layer in $low_layers} {
          lappend problems "[$net getName] wire on $layer inside"
          break
        }
      }
    }
  }
  list [expr {[llength $problems] == 0}] [format "%.3f %.3f %.3f %.3f um, %s" [microns $left] [microns $bottom] \
    [microns $right] [microns $top] [summary $problems "blocked for cells and for wires on M1 to M5"]]
}

# Check the monitor corridor and its landing
# The corridor is the M7 routing blockage that reaches the die's north edge, the landing the M6 one at the
# keep-out's north edge. The corridor must hold 32 wires at twice the M7 pitch with a track of spacing each
# side, run down into the keep-out between two M7 strap pairs, and carry no wire of the block on M7; the
# landing must lie under it inside the keep-out, be at least four M6 tracks tall and carry no wire of the
# block on M6 or M7.
check monitor-corridor {
  set size [dbu 24]
  set keepout_left [expr {[$die xMin] + round(0.4 * [$die dx]) - $size / 2}]
  set keepout_right [expr {$keepout_left + $size}]
  set keepout_top [expr {([$die yMin] + [$die yMax]) / 2 + $size / 2}]
  set corridor ""
  set landing ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M7" && [$box yMax] == [$die yMax]} {
      set corridor $box
    } elseif {$layer eq "M6"} {
      set landing $box
    }
  }
  if {$corridor eq "" || $landing eq ""} {
    error "no M7 corridor blockage at the north edge or no M6 landing blockage"
  }
  set left [$corridor xMin]
  set right [$corridor xMax]
  set bottom [$corridor yMin]
  set problems {}
  if {$right - $left < [dbu [expr {34 * 0.128}]]} {
    lappend problems [format "corridor %.3f um wide, under 34 tracks of 0.128 um" [microns [expr {$right - $left}]]]
  }
  if {$left < $keepout_left || $right > $keepout_right || $bottom >= $keepout_top} {
    lappend problems "corridor does not reach down into the keep-out"
  }
  if {[$landing xMin] < $left || [$landing xMax] > $right || [$landing yMax] != $keepout_top
      || [$landing yMin] < $bottom || [$landing getDY] < [dbu [expr {4 * 0.064}]]} {
    lappend problems "landing not under the corridor at the keep-out's north edge, or under four M6 tracks"
  }
  set landing_box [list [$landing xMin] [$landing yMin] [$landing xMax] [$landing yMax]]
  set corridor_box [list $left $bottom $right [$die yMax]]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {($layer eq "M7" && [overlaps $box {*}$corridor_box]) || ($layer eq "M6" && [overlaps $box {*}$landing_box])} {
          lappend problems "[$net getName] supply strap on $layer inside"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape layers x1 y1 x2 y2
      foreach layer $layers {
        if {$layer eq "M7" && $x2 > $left && $x1 < $right && $y2 > $bottom} {
          lappend problems "[$net getName] wire on M7 in the corridor"
          break
        }
        if {$layer eq "M6" && $x2 > [lindex $landing_box 0] && $x1 < [lindex $landing_box 2]
            && $y2 > [lindex $landing_box 1] && $y1 < [lindex $landing_box 3]} {
          lappend problems "[$net getName] wire on M6 in the landing"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7" && [overlaps $box {*}$corridor_box]} {
          lappend problems "pin [$bterm getName] on M7 in the corridor"
        }
      }
    }
  }
  list [expr {[llength $problems] == 0}] [format "corridor on M7 %.3f %.3f %.3f %.3f um (%d tracks of 0.128 um), landing on M6 and M7 %.3f um tall; %s" \
    [microns $left] [microns $bottom] [microns $right] [microns [$die yMax]] [expr {($right - $left) / [dbu 0.128]}] \
    [microns [$landing getDY]] [summary $problems "free of the block's wires"]]
}

# Check the pin edges and layers
# A west or east pin stands behind a macro column when the column is flush with that edge of the core. Ring
# pins stand between the list A and node islands, and clock, reset and scan pins in the middle third.
check pins {
  set rules {
    leaf_* west {M4 M6}
    node_* east {M4 M6}
    ring_* north {M5 M7}
    core_clk south {M5 M7}
    core_rst_n south {M5 M7}
    scan_* south {M5 M7}
  }
  set inner_left [expr {$core_left + [dbu 51.44]}]
  set inner_right [expr {$core_right - [dbu 51.44]}]
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {pattern side layers} $rules {
      if {[string match $pattern $name]} {
        set rule [list $side $layers]
        break
      }
    }
    if {$rule eq ""} {
      lappend problems "$name has no edge"
      continue
    }
    lassign $rule side layers
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend problems "$name is not placed"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      }
      if {!$on_edge} {
        lappend problems "$name is not on the $side edge"
      }
      set allowed $layers
      if {$side in {west east}} {
        foreach macro $macros {
          set macro_box [$macro getBBox]
          if {(($side eq "west" && [$macro_box xMin] == $core_left) || ($side eq "east" && [$macro_box xMax] == $core_right))
              && $y >= [$macro_box yMin] && $y <= [$macro_box yMax]} {
            set allowed M6
          }
        }
      }
      if {$layer ni $allowed} {
        lappend problems "$name on $layer, not [join $allowed { or }]"
      }
      if {$side eq "north" && ($x < $inner_left || $x > $inner_right)} {
        lappend problems "$name is not between the list A and node islands"
      }
      if {$side eq "south" && abs($x - ($core_left + $core_right) / 2) > $core_width / 6} {
        lappend problems "$name is not in the middle third of the south edge"
      }
    }
    incr count
  }
  list [expr {[llength $problems] == 0}] "$count signal pins, [summary $problems {each on its edge and layer}]"
}

# Check the macro orientations
check macro-orientation {
  set problems {}
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MX MY R180}} {
      lappend problems "[$macro getName] is $orient"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$macro getName] is [$macro getPlacementStatus]"
    }
  }
  if {[llength $macros] != 6} {
    lappend problems "[llength $macros] macros instead of 6"
  }
  list [expr {[llength $problems] == 0}] [summary $problems "6 macros, each R0, MX, MY or R180 and fixed"]
}

# Check the islands
# Each island is a pair of columns flush with the north or south edge, whose pin edges face an 18 um
# channel. List A starts at the west edge, list B at W - 102.88 um and the node island at W - 51.44 um.
check macro-islands {
  set island_width [dbu 51.44]
  set bank_width [dbu 16.72]
  set expected [dict create \
    list_a $core_left \
    list_b [expr {$core_right - 2 * $island_width}] \
    node [expr {$core_right - $island_width}]]
  set problems {}
  foreach island {list_a list_b node} {
    set left [dict get $expected $island]
    set columns {}
    foreach macro $macros {
      if {[regexp "u_${island}_(low|high)\\M" [$macro getName]]} {
        lappend columns $macro
      }
    }
    if {[llength $columns] != 2} {
      lappend problems "$island has [llength $columns] columns"
      continue
    }
    foreach macro $columns {
      set box [$macro getBBox]
      set west [expr {abs([$box xMin] - $left) <= $tolerance && [$box getDX] == $bank_width}]
      set east [expr {abs([$box xMax] - ($left + $island_width)) <= $tolerance && [$box getDX] == $bank_width}]
      if {!$west && !$east} {
        lappend problems "[$macro getName] is not a column of the $island island"
        continue
      }
      if {[$box yMin] != $core_bottom && [$box yMax] != $core_top} {
        lappend problems "[$macro getName] is not flush with the north or south edge"
      }
      set pin [[$macro findITerm clk] getBBox]
      set facing [expr {$west ? [$box xMax] : [$box xMin]}]
      if {[$pin xMin] != $facing && [$pin xMax] != $facing} {
        lappend problems "[$macro getName] does not face the channel"
      }
    }
  }
  list [expr {[llength $problems] == 0}] \
    [summary $problems "list A, list B and node islands at 0, W - 102.88 and W - 51.44 um, flush, facing 18 um channels"]
}

# Check the rows beside the macros
check rows {
  set reach [dbu 2.2]
  set shortest ""
  set problems {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box yMax] > [$macro_box yMin] - $reach && [$box yMin] < [$macro_box yMax] + $reach
          && (abs([$box xMin] - [$macro_box xMax]) <= $reach || abs([$box xMax] - [$macro_box xMin]) <= $reach)} {
        if {$shortest eq "" || $length < $shortest} {
          set shortest $length
        }
        if {$length < [dbu 14]} {
          lappend problems "[$row getName] is [format %.3f [microns $length]] um"
        }
        break
      }
    }
  }
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  set untapped 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      incr untapped
    }
  }
  if {$untapped} {
    lappend problems "$untapped rows without a tap"
  }
  if {$shortest eq ""} {
    lappend problems "no row beside a macro"
  }
  list [expr {[llength $problems] == 0}] [summary $problems \
    "shortest row beside a macro [format %.3f [microns [expr {$shortest eq {} ? 0 : $shortest}]]] um, every row tapped"]
}

# Check the routing layers against the limits
check routing-layers {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set problems {}
  foreach {label level} [list signal [$block getMaxRoutingLayer] clock [$block getMaxLayerForClock]] {
    if {$level <= 0 || $level > $top_level} {
      lappend problems "$label routing set to level $level"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[$layer getName] ne $top_supply_layer} {
            lappend problems "supply pin [$bterm getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend problems "no $net pin"
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      set layer [$tech findLayer [lindex $shape 0 end]]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] wired on [$layer getName]"
        break
      }
    }
  }
  set signal_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  list [expr {[llength $problems] == 0}] \
    [summary $problems "signals and clocks set up to $signal_top within $top_layer, supply pins on $top_supply_layer"]
}

# Follow a scan net through buffers and inverters to its scan inputs and output ports
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc follow_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

# Trace a flop's clock back to its port through buffers and clock gates
proc clock_source {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[dict exists $clock_sources $key]} {
    return [dict get $clock_sources $key]
  }
  set source unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }
    if {$source ne "unknown"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set clock_sources $key $source
  return $source
}

# Check the scan chains
# The flow claims SCAN_CHAINS stitched chains. Each runs from scan_in[i] to scan_out[i] through buffers and
# inverters, holds at most 1,000 flops of one clock and never ends on a synchronizer's first stage.
set clock_sources [dict create]
check scan-chains {
  set claimed [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : 0}]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set problems {}
  set lengths {}
  set on_chains 0
  for {set chain 0} {$chain < $claimed} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$length <= $scan_flops} {
      lassign [follow_loads $net] loads ports
      if {"scan_out\[$chain\]" in $ports} {
        set ended 1
        break
      }
      if {[llength $loads] != 1} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      set last [lindex $loads 0]
      incr length
      set clock [clock_source $last]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set output [$last findITerm QN]
      if {$output eq "NULL"} {
        set output [$last findITerm Q]
      }
      set net [$output getNet]
    }
    if {!$ended} {
      continue
    }
    lappend lengths $length
    incr on_chains $length
    if {$length == 0 || $length > 1000} {
      lappend problems "chain $chain holds $length flops"
    }
    if {[llength $clocks] != 1} {
      lappend problems "chain $chain mixes clocks [join $clocks {, }]"
    }
    if {$last ne "" && [string match *synchronizer*first_stage* [$last getName]]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
  }
  if {$claimed > 0 && $on_chains != $scan_flops} {
    lappend problems "$on_chains of $scan_flops scan flops on the chains"
  }
  if {$claimed == 0} {
    list 1 "no chains claimed yet, $scan_flops scan flops"
  } else {
    list [expr {[llength $problems] == 0}] [summary $problems "$claimed chains of [join $lengths {, }] flops"]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
