# ------------------------------------------------------------------
# platform.tcl  Views and constraints shared by the stage scripts
# ------------------------------------------------------------------

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc read_platform_lefs {} {
  require_env {TECH_LEF SC_LEF MACRO_LEF}
  read_lef [require_file $::env(TECH_LEF)]
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef [require_file $lef]
  }
}

# Slow and fast corners, macro views in both
proc read_platform_libs {} {
  require_env {SLOW_LIB_FILES FAST_LIB_FILES}
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow [require_file $lib]
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast [require_file $lib]
  }
}

proc read_constraints {} {
  require_env {SDC_FILE SET_RC_TCL}
  read_sdc [require_file $::env(SDC_FILE)]
  source [require_file $::env(SET_RC_TCL)]
}

# Flops, latches and clock gates stay as placed (LVT), so repair
# only sizes and swaps combinational cells.
proc apply_dont_use {} {
  require_env {DONT_USE_CELLS}
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {db_name} {
  require_env {RESULTS_DIR}
  read_platform_libs
  read_db [require_file [file join $::env(RESULTS_DIR) $db_name]]
  read_constraints
  apply_dont_use
}

proc save_stage {db_name} {
  write_db [file join $::env(RESULTS_DIR) $db_name]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc block {} {
  return [ord::get_db_block]
}

# ------------------------------------------------------------------
# Timing modes after the tree
# ------------------------------------------------------------------
# Once the tree is built, each session times one of the sign-off modes
# (func or shift), like sign-off. The flow's own mode would clock the
# register port through generated clocks, whose latency mixes the corners
# when both are loaded.
proc stage_mode {} {
  require_env {STAGE_MODE}
  set mode $::env(STAGE_MODE)
  if {$mode ni {func shift}} {
    error "STAGE_MODE must be func or shift, not '$mode'"
  }
  set ::MVBF_MODE $mode
  return $mode
}

proc read_mode_constraints {} {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# High-fanout port trees
# ------------------------------------------------------------------
# Nets of the repeater tree behind each port, the port's own net first
proc port_tree_nets {ports} {
  set nets {}
  foreach port $ports {
    set pending [get_nets -quiet $port]
    if {![llength [get_ports -quiet $port]] || ![llength $pending]} {
      error "no net on port $port"
    }
    while {[llength $pending]} {
      set pending [lassign $pending net]
      lappend nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $nets
}

# scan_en and test_mode reach every flop or clock gate. Their trees are
# buffered with the margin that covers the gap between the estimated and
# the extracted wires, so that no repair after routing is needed on them.
proc repair_port_trees {ports margin} {
  set max_wire_length [rsz::check_max_wire_length 0 false]
  set nets [port_tree_nets $ports]
  foreach net $nets {
    rsz::repair_net_cmd $net $max_wire_length $margin $margin
  }
  puts "port trees: $ports, [llength $nets] nets before, [llength [port_tree_nets $ports]] after,\
    margin $margin%"
}
