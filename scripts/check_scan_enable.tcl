# Roach-PLOC scan enable timing

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set shift_sdc constraints/roach_ploc.shift.sdc
foreach path [list $database $spef $shift_sdc] {
  if {![file readable $path]} {
    puts "FAIL scan-enable: cannot read $path"
    exit 2
  }
}

# Read the final layout, the SS libraries and the extracted wires
read_db $database
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach view [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$view
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_spef $spef
puts "Checking the scan enable tree of $database at SS"

# Time the enable from the port
# The shift constraints hold scan_enable at 1. The hold is lifted and the port changes at time 0, so every arrival
# below is the enable's delay from the port, with the constraints' 5% late derate.
set ::clock_tree_built 1
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_enable]
set_input_delay 0 -clock core_clk [get_ports scan_enable]

# Walk the tree from the port
set nets [list [get_nets [[[[ord::get_db_block] findBTerm scan_enable] getNet] getName]]]
set tree_pins {}
set sinks {}
set buffers 0
set problems {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    lappend tree_pins $pin
    if {[regexp {^(BUF|HB)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      lappend nets [get_nets -of_objects $output]
      incr buffers
    } elseif {[regexp {^(SDFH|ICG)} $master] && [get_property $pin lib_pin_name] eq "SE"} {
      lappend sinks $pin
    } else {
      lappend problems "[get_full_name $pin] ($master) is neither a buffer nor an SE pin"
    }
  }
}

# Check that every scan flop and clock gate hangs on the tree
set flops [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {$flops == 0 || [llength $sinks] != $flops + $gates} {
  lappend problems "[llength $sinks] SE pins on the tree, against $flops scan flops and $gates clock gates"
}
puts "Tree: $buffers buffers, [llength $sinks] SE pins of $flops scan flops and $gates clock gates"

# Find the largest and smallest delay to each kind of SE pin, and the latest clock at their cells
set shortest ""
set clock_latest 0
foreach kind {SDFH ICG} {
  set worst($kind) {0 ""}
}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match SDFH* [get_property $cell ref_name]] ? "SDFH" : "ICG"}]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {$late > [lindex $worst($kind) 0]} {
    set worst($kind) [list $late [get_full_name $pin]]
  }
  if {$shortest eq "" || $early < [lindex $shortest 0]} {
    set shortest [list $early [get_full_name $pin]]
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clock_latest [expr {max($clock_latest, [get_property $clock_pin arrival_max_rise])}]
}

# Find the worst slew on the tree
set slew {0 ""}
foreach pin $tree_pins {
  set value [get_property $pin slew_max]
  if {$value > [lindex $slew 0]} {
    set slew [list $value [get_full_name $pin]]
  }
}

# Take the slew bound from the libraries' max_transition
set slew_limit ""
foreach library $libraries {
  set handle [open $library]
  if {[string match *.gz $library]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq ""} {
  lappend problems "no max_transition in the SS libraries"
  set slew_limit 0
}

# Derive the delay bound from the shift cycle
# The tester changes scan_enable at most once a cycle, and the top keeps the 4.5 ns of the cycle that scan_in has.
# The change leaves the port after the latest clock arrival at an SE pin's cell and must settle before the next
# edge at the port, less the largest SE setup time at SS (the clock gate's, 156 ps at a 320 ps slew) and the 27 ps
# setup uncertainty. The capture edge is given no credit for its own clock latency.
set period [expr {min([get_property [get_clocks core_clk] period], [get_property [get_clocks ring_clk] period])}]
set outside 4500
set setup 156
set uncertainty 27
set delay_limit [expr {$period - $outside - $clock_latest - $setup - $uncertainty}]
set delay [expr {max([lindex $worst(SDFH) 0], [lindex $worst(ICG) 0])}]

# Report
puts [format "Largest delay to a scan flop SE: %.1f ps (%s)" {*}$worst(SDFH)]
puts [format "Largest delay to a clock gate SE: %.1f ps (%s)" {*}$worst(ICG)]
puts [format "Shortest delay to an SE pin: %.1f ps (%s)" {*}$shortest]
puts [format "Worst slew on the tree: %.1f ps (%s)" {*}$slew]
puts [format "Delay bound: %.0f - %.0f - %.1f (latest clock) - %.0f - %.0f = %.1f ps" $period $outside $clock_latest \
  $setup $uncertainty $delay_limit]
puts [format "Slew bound: %.0f ps, the libraries' max_transition" $slew_limit]
if {$delay > $delay_limit} {
  lappend problems [format "delay %.1f ps over %.1f ps" $delay $delay_limit]
}
if {[lindex $slew 0] > $slew_limit} {
  lappend problems [format "slew %.1f ps over %.0f ps at %s" [lindex $slew 0] $slew_limit [lindex $slew 1]]
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "FAIL scan-enable: $problem"
  }
  exit 1
}
puts [format "PASS scan-enable: delay %.1f of %.1f ps, slew %.1f of %.0f ps" $delay $delay_limit [lindex $slew 0] $slew_limit]
