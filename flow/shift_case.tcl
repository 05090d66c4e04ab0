# Roach-PLOC shift mode case analysis for OpenSTA

# Hold the scan flops' SE pins at 1 in place of the scan_enable port
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with the port held every register
# behind a clock gate goes untimed (2,659 hold endpoints against 13,108 on run 011's layout at FF). The clock
# gates' SE stays free, and the gated clocks propagate.
unset_case_analysis [get_ports scan_enable]
set shift_select_pins {}
foreach scan_flop [get_cells -filter "ref_name =~ SDFH*" *] {
  foreach pin [get_pins -of_objects $scan_flop -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend shift_select_pins $pin
    }
  }
}
if {[llength $shift_select_pins] == 0} {
  error "No scan flop SE pins to hold in shift"
}
set_case_analysis 1 $shift_select_pins
puts "Shift mode: SE held at 1 on [llength $shift_select_pins] scan flops, clock gates left free"
