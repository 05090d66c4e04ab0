# Roach-PLOC hold loss from the global route to extraction

lassign $argv global_file extracted_file
proc read_slacks {path} {
  set slacks [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] corner endpoint port slack
    dict set slacks "$corner $endpoint" [list $port $slack]
  }
  close $handle
  return $slacks
}
set estimated [read_slacks $global_file]
set extracted [read_slacks $extracted_file]

# Compare the endpoints under 30 ps at the global route
puts "Corner Kind      Endpoints  Max loss  99.9%  99%  Median  (ps)"
foreach corner {ss ff} {
  foreach kind {0 1} {
    set losses {}
    dict for {key value} $estimated {
      lassign $key key_corner endpoint
      lassign $value port slack
      if {$key_corner ne $corner || $port != $kind || $slack >= 30 || ![dict exists $extracted $key]} {
        continue
      }
      lappend losses [expr {$slack - [lindex [dict get $extracted $key] 1]}]
    }
    set count [llength $losses]
    set name [expr {$kind ? "port" : "internal"}]
    if {$count == 0} {
      puts [format "%-6s %-9s %9d" $corner $name 0]
      continue
    }
    set losses [lsort -real -decreasing $losses]
    puts [format "%-6s %-9s %9d %9.1f %6.1f %4.1f %7.1f" $corner $name $count [lindex $losses 0] \
      [lindex $losses [expr {int($count * 0.001)}]] [lindex $losses [expr {int($count * 0.01)}]] \
      [lindex $losses [expr {$count / 2}]]]
  }
}
