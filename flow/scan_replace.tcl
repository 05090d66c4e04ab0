# Roach-PLOC scan replacement

read_db $::env(RESULTS_DIR)/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Tie the scan inputs low until the chains are stitched
# The stitch step after global placement moves every SI onto its chain and removes the tie. It orders
# the flops by place into SCAN_CHAINS chains of at most 1,000 flops, one clock each, with the ring-domain
# flops alone on the last chain, and never ends a chain on a synchronizer's first stage.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap each flop for its scan twin of the same drive and Vt
set scan_enable [[$block findBTerm scan_enable] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {SDFH\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "No scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr replaced
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "Replaced $replaced flops with scan flops"

# Keep repair from buffering or splitting the tie net before stitching
$tie_net setDoNotTouch 1

# Connect the new cells' supplies
global_connect

write_db $::env(RESULTS_DIR)/scan.odb
