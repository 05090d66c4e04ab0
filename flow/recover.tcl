# Roach-PLOC leakage recovery

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set input_db [expr {[info exists ::env(RECOVER_INPUT)] ? $::env(RECOVER_INPUT) : "$results/eco.odb"}]
set output_db [expr {[info exists ::env(RECOVER_OUTPUT)] ? $::env(RECOVER_OUTPUT) : "$results/recover.odb"}]
set spef [expr {[info exists ::env(RECOVER_SPEF)] ? $::env(RECOVER_SPEF) : "$results/eco/route.spef"}]

# Margins in ps
# Setup keeps the margin that the plan's section on leakage recovery derives from the flow's and the
# sign-off command's extraction. Hold keeps the ECO stage's 6.5 ps, and an endpoint already below it may not
# lose more. The port registers keep a guard inside the sign-off window of 5% of the core period.
set setup_margin 5.0
set hold_margin 6.5
set window_guard 4.0

# An endpoint already under the hold margin may drift by this much
# Swaps far from a path move its slack by a few hundredths of a ps, through input capacitance and the
# incremental timer's tolerance.
set drift 0.25
set clock_slew_limit 60.0

# Read the ECO database
# Threshold-voltage swaps keep every footprint and pin, so the routed wires and their extraction stay valid.
read_db $input_db
set block [ord::get_db_block]

# Read the SS and FF libraries
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1010
define_corners ss ff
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

# Time the functional mode at both corners on the extracted wires
# OpenSTA's modes here take their constraints only ahead of the corners, before the wires are read, which
# would place the port budgets on unwired clock arrivals. The functional mode is therefore timed here. Its
# constraints hold scan_enable at 0, which leaves every clock gate open and keeps the hold checks of the scan
# inputs, so all 13,108 hold endpoints of either mode are timed. The final layout is timed in each mode by
# the project's timing check.
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set scenes {ss ff}

# Report setup and hold in every scene
proc report_slack {label} {
  global report scenes
  set out [open $report a]
  puts $out "\n$label"
  puts $out "Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  (ps)"
  foreach name $scenes {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    set line [format "%-9s %10.1f %10.1f %9.1f %9.1f" $name {*}$figures]
    puts $out $line
    puts $line
  }
  close $out
}

proc log {message} {
  global report
  puts $message
  set out [open $report a]
  puts $out $message
  close $out
}

set report $reports/recover.rpt
file delete $report
log "Leakage recovery of $input_db, setup margin $setup_margin ps, hold margin $hold_margin ps"
report_slack "Before the recovery"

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

# Sort the standard cells into clock tree cells and data cells
# A cell belongs to the clock tree when its output carries a clock. Flops and clock gates stay as
# synthesis mapped them (RVT), macros, taps and fillers have no flavour to change, and the spare cells
# stay RVT.
set clock_cells {}
set data_cells {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]
      || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set clock 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    lappend clock_cells [get_full_name $cell]
  } else {
    lappend data_cells [get_full_name $cell]
  }
}
log "[llength $data_cells] data cells and [llength $clock_cells] clock tree cells on LVT or SLVT"

# Read a cell's worst setup slack over its outputs in ps
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find the cells of a path's data part and the other loads of its nets
# The path's pins run from the endpoint back to the clock source, and the data part ends at the
# launching register or input port. A swap changes its cell's input capacitance a little, so a cell that
# only loads a net of the path can move the path too.
proc path_cells {path_end} {
  set cells {}
  set drivers {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
      break
    }
    set master [[$term getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[$term isOutputSignal]} {
        lappend drivers $pin
      }
      break
    }
    if {[$term isOutputSignal]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
      lappend drivers $pin
    }
  }
  foreach driver $drivers {
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      lappend cells [get_full_name [get_cells -of_objects $load]]
    }
  }
  return [lsort -unique $cells]
}

# List the endpoints under a margin with the cells of their worst paths
# Every path is read before any slack, because a new timing query frees the path objects.
proc failing_paths {side margin} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set found {}
  foreach path_end $ends {
    lappend found [list [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}] \
      [path_cells $path_end]]
  }
  return $found
}

# Hold slack of every endpoint under the hold margin, before the recovery
set hold_before [dict create]
foreach entry [failing_paths min $hold_margin] {
  lassign $entry endpoint slack
  dict set hold_before $endpoint $slack
}

# Find the pins over their slew or capacitance limits
proc electrical_violators {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    tee -quiet -variable text "report_check_types $check -violators"
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}
set electrical_before [electrical_violators]
log "Endpoints under the hold margin before: [dict size $hold_before]; slew or capacitance violators before: [llength $electrical_before]"

# Swap cells and remember their masters
# Previous holds each cell's master before its last step, original the one before the stage.
proc swap {cells direction} {
  global previous original
  set done {}
  foreach cell $cells {
    set master [get_property [get_cells $cell] ref_name]
    set next [vt_neighbour $master $direction]
    if {$next ne "" && [replace_cell $cell $next]} {
      dict set previous $cell $master
      if {![dict exists $original $cell]} {
        dict set original $cell $master
      }
      lappend done $cell
    }
  }
  return $done
}

proc restore {cells} {
  global previous
  foreach cell $cells {
    replace_cell $cell [dict get $previous $cell]
  }
}

# Undo the swaps of a round that break setup, hold, slew or capacitance
# Each failing path gives back the round's cells on it. A failure with no changed cell on its path is
# met only by giving back the whole round.
proc settle {changed} {
  global setup_margin hold_margin hold_before electrical_before reason drift
  set pending [dict create]
  foreach cell $changed {
    dict set pending $cell 1
  }
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    set undo [dict create]
    set stray 0
    set strays {}
    foreach entry [failing_paths max $setup_margin] {
      lassign $entry endpoint slack cells
      set hit 0
      foreach cell $cells {
        if {[dict exists $pending $cell]} {
          dict set undo $cell "setup"
          set hit 1
        }
      }
      if {!$hit && $slack < $setup_margin - $drift} {
        incr stray
        lappend strays [format "setup %s %.1f" $endpoint $slack]
      }
    }
    foreach entry [failing_paths min $hold_margin] {
      lassign $entry endpoint slack cells
      if {[dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint] - $drift} {
        continue
      }
      set hit 0
      foreach cell $cells {
        if {[dict exists $pending $cell]} {
          dict set undo $cell "hold"
          set hit 1
        }
      }
      if {!$hit} {
        incr stray
        lappend strays [format "hold %s %.1f" $endpoint $slack]
      }
    }
    foreach name [electrical_violators] {
      if {$name in $electrical_before} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set hit 0
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $pending $cell]} {
          dict set undo $cell "slew"
          set hit 1
        }
      }
      if {!$hit} {
        incr stray
        lappend strays "electrical $name"
      }
    }
    if {[dict size $undo] == 0 && $stray == 0} {
      return [dict size $pending]
    }
    if {[dict size $undo] == 0} {
      log "  $stray failures touch no changed cell, so the round is given back: [join [lrange $strays 0 4] {; }]"
      restore [dict keys $pending]
      return 0
    }
    restore [dict keys $undo]
    dict for {cell why} $undo {
      dict unset pending $cell
      dict set reason $cell $why
    }
    log "  settle $attempt: [dict size $undo] cells given back, $stray failures elsewhere"
  }
  error "The recovery did not settle in 12 attempts"
}

# Move data cells by slack, from the most slack down
# Each round takes one Vt step on every cell whose worst setup slack is above the round's threshold, then
# gives back what breaks a margin. A cell given back is tried again in the next round, with fewer cells
# moving beside it.
set reason [dict create]
set previous [dict create]
set original [dict create]
set moved 0
set start [clock seconds]
foreach threshold {400 250 160 110 80 60 45 35 28 22 17 13 10 8 6.5} {
  set chosen {}
  foreach cell $data_cells {
    if {[vt_neighbour [get_property [get_cells $cell] ref_name] slower] eq ""} {
      continue
    }
    if {[cell_slack $cell] >= $threshold} {
      lappend chosen $cell
    }
  }
  set changed [swap $chosen slower]
  set kept [settle $changed]
  incr moved $kept
  log [format "Round at %.1f ps: %d cells one Vt slower, %d kept, %d s" $threshold [llength $changed] $kept \
    [expr {[clock seconds] - $start}]]
}

# Try every remaining data cell alone
# A cell moves when its own worst slack stays above the margin after the swap, and the slack it would
# have is kept for the report. The last check of the stage then settles any path that two such moves share.
set tried {}
foreach cell $data_cells {
  set slack [cell_slack $cell]
  if {[vt_neighbour [get_property [get_cells $cell] ref_name] slower] ne "" && $slack >= $setup_margin} {
    lappend tried [list $cell $slack]
  }
}
set alone 0
set trial_slack [dict create]
foreach entry [lsort -real -decreasing -index 1 $tried] {
  set cell [lindex $entry 0]
  while {[vt_neighbour [get_property [get_cells $cell] ref_name] slower] ne ""} {
    swap [list $cell] slower
    set after [cell_slack $cell]
    if {$after < $setup_margin} {
      restore [list $cell]
      dict set reason $cell "setup"
      dict set trial_slack $cell $after
      break
    }
    dict unset reason $cell
    incr alone
  }
}
log "Alone: $alone steps on [llength $tried] remaining data cells, [expr {[clock seconds] - $start}] s"
set changed {}
dict for {cell master} $original {
  if {[get_property [get_cells $cell] ref_name] ne $master} {
    lappend changed $cell
  }
}
set kept [settle $changed]
log "After the last settle: $kept of [llength $changed] changed cells kept"

# Move the clock tree when the clock stays balanced
# The whole tree moves to RVT at once, so that every branch slows by the same factor. It stays only
# when setup, hold, the clock slew and the port registers' window still hold.
proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

proc port_registers {clock} {
  set cells {}
  set inputs [get_ports -filter "direction==input" {leaf_* node_* ring_in_*}]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_full_name [get_cells -of_objects [[$path_end path] pin]]]
  }
  set outputs [get_ports -filter "direction==output" {leaf_* node_* ring_out_*}]
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![catch {sta::sta_to_db_pin $pin} term] && $term ne "NULL" && [[[$term getInst] getMaster] isSequential]} {
        lappend cells [[$term getInst] getName]
        break
      }
    }
  }
  set registers {}
  foreach cell [lsort -unique $cells] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] && $clock in [clock_names $clock_pin]} {
      lappend registers $clock_pin
    }
  }
  return $registers
}

# Find how far the port registers' clock arrivals stand from the mean at either corner
# The arrivals are those that the constraints' port budgets use, each midway between early and late.
proc clock_window {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] == 0} {
    error "no clock arrival at the $clock registers"
  }
  set ports [lmap pin [port_registers $clock] {get_full_name $pin}]
  set worst 0.0
  dict for {pin corners} $pins {
    if {[get_full_name $pin] ni $ports} {
      continue
    }
    dict for {corner time} $corners {
      set off [expr {1e12 * abs($time - [dict get $means $corner])}]
      if {$off > $worst} {
        set worst $off
      }
    }
  }
  return $worst
}

proc clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

set core_period [get_property [get_clocks core_clk] period]
set window_limit [expr {0.05 * $core_period - $window_guard}]
set window_before [clock_window core_clk]
set slew_before [clock_slew]
log [format "Clock before: core_clk port registers within %.1f ps of the mean, register clock slew %.1f ps at SS" \
  $window_before $slew_before]

# Lift the case analysis on scan_enable for the trial
# Both inputs of every scan mux are then timed, so hold on the shift mode's scan paths is judged with the
# functional paths.
unset_case_analysis [get_ports scan_enable]
set trial_hold_before [dict create]
foreach entry [failing_paths min $hold_margin] {
  lassign $entry endpoint slack
  dict set trial_hold_before $endpoint $slack
}
set clock_changed [swap $clock_cells slower]
set clock_changed [concat $clock_changed [swap $clock_changed slower]]
set window_after [clock_window core_clk]
set slew_after [clock_slew]
set setup_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set hold_failures 0
foreach entry [failing_paths min $hold_margin] {
  lassign $entry endpoint slack
  if {![dict exists $trial_hold_before $endpoint] || $slack < [dict get $trial_hold_before $endpoint] - $drift} {
    incr hold_failures
  }
}
set electrical_after [llength [electrical_violators]]
log [format "Clock tree on RVT: window %.1f ps (limit %.1f), register clock slew %.1f ps (limit %.1f), setup %.1f ps, %d new hold failures with scan paths, %d slew or capacitance violators" \
  $window_after $window_limit $slew_after $clock_slew_limit $setup_after $hold_failures $electrical_after]
set clock_kept 0
if {$window_after <= $window_limit && $slew_after <= $clock_slew_limit && $setup_after >= $setup_margin
    && $hold_failures == 0 && $electrical_after <= [llength $electrical_before]} {
  set clock_kept 1
  log "The clock tree stays on RVT"
} else {
  foreach cell [lsort -unique $clock_changed] {
    replace_cell $cell [dict get $original $cell]
  }
  foreach cell $clock_cells {
    dict set reason $cell "clock"
  }
  log "The clock tree goes back to its Vt"
}
set_case_analysis 0 [get_ports scan_enable]

report_slack "After the recovery"
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 3}
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 3}

# Count the flavours before and after
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return ""
}
set before_counts [dict create RVT 0 LVT 0 SLVT 0]
set after_counts [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} {
    continue
  }
  set name [get_full_name $cell]
  set first [expr {[dict exists $original $name] ? [dict get $original $name] : $master}]
  dict incr before_counts [flavour $first]
  dict incr after_counts [flavour $master]
}
log "Vt counts before: [dict get $before_counts RVT] RVT, [dict get $before_counts LVT] LVT, [dict get $before_counts SLVT] SLVT"
log "Vt counts after:  [dict get $after_counts RVT] RVT, [dict get $after_counts LVT] LVT, [dict get $after_counts SLVT] SLVT"

# List why each cell stays on LVT or SLVT
# Setup: the next Vt takes the cell's worst path under the margin. Hold and slew: it breaks a hold
# endpoint or a slew or capacitance limit. Clock: the tree as a whole would leave the window or the slew limit.
set stays $reports/recover_stays.rpt
set out [open $stays w]
puts $out "# Cells left on LVT or SLVT after the leakage recovery, written by flow/recover.tcl"
puts $out "# slack_ps is the cell's worst setup slack at SS, next_ps the slack it had with the next Vt when tried alone"
puts $out [format "%-60s %-26s %-6s %10s %10s" cell master reason slack_ps next_ps]
set tally [dict create]
foreach cell [concat $data_cells $clock_cells] {
  set master [get_property [get_cells $cell] ref_name]
  if {[vt_neighbour $master slower] eq ""} {
    continue
  }
  set why [expr {[dict exists $reason $cell] ? [dict get $reason $cell] : "setup"}]
  set slack [cell_slack $cell]
  set next [expr {[dict exists $trial_slack $cell] ? [format %.1f [dict get $trial_slack $cell]] : "-"}]
  puts $out [format "%-60s %-26s %-6s %10.1f %10s" $cell $master $why $slack $next]
  dict incr tally "[flavour $master] $why"
}
close $out
dict for {key count} $tally {
  log "Stays $key: $count"
}

# Save the recovered database
write_db $output_db
