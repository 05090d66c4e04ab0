# Roach-PLOC scan shift mode

# Clocks
# The crossings' bounds in the common constraints keep the functional core period.
source [file join [file dirname [info script]] core_period.tcl]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] roach_ploc.common.sdc]

# Scan ports
set_input_delay {*}$core_outside -max 4500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Scan enable
# Scan shift holds scan_enable at 1, which opens every clock gate and selects the scan inputs. It is set after
# the port budgets, because OpenSTA passes no clock edge through a gate whose SE is held at 1, and the budgets'
# reference register would then be chosen from the ungated registers alone.
set_case_analysis 1 [get_ports scan_enable]
