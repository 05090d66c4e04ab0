# Roach-PLOC finishing

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $results/final
file mkdir $final

# Read the recovered database
read_db $results/recover.odb
set block [ord::get_db_block]

# Fill every row
# The placer fills each gap with fillers of the implant of the cells beside it, so all three
# threshold-voltage flavours are given. Plain fillers only, because decap cells placed after routing can break spacing
# to the wires.
set fillers {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
    if {[string match FILLER*_ASAP7_75t_* [$master getName]] || [string match TAPCELL*_ASAP7_75t_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose

# Connect the new cells' supplies
global_connect

# Check that no instance shares its name with a net
# The SPEF's name map holds both kinds in one list, so a shared name leaves that net without parasitics.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set shared {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend shared [$net getName]
  }
}
if {[llength $shared] > 0} {
  error "[llength $shared] nets share their names with instances: [lrange $shared 0 4]"
}

# Write the database, the DEF and the netlist
# The netlist leaves out the taps and fillers, which have no function.
write_db $final/roach_ploc.odb
write_def $final/roach_ploc.def
write_verilog -remove_cells $physical $final/roach_ploc.v

# Write a technology file for the stream
# KLayout reads the file's LEF paths relative to the DEF's folder, and a via it can't find is dropped
# with only a warning, so the paths are absolute.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set tech_file [file normalize $final/roach_ploc.lyt]
set out [open $tech_file w]
puts -nonewline $out $technology
close $out

# Stream the GDS with the kit's cells kept as instances
# The kit has no layout for the SRAMs, which stay empty cells.
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds [file normalize $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x128}
exec klayout -zz -rd design_name=roach_ploc -rd in_def=[file normalize $final/roach_ploc.def] \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=[file normalize $final/roach_ploc.gds] \
  -rd tech_file=$tech_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# Check that the stream holds the signal vias
# The router's vias are the technology LEF's, which the stream takes from the LEF alone. Each must be
# placed in the GDS at least as often as the signal wires use it, and drawn.
set database_vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr database_vias [[$decoder getTechVia] getName]
    }
  }
}
set stream_vias [exec python3 -c {
import collections
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
placed = collections.Counter()
for instance in layout.cell("roach_ploc").each_inst():
    if instance.cell.name.startswith("VIA_") and not instance.cell.is_empty():
        placed[instance.cell.name[4:]] += instance.size()
print(" ".join(f"{name} {count}" for name, count in placed.items()))
} [file normalize $final/roach_ploc.gds]]
dict for {via count} $database_vias {
  set streamed [expr {[dict exists $stream_vias $via] ? [dict get $stream_vias $via] : 0}]
  puts "Via $via: $count in the signal wires, $streamed drawn in the GDS"
  if {$streamed < $count} {
    error "The GDS lost $via vias"
  }
}

# Draw the routed layout without the supply
# The offscreen renderer once stopped with a stray Tcl error, so a failed drawing is tried again.
set drawing [list save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/route.png]
if {[catch $drawing message]} {
  puts "Drawing failed ($message), trying again"
  {*}$drawing
}
