# Roach-PLOC spare cells

set db [ord::get_db]
set block [ord::get_db_block]

# Spare mix, 600 cells in all
# The kit has no MUX2, so an AO22 with a spare inverter on the select stands in for one. NOR2 and AND2
# give a synchronous reset to a spare flop, since every flop of the block resets synchronously.
set spare_mix {
  inv  INVx2_ASAP7_75t_R    90
  buf  BUFx2_ASAP7_75t_R    60
  nand NAND2x1_ASAP7_75t_R  80
  nor  NOR2x1_ASAP7_75t_R   80
  and  AND2x2_ASAP7_75t_R   60
  aoi  AOI22x1_ASAP7_75t_R  50
  oai  OAI22x1_ASAP7_75t_R  50
  xor  XOR2x1_ASAP7_75t_R   40
  ao   AO22x1_ASAP7_75t_R   40
  flop SDFHx1_ASAP7_75t_R   50
}

# Tie level of each gate's inputs
# Each gate is tied in the input state of its lowest TT leakage, which is all low for BUF, NAND2 and AND2
# and all high for the others.
set tie_level {inv high buf low nand low nor high and low aoi high oai high xor high ao high flop low}

# Collect the obstructions: SRAMs with their halo, and placement blockages
set halo [ord::microns_to_dbu 2.0]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc obstructed {x y} {
  global obstructions
  foreach box $obstructions {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Count the globally placed cells in bins of 10 um
set bin_size [ord::microns_to_dbu 10.0]
set bins [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[obstructed $x $y]} {
    continue
  }
  dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] [list $x $y]
  incr cell_count
}
set spare_count 0
foreach {kind master count} $spare_mix {
  incr spare_count $count
}
puts "Spares: $spare_count over $cell_count placed cells in [dict size $bins] bins"

# Share the spares out by each bin's cell count, largest remainders first
set quotas [dict create]
set remainders {}
set given 0
dict for {bin cells} $bins {
  set share [expr {double($spare_count) * [llength $cells] / $cell_count}]
  dict set quotas $bin [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $bin [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_count - $given - 1}]] {
  dict incr quotas [lindex $entry 0]
}

# Pick each spare's place at a cell of its bin, spread over the bin's cells
# The bins go west to east and then south to north, so that the interleaved mix below lands every kind in
# every part of the die. Detailed placement legalizes the spares with the rest.
set slots {}
foreach bin [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $quotas]]] {
  set quota [dict get $quotas $bin]
  set cells [lsort -integer -index 0 [dict get $bins $bin]]
  for {set index 0} {$index < $quota} {incr index} {
    lappend slots [lindex $cells [expr {int(($index + 0.5) * [llength $cells] / $quota)}]]
  }
}

# Interleave the kinds evenly along the slots
set order {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend order [list $kind $master [expr {($index + 0.5) / $count}]]
  }
}
set order [lsort -real -index 2 $order]

# Create a tie cell of a level in a 20 um tile on first use
# The spares of a tile share their tie cells, so a metal-only change cuts a short stub from the tie.
set tile_size [ord::microns_to_dbu 20.0]
set ties [dict create]
proc tie_net {level x y} {
  global db block ties tile_size
  set tile [expr {$x / $tile_size}]_[expr {$y / $tile_size}]
  if {[dict exists $ties $level $tile]} {
    return [dict get $ties $level $tile]
  }
  set master [expr {$level eq "low" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  set pin [expr {$level eq "low" ? "L" : "H"}]
  set tie [odb::dbInst_create $block [$db findMaster $master] spare_tie_${level}_$tile]
  set net [odb::dbNet_create $block spare_${level}_$tile]
  [$tie findITerm $pin] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  dict set ties $level $tile $net
  return $net
}

# Create the spares
# The flops take core_clk and scan_enable straight from their ports and wait on the scan tie for their
# place on a chain, so the stitching and the scan enable tree that follow take them like any other flop.
# They stay free of dont_touch, because the clock tree builder stops on a dont_touch sink (ODB-0370).
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_enable] getNet]
set scan_tie [$block findNet scan_tie_low]
$scan_tie setDoNotTouch 0
set counts [dict create]
foreach slot $slots entry $order {
  lassign $slot x y
  lassign $entry kind master
  dict incr counts $kind
  set index [dict get $counts $kind]
  set name spare_${kind}_$index
  set spare [odb::dbInst_create $block [$db findMaster $master] $name]
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  set net [tie_net [dict get $tie_level $kind] $x $y]
  if {$kind eq "flop"} {
    [$spare findITerm D] connect $net
    [$spare findITerm CLK] connect $core_clock
    [$spare findITerm SE] connect $scan_enable
    [$spare findITerm SI] connect $scan_tie
    [$spare findITerm QN] connect [odb::dbNet_create $block ${name}_output]
    continue
  }
  foreach term [$spare getITerms] {
    if {[$term isInputSignal]} {
      $term connect $net
    }
  }
}

# Connect the supplies, then keep repair off the gates, the ties and their nets
# global_connect skips a dont_touch cell (ODB-0383), so the supplies go first.
global_connect
$scan_tie setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
dict for {level tiles} $ties {
  dict for {tile net} $tiles {
    $net setDoNotTouch 1
  }
}

# Report the mix and the regions
# The regions are those of the floorplan: the list A island, the knot, the list B island and the node
# island, from west to east.
set core [$block getCoreArea]
set island [ord::microns_to_dbu 51.44]
set edges [list [expr {[$core xMin] + $island}] [expr {[$core xMax] - 2 * $island}] [expr {[$core xMax] - $island}]]
set regions {list_a knot list_b node}
set by_region [dict create list_a 0 knot 0 list_b 0 node 0]
foreach slot $slots {
  set region 0
  foreach edge $edges {
    if {[lindex $slot 0] >= $edge} {
      incr region
    }
  }
  dict incr by_region [lindex $regions $region]
}
puts "Spares by kind: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
puts "Spares by region: [join [lmap {region count} $by_region {list $region $count}] {, }]"
puts "Spare tie cells: [dict size [dict get $ties low]] low, [dict size [dict get $ties high]] high"
