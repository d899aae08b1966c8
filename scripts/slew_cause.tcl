# ------------------------------------------------------------------
# slew_cause.tcl  Worst slews on estimated against extracted wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {SLEW_DB SLEW_SPEF SLEW_MODE SLEW_COUNT SLOW_LIB_FILES}

# Slow corner alone, as sign-off judges slew
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty [require_file $lib]
}
read_db [require_file [file join $::env(RESULTS_DIR) $::env(SLEW_DB)]]
set ::MVBF_MODE $::env(SLEW_MODE)
read_mode_constraints
source [require_file $::env(SET_RC_TCL)]

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_load {net} {
  sta::with_output_to_variable report [list report_net -digits 2 [get_full_name $net]]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> total]} {
    error "slew_cause: no total capacitance for $net"
  }
  set wire 0.0
  regexp {Wire capacitance:\s+([0-9.]+)} $report -> wire
  return [list $total $wire]
}

# Routed length by layer, vias and pin bounding box of a net, um
proc net_geometry {net} {
  set db_net [sta::sta_to_db_net $net]
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set layers {}
  set vias 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          incr vias
        } else {
          dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
        }
      }
    }
  }
  set routed 0.0
  set by_layer {}
  foreach layer [lsort [dict keys $layers]] {
    set length [expr {[dict get $layers $layer] / $unit}]
    set routed [expr {$routed + $length}]
    lappend by_layer [format "%s:%.0f" $layer $length]
  }
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $unit}]
  return [list $routed $hpwl [llength [$db_net getITerms]] $vias [join $by_layer " "]]
}

# Pins nearest their limit on the extracted wires
read_spef [require_file $::env(SLEW_SPEF)]
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  lappend worst [list [pin_slew $pin] $pin [lindex $net 0]]
}
set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$::env(SLEW_COUNT) - 1}]]

set extracted {}
foreach item $worst {
  lassign $item slew pin net
  lappend extracted $pin [list $slew {*}[net_load $net]]
}

# The same pins on placement estimates
estimate_parasitics -placement
puts "slew_cause: mode $::env(SLEW_MODE), slow corner, $::env(SLEW_SPEF) against placement estimates"
puts [format "slew_cause: %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-6s %-5s %s" \
  ext_ps est_ps ext_fF est_fF ext_wfF routed hpwl vias pins pin]
foreach item $worst {
  lassign $item slew pin net
  lassign [dict get $extracted $pin] ext_slew ext_total ext_wire
  set sta_net $net
  lassign [net_load $sta_net] est_total est_wire
  lassign [net_geometry $sta_net] routed hpwl pins vias by_layer
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  puts [format "slew_cause: %-8.1f %-8.1f %-8.2f %-8.2f %-8.2f %-8.1f %-8.1f %-6d %-5d %s (%s, %s; %s)" \
    $ext_slew [pin_slew $pin] $ext_total $est_total $ext_wire $routed $hpwl $vias $pins \
    [get_full_name $pin] [get_full_name $net] $driver_cell $by_layer]
}
