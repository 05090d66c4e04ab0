# Roach-PLOC mode timing check

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set check_db $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set report $::env(CHECK_REPORT)
set sdc constraints/roach_ploc.$mode.sdc

# Margins of the final layout
# Setup keeps the recovery's margin. Hold between the block's own registers and SRAMs keeps 6 ps for the top,
# where flat timing reads hold inside the block a few picoseconds worse, and the ports keep the signed-off 0.
set setup_margin 5.0
set internal_hold_margin 6.0
set port_hold_margin 0.0

# Read the database and the SS and FF libraries
if {[catch {read_db $check_db} message]} {
  puts "FAIL read: $message"
  exit 1
}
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

# Read the mode's constraints
set ::clock_tree_built 1
read_sdc $sdc
# The port case fault reads the shift constraints as they stand, which the check must fail.
if {$mode eq "shift" && !([info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "port_case")} {
  source constraints/shift_timing.tcl
}

# Count the timed hold endpoints and the worst slacks by kind
# A hold endpoint is a port's when its path starts or ends at a port; every other one lies between the
# block's own registers and SRAMs.
set out [open $report w]
puts $out "Mode $mode on $check_db"
puts $out "Corner  Setup WNS  Internal hold WNS  Port hold WNS  Hold endpoints  (ps)"
set failed {}
foreach corner {ss ff} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set internal 1e9
  set port 1e9
  set worst_internal ""
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach path_end $ends {
    set slack [expr {1e12 * [$path_end slack]}]
    if {[[$path_end pin] is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]} {
      set port [expr {min($port, $slack)}]
    } elseif {$slack < $internal} {
      set internal $slack
      set worst_internal [get_full_name [$path_end pin]]
    }
  }
  set line [format "%-6s %10.1f %18.1f %14.1f %15d" $corner $setup $internal $port [llength $ends]]
  puts $out $line
  puts "$mode $line"
  puts $out "  worst internal hold endpoint: $worst_internal"
  if {$setup < $setup_margin} {
    lappend failed [format "%s setup %.1f ps under %.1f" $corner $setup $setup_margin]
  }
  if {$internal < $internal_hold_margin} {
    lappend failed [format "%s internal hold %.1f ps at %s under %.1f" $corner $internal $worst_internal $internal_hold_margin]
  }
  if {$port < $port_hold_margin} {
    lappend failed [format "%s port hold %.1f ps under %.1f" $corner $port $port_hold_margin]
  }
}

# Check that every scan flop's active input is timed for hold
# In shift the SE pin selects SI, in func D. A flop behind a clock gate that the case analysis shuts off has
# no setup or hold check at all. An input tied to a constant has none either and is left out, and the reset
# synchronizers' first stages keep their setup check after the constraints remove their hold check.
set data_pin [expr {$mode eq "shift" ? "SI" : "D"}]
set untimed {}
set tied 0
set hold_exceptions 0
foreach scan_flop [get_cells -filter "ref_name =~ SDFH*" *] {
  set pin [sta::find_pin "[get_full_name $scan_flop]/$data_pin"]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  if {[get_property $pin slack_min] > 1e20} {
    if {[get_property $pin slack_max] > 1e20} {
      lappend untimed [get_full_name $pin]
    } else {
      incr hold_exceptions
    }
  }
}
set flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
puts $out [format "Scan flops %d: %d untimed on %s, %d with it tied, %d with only its hold check removed by the constraints" \
  $flops [llength $untimed] $data_pin $tied $hold_exceptions]
if {[llength $untimed] > 0} {
  lappend failed "[llength $untimed] scan flops untimed on $data_pin, first [lindex $untimed 0]"
}
close $out
tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

if {[llength $failed] > 0} {
  puts "FAIL $mode mode: [join $failed {; }]"
  exit 1
}
puts "PASS $mode mode: setup at least $setup_margin ps, internal hold at least $internal_hold_margin ps, port hold at least $port_hold_margin ps, every scan flop timed on $data_pin at SS and FF"
