# Roach-PLOC scan enable tree

# Buffer scan_enable by location
# scan_enable is held at a constant in both modes, so timing repair leaves its net alone, and the net
# reaches every scan flop and clock gate. Leaf buffers drive up to 24 loads in bins of 10 um, trunk
# buffers up to 24 leaf buffers in bins of 60 um, branch buffers up to 8 trunks in bins of 120 um, and a
# root buffer at their centre drives the branches. The tree is RVT because the enable settles over a
# whole shift cycle. The buffers and their nets take different names, because insert_buffer numbers each
# name on its own, and an instance and a net of the same name are one entry in the SPEF's name map.
proc buffer_scan_enable_bins {net size limit cell level} {
  set bins [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend bins [list [expr {$x / $size}] [expr {$y / $size}]] [list $pin $x $y]
  }

  # Split each bin into runs of at most limit loads from west to east
  set groups {}
  dict for {bin members} $bins {
    set members [lsort -integer -index 1 $members]
    set parts [expr {([llength $members] + $limit - 1) / $limit}]
    set part_size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $members]} {incr first $part_size} {
      lappend groups [lrange $members $first [expr {$first + $part_size - 1}]]
    }
  }

  set count 0
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $centre \
      -buffer_name scan_enable_${level}_buffer_$count -net_name scan_enable_${level}_$count
    incr count
  }
  return $count
}

set scan_enable_net [get_nets [[[$block findBTerm scan_enable] getNet] getName]]
set scan_enable_loads [llength [get_pins -of_objects $scan_enable_net -filter "direction==input"]]
set leaf_count [buffer_scan_enable_bins $scan_enable_net [ord::microns_to_dbu 10] 24 BUFx4_ASAP7_75t_R leaf]
set trunk_count [buffer_scan_enable_bins $scan_enable_net [ord::microns_to_dbu 60] 24 BUFx12f_ASAP7_75t_R trunk]
set branch_count [buffer_scan_enable_bins $scan_enable_net [ord::microns_to_dbu 120] 8 BUFx12f_ASAP7_75t_R branch]
set root_count [buffer_scan_enable_bins $scan_enable_net [ord::microns_to_dbu 1000] 64 BUFx16f_ASAP7_75t_R root]
puts "scan_enable tree: $scan_enable_loads loads, $leaf_count leaf, $trunk_count trunk and $branch_count branch buffers, $root_count root"
