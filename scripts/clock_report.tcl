# ------------------------------------------------------------------
# clock_report.tcl  Clock insertion and skew at flops and SRAMs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {CLOCK_CORNER CLOCK_DB SRAM_CLOCK_PIN}

# One corner a session, so that no latency mixes corners
set corner $::env(CLOCK_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
require_env [list $lib_variable]
foreach lib $::env($lib_variable) {
  read_liberty [require_file $lib]
}
read_db [require_file [file join $::env(RESULTS_DIR) $::env(CLOCK_DB)]]

set ::MVBF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set spef [file join $::env(RESULTS_DIR) [file rootname $::env(CLOCK_DB)].spef]
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------
proc clock_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || ![string is double $rise] || $rise > 1e6} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return $rise
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
    [expr {$total / [llength $sorted]}]]
}

set sram_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins "[$inst getName]/$::env(SRAM_CLOCK_PIN)"]
  }
}

puts "clock_report: corner $corner, mode func, $parasitics"
puts [format "clock_report: %-10s %-6s %6s %8s %8s %8s %8s" clock sinks count min_ps max_ps mean_ps spread_ps]
set failures 0
foreach clock {core_clk cfg_clk} {
  set flops {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {$pin in $sram_pins} continue
    lappend flops [clock_arrival $pin]
  }
  if {![llength $flops]} {
    puts "clock_report: FAIL no registers on $clock"
    incr failures
    continue
  }
  lassign [summary $flops] count low high mean
  puts [format "clock_report: %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock flops $count \
    $low $high $mean [expr {$high - $low}]]
  if {$clock eq "core_clk"} {
    set sram {}
    foreach pin $sram_pins {
      set arrival [clock_arrival $pin]
      lappend sram $arrival
      puts [format "clock_report: %-10s %-6s %s %.1f ps, %+.1f ps from the flop mean" $clock sram \
        [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
    lassign [summary $sram] count low high sram_mean
    puts [format "clock_report: %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock srams $count \
      $low $high $sram_mean [expr {$high - $low}]]
  }
}
report_clock_skew -digits 1
if {$failures} {
  error "clock_report: $failures failures"
}
