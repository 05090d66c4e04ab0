# Scan shift simulation faults

set root [file normalize [file dirname [file dirname [info script]]]]
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh tests/scan_shift_faults.tcl NETLIST CHAINS \[WORK_FOLDER\]"
  exit 2
}
lassign $argv netlist chain_file out
if {$out eq ""} {
  set out build/roach_ploc/scan_shift_faults
}
file mkdir $out

# Read the chain description and the netlist
set handle [open $chain_file]
set chain_lines [split [read $handle] \n]
close $handle
set handle [open $netlist]
set netlist_text [read $handle]
close $handle

# Swap the instances at two neighbouring positions of chain 4
set first [lsearch -regexp $chain_lines {^4 100 }]
set second [lsearch -regexp $chain_lines {^4 101 }]
if {$first < 0 || $second < 0} {
  error "$chain_file has no positions 100 and 101 in chain 4"
}
set first_instance [lindex $chain_lines $first 2]
set second_instance [lindex $chain_lines $second 2]
set clock [lindex $chain_lines $first 3]
set swapped [lreplace $chain_lines $first $first "4 100 $second_instance $clock"]
set swapped [lreplace $swapped $second $second "4 101 $first_instance $clock"]
set handle [open $out/swapped_chains.txt w]
puts $handle "# Fault copy of $chain_file written by tests/scan_shift_faults.tcl: positions 100 and 101 of chain 4 swapped"
puts -nonewline $handle [join $swapped \n]
close $handle

# Cut the scan input of the flop at position 200 of chain 5
set line [lindex $chain_lines [lsearch -regexp $chain_lines {^5 200 }]]
set instance [lindex $line 2]
set at [string first "\\$instance " $netlist_text]
set scan_input [expr {$at < 0 ? -1 : [string first ".SI(" $netlist_text $at]}]
set close [expr {$scan_input < 0 ? -1 : [string first ")" $netlist_text $scan_input]}]
if {$close < 0} {
  error "$netlist has no SI connection on $instance"
}
set handle [open $out/cut_si.v w]
puts $handle "// Fault copy of $netlist written by tests/scan_shift_faults.tcl: SI of $instance cut"
puts -nonewline $handle [string replace $netlist_text $scan_input $close ".SI()"]
close $handle
unset netlist_text

# Run the simulation on each fault, which must fail on the chain that carries it
set caught 0
set missed 0
foreach {fault fault_netlist fault_chains chain} [list \
    swapped_entries $netlist $out/swapped_chains.txt 4 \
    cut_si $out/cut_si.v $chain_file 5] {
  puts "Fault $fault"
  set status [catch {exec -ignorestderr $root/scripts/scan_shift_sim $fault_netlist $fault_chains $out/$fault} output]
  set code [expr {$status == 0 ? 0 : [lindex $::errorCode 2]}]
  set failures [lsearch -all -inline -regexp [split $output \n] {^FAIL chain}]
  if {$code == 1 && [lsearch -regexp $failures "^FAIL chain $chain:"] >= 0} {
    incr caught
    puts "Caught: [join $failures {; }]"
  } else {
    incr missed
    puts "Missed: scan_shift_sim exited with $code"
    puts $output
  }
}
puts "$caught faults caught, $missed missed"
exit [expr {$missed > 0}]
