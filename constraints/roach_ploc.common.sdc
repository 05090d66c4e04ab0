# Roach-PLOC constraints for every mode

# Clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the SRAM's derate to 10% because its only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Clock and reset pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk core_rst_n ring_clk ring_rst_n}]

# Leaf stream
set leaf_inputs [get_ports {leaf_tvalid leaf_tdata[*] leaf_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $leaf_inputs
set_load 4 [get_ports leaf_tready]

# Node stream
set node_outputs [get_ports {node_tvalid node_tdata[*] node_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports node_tready]
set_load 10 $node_outputs

# Ring hop
set ring_inputs [get_ports {ring_in_data ring_in_shift ring_in_capture ring_in_update}]
set ring_outputs [get_ports {ring_out_data ring_out_shift ring_out_capture ring_out_update}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_load 10 $ring_outputs

# Scan ports
# The last chain holds the ring-domain flops and shifts on ring_clk, the others on core_clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $ring_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan_out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_enable scan_in[*]}]
set_load 10 [get_ports {scan_out[*]}]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Leaf stream budgets
set_input_delay {*}$core_outside -max 355 $leaf_inputs
set_input_delay {*}$core_outside -min 0 $leaf_inputs
set_output_delay {*}$core_outside -max 355 [get_ports leaf_tready]
set_output_delay {*}$core_outside -min 0 [get_ports leaf_tready]

# Node stream budgets
set_input_delay {*}$core_outside -max 445 [get_ports node_tready]
set_input_delay {*}$core_outside -min 0 [get_ports node_tready]
set_output_delay {*}$core_outside -max 445 $node_outputs
set_output_delay {*}$core_outside -min 0 $node_outputs

# Ring hop budgets
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The raw core reset is asynchronous and feeds only the first stage of its synchronizer.
# Its delay is bounded to one core period in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_synchronizer.first_stage_reg/D]
# The raw core reset has no hold relation to core_clk, so its hold check is removed.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_synchronizer.first_stage_reg/D]
# The raw ring reset is asynchronous and feeds only the first stage of its synchronizer.
# Its delay is bounded to one core period in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset_synchronizer.first_stage_reg/D]
# The raw ring reset has no hold relation to ring_clk, so its hold check is removed.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset_synchronizer.first_stage_reg/D]

# Ring to core crossings
# Start is a level from the ring control register into a two-flop synchronizer. Its delay is
# bounded to one core period, so that it settles within a destination cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_cells ring_start_reg] -to [get_pins u_start_synchronizer.first_stage_reg/D]
# Start has no hold relation to core_clk, so its hold check is removed.
set_false_path -hold -from [get_cells ring_start_reg] -to [get_pins u_start_synchronizer.first_stage_reg/D]
# The status request enters a two-flop synchronizer. Its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells status_request_reg] -to [get_pins u_request_synchronizer.first_stage_reg/D]
# The status request has no hold relation to core_clk, so its hold check is removed.
set_false_path -hold -from [get_cells status_request_reg] -to [get_pins u_request_synchronizer.first_stage_reg/D]

# Core to ring crossings
# The status acknowledge enters a two-flop synchronizer. Its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_cells status_acknowledge_reg] -to [get_pins u_ring_register.u_acknowledge_synchronizer.first_stage_reg/D]
# The status acknowledge has no hold relation to ring_clk, so its hold check is removed.
set_false_path -hold -from [get_cells status_acknowledge_reg] -to [get_pins u_ring_register.u_acknowledge_synchronizer.first_stage_reg/D]
# The held status word is loaded on the edge that raises the acknowledge and holds until the next
# request. The ring side copies it only once the acknowledge is through its synchronizer, so its
# delay is bounded to one core period, as the acknowledge's is.
set_max_delay $core_period -ignore_clock_latency -from [get_cells status_word*] -to [get_clocks ring_clk]
# The held word never changes near the ring side's copy, so its hold check is removed.
set_false_path -hold -from [get_cells status_word*] -to [get_clocks ring_clk]
