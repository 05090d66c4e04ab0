# Roach-PLOC functional mode

# Clocks
source [file join [file dirname [info script]] core_period.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan shift is off in functional mode, so scan_enable is held at 0.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] roach_ploc.common.sdc]

# Scan ports
# Scan data does not move in functional mode. The core chains' ends keep the node stream's budget and
# the ring chain's the ring hop's, so they stay timed without an exception.
set_input_delay {*}$core_outside -max 445 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 445 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
