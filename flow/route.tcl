# Roach-PLOC detailed routing

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the globally routed database
read_db $results/route_global.odb

# Route in detail
set detail_start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "Detailed route took [expr {[clock seconds] - $detail_start}] s"
write_db $results/route.odb

# Count the router's remaining violations
set violations 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
puts "Detailed route left $violations violations"
