# Roach-PLOC clock tree

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the placed design
read_db $results/place.odb
set block [ord::get_db_block]

# Read the SS and FF libraries
# The FF view of a few RVT cells carries arcs that the SS view lacks (STA-1111), and the timer keeps the
# SS view's arcs for both corners.
define_corners ss ff
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach corner {ss ff} {
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach view [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$view
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Estimate wires, with the clock on M5
# The platform's clock estimate (51 ohm/um) is for thin layers, and the tree is routed on M4 to M7.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints with ideal clocks
read_sdc $::env(FUNC_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Take the banks off the clock
# The tree builder would give the six SRAMs a macro tree of their own, balanced apart from the
# registers. They go back on the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the core_clk and ring_clk trees
# LVT buffers keep the insertion delay, and with it the derated part of the skew, below an RVT tree's,
# at the leakage of about 800 cells. BUFx12f drives the root and trunk, and BUFx8 the leaves of 8 to 15
# registers. Dummy loads stay off, because the tree builder can't find their masters with two corners
# loaded (CTS-0118).
set tree_start [clock seconds]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load
puts "Clock tree built in [expr {[clock seconds] - $tree_start}] s"

# Legalize the tree
# The clock gates are ICGx1 cells, so each gated branch's latency follows the wire from its gate to the
# branch's first buffer, and is measured only once the buffers are in rows.
detailed_placement

# Collect the registers or the clock gates below a clock net, through the tree's buffers
proc clock_sinks {net kind} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {$kind eq "gates"} {
        lappend sinks $inst
      }
    } elseif {[$master isSequential]} {
      if {$kind eq "registers"} {
        lappend sinks $inst
      }
    } elseif {[get_property [get_cells [$inst getName]] is_buffer]} {
      lappend sinks {*}[clock_sinks [[$inst getFirstOutput] getNet] $kind]
    }
  }
  return $sinks
}

# Find the mean clock arrival at a set of registers, late (SS) or early (FF)
proc mean_arrival {registers side} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins [$register getName]/CLK] arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Balance the gated branches against the free-running registers
# Once legal, the tree builder's own balancing leaves the compactor and loader branches 20 to 30 ps
# early at SS, which costs hold buffers on their paths into the channel registers. Each leading branch
# gets buffers ahead of its gate's clock pin, which also gives its enable more time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_clock [$block findNet core_clk]
set free_registers [clock_sinks $core_clock registers]
set branch_delay 20.0
foreach gate_inst [clock_sinks $core_clock gates] {
  set registers [clock_sinks [[$gate_inst findITerm GCLK] getNet] registers]
  set branch [regsub {^u_(.*)_clock_gate\..*$} [$gate_inst getName] {\1}]
  set count 0
  set lead [expr {[mean_arrival $free_registers max] - [mean_arrival $registers max]}]
  while {$lead > $branch_delay / 2 && $count < 4} {
    lassign [$gate_inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$gate_inst getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${branch}_clock_delay_$count -net_name ${branch}_clock_delay
    set lead [expr {[mean_arrival $free_registers max] - [mean_arrival $registers max]}]
    incr count
  }
  puts [format "%s branch: %d registers, %.1f ps from the free-running mean at SS after %d buffers" \
    [$gate_inst getName] [llength $registers] [expr {-$lead}] $count]
}

# Find the channel registers of a bank by the data flow
# They are the flops that drive its inputs and those that capture its read data, found through any
# buffers and read multiplexers between them.
proc channel_registers {bank} {
  set found [dict create]
  set frontier {}
  foreach term [$bank getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend frontier [list $net [expr {[$term isInputSignal] ? "back" : "forward"}]]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach step $frontier {
      lassign $step net direction
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$direction eq "back"} {
        set terms [list [$net getFirstOutput]]
      } else {
        set terms [$net getITerms]
      }
      foreach term $terms {
        if {$term eq "NULL" || ($direction eq "forward" && ![$term isInputSignal])} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {($direction eq "back" && [$other isInputSignal]) || ($direction eq "forward" && [$other isOutputSignal])} {
            lappend next [list $other_net $direction]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Measure a bank's clock advance on its channel registers
# The first figure compares late arrivals, which are SS, and the second early ones, which are FF.
proc clock_advance {bank registers} {
  set clock_pin [get_pins [$bank getName]/clk]
  set late 0.0
  set early 0.0
  foreach register $registers {
    set pin [get_pins [$register getName]/CLK]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $registers]
  return [list [expr {$late / $count - [get_property $clock_pin arrival_max_rise]}] \
    [expr {$early / $count - [get_property $clock_pin arrival_min_rise]}]]
}

# Find the worst hold slack at a bank's inputs
proc bank_hold_slack {bank} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$bank getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Give each island's banks a clock branch of their own
# Both banks of an island share the channel registers. A buffer in the channel between their clock
# pins drives the pair, and a feed buffer beside the tree net that it taps drives the wire to it, so
# the banks' 25 fF pins and that wire load no branch of the register tree. The branch starts on the
# leaf of the channel register nearest the pins.
set islands [dict create]
foreach bank $banks {
  if {![regexp {^u_(list_a|list_b|node)_(low|high)\.} [$bank getName] -> island half]} {
    error "Unexpected bank [$bank getName]"
  }
  dict lappend islands $island $bank
}
dict for {island pair} $islands {
  set registers {}
  set pins {}
  set centre_x 0
  set centre_y 0
  foreach bank $pair {
    lappend registers {*}[channel_registers $bank]
    lassign [[$bank findITerm clk] getAvgXY] found x y
    incr centre_x [expr {$x / [llength $pair]}]
    incr centre_y [expr {$y / [llength $pair]}]
    lappend pins [$bank getName]/clk
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "No channel registers found for the $island banks"
  }
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  set tap [[$nearest findITerm CLK] getNet]
  foreach bank $pair {
    [$bank findITerm clk] connect $tap
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name ${island}_bank_clock_buffer -net_name ${island}_bank_clock
  set island_buffer [[[[[lindex $pair 0] findITerm clk] getNet] getFirstOutput] getInst]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [$island_buffer getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${island}_bank_feed_buffer -net_name ${island}_bank_feed
  set feed_buffer [[[$island_buffer findITerm A] getNet] getFirstOutput]
  dict set islands $island [list $pair $registers [$feed_buffer getInst]]
}

# Move each feed buffer up the tree until hold is met at the banks' inputs
# The banks need 55 ps of hold with their derate, against about 36 ps of clock-to-output from a
# channel register at FF, so they must be clocked about 30 ps ahead of their channel. Their inputs
# have several hundred picoseconds of setup to spare. The level sets the hold to reach here on placement
# wires (BANK_HOLD_MARGIN, ps): at 800 ps the list A banks lost 15 ps of it to the extracted wires.
set bank_hold_margin [expr {[info exists ::env(BANK_HOLD_MARGIN)] ? $::env(BANK_HOLD_MARGIN) : 0}]
estimate_parasitics -placement
dict for {island entry} $islands {
  lassign $entry pair registers feed_buffer
  set input [$feed_buffer findITerm A]
  while {1} {
    set slack [tcl::mathfunc::min {*}[lmap bank $pair {bank_hold_slack $bank}]]
    set driver [[$input getNet] getFirstOutput]
    if {$slack >= $bank_hold_margin || $driver eq "NULL"
        || ![get_property [get_cells [[$driver getInst] getName]] is_buffer]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    if {[$upper getFirstOutput] ne "NULL"} {
      lassign [[[$upper getFirstOutput] getInst] getLocation] x y
      $feed_buffer setLocation $x $y
    }
  }
  puts [format "The %s banks are clocked from %s, worst hold slack at their inputs %.1f ps" \
    $island [[$input getNet] getName] $slack]
}

# Legalize the new clock buffers
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
# The constraints take the register nearest the mean clock arrival as the reference of every port
# budget, so they are read once the tree is legal and its wires are estimated.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Repair setup at SS and hold at both corners
# The setup margin covers the choice of reference register, which moves with the final wires, and the
# hold margin the usual change to extracted wires at FF. The few paths that still miss hold once routed
# have clocks that part at the root, and a 20 ps margin doubled the hold buffers without reaching them.
set repair_start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "Timing repaired in [expr {[clock seconds] - $repair_start}] s, $hold_buffers hold buffers"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report setup and hold at both corners
set report $reports/cts.rpt
set out [open $report w]
puts $out "Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  (ps)"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  puts $out [format "%-6s %10.1f %10.1f %9.1f %9.1f" $corner {*}$figures]
}
puts $out "Hold buffers $hold_buffers"
puts $out ""
puts $out "Bank  Tree net  Channel registers  Advance at SS  Advance at FF  Hold slack  (ps)"
dict for {island entry} $islands {
  lassign $entry pair registers buffer
  set tap [[[$buffer findITerm A] getNet] getName]
  foreach bank $pair {
    lassign [clock_advance $bank $registers] advance_ss advance_ff
    puts $out [format "%-20s %-28s %4d %6.1f %6.1f %6.1f" [$bank getName] $tap [llength $registers] \
      $advance_ss $advance_ff [bank_hold_slack $bank]]
  }
}
close $out
tee -file $report -append {report_clock_skew}
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 3}
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -file $report -append {report_design_area}
write_db $results/cts.odb
