# Roach-PLOC hand-off constraints

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEWS_MODE)
set views $::env(RESULTS_DIR)/views
set work $::env(RESULTS_DIR)/views_work
file mkdir $work

# Read the final database
read_db $::env(RESULTS_DIR)/final/roach_ploc.odb

# Read the SS libraries
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach view [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the extracted wires
read_spef $views/roach_ploc.spef

# Read the mode's constraints on the built clock tree
# The common constraints source the sign-off command's port budget procedures, which pick a reference register
# from this layout's clock arrivals. Writing the constraints back out leaves plain commands with those registers
# named, so the hand-off file needs no procedure and no installed file.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Time the gated registers in shift
# The written shift constraints then hold the scan flops' SE pins, so a top that reads them times those
# registers too. The port budgets were fixed by read_sdc before this, with the gated registers left out.
if {$mode eq "shift"} {
  set held_port [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]
  source [file join [file dirname $::env(VIEWS_SDC)] shift_timing.tcl]
  set held_pins [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]
  puts "Timed hold endpoints in shift at SS: $held_port with scan_enable held, $held_pins with the SE pins held"
}

set sdc $views/roach_ploc.$mode.sdc
write_sdc -no_timestamp $sdc

# Check that the written constraints stand alone
set handle [open $sdc]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\M} $line] || [string match "*/opt/*" $line] || [string match "*$::env(FLOW_HOME)*" $line]} {
    error "$sdc depends on an installed file: $line"
  }
}
puts "Wrote $sdc"

# Write a copy without driving cells for the timing models
set model_sdc $work/roach_ploc.$mode.model.sdc
set out [open $model_sdc w]
set dropped 0
foreach line [split [string map [list "\\\n" ""] $text] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
puts "Wrote $model_sdc without its $dropped set_driving_cell commands"
