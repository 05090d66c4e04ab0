# Roach-PLOC synthesized netlist timing at SS

set synth $::env(RESULTS_DIR)/synth
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit, a ps and fF library first for the units
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [glob $synth/lib/*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the netlist without wires
read_verilog $synth/roach_ploc.v
link_design roach_ploc
read_sdc $::env(FUNC_SDC)

# Report the 20 worst paths
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
set endpoints {}
foreach path_end $worst {
  lappend endpoints [get_property $path_end endpoint]
}
report_checks -path_delay max -to $endpoints -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $synth/timing.rpt

# Summarize register paths, hold and totals
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $synth/timing.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 1 >> $synth/timing.rpt
report_tns -digits 1 >> $synth/timing.rpt
report_wns -digits 1 >> $synth/timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose
