# Floorplan check faults

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Break one floorplan rule in the copy
switch $fault {
  rotate_macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "Rotated [$inst getName] to R90"
        break
      }
    }
  }
  cell_in_keepout {
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "Moved [$inst getName] into the keep-out"
        break
      }
    }
  }
  wire_in_keepout {
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [lindex [$block getNets] 0]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
    $encoder addPoint $x [expr {$y - 1000}]
    $encoder addPoint $x [expr {$y + 1000}]
    $encoder end
    puts "Routed [$net getName] on M3 through the keep-out"
  }
  wire_in_corridor {
    # Route a net down the middle of the monitor corridor on M7
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7"} {
        set corridor $box
      }
    }
    set x [expr {([$corridor xMin] + [$corridor xMax]) / 2}]
    set y [expr {[$corridor yMax] - 5000}]
    set net [lindex [$block getNets] 0]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
    $encoder addPoint $x [expr {$y - 2000}]
    $encoder addPoint $x [expr {$y + 2000}]
    $encoder end
    puts "Routed [$net getName] on M7 through the monitor corridor"
  }
  wire_in_landing {
    # Route a net across the monitor landing on M6
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6"} {
        set landing $box
      }
    }
    set y [expr {([$landing yMin] + [$landing yMax]) / 2}]
    set net [lindex [$block getNets] 0]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
    $encoder addPoint [expr {[$landing xMin] - 1000}] $y
    $encoder addPoint [expr {[$landing xMax] + 1000}] $y
    $encoder end
    puts "Routed [$net getName] on M6 across the monitor landing"
  }
  stretch_die {
    set die [$block getDieArea]
    set width [expr {[$die dx] - [ord::microns_to_dbu 2.32]}]
    set height [expr {[$die dy] + [ord::microns_to_dbu 1.08]}]
    $block setDieArea [odb::new_Rect 0 0 $width $height]
    puts [format "Set the die to %.3f x %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
  }
  default {
    error "Unknown fault $fault"
  }
}

# Mark the copy as generated
odb::dbStringProperty_create $block generated_by "tests/floorplan_faults.tcl with FAULT=$fault"
write_db $::env(FAULT_DB)
