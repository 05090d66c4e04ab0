# Roach-PLOC hand-off views check

set passed 0
set failed 0

# Run one check and count its outcome
# The body returns a pass flag and a detail line. A body that stops with an error fails.
proc check {name body} {
  global passed failed
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "could not run: $outcome"]
  }
  lassign $outcome ok detail
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Show at most five problems
proc summary {problems fine} {
  if {[llength $problems] == 0} {
    return $fine
  }
  set shown [join [lrange $problems 0 4] {; }]
  if {[llength $problems] > 5} {
    append shown "; [expr {[llength $problems] - 5}] more"
  }
  return $shown
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Parse the abstract LEF
# Returns a dict with the units, the size, the pins (direction, use and shapes as {layer x1 y1 x2 y2} or
# {VIA x y name}) and the obstructions (a flat x1 y1 x2 y2 list for each layer, or VIA for a via). A statement
# outside this subset stops the parse.
proc parse_lef {path} {
  set lef [dict create units "" size "" pins {} obstructions {}]
  set state top
  set number 0
  foreach line [split [read_text $path] "\n"] {
    incr number

    # Read obstruction rectangles, most of the file, with scan
    if {$state eq "obs" && [scan $line " RECT %f %f %f %f %1s" x1 y1 x2 y2 end] == 5 && $end eq ";" && $layer ne ""} {
      dict lappend obstructions $layer $x1 $y1 $x2 $y2
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    set keyword [lindex $words 0]
    switch -- $state {
      top {
        switch -- $keyword {
          VERSION - BUSBITCHARS - DIVIDERCHAR {}
          UNITS {set state units}
          MACRO {
            dict set lef macro [lindex $words 1]
            set state macro
          }
          END {
            if {$words ne {END LIBRARY}} {
              error "line $number: unexpected '$line'"
            }
            dict set lef complete 1
          }
          default {error "line $number: unexpected '$line'"}
        }
      }
      units {
        if {$keyword eq "DATABASE"} {
          dict set lef units [lindex $words 2]
        } elseif {$words eq {END UNITS}} {
          set state top
        } else {
          error "line $number: unexpected '$line' in UNITS"
        }
      }
      macro {
        switch -- $keyword {
          FOREIGN - CLASS - SYMMETRY - SITE - ORIGIN {}
          SIZE {
            if {![regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
              error "line $number: unparsed '$line'"
            }
            dict set lef size [list $width $height]
          }
          PIN {
            set pin [lindex $words 1]
            dict set lef pins $pin [dict create direction "" use "" shapes {}]
            set state pin
          }
          OBS {
            set state obs
            set layer ""
            set obstructions [dict create]
          }
          END {
            if {[lindex $words 1] ne [dict get $lef macro]} {
              error "line $number: unexpected '$line'"
            }
            set state top
          }
          default {error "line $number: unexpected '$line' in the macro"}
        }
      }
      pin {
        switch -- $keyword {
          DIRECTION {dict set lef pins $pin direction [lindex $words 1]}
          USE {dict set lef pins $pin use [lindex $words 1]}
          SHAPE {}
          PORT {
            set state port
            set layer ""
            set shapes {}
          }
          END {
            if {[lindex $words 1] ne $pin} {
              error "line $number: unexpected '$line' in pin $pin"
            }
            set state macro
          }
          default {error "line $number: unexpected '$line' in pin $pin"}
        }
      }
      port - obs {
        switch -- $keyword {
          LAYER {set layer [lindex $words 1]}
          RECT {
            if {![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]
                || $layer eq ""} {
              error "line $number: unparsed '$line'"
            }
            if {$state eq "port"} {
              lappend shapes [list $layer $x1 $y1 $x2 $y2]
            } else {
              dict lappend obstructions $layer $x1 $y1 $x2 $y2
            }
          }
          VIA {
            if {$state eq "port"} {
              lappend shapes [list VIA {*}[lrange $words 1 3]]
            } else {
              dict set obstructions VIA [lrange $words 1 3]
            }
          }
          END {
            if {$state eq "port"} {
              dict set lef pins $pin shapes [concat [dict get $lef pins $pin shapes] $shapes]
              set state pin
            } else {
              dict set lef obstructions $obstructions
              set state macro
            }
          }
          default {error "line $number: unexpected '$line'"}
        }
      }
    }
  }
  if {![dict exists $lef complete] || [dict get $lef size] eq ""} {
    error "$path ends early or has no SIZE"
  }
  return $lef
}

# List the abstract's pins that are not supplies
proc signal_pins {lef} {
  set names {}
  dict for {name pin} [dict get $lef pins] {
    if {[dict get $pin use] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

# Parse a Liberty file into nested groups
# A group is {type arguments attributes children}; attributes is a flat name-value list, in which a complex
# attribute such as values("...") keeps its argument list. A simple attribute may end at a newline, as
# write_timing_model leaves the cell's area without a semicolon.
proc parse_liberty {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|\n|[^\s{}();:,"]+} $text]
  set position 0
  lassign [parse_liberty_group $tokens position] attributes groups
  if {$position < [llength $tokens] || [llength $groups] != 1} {
    error "$path does not hold exactly one top group"
  }
  return [lindex $groups 0]
}

proc parse_liberty_group {tokens positionName} {
  upvar $positionName position
  set groups {}
  set attributes {}
  set count [llength $tokens]
  while {$position < $count} {
    set token [lindex $tokens $position]
    if {$token in {"\n" ";"}} {
      incr position
      continue
    }
    if {$token eq "\}"} {
      incr position
      return [list $attributes $groups]
    }
    set name $token
    incr position
    set next [lindex $tokens $position]
    if {$next eq ":"} {
      incr position
      set value {}
      while {$position < $count && [lindex $tokens $position] ni {";" "\n" "\}"}} {
        lappend value [string trim [lindex $tokens $position] {"}]
        incr position
      }
      lappend attributes $name [join $value " "]
    } elseif {$next eq "("} {
      incr position
      set arguments {}
      while {[set token [lindex $tokens $position]] ne ")"} {
        if {$position >= $count} {
          error "unclosed argument list of $name"
        }
        if {$token ni {"," "\n"}} {
          lappend arguments [string trim $token {"}]
        }
        incr position
      }
      incr position
      while {[lindex $tokens $position] eq "\n"} {
        incr position
      }
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        lassign [parse_liberty_group $tokens position] inner_attributes inner_groups
        lappend groups [list $name $arguments $inner_attributes $inner_groups]
      } else {
        lappend attributes $name $arguments
      }
    } else {
      error "unparsed Liberty statement at '$name $next'"
    }
  }
  return [list $attributes $groups]
}

proc liberty_children {group type} {
  set found {}
  foreach child [lindex $group 3] {
    if {[lindex $child 0] eq $type} {
      lappend found $child
    }
  }
  return $found
}

proc liberty_attribute {group name} {
  foreach {key value} [lindex $group 2] {
    if {$key eq $name} {
      return $value
    }
  }
  return ""
}

# Largest entry of a timing group's tables
proc liberty_worst {timing tables} {
  set worst ""
  foreach table $tables {
    foreach child [liberty_children $timing $table] {
      foreach row [liberty_attribute $child values] {
        foreach value [split $row ","] {
          set value [string trim $value]
          if {![string is double -strict $value]} {
            error "unparsed table value '$value'"
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
      }
    }
  }
  return $worst
}

# Read a timing model's pins, the number of arcs to a related pin on each, and its worst clock-to-output and setup
proc read_model {path} {
  set library [parse_liberty $path]
  if {[lindex $library 0] ne "library"} {
    error "$path is no Liberty library"
  }
  set cells [liberty_children $library cell]
  if {[llength $cells] != 1 || [lindex $cells 0 1 0] ne "roach_ploc"} {
    error "$path does not hold exactly the cell roach_ploc"
  }
  set cell [lindex $cells 0]
  set pins {}
  foreach pin [liberty_children $cell pin] {
    lappend pins $pin
  }
  foreach bus [liberty_children $cell bus] {
    set bits [liberty_children $bus pin]
    if {[llength $bits] == 0} {
      error "bus [lindex $bus 1 0] lists no bits"
    }
    foreach bit $bits {
      if {[liberty_attribute $bit direction] eq ""} {
        lset bit 2 [concat [lindex $bit 2] [list direction [liberty_attribute $bus direction]]]
      }
      lappend pins $bit
    }
  }
  set directions [dict create]
  set arcs [dict create]
  set clock_to_output ""
  set setup ""
  foreach pin $pins {
    set name [lindex $pin 1 0]
    dict set directions $name [liberty_attribute $pin direction]
    foreach timing [liberty_children $pin timing] {
      if {[liberty_attribute $timing related_pin] ne ""} {
        dict incr arcs $name
      }
      switch -- [liberty_attribute $timing timing_type] {
        rising_edge - falling_edge {
          set worst [liberty_worst $timing {cell_rise cell_fall}]
          if {$worst ne "" && ($clock_to_output eq "" || $worst > [lindex $clock_to_output 0])} {
            set clock_to_output [list $worst $name]
          }
        }
        setup_rising - setup_falling {
          set worst [liberty_worst $timing {rise_constraint fall_constraint}]
          if {$worst ne "" && ($setup eq "" || $worst > [lindex $setup 0])} {
            set setup [list $worst $name]
          }
        }
      }
    }
  }
  if {$clock_to_output eq "" || $setup eq ""} {
    error "$path has no clock-to-output or no setup arcs"
  }
  return [dict create directions $directions arcs $arcs clock_to_output $clock_to_output setup $setup \
    time_unit [liberty_attribute $library time_unit]]
}

# Read the top module's ports from the netlist, one bit a port
proc netlist_ports {path} {
  set text [read_text $path]
  if {![regexp -indices {(?:^|\n)module\s+roach_ploc\s*\(} $text found]} {
    error "no module roach_ploc in $path"
  }
  set header_end [string first ";" $text [lindex $found 1]]
  set body_end [string first "\nendmodule" $text $header_end]
  if {$header_end < 0 || $body_end < 0} {
    error "module roach_ploc in $path does not end"
  }
  set listed {}
  foreach name [split [string range $text [lindex $found 1]+1 $header_end-1] ","] {
    lappend listed [string trim $name " \n\t)"]
  }
  set ports [dict create]
  set declared {}
  foreach line [split [string range $text $header_end+1 $body_end] "\n"] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);\s*$} $line -> \
        direction from to names]} {
      error "unparsed declaration '$line'"
    }
    foreach name [split $names ","] {
      set name [string trim $name]
      lappend declared $name
      if {$from eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[lsort $listed] ne [lsort $declared]} {
    error "the port list and the declarations of roach_ploc differ"
  }
  return $ports
}

# Read the inputs
set views $::env(VIEWS_DIR)
set final [file dirname $::env(CHECK_DB)]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/roach_ploc.limits.toml"}]
if {[catch {
  read_db $::env(CHECK_DB)
  set limits [read_text $limits_file]
  if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer]
      || ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    error "no routing layers in the limits"
  }
} message]} {
  puts "FAIL read: $message"
  puts "0 passed, 1 failed"
  exit 1
}
puts "Checking $views against $::env(CHECK_DB)"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Check that every view is there
check files {
  set problems {}
  foreach name {roach_ploc.gds roach_ploc.lef roach_ploc.v roach_ploc.spef roach_ploc.func.sdc roach_ploc.shift.sdc
      roach_ploc_ss.lib roach_ploc_ff.lib} {
    if {![file isfile $views/$name] || [file size $views/$name] == 0} {
      lappend problems "$name missing or empty"
    }
  }
  foreach name {roach_ploc.gds roach_ploc.v} {
    if {[file isfile $views/$name] && [catch {exec cmp -s $views/$name $final/$name}]} {
      lappend problems "$name differs from the final $name"
    }
  }
  if {[file isfile $views/roach_ploc.spef]} {
    set handle [open $views/roach_ploc.spef]
    set head [read $handle 10000]
    set nets [regexp {\n\*D_NET } $head]
    set tail [string range $head end-16 end]
    while {!$nets && ![eof $handle]} {
      set chunk $tail[read $handle 4000000]
      set nets [regexp {\n\*D_NET } $chunk]
      set tail [string range $chunk end-16 end]
    }
    close $handle
    if {![regexp {\*DESIGN\s+"roach_ploc"} $head] || !$nets} {
      lappend problems "roach_ploc.spef has no *DESIGN roach_ploc or no *D_NET"
    }
  }
  list [expr {[llength $problems] == 0}] [summary $problems "8 views, GDS and netlist equal to the final ones"]
}

# Parse the abstract
check lef-parse {
  set lef [parse_lef $views/roach_ploc.lef]
  set units [dict get $lef units]
  if {$units != [$block getDbUnitsPerMicron]} {
    error "LEF units $units against [$block getDbUnitsPerMicron] in the database"
  }
  list [expr {[dict get $lef macro] eq "roach_ploc"}] \
    "macro [dict get $lef macro], [dict size [dict get $lef pins]] pins,\
    [expr {[llength [concat {*}[dict values [dict get $lef obstructions]]]] / 4}] obstruction shapes"
}

# Read the abstract as the top will
check lef-read {
  read_lef $views/roach_ploc.lef
  set master [[ord::get_db] findMaster roach_ploc]
  if {$master eq "NULL"} {
    error "no master roach_ploc after read_lef"
  }
  set terms [llength [$master getMTerms]]
  list [expr {$terms == [dict size [dict get $lef pins]]}] [format "OpenROAD reads a %.3f x %.3f um master with %d pins" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $terms]
}

proc dbu {microns} {
  global units
  return [expr {round($microns * $units)}]
}

# Check the size against the die and the locked outline
check lef-size {
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> area_max]
      || ![regexp {figure\s*=\s*"die_aspect_ratio"[^\[]*\nmin\s*=\s*([0-9.]+)\s*\nmax\s*=\s*([0-9.]+)} $limits -> \
        ratio_min ratio_max]} {
    error "no die limits in the limits file"
  }
  lassign [dict get $lef size] width height
  set problems {}
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "the die does not start at 0 0"
  }
  if {[dbu $width] != [$die xMax] || [dbu $height] != [$die yMax]} {
    lappend problems [format "SIZE %s BY %s, die %.3f x %.3f um" $width $height \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }
  set ratio [expr {double($width) / $height}]
  if {$ratio < $ratio_min || $ratio > $ratio_max} {
    lappend problems [format "aspect %.4f outside %s to %s" $ratio $ratio_min $ratio_max]
  }
  if {$width * $height > $area_max} {
    lappend problems [format "area %.1f um2 over %s" [expr {$width * $height}] $area_max]
  }
  list [expr {[llength $problems] == 0}] [format "SIZE %s BY %s um, %.4f:1, %.1f um2; %s" $width $height $ratio \
    [expr {$width * $height}] [summary $problems "equal to the die and within the limits"]]
}

# Read the netlist's ports
check netlist-ports {
  set ports [netlist_ports $views/roach_ploc.v]
  list [expr {[dict size $ports] > 0}] "[dict size $ports] port bits in the netlist's roach_ploc"
}

# Check the abstract's signal pins against the netlist and the database
check lef-pins {
  set problems {}
  set signal_pins [signal_pins $lef]
  dict for {name direction} $ports {
    if {$name ni $signal_pins} {
      lappend problems "$name is no LEF pin"
    } elseif {[string tolower [dict get $lef pins $name direction]] ne $direction} {
      lappend problems "$name is [dict get $lef pins $name direction] in the LEF, $direction in the netlist"
    }
  }
  foreach name $signal_pins {
    if {![dict exists $ports $name]} {
      lappend problems "LEF pin $name is no netlist port"
    }
  }
  list [expr {[llength $problems] == 0}] \
    "[llength $signal_pins] LEF signal pins, [summary $problems {each a netlist port of the same direction}]"
}

# Check each signal pin's shapes against the database
check lef-pin-shapes {
  set problems {}
  set layers {}
  set allowed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend allowed [$layer getName]
      if {[$layer getName] eq $top_layer} {
        break
      }
    }
  }
  set signal_pins [signal_pins $lef]
  if {[llength $signal_pins] == 0} {
    lappend problems "no signal pin in the LEF"
  }
  foreach name $signal_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "$name is no port of the database"
      continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set written {}
    foreach shape [dict get $lef pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "VIA"} {
        lappend problems "$name has a via"
        continue
      }
      lappend written [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      if {$layer ni $allowed} {
        lappend problems "$name on $layer, above $top_layer"
      }
      dict incr layers $layer
    }
    if {[lsort $written] ne [lsort $expected]} {
      lappend problems "$name shapes [lsort $written] against [lsort $expected] in the database"
    }
  }
  set counts [join [lmap {layer count} [lsort -stride 2 $layers] {string cat "$count on $layer"}] ", "]
  list [expr {[llength $problems] == 0}] "$counts; [summary $problems {each as placed in the database}]"
}

# Check the supply pins
check lef-supply {
  set problems {}
  set described {}
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef pins $name]} {
      lappend problems "no pin $name"
      continue
    }
    set pin [dict get $lef pins $name]
    if {[dict get $pin use] ne $use} {
      lappend problems "$name is USE [dict get $pin use], not $use"
    }
    set shapes [dict get $pin shapes]
    if {[llength $shapes] == 0} {
      lappend problems "$name has no shape"
    }
    foreach shape $shapes {
      if {[lindex $shape 0] ne $top_supply_layer} {
        lappend problems "$name has a shape on [lindex $shape 0]"
        break
      }
    }
    lappend described "$name [llength $shapes] shapes"
  }
  foreach name [dict keys [dict get $lef pins]] {
    if {[dict get $lef pins $name use] in {POWER GROUND} && $name ni {VDD VSS}} {
      lappend problems "extra supply pin $name"
    }
  }
  list [expr {[llength $problems] == 0}] "[join $described {, }]; [summary $problems "USE POWER and GROUND, all on $top_supply_layer"]"
}

# Check that the keep-out stays open on M1 to M5
# The keep-out is computed from the die as the floorplan places it, and must match the hard placement blockage.
check lef-keepout {
  set size [expr {24 * $units}]
  set left [expr {[$die xMin] + round(0.4 * [$die dx]) - $size / 2}]
  set bottom [expr {([$die yMin] + [$die yMax]) / 2 - $size / 2}]
  set right [expr {$left + $size}]
  set top [expr {$bottom + $size}]
  set problems {}
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $hard] != 1} {
    lappend problems "[llength $hard] hard placement blockages in the database"
  } else {
    foreach edge [lindex $hard 0] computed [list $left $bottom $right $top] {
      if {abs($edge - $computed) > 2} {
        lappend problems "the hard blockage [lindex $hard 0] is not at the computed $left $bottom $right $top"
        break
      }
    }
  }
  set checked 0
  dict for {layer coordinates} [dict get $lef obstructions] {
    if {$layer eq "VIA"} {
      lappend problems "a via in OBS"
      continue
    }
    if {$layer ni {M1 M2 M3 M4 M5}} {
      continue
    }
    foreach {x1 y1 x2 y2} $coordinates {
      incr checked
      if {[dbu $x1] < $right && [dbu $x2] > $left && [dbu $y1] < $top && [dbu $y2] > $bottom} {
        lappend problems "OBS $layer $x1 $y1 $x2 $y2"
      }
    }
  }
  list [expr {[llength $problems] == 0}] [format "keep-out %.3f %.3f %.3f %.3f um, %d OBS shapes on M1 to M5; %s" \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top] \
    $checked [summary $problems "none over the keep-out"]]
}

# Check the size of the abstract
check lef-file-size {
  set bytes [file size $views/roach_ploc.lef]
  list [expr {$bytes < 1000000}] [format "%d bytes, %s" $bytes [expr {$bytes < 1000000 ? "under 1 MB" : "over 1 MB"}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc rect_set {rects} {
  set sets [odb::Polygon90Sets]
  foreach rect $rects {
    $sets push [odb::newSetFromRect {*}$rect]
  }
  return [odb::orSets $sets]
}

proc set_rects {set} {
  return [lmap rect [odb::getRectangles $set] {list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
}

proc micron_box {rect} {
  return [format "%.3f %.3f %.3f %.3f" {*}[lmap edge $rect {ord::dbu_to_microns $edge}]]
}

# Find the monitor's openings in the database
# The keep-out is the hard placement blockage and the M1 to M5 obstructions on it, the corridor the M7 obstruction
# that touches the north edge, and the landing the M6 obstruction. The corridor must run down onto the keep-out
# and the landing must fill the corridor's foot up to the keep-out's top edge, or the top has no way in.
check openings {
  set problems {}
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $hard] != 1} {
    error "[llength $hard] hard placement blockages in the database"
  }
  set keepout_box [lindex $hard 0]
  set keepout_layers {}
  set corridors {}
  set landings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer in {M1 M2 M3 M4 M5} && $rect eq $keepout_box} {
      lappend keepout_layers $layer
    } elseif {$layer eq "M7" && [$box yMax] == [$die yMax]} {
      lappend corridors $rect
    } elseif {$layer eq "M6"} {
      lappend landings $rect
    } else {
      lappend problems "unexpected obstruction on $layer at [micron_box $rect] um"
    }
  }
  if {[lsort $keepout_layers] ne {M1 M2 M3 M4 M5}} {
    error "keep-out obstructions on [lsort $keepout_layers], not exactly M1 to M5"
  }
  if {[llength $corridors] != 1 || [llength $landings] != 1} {
    error "[llength $corridors] M7 corridors and [llength $landings] M6 landings in the database"
  }
  lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
  set corridor [lindex $corridors 0]
  set landing [lindex $landings 0]
  lassign $corridor corridor_left corridor_bottom corridor_right
  if {$corridor_left < $keepout_left || $corridor_right > $keepout_right || $corridor_bottom >= $keepout_top
      || $corridor_bottom < $keepout_bottom} {
    lappend problems "the corridor does not end over the keep-out"
  }
  if {$landing ne [list $corridor_left $corridor_bottom $corridor_right $keepout_top]} {
    lappend problems "the landing [micron_box $landing] um does not fill the corridor's foot to the keep-out's top"
  }
  set openings {}
  foreach layer {M1 M2 M3 M4 M5} {
    lappend openings [list keep-out $layer $keepout_box]
  }
  lappend openings [list corridor M7 $corridor] [list landing M6 $landing] [list landing M7 $landing]
  list [expr {[llength $problems] == 0}] [format "keep-out %s on M1 to M5, corridor %s on M7, landing %s on M6 um; %s" \
    [micron_box $keepout_box] [micron_box $corridor] [micron_box $landing] [summary $problems "as expected"]]
}

# Check that the abstract leaves every opening open
# An obstruction is allowed inside an opening only over one of the block's supply shapes.
check lef-openings {
  # Collect the block's supply shapes
  # A via counts with its outline on both of its metal layers.
  set supply_shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set box_layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set box_layers [list [$box getTechLayer]]
        }
        foreach layer $box_layers {
          dict lappend supply_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Look for obstructions and signal pins inside
  set problems {}
  set signal_pins [signal_pins $lef]
  foreach opening $openings {
    lassign $opening name layer box
    set supply [rect_set [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]]
    set obstructions [expr {[dict exists $lef obstructions $layer] ? [dict get $lef obstructions $layer] : {}}]
    foreach {x1 y1 x2 y2} $obstructions {
      set rect [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      if {![overlaps $rect $box]} {
        continue
      }
      set inside [odb::andSet [odb::newSetFromRect {*}$rect] [odb::newSetFromRect {*}$box]]
      if {[llength [set_rects [odb::subtractSet $inside $supply]]] > 0} {
        lappend problems "OBS $layer $x1 $y1 $x2 $y2 in the $name"
      }
    }
    foreach pin $signal_pins {
      foreach shape [dict get $lef pins $pin shapes] {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer && [overlaps [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] $box]} {
          lappend problems "pin $pin on $layer in the $name"
        }
      }
    }
  }
  list [expr {[llength $problems] == 0}] \
    "[llength $openings] openings by layer; [summary $problems {no OBS and no signal pin inside, apart from supply shapes}]"
}

# Check that the covers leave each signal pin its spacing
check lef-pin-access {
  set problems {}
  set count 0
  foreach pin [signal_pins $lef] {
    foreach shape [dict get $lef pins $pin shapes] {
      lassign $shape layer x1 y1 x2 y2
      if {![dict exists $lef obstructions $layer]} {
        continue
      }
      incr count
      set spacing [[$tech findLayer $layer] getSpacing]
      set rect [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      foreach {ox1 oy1 ox2 oy2} [dict get $lef obstructions $layer] {
        set dx [expr {max(0, [dbu $ox1] - [lindex $rect 2], [lindex $rect 0] - [dbu $ox2])}]
        set dy [expr {max(0, [dbu $oy1] - [lindex $rect 3], [lindex $rect 1] - [dbu $oy2])}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          lappend problems "OBS $layer $ox1 $oy1 $ox2 $oy2 within [ord::dbu_to_microns $spacing] um of $pin"
        }
      }
    }
  }
  list [expr {$count > 0 && [llength $problems] == 0}] \
    "$count signal pin shapes; [summary $problems {each at least the layer's minimum spacing from every OBS}]"
}

# List a routed wire's patches as offsets from their points, in order
# The decoder's getRect takes output arguments that Tcl cannot pass, so the offsets are read from the wire's data,
# where each patch is opcode 14 followed by three operands.
proc wire_patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      for {set operand 0} {$operand < 4} {incr operand} {
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
    }
  }
  return $offsets
}

# List a routed wire's shapes as {layer x1 y1 x2 y2}
# Segments get half the wire's width on each side and at each end, unless the point gives its own extension.
proc wire_shapes {wire} {
  global via_boxes
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set half 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last] == 3} {
        lassign $last x0 y0 extension0
        if {$y0 == $y && $x0 != $x} {
          set ends [expr {$x0 < $x ? [list [expr {$x0 - $extension0}] [expr {$x + $extension}]]
            : [list [expr {$x - $extension}] [expr {$x0 + $extension0}]]}]
          lappend shapes [list $layer [lindex $ends 0] [expr {$y - $half}] [lindex $ends 1] [expr {$y + $half}]]
        } elseif {$x0 == $x && $y0 != $y} {
          set ends [expr {$y0 < $y ? [list [expr {$y0 - $extension0}] [expr {$y + $extension}]]
            : [list [expr {$y - $extension}] [expr {$y0 + $extension0}]]}]
          lappend shapes [list $layer [expr {$x - $half}] [lindex $ends 0] [expr {$x + $half}] [lindex $ends 1]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set key "$opcode [$via getName]"
      if {![dict exists $via_boxes $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_boxes $key $boxes
      }
      lassign $last x y
      foreach box [dict get $via_boxes $key] {
        lassign $box via_layer bx1 by1 bx2 by2
        lappend shapes [list $via_layer [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
      }
      set layer [[$decoder getLayer] getName]
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
      set last [list $x $y $half]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {![info exists patches]} {
        set patches [wire_patches $wire]
      }
      set patches [lassign $patches dx1 dy1 dx2 dy2]
      if {$dx2 eq ""} {
        error "[[$wire getNet] getName] has more patches than its wire data"
      }
      lassign $last x y
      lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# Look up the grid cells that a box touches
proc grid_cells {layer rect} {
  global grid
  lassign $rect x1 y1 x2 y2
  set cells {}
  for {set column [expr {$x1 / $grid}]} {$column <= $x2 / $grid} {incr column} {
    for {set row [expr {$y1 / $grid}]} {$row <= $y2 / $grid} {incr row} {
      lappend cells "$layer $column $row"
    }
  }
  return $cells
}

proc near_target {layer rect} {
  global targets
  foreach cell [grid_cells $layer $rect] {
    if {[dict exists $targets $cell]} {
      foreach target [dict get $targets $cell] {
        if {[overlaps $rect $target]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Read the layout's shapes near the openings and the abstract's uncovered areas
# Every wire, via, special wire and cell shape on the routing layers is read, and those that reach into an
# opening or into an area that no OBS covers are kept for the two checks below.
check layout-shapes {
  set layout_read 0
  set grid [expr {4 * $units}]
  set via_boxes [dict create]
  set targets [dict create]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
      if {[$layer getName] eq $top_supply_layer} {
        break
      }
    }
  }
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set uncovered [dict create]
  foreach layer $layers {
    set obstructions [expr {[dict exists $lef obstructions $layer] ? [dict get $lef obstructions $layer] : {}}]
    if {[llength $obstructions] > 400000} {
      error "[expr {[llength $obstructions] / 4}] OBS shapes on $layer, too many to merge"
    }
    set rects {}
    foreach {x1 y1 x2 y2} $obstructions {
      lappend rects [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
    dict set uncovered $layer [odb::subtractSet [odb::newSetFromRect {*}$die_rect] [rect_set $rects]]
    set open_rects [set_rects [dict get $uncovered $layer]]
    if {[llength $open_rects] > 20000} {
      error "[llength $open_rects] uncovered areas on $layer, too fragmented to check"
    }
    foreach rect $open_rects {
      foreach cell [grid_cells $layer $rect] {
        dict lappend targets $cell $rect
      }
    }
  }
  foreach opening $openings {
    lassign $opening name layer box
    foreach cell [grid_cells $layer $box] {
      dict lappend targets $cell $box
    }
  }

  # Read the routed and special wires
  set candidates {}
  set read 0
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        incr read
        set layer [lindex $shape 0]
        if {$layer in $layers && [near_target $layer [lrange $shape 1 4]]} {
          lappend candidates [list [$net getName] $kind wire $layer [lrange $shape 1 4]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr read
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box_layers [list [[$box getTechLayer] getName]]
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer $box_layers {
          if {$layer in $layers && [near_target $layer $rect]} {
            lappend candidates [list [$net getName] $kind "special wire" $layer $rect]
          }
        }
      }
    }
  }

  # Read the cells' pins and obstructions
  # A cell's shapes lie inside its outline, so a cell is opened only where its outline meets a target.
  set master_shapes [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set outline [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set master [$inst getMaster]
    if {![dict exists $master_shapes [$master getName]]} {
      set shapes {}
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend shapes [list "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
              lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax]]
            }
          }
        }
      }
      dict set master_shapes [$master getName] $shapes
    }
    set shapes [dict get $master_shapes [$master getName]]
    set touched 0
    foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 1}]] {
      if {$layer in $layers && [near_target $layer $outline]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    incr cells
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach shape $shapes {
      lassign $shape term layer x1 y1 x2 y2
      switch $orient {
        R0 {set rect [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMin] + $x2}] \
          [expr {[$bbox yMin] + $y2}]]}
        MX {set rect [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $height - $y2}] [expr {[$bbox xMin] + $x2}] \
          [expr {[$bbox yMin] + $height - $y1}]]}
        MY {set rect [list [expr {[$bbox xMin] + $width - $x2}] [expr {[$bbox yMin] + $y1}] \
          [expr {[$bbox xMin] + $width - $x1}] [expr {[$bbox yMin] + $y2}]]}
        R180 {set rect [list [expr {[$bbox xMin] + $width - $x2}] [expr {[$bbox yMin] + $height - $y2}] \
          [expr {[$bbox xMin] + $width - $x1}] [expr {[$bbox yMin] + $height - $y1}]]}
        default {error "[$inst getName] has orientation $orient"}
      }
      set net ""
      set kind obstruction
      if {$term ne ""} {
        set iterm [$inst findITerm $term]
        set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        set kind [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? "supply" : "signal"}]
      }
      if {$layer in $layers && [near_target $layer $rect]} {
        lappend candidates [list $net $kind "pin of [$inst getName]" $layer $rect]
      }
    }
  }
  set layout_read 1
  list [expr {$read > 0}] "$read wire, via and special wire shapes read, $cells cells opened, [llength $candidates] shapes\
    reach into an opening or an uncovered area"
}

# Check that the layout leaves every opening free of signals
check layout-openings {
  if {![info exists layout_read] || !$layout_read} {
    error "the layout's shapes were not read"
  }
  set problems {}
  set counts [dict create]
  foreach opening $openings {
    lassign $opening name layer box
    set before [llength $problems]
    foreach candidate $candidates {
      lassign $candidate net kind source shape_layer rect
      if {$kind ne "supply" && $shape_layer eq $layer && [overlaps $rect $box]} {
        lappend problems "$net $source on $layer at [micron_box $rect] um in the $name"
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          if {[[$pin_box getTechLayer] getName] eq $layer && [overlaps $rect $box]} {
            lappend problems "pin [$bterm getName] on $layer in the $name"
          }
        }
      }
    }
    dict set counts "$name on $layer" [expr {[llength $problems] - $before}]
  }
  set found [lmap {opening count} $counts {expr {$count > 0 ? "$count in the $opening" : [continue]}}]
  list [expr {[llength $problems] == 0}] \
    "[expr {[llength $found] > 0 ? "[join $found {, }]: " : ""}][summary $problems {no signal wire, via or pin of the block inside the openings}]"
}

# Check that the abstract covers the layout
# Outside the openings every shape must lie under an OBS or under a pin of its own net, counting the pin's access
# area (the pin grown by the layer's spacing to wide metal), which the top cannot use for another net. Supply
# shapes inside an opening must lie under an OBS.
check lef-cover {
  if {![info exists layout_read] || !$layout_read} {
    error "the layout's shapes were not read"
  }
  set access [dict create]
  dict for {name pin} [dict get $lef pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "LEF pin $name has no net in the database"
    }
    set net [[$bterm getNet] getName]
    foreach shape [dict get $pin shapes] {
      lassign $shape layer x1 y1 x2 y2
      set rect [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      set spacing [[$tech findLayer $layer] getSpacing [$die dx] [expr {max([lindex $rect 2] - [lindex $rect 0], \
        [lindex $rect 3] - [lindex $rect 1])}]]
      dict lappend access "$net $layer" [list [expr {[lindex $rect 0] - $spacing}] [expr {[lindex $rect 1] - $spacing}] \
        [expr {[lindex $rect 2] + $spacing}] [expr {[lindex $rect 3] + $spacing}]]
    }
  }
  set open [dict create]
  foreach opening $openings {
    lassign $opening name layer box
    dict lappend open $layer $box
  }
  set problems {}
  foreach candidate $candidates {
    lassign $candidate net kind source layer rect
    set bare [odb::andSet [odb::newSetFromRect {*}$rect] [dict get $uncovered $layer]]
    if {[dict exists $access "$net $layer"]} {
      set bare [odb::subtractSet $bare [rect_set [dict get $access "$net $layer"]]]
    }
    if {$kind ne "supply" && [dict exists $open $layer]} {
      set bare [odb::subtractSet $bare [rect_set [dict get $open $layer]]]
    }
    set bare_rects [set_rects $bare]
    if {[llength $bare_rects] > 0} {
      lappend problems "[expr {$net eq "" ? "" : "$net "}]$source on $layer uncovered at [micron_box [lindex $bare_rects 0]] um"
    }
  }
  list [expr {[llength $problems] == 0}] \
    "[llength $candidates] shapes checked; [summary $problems {every layout shape outside the openings under an OBS or its own pin}]"
}

# Check that OpenSTA alone reads each model without a message
foreach corner {ss ff} {
  check liberty-read-$corner {
    set path [file normalize $views/roach_ploc_$corner.lib]
    set script [file tempfile script_path views_check.tcl]
    puts $script "read_liberty {$path}"
    puts $script "puts \"Model cells: \[llength \[get_lib_cells */roach_ploc\]\]\""
    close $script
    set status [catch {exec sta -no_init -no_splash -exit $script_path 2>@1} output]
    file delete $script_path
    set lines [lmap line [split $output "\n"] {expr {[regexp -nocase {warning|error} $line] ? $line : [continue]}}]
    set ok [expr {$status == 0 && [llength $lines] == 0 && [string match "*Model cells: 1*" $output]}]
    list $ok [expr {$ok ? "read without a warning or error" : [summary $lines [string range $output 0 300]]}]
  }
}

# Check each model's pins against the netlist
foreach corner {ss ff} {
  check liberty-pins-$corner {
    set model [read_model $views/roach_ploc_$corner.lib]
    set models($corner) $model
    set directions [dict get $model directions]
    set problems {}
    dict for {name direction} $ports {
      if {![dict exists $directions $name]} {
        lappend problems "$name is no Liberty pin"
      } elseif {[dict get $directions $name] ne $direction} {
        lappend problems "$name is [dict get $directions $name] in the model, $direction in the netlist"
      }
    }
    dict for {name direction} $directions {
      if {![dict exists $ports $name]} {
        lappend problems "Liberty pin $name is no netlist port"
      }
    }
    list [expr {[llength $problems] == 0}] \
      "[dict size $directions] pins, [summary $problems {each a netlist port of the same direction}]"
  }
}

# Check that the fast model is faster
check liberty-corners {
  set problems {}
  set figures {}
  set unit [string trimleft [dict get $models(ss) time_unit] 1]
  foreach {key label} {clock_to_output clock-to-output setup setup} {
    lassign [dict get $models(ss) $key] slow slow_pin
    lassign [dict get $models(ff) $key] fast fast_pin
    lappend figures [format "%s FF %.1f %s (%s), SS %.1f %s (%s)" $label $fast $unit $fast_pin $slow $unit $slow_pin]
    if {$fast >= $slow} {
      lappend problems "FF $label not below SS"
    }
  }
  if {[dict get $models(ss) time_unit] ne [dict get $models(ff) time_unit]} {
    lappend problems "the models' time units differ"
  }
  list [expr {[llength $problems] == 0}] "[join $figures {; }]; [summary $problems {FF below SS}]"
}

# Check that the constraints stand alone
foreach mode {func shift} {
  check sdc-$mode {
    set text [read_text $views/roach_ploc.$mode.sdc]
    set problems {}
    set number 0
    foreach line [split $text "\n"] {
      incr number
      if {[regexp {^\s*source\M} $line] || [regexp {(^|[^\w])/(opt|usr)/} $line]} {
        lappend problems "line $number: [string range [string trim $line] 0 80]"
      }
    }
    foreach clock {core_clk ring_clk} {
      if {![regexp "\ncreate_clock\\s+-name\\s+$clock\\s" $text]} {
        lappend problems "no clock $clock"
      }
    }
    list [expr {[llength $problems] == 0}] [summary $problems "sources nothing, names no installed file, defines core_clk and ring_clk"]
  }
}

# List the ports that a constraints file gives an input or output delay
proc delayed_ports {path} {
  set ports {}
  set number 0
  foreach line [split [string map [list "\\\n" ""] [read_text $path]] "\n"] {
    incr number
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
      continue
    }
    set found [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line]
    if {[llength $found] == 0} {
      error "line $number: no get_ports in '[string range $line 0 80]'"
    }
    foreach {match names} $found {
      lappend ports {*}$names
    }
  }
  return [lsort -unique $ports]
}

# Check that OpenSTA alone reads each shift model without a message
foreach corner {ss ff} {
  check liberty-read-shift-$corner {
    set path [file normalize $views/roach_ploc_shift_$corner.lib]
    if {![file isfile $path]} {
      error "no [file tail $path]"
    }
    set script [file tempfile script_path views_check.tcl]
    puts $script "read_liberty {$path}"
    puts $script "puts \"Model cells: \[llength \[get_lib_cells roach_ploc_shift_$corner/roach_ploc\]\]\""
    close $script
    set status [catch {exec sta -no_init -no_splash -exit $script_path 2>@1} output]
    file delete $script_path
    set lines [lmap line [split $output "\n"] {expr {[regexp -nocase {warning|error} $line] ? $line : [continue]}}]
    set ok [expr {$status == 0 && [llength $lines] == 0 && [string match "*Model cells: 1*" $output]}]
    list $ok [expr {$ok ? "read as library roach_ploc_shift_$corner without a warning or error" \
      : [summary $lines [string range $output 0 300]]}]
  }
}

# Check each shift model's pins against the netlist
foreach corner {ss ff} {
  check liberty-pins-shift-$corner {
    set model [read_model $views/roach_ploc_shift_$corner.lib]
    set shift_models($corner) $model
    set directions [dict get $model directions]
    set problems {}
    dict for {name direction} $ports {
      if {![dict exists $directions $name]} {
        lappend problems "$name is no Liberty pin"
      } elseif {[dict get $directions $name] ne $direction} {
        lappend problems "$name is [dict get $directions $name] in the model, $direction in the netlist"
      }
    }
    dict for {name direction} $directions {
      if {![dict exists $ports $name]} {
        lappend problems "Liberty pin $name is no netlist port"
      }
    }
    list [expr {[llength $problems] == 0}] \
      "[dict size $directions] pins, [summary $problems {each a netlist port of the same direction}]"
  }
}

# Check that the fast shift model is faster
check liberty-corners-shift {
  set problems {}
  set figures {}
  set unit [string trimleft [dict get $shift_models(ss) time_unit] 1]
  foreach {key label} {clock_to_output clock-to-output setup setup} {
    lassign [dict get $shift_models(ss) $key] slow slow_pin
    lassign [dict get $shift_models(ff) $key] fast fast_pin
    lappend figures [format "%s FF %.1f %s (%s), SS %.1f %s (%s)" $label $fast $unit $fast_pin $slow $unit $slow_pin]
    if {$fast >= $slow} {
      lappend problems "FF $label not below SS"
    }
  }
  if {[dict get $shift_models(ss) time_unit] ne [dict get $shift_models(ff) time_unit]} {
    lappend problems "the models' time units differ"
  }
  list [expr {[llength $problems] == 0}] "[join $figures {; }]; [summary $problems {FF below SS}]"
}

# Check that every port with a shift budget has an arc in each shift model
# A port that no cell uses (the ignored leaf_tdata bits) has nothing to time and needs no arc.
foreach corner {ss ff} {
  check liberty-arcs-shift-$corner {
    set arcs [dict get $shift_models($corner) arcs]
    set problems {}
    set timed 0
    set unused 0
    foreach name [delayed_ports $views/roach_ploc.shift.sdc] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend problems "$name is no port of the database"
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        incr unused
        continue
      }
      incr timed
      if {![dict exists $arcs $name]} {
        lappend problems "$name has no arc"
      }
    }
    if {$timed == 0} {
      lappend problems "no port with a delay in roach_ploc.shift.sdc"
    }
    list [expr {[llength $problems] == 0}] \
      "$timed ports with a shift budget, $unused unused; [summary $problems {each with an arc in the model}]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
