# Roach-PLOC floorplan

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the design
read_verilog $::env(NETLIST)
link_design roach_ploc
read_sdc $::env(FUNC_SDC)

# Convert between microns and database units
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Sum the cell and macro areas
# Each flop counts at its scan twin's area, because scan replacement follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[regsub {^DFF([HL])QN?x} [$master getName] {SDF\1x} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the die at 2:1 around a core of 53% utilization
# The core is the die less the pin margin on every side, so the die height comes from
# (2 h - 2 m) (h - 2 m) = area. The core height is rounded to whole rows; the die width, twice the die height,
# then leaves the core a whole number of sites, because the margin is one.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set utilization 0.53
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Cells %.1f um2, macros %.1f um2, core area %.1f um2 needed" $cell_area $macro_area $core_area]
puts [format "Die %.3f x %.3f um (%.1f um2, %.4f:1), core %.3f x %.3f um (%.1f um2)" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {$core_width * $core_height}]]

# Create the die and the core inside the pin margin
# The margin is a whole number of rows, sites and M4 and M5 tracks, so the macros' pins fall on tracks.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Keep signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# Find the banks
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne "fakeram_256x128" || ![regexp {u_(list_a|list_b|node)_(low|high)\M} [$inst getName] -> island half]} {
    error "Unexpected macro [$inst getName] ([$master getName])"
  }
  dict set banks $island $half $inst
}
foreach island {list_a list_b node} {
  foreach half {low high} {
    if {![dict exists $banks $island $half]} {
      error "No bank u_${island}_${half} in the netlist"
    }
  }
}

# Place the islands
# The low bank of each island stands on the west, mirrored so that its pins face the 18 um channel, and the
# high bank on the east. Every column is flush with the south edge.
set bank_master [[dict get $banks list_a low] getMaster]
set bank_width [$bank_master getWidth]
set channel [dbu 18]
set island_width [expr {2 * $bank_width + $channel}]
set island_left [dict create \
  list_a $core_left \
  list_b [expr {$core_right - 2 * $island_width}] \
  node [expr {$core_right - $island_width}]]
foreach island {list_a list_b node} {
  set left [dict get $island_left $island]
  set low [dict get $banks $island low]
  set high [dict get $banks $island high]
  place_macro -macro_name [$low getName] -orientation MY \
    -location [list [microns $left] [microns $core_bottom]]
  place_macro -macro_name [$high getName] -orientation R0 \
    -location [list [microns [expr {$left + $bank_width + $channel}]] [microns $core_bottom]]
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
}

# Block the monitor keep-out
# It is centred at mid-height of the die and at 40% of the die width from its west edge.
set die [$block getDieArea]
set keepout_size [dbu 24]
set keepout_left [expr {[$die xMin] + round(0.4 * [$die dx]) - $keepout_size / 2}]
set keepout_bottom [expr {([$die yMin] + [$die yMax]) / 2 - $keepout_size / 2}]
set keepout_right [expr {$keepout_left + $keepout_size}]
set keepout_top [expr {$keepout_bottom + $keepout_size}]
set tech [ord::get_db_tech]
odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_left $keepout_bottom $keepout_right $keepout_top
}
puts [format "Keep-out %.3f %.3f %.3f %.3f um" [microns $keepout_left] [microns $keepout_bottom] \
  [microns $keepout_right] [microns $keepout_top]]

# Split the rows at the keep-out
# Rows stop half a row height short of it on every side, because pdngen trims any rail that comes
# within spacing of the M1 obstruction and would leave the cells at the ends unpowered.
set site_dbu [$site getWidth]
set row_margin [expr {[$site getHeight] / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom - $row_margin || [$box yMin] >= $keepout_top + $row_margin} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set west_sites [expr {($keepout_left - $row_margin - $x) / $site_dbu}]
  set east_start [expr {$x + (($keepout_right + $row_margin - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
}

# Insert taps and cut the rows at the macro halos
# Rows may reach one site into the 2 um halo, so the 18 um channels keep at least 14 um of row.
set row_halo [expr {2.0 - [microns $site_dbu]}]
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $row_halo -halo_width_y 2

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Collect the supply straps on the pin layers
set straps [dict create]
foreach layer {M4 M5 M6 M7} {
  dict set straps $layer {}
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [dict exists $straps [$layer getName]]} {
        if {[$layer getDirection] eq "HORIZONTAL"} {
          dict lappend straps [$layer getName] [list [$box yMin] [$box yMax]]
        } else {
          dict lappend straps [$layer getName] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

# Open the monitor corridor and its landing
# The top reaches the keep-out from the die's north edge on M7, in the slot between the two M7 strap pairs
# around the keep-out's centre, and drops to M5 through a landing of M6 tracks just inside the keep-out's
# north edge. Both are routing blockages from here on, so the block routes no signal there and the supply grid
# stays as it is. Forty tracks at twice the M7 pitch hold 32 monitor wires and four spacing tracks each side.
set corridor_width [dbu [expr {40 * 0.128}]]
set landing_height [dbu [expr {12 * 0.064}]]
set keepout_centre [expr {($keepout_left + $keepout_right) / 2}]
set slot_left ""
set slot_right ""
foreach range [lsort -integer -index 0 [dict get $straps M7]] {
  lassign $range strap_left strap_right
  if {$strap_right <= $keepout_centre} {
    set slot_left $strap_right
  } elseif {$strap_left >= $keepout_centre && $slot_right eq ""} {
    set slot_right $strap_left
  }
}
if {$slot_left eq "" || $slot_right eq ""} {
  error "No M7 strap slot around the keep-out's centre"
}
set corridor_left [expr {($slot_left + $slot_right - $corridor_width) / 2}]
set corridor_right [expr {$corridor_left + $corridor_width}]
set landing_bottom [expr {$keepout_top - $landing_height}]
if {$corridor_left < $slot_left + [dbu 0.5] || $corridor_right > $slot_right - [dbu 0.5]} {
  error "The monitor corridor does not fit the M7 strap slot"
}
foreach range [dict get $straps M6] {
  if {[lindex $range 1] > $landing_bottom - [dbu 0.032] && [lindex $range 0] < $keepout_top} {
    error "An M6 strap crosses the monitor landing"
  }
}
odb::dbObstruction_create $block [$tech findLayer M7] $corridor_left $landing_bottom $corridor_right [$die yMax]
odb::dbObstruction_create $block [$tech findLayer M6] $corridor_left $landing_bottom $corridor_right $keepout_top
dict lappend straps M7 [list $corridor_left $corridor_right]
puts [format "Monitor corridor on M7 %.3f %.3f %.3f %.3f um, landing on M6 and M7 up to %.3f um" \
  [microns $corridor_left] [microns $landing_bottom] [microns $corridor_right] [microns [$die yMax]] \
  [microns $keepout_top]]

# Place the pins of an edge
# Each pin takes the free track nearest its even share of the span, at least 0.1 um from a supply strap of
# its layer. West and east pins use M6 where a macro column stands behind the edge, else M4. North and south
# pins alternate between M5 and M7.
proc place_edge_pins {side patterns low high} {
  global block tech banks straps used core_left core_right
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set count [llength $names]
  set die [$block getDieArea]
  set vertical [expr {$side in {west east}}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {round($low + ($index + 0.5) * ($high - $low) / $count)}]
    if {$vertical} {
      set layer M4
      dict for {island halves} $banks {
        dict for {half inst} $halves {
          set box [$inst getBBox]
          if {[$box yMin] <= $along && $along <= [$box yMax]
              && (($side eq "west" && [$box xMin] == $core_left) || ($side eq "east" && [$box xMax] == $core_right))} {
            set layer M6
          }
        }
      }
    } else {
      set layer [lindex {M5 M7} [expr {$index % 2}]]
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set nearest [expr {round(double($along - [lindex $tracks 0]) / $pitch)}]
    set best ""
    for {set step 0} {$best eq "" && $step < [llength $tracks]} {incr step} {
      foreach candidate [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
        set track [lindex $tracks $candidate]
        if {$candidate < 0 || $track eq "" || [dict exists $used $layer $track]} {
          continue
        }
        set free 1
        foreach range [dict get $straps $layer] {
          if {$track >= [lindex $range 0] - 100 && $track <= [lindex $range 1] + 100} {
            set free 0
            break
          }
        }
        if {$free} {
          set best $track
          dict set used $layer $track 1
          break
        }
      }
    }
    switch $side {
      west {set location [list 0 $best]}
      east {set location [list [$die xMax] $best]}
      south {set location [list $best 0]}
      north {set location [list $best [$die yMax]]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -force_to_die_boundary \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
  }
}

# Spread the streams along the west and east edges
set used [dict create]
suppress_message PPL 70
set corner [dbu 1]
place_edge_pins west {leaf_*} [expr {$core_bottom + $corner}] [expr {$core_top - $corner}]
place_edge_pins east {node_*} [expr {$core_bottom + $corner}] [expr {$core_top - $corner}]

# Centre the ring pins above the list B island and the clock, reset and scan pins on the south edge
# Placement puts the build controller and the ring register in the northern rows over list B, so the ring
# pins stand above them.
set pin_pitch [dbu 1.08]
set ring_count [llength [get_ports ring_*]]
set ring_centre [expr {[dict get $island_left list_b] + $island_width / 2}]
place_edge_pins north {ring_*} [expr {$ring_centre - $ring_count * $pin_pitch / 2}] \
  [expr {$ring_centre + $ring_count * $pin_pitch / 2}]
set south_count [llength [get_ports {core_clk core_rst_n scan_*}]]
set south_centre [expr {($core_left + $core_right) / 2}]
place_edge_pins south {core_clk core_rst_n scan_*} [expr {$south_centre - $south_count * $pin_pitch / 2}] \
  [expr {$south_centre + $south_count * $pin_pitch / 2}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] matches no edge pattern"
  }
}

# Save the floorplan
report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
