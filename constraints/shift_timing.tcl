# Roach-PLOC shift mode case analysis

# Hold the scan flops' SE pins in place of the port
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so holding scan_enable at the port leaves
# every register behind a clock gate untimed. Source this after the shift constraints in every session that times
# the shift mode. The gates' test enables stay free, so the gated clocks propagate, and the flops still shift.
set shift_scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $shift_scan_flops] == 0} {
  error "No SDFH scan flop to hold in shift"
}
unset_case_analysis [get_ports scan_enable]
set_case_analysis 1 [get_pins -of_objects $shift_scan_flops -filter "lib_pin_name == SE"]
puts "Shift case analysis on the SE pins of [llength $shift_scan_flops] scan flops, scan_enable free"
