# Threshold-voltage mix and leakage report

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set report_file [expr {[info exists ::env(VT_REPORT)] ? $::env(VT_REPORT) : ""}]
if {![file readable $database]} {
  puts "FAIL vt-report: cannot read $database"
  exit 2
}

# Read the layout and the TT libraries of every flavour
read_db $database
source $platform/liberty_suppressions.tcl
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $libraries] != 15} {
  puts "FAIL vt-report: found [llength $libraries] of the 15 TT libraries"
  exit 2
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Sort the standard cells by flavour
# Taps, fillers and decaps carry no logic and are left out of the mix, as the specification says. The
# spare cells and their ties are counted apart, so that the mix is that of the logic in use.
set classes {RVT LVT SLVT}
foreach class $classes {
  set members($class) {}
}
set unknown {}
set srams {}
set spares {}
set spare_masters {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    lappend srams $cell
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spares $cell
    lappend spare_masters $master
    continue
  }
  switch -regexp -- $master {
    {_ASAP7_75t_R$} { lappend members(RVT) $cell }
    {_ASAP7_75t_L$} { lappend members(LVT) $cell }
    {_ASAP7_75t_SL$} { lappend members(SLVT) $cell }
    default { lappend unknown $master }
  }
}
if {[llength $unknown] > 0} {
  puts "FAIL vt-report: cells of no known flavour: [lsort -unique $unknown]"
  exit 2
}
set total 0
foreach class $classes {
  incr total [llength $members($class)]
}
if {$total == 0} {
  puts "FAIL vt-report: no standard cells in $database"
  exit 2
}

# Add up the TT leakage of each flavour
proc class_leakage {names} {
  global database
  if {[llength $names] == 0} {
    return 0.0
  }
  set scratch [file join [file dirname $database] vt_report_power.txt]
  sta::redirect_file_begin $scratch
  report_power -instances $names
  sta::redirect_file_end
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  set sum 0.0
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+\s*$} $line -> internal switching leakage all]} {
      set sum [expr {$sum + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $names]} {
    error "report_power listed $rows of [llength $names] instances"
  }
  return $sum
}

# Report the counts and leakage
set lines {}
lappend lines [format "%-6s %8s %8s %14s" Vt cells share leakage_uW]
set leakage_total 0.0
foreach class $classes {
  set count [llength $members($class)]
  set share($class) [expr {100.0 * $count / $total}]
  set leakage($class) [class_leakage $members($class)]
  set leakage_total [expr {$leakage_total + $leakage($class)}]
  lappend lines [format "%-6s %8d %7.1f%% %14.3f" $class $count $share($class) [expr {$leakage($class) * 1e6}]]
}
lappend lines [format "%-6s %8d %8s %14.3f" logic $total "" [expr {$leakage_total * 1e6}]]
set spare_leakage [class_leakage $spares]
lappend lines [format "%-6s %8d %8s %14.3f" spare [llength $spares] "" [expr {$spare_leakage * 1e6}]]
if {[llength $srams] != 6} {
  puts "FAIL vt-report: found [llength $srams] of the 6 SRAMs"
  exit 2
}
set sram_leakage [class_leakage $srams]
lappend lines [format "%-6s %8d %8s %14.3f" SRAM [llength $srams] "" [expr {$sram_leakage * 1e6}]]
lappend lines [format "%-6s %8s %8s %14.3f" block "" "" [expr {($leakage_total + $spare_leakage + $sram_leakage) * 1e6}]]
puts "Vt mix and TT leakage of $database"
foreach line $lines {
  puts $line
}
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle "# Vt mix and TT leakage of $database, written by scripts/vt_report.tcl"
  puts $handle [join $lines \n]
  close $handle
}

# Hold the mix to the specification's limits
set passed 0
set failed 0
if {$share(SLVT) <= 28.0} {
  puts [format "PASS slvt-share: %.1f%% of the cells, limit 28%%" $share(SLVT)]
  incr passed
} else {
  puts [format "FAIL slvt-share: %.1f%% of the cells, limit 28%%" $share(SLVT)]
  incr failed
}
if {$share(RVT) >= 35.0} {
  puts [format "PASS rvt-share: %.1f%% of the cells, at least 35%%" $share(RVT)]
  incr passed
} else {
  puts [format "FAIL rvt-share: %.1f%% of the cells, at least 35%%" $share(RVT)]
  incr failed
}

# Hold every spare cell to RVT
set off_rvt [lsort -unique [lsearch -all -inline -not -regexp $spare_masters {_ASAP7_75t_R$}]]
if {[llength $spares] == 0} {
  puts "FAIL spare-vt: no spare cells in $database"
  incr failed
} elseif {[llength $off_rvt] > 0} {
  puts "FAIL spare-vt: spare cells off RVT: $off_rvt"
  incr failed
} else {
  puts "PASS spare-vt: all [llength $spares] spare cells on RVT"
  incr passed
}
puts "$passed passed, $failed failed"

# Leave the judgement to the recovered layout when only the counts are asked for
if {[info exists ::env(VT_JUDGE)] && $::env(VT_JUDGE) eq "off"} {
  puts "Counts only: the mix is held to its limits after the recovery"
  exit 0
}
exit [expr {$failed > 0 ? 1 : 0}]
