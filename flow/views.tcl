# Roach-PLOC hand-off layout views

set_thread_count $::env(THREADS)
set final $::env(RESULTS_DIR)/final
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Copy the GDS and the netlist
file copy -force $final/roach_ploc.gds $views/roach_ploc.gds
file copy -force $final/roach_ploc.v $views/roach_ploc.v

# Read the final database
read_db $final/roach_ploc.odb
set block [ord::get_db_block]

# Find the monitor keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "No hard placement blockage for the monitor keep-out"
}

# Open the keep-out on M1 to M5
# write_abstract_lef copies the block's own routing obstructions into OBS, which would close the keep-out to the
# monitor at the top. They are removed in this session only, which writes no database.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M1 M2 M3 M4 M5} && [$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin]
      && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed keep-out obstructions from the abstract"

# Write the abstract with exact shapes
# The default bloat merges the M6 and M7 wires over the keep-out into one cover, which shuts the monitor's way down.
write_abstract_lef -bloat_factor 0 $views/roach_ploc.lef
