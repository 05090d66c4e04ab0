# Roach-PLOC synthesis

yosys -import

set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/roach_ploc/synth"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM
file mkdir $out/lib

# Unpack the SS libraries of the three logic flavours
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  foreach packed [glob $kit_lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
    set unpacked $out/lib/[file rootname [file tail $packed]]
    exec gunzip -c $packed > $unpacked
    lappend logic_libs $unpacked
  }
}

# Read the cells, with flops and clock gates in RVT, which leaks a tenth of LVT
set flop_lib $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set sram_lib $kit_lib/fakeram_256x128.lib
foreach lib [concat $logic_libs [list $flop_lib $sram_lib]] {
  read_liberty -lib $lib
}

# Read the RTL named in the level's design description
set handle [open $::env(LEVEL_DESIGN)]
set design [read $handle]
close $handle
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# Flatten and map to gates, with no adder cells so that ABC sees every carry
synth -top $top -flatten -noabc
opt -purge

# Mark the gates that drive a net marked late_select in the RTL, since splitting the nets drops its mark
select -set late_select a:late_select %ci1 t:* %i
setattr -set late_select 1 @late_select

# Name each register after the bit it drives
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to DFFHQNx1 only: DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay, in one ABC process since the design is flat
# ABC times only the logic between flops, so its target is the level's core period less 390 ps for the scan
# flop's clock-to-output and setup (110), uncertainty (27), derate (45) and wires (about 200).
source [file join [file dirname [info script]] .. constraints core_period.tcl]
set period_ps $core_period
set logic_target_ps [expr {$period_ps - 390}]
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
set ::env(YOSYS_MAX_THREADS) 1
set abc_script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
select -set late_select a:late_select t:* %i
set late_gates [lindex [tee -q -s result.string select -count @late_select] 0]
if {$late_gates == 0} {
  abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $logic_target_ps -script $abc_script
} else {
  # Map the gates that drive a late_select net on their own
  # Their select arrives late in the cycle, and ABC takes every input as early. Mapped with the rest, it folds the
  # select into the logic of both data inputs; mapped apart, the select reaches each bit through one or two gates.
  log "Mapping $late_gates late select gates apart"
  abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $logic_target_ps -script $abc_script * @late_select %d
  abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $logic_target_ps -script $abc_script @late_select
}
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# Report cells, flops and area
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib $sram_lib]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/cells.rpt stat {*}$stat_libs
set summary [open $out/summary.rpt w]
foreach {label pattern} {
  cells *_ASAP7_75t_*
  LVT *_ASAP7_75t_L
  RVT *_ASAP7_75t_R
  SLVT *_ASAP7_75t_SL
  flops DFFHQN*
  clock_gates ICG*
  macros fakeram_*
} {
  puts $summary [format "%-14s %s" $label [lindex [tee -q -s result.string select -count t:$pattern] 0]]
}
regexp {Chip area for (?:top )?module '[^']+':\s*([0-9.]+)} [tee -q -s result.string stat {*}$stat_libs t:* t:fakeram_* %d] -> cell_area
puts $summary [format "%-14s %s" cell_area_um2 $cell_area]
close $summary
