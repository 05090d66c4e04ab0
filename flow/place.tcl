# Roach-PLOC placement

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the floorplan, with the flops swapped for scan flops once the scan script is in place
if {[file exists $::env(FLOW_DIR)/scan_replace.tcl]} {
  source $::env(FLOW_DIR)/scan_replace.tcl
} else {
  read_db $results/floorplan.odb
}

# Read the SS libraries
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source $platform/setRC.tcl

# Read the constraints
# Any warning here stops the stage, so a constraint that matches nothing never passes unseen.
tee -quiet -variable sdc_messages [list read_sdc $::env(FUNC_SDC)]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  puts $sdc_messages
  error "The constraints in $::env(FUNC_SDC) do not read cleanly"
}

# Check that every endpoint is constrained
tee -quiet -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  error "check_setup found problems"
}

# Keep to the kit's usable cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Place globally
# Aim 20 points above the rows' own utilization. The knot then packs tightly enough for short buses and
# still leaves room for the buffers and resizing that follow.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set density [format %.2f [expr {$cell_area / $row_area + 0.20}]]
puts [format "Cells %.1f um2 in %.1f um2 of rows, target density %s" $cell_area $row_area $density]
global_placement -timing_driven -density $density

# Scatter the spare cells by the placed cell density, ahead of the chains and the scan enable tree
source $::env(FLOW_DIR)/spares.tcl

# Stitch the scan chains in placement order
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl
estimate_parasitics -placement
write_db $results/place_global.odb

# Stop here when only the global placement is asked for
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  exit
}

# Buffer the ports and repair slew and load
buffer_ports
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Connect and check the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing and utilization at SS
estimate_parasitics -placement
tee -file $reports/place.rpt {report_worst_slack -max}
tee -file $reports/place.rpt -append {report_tns}
tee -file $reports/place.rpt -append {report_design_area}
write_db $results/place.odb
write_verilog $results/place.v

# Estimate congestion with the kit's layer derating
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $reports/place_congestion.rpt {global_route -allow_congestion -verbose}

# Draw the placement without the power grid
# The offscreen renderer once stopped with a stray Tcl error, so a failed drawing is tried again.
set drawing [list save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png]
if {[catch $drawing message]} {
  puts "Drawing failed ($message), trying again"
  {*}$drawing
}
