# Roach-PLOC scan stitching

set block [ord::get_db_block]

# Follow a net back through buffers and clock gates to its input port
proc source_port {net} {
  set start [$net getName]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "Net $start has no source port"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "Net $start reaches [$cell getName] ($master) on its way to a port"
    }
  }
}

# Find the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 2} {
  error "Found $chain_count scan_in ports"
}
set ring_chain [expr {$chain_count - 1}]
set core_chains $ring_chain

# Check every clock gate's test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_enable"} {
      error "Clock gate [$inst getName] has its SE off scan_enable"
    }
  }
}

# Sort the scan flops by clock, through the clock gates
set clock_of_net [dict create]
set flops [dict create core_clk {} ring_clk {}]
set position [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) is a register without scan"
    }
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is not a rising-edge scan flop"
  }
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net eq "NULL" || [source_port $se_net] ne "scan_enable"} {
    error "[$inst getName] has its SE off scan_enable"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [source_port $clock_net]
  }
  set clock [dict get $clock_of_net $clock_net]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock $inst
  set box [$inst getBBox]
  dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_count [llength [dict get $flops core_clk]]
set ring_count [llength [dict get $flops ring_clk]]
puts "Scan flops: $core_count on core_clk, $ring_count on ring_clk"

# Find the flops that the synchronized resets set
# Constants are propagated from the asserted reset ports through the two synchronizer stages, one
# clock edge a round, so the third round finds the flops with a reset. Each chain ends on one of them,
# so that scan_out is known after reset in functional mode.
set held_pins {}
set scan_enable_pin [sta::get_port_pin [get_ports scan_enable]]
if {[sta::pin_sim_logic_value $scan_enable_pin] ne "0"} {
  set_case_analysis 0 [get_ports scan_enable]
  lappend held_pins [get_ports scan_enable]
}
set reset_ports [get_ports *_rst_n]
set_case_analysis 0 $reset_ports
set reset_known [dict create]
for {set edge 1} {$edge <= 3} {incr edge} {
  set low {}
  set high {}
  dict for {clock members} $flops {
    foreach inst $members {
      if {[dict exists $reset_known $inst]} {
        continue
      }
      set d [sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]]
      if {$d eq "1"} {
        lappend low [get_pins "[$inst getName]/QN"]
      } elseif {$d eq "0"} {
        lappend high [get_pins "[$inst getName]/QN"]
      } else {
        continue
      }
      dict set reset_known $inst $edge
    }
  }
  if {[llength $low] > 0} {
    set_case_analysis 0 $low
  }
  if {[llength $high] > 0} {
    set_case_analysis 1 $high
  }
  set held_pins [concat $held_pins $low $high]
}
unset_case_analysis $reset_ports
if {[llength $held_pins] > 0} {
  unset_case_analysis $held_pins
}
puts "Flops known after reset: [dict size $reset_known]"

# Order a region's flops by a nearest-neighbour walk
# The walk starts at the southernmost flop, or at the flop nearest the one it follows. It follows the
# channels between the SRAM columns, where a serpentine over rows crosses the macros on every band
# (10.7 mm of chain wire against 8.1 mm on the first placement).
proc walk {members {after ""}} {
  global position
  set rest [lsort -integer -index 2 [lmap inst $members {concat $inst [dict get $position $inst]}]]
  set order {}
  set index 0
  if {$after ne ""} {
    lassign [dict get $position $after] x y
    set nearest ""
    set item 0
    foreach candidate $rest {
      set step [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
      if {$nearest eq "" || $step < $nearest} {
        set nearest $step
        set index $item
      }
      incr item
    }
  }
  while {[llength $rest] > 0} {
    lassign [lindex $rest $index] inst x y
    lappend order $inst
    set rest [lreplace $rest $index $index]
    set nearest ""
    set item 0
    foreach candidate $rest {
      set step [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
      if {$nearest eq "" || $step < $nearest} {
        set nearest $step
        set index $item
      }
      incr item
    }
  }
  return $order
}

# Cut the core flops into stripes of equal count from west to east
if {$core_count > 1000 * $core_chains} {
  error "$core_count core flops do not fit $core_chains chains of 1,000"
}
set by_x [lmap item [lsort -integer -index 1 [lmap inst [dict get $flops core_clk] {
  list $inst [lindex [dict get $position $inst] 0]
}]] {lindex $item 0}]
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
  # Walk a stripe's spare flops after its other flops
  # The spare flops hang on the free-running tree among gated registers, and their short hops to those
  # took 126 hold buffers after the clock tree when they were walked with the rest, against 13 this way.
  set logic {}
  set spares {}
  foreach inst [lrange $by_x $first [expr {$first + $size - 1}]] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend logic $inst
    }
  }
  set order [walk $logic]
  lappend chains [concat $order [walk $spares [lindex $order end]]]
  incr first $size
}
if {$ring_count > 1000} {
  error "$ring_count ring flops do not fit one chain of 1,000"
}
lappend chains [walk [dict get $flops ring_clk]]

# End every chain on a flop with a reset, never on a synchronizer's first stage or a spare
# A first stage must feed only its second stage, and a spare flop loses its tied D to the ECO that uses
# it. The nearest flop with a reset and the same clock that ends no chain is moved to the end.
proc may_end_chain {inst} {
  global reset_known
  set name [$inst getName]
  return [expr {[dict exists $reset_known $inst] && ![string match *synchronizer*first_stage* $name]
    && ![string match spare_* $name]}]
}
proc distance {from to} {
  global position
  lassign [dict get $position $from] from_x from_y
  lassign [dict get $position $to] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail [lindex $chains $chain end]
  if {[may_end_chain $tail]} {
    continue
  }
  set same_clock [list $ring_chain]
  if {$chain != $ring_chain} {
    set same_clock {}
    for {set other 0} {$other < $core_chains} {incr other} {
      lappend same_clock $other
    }
  }
  set best ""
  foreach other $same_clock {
    set members [lindex $chains $other]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set inst [lindex $members $index]
      if {[may_end_chain $inst] && ($best eq "" || [distance $inst $tail] < $best_distance)} {
        set best $inst
        set best_distance [distance $inst $tail]
        set best_chain $other
        set best_index $index
      }
    }
  }
  if {$best eq ""} {
    error "Chain $chain has no flop that reset sets to end on"
  }
  lset chains $best_chain [lreplace [lindex $chains $best_chain] $best_index $best_index]
  lset chains $chain [concat [lindex $chains $chain] [list $best]]
}

# Detach the scan outputs from their tie and buffers
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      lappend ties $driver
      break
    }
    if {![regexp {^(BUF|HB)} $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie through buffers"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne [$port getNet]} {
      odb::dbNet_destroy $output
    }
  }
  set net [$port getNet]
  $port disconnect
  odb::dbNet_destroy $net
}
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every flop inverts, and a chain of odd length inverts from scan_in to scan_out.
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm Y] getNet]
    }
  }
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
}

# Remove the scan tie, which nothing reads now
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# Write the chain description
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_file w]
puts $handle "# Scan chains of roach_ploc, written by flow/scan_stitch.tcl"
puts $handle "# chain CHAIN length LENGTH clock CLOCK scan_in PORT scan_out PORT inverting 0|1"
puts $handle "# CHAIN POSITION INSTANCE CLOCK, from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  set length [llength $members]
  set inverting [expr {$length % 2}]
  puts $handle "chain $chain length $length clock $clock scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] inverting $inverting"
  set wire 0
  set index 0
  foreach inst $members {
    puts $handle "$chain $index [string map {\\ {}} [$inst getName]] $clock"
    if {$index > 0} {
      incr wire [distance $previous $inst]
    }
    set previous $inst
    incr index
  }
  puts [format "Chain %d: %d flops on %s, inverting %d, %.0f um between flops, ends on %s" \
    $chain $length $clock $inverting [ord::dbu_to_microns $wire] [string map {\\ {}} [$previous getName]]]
}
close $handle
puts "Wrote $chain_file"
