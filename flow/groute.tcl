# Roach-PLOC global routing

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the clock-tree database
read_db $results/cts.odb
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

# Keep signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the layers
# At a flat 0.25 the global route put 24% of M2's and 23% of M3's capacity to use and under 14% of
# M4 to M7's, with M5 and M7 nearly empty. M2 also carries the rails and most pin access, so the lower
# layers are derated harder and the long nets move up, where the wires have less resistance.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Read the constraints on placement estimates
# The global router takes its clock nets from the timer. Without the clocks it routed every clock net as a
# signal from M2 up (run 008), while the clock tree was built for M5 wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Route globally
# Global routing stops with an error on overflow, so no detailed route starts on a congested design.
set global_start [clock seconds]
tee -file $reports/route_global.rpt {global_route -congestion_report_file $reports/route_congestion.rpt -verbose}
puts "Global route took [expr {[clock seconds] - $global_start}] s"

# Read the constraints on global-route parasitics
# The port budgets count from the register nearest the mean clock arrival, which is chosen as the
# constraints are read, so they are read again on the routed estimates.
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)

# Report setup and hold at both corners
proc report_slack {file} {
  set out [open $file w]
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
report_slack $reports/route_global_timing.rpt

# Repair timing on global-route parasitics
# The routed wires of the list banks' read select and buses into the distance array came out about
# 40 ps slower at SS than their placement estimate. Hold must keep 6 ps inside the block once extracted, and
# on run 011 an endpoint under 30 ps here lost at most 11.6 ps of hold at FF to extraction (10.6 ps at the
# 99.9th percentile, none under 30 ps at SS), so hold is repaired to 18 ps. Only this stage adds cells.
set hold_margin 18.0
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# Count the hold buffers, and those in the channels between the SRAM columns
# A channel is the gap of under 25 um between two SRAMs side by side that do not abut.
set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] < [$b xMin] && [$b xMin] - [$a xMax] < [ord::microns_to_dbu 25]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend channels [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    }
  }
}
set hold_cells [lrange [$block getInsts] $cells_before_hold end]
set in_channels 0
foreach inst $hold_cells {
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr in_channels
      break
    }
  }
}
set out [open $reports/route_global.rpt a]
puts $out [format "Hold repair at a %.1f ps margin: %d cells, %d of them in the %d SRAM channels" \
  $hold_margin [llength $hold_cells] $in_channels [llength $channels]]
close $out
puts [format "Hold repair at a %.1f ps margin: %d cells, %d of them in the %d SRAM channels" \
  $hold_margin [llength $hold_cells] $in_channels [llength $channels]]
check_placement -verbose
tee -file $reports/route_global.rpt -append {global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt}
estimate_parasitics -global_routing
report_slack $reports/route_repaired_timing.rpt
tee -file $reports/route_global_timing.rpt -append {report_checks -path_delay max -scenes ss -group_path_count 3}
tee -file $reports/route_global_timing.rpt -append {report_checks -path_delay min -scenes ff -group_path_count 3}
write_db $results/route_global.odb
