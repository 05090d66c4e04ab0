# Roach-PLOC timing ECO on the routed database

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/route.odb"}]
set output_db [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$results/eco.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$results/eco/route.spef"}]

# Read the routed database
read_db $input_db
set block [ord::get_db_block]

# Read the SS and FF libraries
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
source $platform/setRC.tcl

# Read the extracted wires at each corner
# The make recipe extracts the routed database first, in a session of its own. Reading the SPEF once for
# each corner keeps the fast corner's hold on the extracted wires too.
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Report setup and hold at both corners
proc report_slack {file label} {
  set out [open $file a]
  puts $out "$label"
  puts $out "Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  (ps)"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    set line [format "%-6s %10.1f %10.1f %9.1f %9.1f" $corner {*}$figures]
    puts $out $line
    puts $line
  }
  close $out
}

set report $reports/eco.rpt
file delete $report
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_slack $report "Routed, before the repair"
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1}
tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 3}

# Find the cells of a path's data part
# The path's pins run from the endpoint back to the clock source, and the data part ends at the
# launching register or input port. Each cell comes with its output pin on the path.
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
      break
    }
    set master [[$term getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    if {[$term isOutputSignal]} {
      lappend cells [list [get_cells -of_objects $pin] $pin [$master getName]]
    }
  }
  return $cells
}

# Find the same cell in the next threshold voltage
proc vt_neighbour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $base[lindex $order $index]
}

# Leave the spare cells alone
# The spare flops have no dont_touch, so that the tree builder can clock them, and a spare flop's output
# drives the next scan input, where a slew miss would otherwise move it off RVT.
proc spare {cell} {
  return [string match spare_* [get_full_name $cell]]
}

# Swap one cell a round on each failing path
# A cell qualifies while the other check keeps its guard at the cell's output.
proc swap_vt {side scene margin guard} {
  set direction [expr {$side eq "min" ? "slower" : "faster"}]
  set other [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    # Read every path before any slack, because a new timing query frees the path objects
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin]
    set paths [lmap path_end $ends {path_cells $path_end}]
    set chosen [dict create]
    foreach cells $paths {
      set best ""
      set best_slack $guard
      foreach cell $cells {
        lassign $cell inst pin master
        if {[dict exists $chosen $inst] || [vt_neighbour $master $direction] eq "" || [spare $inst]} {
          continue
        }
        set slack [get_property $pin $other]
        if {$slack > $best_slack} {
          set best $inst
          set best_master [vt_neighbour $master $direction]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set chosen $best $best_master
      }
    }
    set count 0
    dict for {inst master} $chosen {
      incr count [replace_cell $inst $master]
    }
    puts "[string totitle $direction] Vt, round $round: [llength $ends] endpoints under $margin ps, $count cells swapped"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Move each driver of a net over its slew limit one step faster
# A faster threshold voltage drives the same wire harder with no wire changed. The driver keeps the
# guard of hold slack at its output.
proc repair_slew_vt {guard} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    tee -quiet -variable violators {report_check_types -max_slew -violators}
    set chosen [dict create]
    foreach line [split $violators "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set master [vt_neighbour [get_property $cell ref_name] faster]
        if {$master ne "" && ![spare $cell] && [get_property $driver slack_min] > $guard} {
          dict set chosen $cell $master
        }
      }
    }
    set count 0
    dict for {cell master} $chosen {
      incr count [replace_cell $cell $master]
    }
    puts "Faster Vt for slew, round $round: $count drivers swapped"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Repair slew, setup at SS and hold at both corners by threshold voltage alone
# Cells of one function share their footprint and pins in all three threshold voltages, so a swap
# changes no wire. Buffers would need an incremental detailed route, which on this design rerouted
# most nets (run 007). Hold keeps the 6 ps that the top needs, plus 0.5 ps for the difference between this
# extraction and the sign-off command's.
set drivers [repair_slew_vt 20]
set faster [swap_vt max ss 0 20]
set slower [expr {[swap_vt min ff 6.5 30] + [swap_vt min ss 6.5 30]}]
set message "ECO: $drivers drivers moved to a faster Vt for slew, $faster cells for setup, $slower to a slower Vt for hold"
puts $message
set out [open $report a]
puts $out $message
close $out
write_db $output_db

# Time the repaired layout on the same extracted wires
report_slack $report "After the ECO"
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 5}
tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 3}
