# Simulation models of the ASAP7 cells

# Check that a command is installed
proc require_tool {name} {
  if {[auto_execok $name] eq ""} {
    error "$name is not installed"
  }
}

# Check that a file can be read
proc require_file {path} {
  if {![file readable $path]} {
    error "Cannot read $path"
  }
}

# Write Verilog models of the kit's cells from its TT Liberty, and list every model file a netlist needs
# Yosys leaves out the clock gates, whose Liberty has no function, so their models are written by hand.
proc cell_models {root out} {
  require_tool yosys
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set platform $flow_home/platforms/asap7
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "Expected one $group $vt TT library in $platform/lib/NLDM, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }

  # Unpack the libraries
  file mkdir $out/lib
  set unpacked {}
  foreach library $libraries {
    set target $out/lib/[file rootname [file tail $library]]
    if {[file extension $library] eq ".gz"} {
      exec gunzip -c $library > $target
    } else {
      file copy -force $library $target
    }
    lappend unpacked $target
  }

  # Model the cells
  set models $out/asap7_cells.v
  exec -ignorestderr yosys -q -l $out/cell_models.log -p "read_liberty -ignore_miss_func [join $unpacked]; write_verilog -noattr $models"
  require_file $models

  set files [list $models $platform/verilog/stdcell/empty.v $root/scripts/icg_model.v $root/tb/fakeram_256x128.v]
  foreach path $files {
    require_file $path
  }
  return $files
}

# Run a simulator, echo its lines as they come, and return them
proc run_echoed {command} {
  set lines {}
  set pipe [open |[concat $command {2>@1}] r]
  while {[gets $pipe line] >= 0} {
    puts $line
    lappend lines $line
  }
  if {[catch {close $pipe} message]} {
    error "[lindex $command 0] failed: $message"
  }
  return $lines
}
