# Vt mix check fault case

# Swap every RVT inverter and buffer of the placed design to SLVT, which must break the mix
# The spare gates among them lose their dont_touch first, so that the spares' own check fails too.
set database $::env(CHECK_DB)
set fault $::env(FAULT_DB)
read_db $database
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|BUF|NAND2|NOR2|AND2|OR2)\S*_ASAP7_75t_R$} $name]} {
    set twin [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Swapped $swapped cells to SLVT"
write_db $fault
