# Roach-PLOC hold slack listing

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the database and the SS and FF libraries
read_db $::env(CHECK_DB)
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

# Read the wires: a SPEF file, or the global route's estimate
if {$::env(HOLD_PARASITICS) eq "global"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(HOLD_PARASITICS)
  }
}

# Time both modes' hold paths at once
# With scan_enable free, both inputs of every scan mux and every gated register are timed.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_enable]

# List every endpoint under 60 ps at each corner
set out [open $::env(HOLD_OUT) w]
foreach corner {ss ff} {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60]
  puts "$corner: [llength $ends] hold endpoints under 60 ps"
  foreach path_end $ends {
    set pin [$path_end pin]
    set port [expr {[$pin is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]}]
    puts $out [format "%s\t%s\t%d\t%.2f" $corner [get_full_name $pin] $port [expr {1e12 * [$path_end slack]}]]
  }
}
close $out
