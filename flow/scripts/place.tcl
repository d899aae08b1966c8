# ------------------------------------------------------------------
# place.tcl  Legal placement with design and setup repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {SLVT_SHARE_MAX HIGH_FANOUT_PORTS HIGH_FANOUT_MARGIN}

load_stage 3_scan_stitch.odb

detailed_placement

# Synthesis shares a tie cell among up to 128 constant pins
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}
estimate_parasitics -placement

repair_design
repair_port_trees $::env(HIGH_FANOUT_PORTS) $::env(HIGH_FANOUT_MARGIN)
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid does not reach every cell"
  }
}

estimate_parasitics -placement

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Flops, latches and clock gates must stay LVT. SLVT is held to its share
# of all cells, taps and macros excluded.
set cells 0
set slvt 0
set wrong_flavour {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name] && ![string match *_ASAP7_75t_L $name]} {
    lappend wrong_flavour [$inst getName]
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $cells $slvt \
  [expr {100.0 * $share}] [expr {100.0 * $::env(SLVT_SHARE_MAX)}]]
if {$wrong_flavour ne ""} {
  error "sequential cells off LVT: [lrange $wrong_flavour 0 9]"
}
if {$share > $::env(SLVT_SHARE_MAX)} {
  error "SLVT share above the limit"
}

save_stage 3_place.odb
