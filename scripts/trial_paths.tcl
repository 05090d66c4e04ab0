# Roach-PLOC worst setup paths of a placed database

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(PATHS_DB)
set out $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100}]
foreach path [list $database $::env(FUNC_SDC) $::env(LEVEL_DESIGN)] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

# Read the placed database and the SS libraries
read_db $database
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source $platform/setRC.tcl

# Time the functional mode on placement parasitics
# Clocks stay ideal on a placement and are propagated once the database holds the clock tree.
# The clock wires take M5's resistance, as the clock tree stage sets them.
set ::clock_tree_built [expr {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)}]
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set period [get_property [get_clocks core_clk] period]
puts [format "Setup at SS on %s: WNS %.1f ps, TNS %.1f ps, core period %.0f ps" $database $wns $tns $period]

# Half-perimeter length of a net's pins, in um
proc net_length {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Write one row for each of the worst endpoints
# Each row gives the path's stages, its cell and wire delays, the longest net on it by half-perimeter, the
# largest fan-out it drives and whether it passes an SRAM or a port.
set handle [open $out w]
puts $handle [join {rank slack_ps start end stages cell_ps wire_ps data_ps longest_net_um longest_net max_fanout fanout_net sram port} "\t"]
set rank 0
set endpoints {}
set internal_endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set points [get_property $path_end points]
  set previous ""
  set stages 0
  set cell_delay 0.0
  set wire_delay 0.0
  set longest 0.0
  set longest_net ""
  set fanout 0
  set fanout_net ""
  set sram 0
  set port 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set port 1
    } elseif {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sram 1
    }
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell_delay [expr {$cell_delay + $step}]
        incr stages
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {[get_property $pin direction] eq "output" || ([get_property $pin is_port] && [get_property $pin direction] eq "input")} {
      set net [get_nets -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        set net_name [get_full_name $net]
        set length [net_length $net_name]
        if {$length > $longest} {
          set longest $length
          set longest_net $net_name
        }
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$loads > $fanout} {
          set fanout $loads
          set fanout_net $net_name
        }
      }
    }
    set previous [list $name $arrival]
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $handle [join [list $rank [format %.1f $slack] $start $end $stages [format %.1f $cell_delay] \
    [format %.1f $wire_delay] [format %.1f $data] [format %.1f $longest] $longest_net $fanout $fanout_net $sram $port] "\t"]
  lappend endpoints [get_property $path_end endpoint]
  if {!$port} {
    lappend internal_endpoints [get_property $path_end endpoint]
  }
}
close $handle
puts "Wrote $rank paths to $out"

# Report the worst setup slack of each port group
set groups {
  "leaf inputs" from {leaf_tvalid leaf_tdata[*] leaf_tlast}
  "leaf_tready" to {leaf_tready}
  "node_tready" from {node_tready}
  "node outputs" to {node_tvalid node_tdata[*] node_tlast}
  "scan_in" from {scan_in[*]}
  "scan_out" to {scan_out[*]}
  "ring inputs" from {ring_in_*}
  "ring outputs" to {ring_out_*}
}
foreach {label side patterns} $groups {
  set ports [get_ports $patterns]
  set worst [find_timing_paths -path_delay max -$side $ports -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    error "No timed path $side the $label"
  }
  set path_end [lindex $worst 0]
  puts [format "Port group %-12s %4d ports, worst setup slack %7.1f ps, %s to %s" $label [llength $ports] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Report the worst setup slack into and out of the SRAMs
# Their only view is typical, so these paths are estimates.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
foreach {label side direction} {"SRAM reads" from output "SRAM inputs" to input} {
  set pins [get_pins -of_objects $srams -filter "direction == $direction"]
  set worst [find_timing_paths -path_delay max -$side $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    error "No timed path $side the $label"
  }
  set path_end [lindex $worst 0]
  puts [format "SRAM group %-12s %4d pins, worst setup slack %7.1f ps, %s to %s" $label [llength $pins] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Report the worst three, and the worst three between registers, in full
# A report runs a new search, which frees the path ends above, so it comes last.
foreach endpoint [concat [lrange $endpoints 0 2] [lrange $internal_endpoints 0 2]] {
  report_checks -path_delay max -to $endpoint -fields {fanout cap slew} -digits 1
}
