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
  set text [sta::with_output_to_variable report [report_net -digits 2 $net]]
  if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> total]} {
    error "slew_cause: no total capacitance for $net"
  }
  set wire 0.0
  regexp {Wire capacitance:\s+([0-9.]+)} $report -> wire
  return [list $total $wire]
}

# Routed length and bounding box of a net, um
proc net_geometry {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  set routed [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  return [list $routed $hpwl [llength [$db_net getITerms]] [$db_net getViaCount]]
}

# Pins nearest their limit on the extracted wires
read_spef [require_file $::env(SLEW_SPEF)]
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  lappend worst [list [pin_slew $pin] [get_full_name $pin] [get_full_name $net]]
}
set worst [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$::env(SLEW_COUNT) - 1}]]

set extracted {}
foreach item $worst {
  lassign $item slew pin net
  lappend extracted $pin [list $slew {*}[net_load [get_nets $net]]]
}

# The same pins on placement estimates
estimate_parasitics -placement
puts "slew_cause: mode $::env(SLEW_MODE), slow corner, $::env(SLEW_SPEF) against placement estimates"
puts [format "slew_cause: %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-6s %-5s %s" \
  ext_ps est_ps ext_fF est_fF ext_wfF routed hpwl vias pins pin]
foreach item $worst {
  lassign $item slew pin net
  lassign [dict get $extracted $pin] ext_slew ext_total ext_wire
  set sta_net [get_nets $net]
  lassign [net_load $sta_net] est_total est_wire
  lassign [net_geometry $sta_net] routed hpwl pins vias
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  puts [format "slew_cause: %-8.1f %-8.1f %-8.2f %-8.2f %-8.2f %-8.1f %-8.1f %-6d %-5d %s (%s, %s)" \
    $ext_slew [pin_slew [get_pins $pin]] $ext_total $est_total $ext_wire $routed $hpwl $vias $pins \
    $pin $net $driver_cell]
}
