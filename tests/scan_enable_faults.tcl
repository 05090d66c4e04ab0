# Scan enable tree fault

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Find the root buffer beside the port
set port_net [[$block findBTerm scan_enable] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "[llength $roots] buffers on the scan_enable port's net, one root expected"
}
set root [lindex $roots 0]

# Swap it for a weak buffer
# The root drives the branch buffers across the whole die, a load that a BUFx2 drives with a slew over the limit.
set weak_cell BUFx2_ASAP7_75t_R
set weak [[ord::get_db] findMaster $weak_cell]
if {$weak eq "NULL"} {
  error "No master $weak_cell"
}
set old [[$root getMaster] getName]
if {![$root swapMaster $weak]} {
  error "Could not swap [$root getName] to $weak_cell"
}
set loads [expr {[llength [[[$root findITerm Y] getNet] getITerms]] - 1}]
puts "Swapped the scan enable root [$root getName] from $old to $weak_cell, driving $loads loads"
write_db $::env(FAULT_DB)
