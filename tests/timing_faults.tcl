# Timing check faults

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Break one timing rule in the copy
switch $fault {
  short_scan_hop {
    # Connect each buffered scan input straight to the flop or port ahead of its buffers
    set shortened 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set scan_input [$inst findITerm SI]
      set net [$scan_input getNet]
      set driver [driver_of $net]
      set moved 0
      while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
        set moved 1
      }
      if {$moved} {
        $scan_input disconnect
        $scan_input connect $net
        incr shortened
      }
    }
    if {$shortened == 0} {
      error "No buffered scan hop to shorten"
    }
    puts "Shortened $shortened scan hops to their launching flop or port"
  }
  default {
    error "Unknown fault $fault"
  }
}

# Mark the copy as generated
odb::dbStringProperty_create $block generated_by "tests/timing_faults.tcl with FAULT=$fault"
write_db $::env(FAULT_DB)
