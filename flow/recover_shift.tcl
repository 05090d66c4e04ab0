# Roach-PLOC shift mode timing after the leakage recovery

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set spef $results/eco/route.spef
set shift_sdc [file join [file dirname $::env(FUNC_SDC)] roach_ploc.shift.sdc]
set setup_margin 5.0

# Read the recovered database and the SS and FF libraries
read_db $results/recover.odb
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
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $shift_sdc

# Hold the shift mode to the margins
set report $reports/recover_shift.rpt
set out [open $report w]
puts $out "Shift mode after the leakage recovery"
puts $out "Corner  Setup WNS  Hold WNS  (ps)"
set failed 0
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set line [format "%-6s %10.1f %9.1f" $corner $setup $hold]
  puts $out $line
  puts $line
  if {$setup < $setup_margin || $hold < 0} {
    set failed 1
  }
}
close $out
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
if {$failed} {
  puts "FAIL shift mode: setup under $setup_margin ps or hold under 0 after the recovery"
  exit 1
}
puts "PASS shift mode: setup at least $setup_margin ps and hold at least 0 at SS and FF"
