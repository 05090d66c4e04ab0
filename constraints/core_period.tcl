# Roach-PLOC core clock period of the level

# Read the period from the level's design description
# Each level gives its functional core clock period once, in its design description, and every session of the
# flow and of sign-off takes it from there through LEVEL_DESIGN. The period is rounded to whole picoseconds.
package require json
if {![info exists ::env(LEVEL_DESIGN)]} {
  error "LEVEL_DESIGN does not name the level's design description"
}
set level_handle [open $::env(LEVEL_DESIGN)]
set level_clocks [dict get [json::json2dict [read $level_handle]] clocks]
close $level_handle
set core_period ""
foreach level_clock $level_clocks {
  if {[dict get $level_clock port] eq "core_clk"} {
    set core_period [expr {round(1000.0 * [dict get $level_clock period_ns])}]
  }
}
if {$core_period eq "" || $core_period <= 0} {
  error "$::env(LEVEL_DESIGN) gives no core_clk period"
}
