# Hand-off views check faults

set views [file normalize $::env(VIEWS_DIR)]
set copy [file normalize $::env(FAULT_VIEWS)]
set fault $::env(FAULT)

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Index of the brace that closes the one at start
proc closing_brace {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "Brace at $start does not close"
}

# Link the true views into the copy
file delete -force $copy
file mkdir $copy
foreach path [glob -directory $views *] {
  file link -symbolic $copy/[file tail $path] $path
}

# Replace one view with a broken copy
switch $fault {
  missing_pin {
    set lef [read_text $views/roach_ploc.lef]
    set start [string first "\n  PIN " $lef]
    while {$start >= 0} {
      set pin [lindex [string range $lef $start+7 [string first "\n" $lef $start+1]] 0]
      set end [string first "\n  END $pin\n" $lef $start]
      if {$end < 0} {
        error "Pin $pin does not end"
      }
      if {[string first "USE SIGNAL ;" [string range $lef $start $end]] >= 0} {
        break
      }
      set start [string first "\n  PIN " $lef $end]
    }
    if {$start < 0} {
      error "No signal pin in the LEF"
    }
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef [string replace $lef $start+1 [expr {$end + [string length "\n  END $pin"]}] ""]
    puts "Removed pin $pin from the LEF"
  }
  obs_in_keepout {
    set lef [read_text $views/roach_ploc.lef]
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height] || [string first "\n  OBS\n" $lef] < 0} {
      error "No SIZE or OBS in the LEF"
    }
    set x [expr {0.4 * $width}]
    set y [expr {$height / 2}]
    set rect [format "    LAYER M3 ;\n       RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] \
      [expr {$y + 1}]]
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef [string map [list "\n  OBS\n" "\n  OBS\n$rect"] $lef]
    puts [format "Added an M3 obstruction at the keep-out centre, %.3f %.3f um" $x $y]
  }
  keepout_covered {
    set lef [read_text $views/roach_ploc.lef]
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height] || [string first "\n  OBS\n" $lef] < 0} {
      error "No SIZE or OBS in the LEF"
    }
    set box [format "%.3f %.3f %.3f %.3f" [expr {0.4 * $width - 12}] [expr {$height / 2 - 12}] \
      [expr {0.4 * $width + 12}] [expr {$height / 2 + 12}]]
    set rects "    LAYER M6 ;\n       RECT  $box ;\n    LAYER M7 ;\n       RECT  $box ;\n"
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef [string map [list "\n  OBS\n" "\n  OBS\n$rects"] $lef]
    puts "Covered the keep-out on M6 and M7, $box um"
  }
  corridor_covered {
    set lef [read_text $views/roach_ploc.lef]
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height] || [string first "\n  OBS\n" $lef] < 0} {
      error "No SIZE or OBS in the LEF"
    }
    set box [format "%.3f %.3f %.3f %.3f" [expr {0.4 * $width - 12}] [expr {$height / 2 + 12}] \
      [expr {0.4 * $width + 12}] $height]
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef [string map [list "\n  OBS\n" "\n  OBS\n    LAYER M7 ;\n       RECT  $box ;\n"] $lef]
    puts "Covered M7 from the keep-out's top edge to the north edge, $box um"
  }
  pin_covered {
    set lef [read_text $views/roach_ploc.lef]
    if {![regexp {\n  PIN (\S+)\n    DIRECTION \S+ ;\n    USE SIGNAL ;\n    PORT\n      LAYER (\S+) ;\n\s+RECT\s+([^;]+);} \
        $lef -> pin layer box] || [string first "\n  OBS\n" $lef] < 0} {
      error "No signal pin or no OBS in the LEF"
    }
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef [string map [list "\n  OBS\n" "\n  OBS\n    LAYER $layer ;\n       RECT  $box;\n"] $lef]
    puts "Covered pin $pin on $layer, [string trim $box] um"
  }
  cover_gap {
    set lef [read_text $views/roach_ploc.lef]
    if {![regsub {\n    LAYER M8 ;\n(\s+RECT [^\n]*\n)+} $lef "\n" gapped]} {
      error "No M8 cover in the LEF"
    }
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef $gapped
    puts "Removed the M8 cover"
  }
  large_lef {
    set lef [read_text $views/roach_ploc.lef]
    set padding [string repeat "# [string repeat x 77]\n" 13000]
    file delete $copy/roach_ploc.lef
    write_text $copy/roach_ploc.lef $lef$padding
    puts "Padded the LEF to [file size $copy/roach_ploc.lef] bytes with comments"
  }
  sdc_source {
    set sdc [read_text $views/roach_ploc.func.sdc]
    file delete $copy/roach_ploc.func.sdc
    write_text $copy/roach_ploc.func.sdc "source /opt/signoff/sdc.tcl\n$sdc"
    puts "Made the func constraints source the port budget procedures"
  }
  slow_fast_model {
    file delete $copy/roach_ploc_ff.lib
    write_text $copy/roach_ploc_ff.lib [string map {roach_ploc_ss roach_ploc_ff} [read_text $views/roach_ploc_ss.lib]]
    puts "Replaced the FF model with the SS one"
  }
  shift_model_arc {
    set port {scan_in[3]}
    set lib [read_text $views/roach_ploc_shift_ss.lib]
    set start [string first "pin(\"$port\") \{" $lib]
    if {$start < 0} {
      error "No pin $port in the SS shift model"
    }
    set open [string first "\{" $lib $start]
    set body [string range $lib $open [closing_brace $lib $open]]
    set removed 0
    while {[set timing [string first "timing() \{" $body]] >= 0} {
      set first [string last "\n" $body $timing]
      set body [string replace $body $first [closing_brace $body [expr {$timing + 9}]] ""]
      incr removed
    }
    if {$removed == 0} {
      error "Pin $port has no arc in the SS shift model"
    }
    file delete $copy/roach_ploc_shift_ss.lib
    write_text $copy/roach_ploc_shift_ss.lib [string replace $lib $open [closing_brace $lib $open] $body]
    puts "Removed the $removed arcs of $port from the SS shift model"
  }
  default {
    error "Unknown fault $fault"
  }
}
