# Roach-PLOC hand-off timing model

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set process [string toupper $corner]
set mode $::env(VIEWS_MODE)
set views $::env(RESULTS_DIR)/views

# Read this corner's libraries alone
# With several corners loaded, write_timing_model can give the fast model the slow corner's clock-to-output, so
# each corner is written in a session of its own.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  foreach view [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the final netlist
# The database's supply ports would come out of write_timing_model as signal inputs named VDD and VSS, while the
# netlist has none.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(RESULTS_DIR)/final/roach_ploc.v
link_design roach_ploc

# Read the extracted wires
read_spef $views/roach_ploc.spef

# Read the mode's constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, while at the top the clock pin is driven
# by the top's own tree.
read_sdc $::env(RESULTS_DIR)/views_work/roach_ploc.$mode.model.sdc

# Time the gated registers in shift
if {$mode eq "shift"} {
  source [file join [file dirname $::env(FUNC_SDC)] shift_timing.tcl]
}

# Write the model
# The func models keep the names of release 1.0.
set name [expr {$mode eq "func" ? "roach_ploc_$corner" : "roach_ploc_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name roach_ploc $views/$name.lib
puts "Wrote $views/$name.lib"
