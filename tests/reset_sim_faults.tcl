# Reset simulation faults

set root [file normalize [file dirname [file dirname [info script]]]]
set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/roach_ploc/reset_sim_faults"}]
file delete -force $out/rtl
file mkdir $out
file copy $root/rtl $out/rtl

# Take the reset off the loader's list-held flag
set path $out/rtl/leaf_loader.sv
set handle [open $path]
set text [read $handle]
close $handle
if {[regsub {\n\s*list_held <= 1'b0;} $text {} text] != 1} {
  error "$path has no reset of list_held"
}
set handle [open $path w]
puts $handle "// Fault copy written by tests/reset_sim_faults.tcl: list_held has no reset"
puts -nonewline $handle $text
close $handle

# Run the simulation, which must find leaf_tready unknown
puts "Fault list_held_reset"
set status [catch {exec -ignorestderr $root/scripts/reset_sim -rtl $out/rtl -out $out/sim} output]
set code [expr {$status == 0 ? 0 : [lindex $::errorCode 2]}]
set failures [lsearch -all -inline -regexp [split $output \n] {^FAIL }]
if {$code == 1 && [lsearch -regexp $failures {^FAIL leaf_tready}] >= 0} {
  puts "Caught: [join $failures {; }]"
  puts "1 faults caught, 0 missed"
  exit 0
}
puts "Missed: reset_sim exited with $code"
puts $output
puts "0 faults caught, 1 missed"
exit 1
