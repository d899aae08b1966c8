# ------------------------------------------------------------------
# hold_links.tcl  Hold misses after the tree, by clock leaf
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {HOLD_DB HOLD_MODE HOLD_MARGIN HOLD_CORNER}

# One corner a session, placement estimates as the repair after the tree
# sees them
set corner $::env(HOLD_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
require_env [list $lib_variable]
foreach lib $::env($lib_variable) {
  read_liberty [require_file $lib]
}
read_db [require_file [file join $::env(RESULTS_DIR) $::env(HOLD_DB)]]
set ::MVBF_MODE $::env(HOLD_MODE)
read_mode_constraints
source [require_file $::env(SET_RC_TCL)]
estimate_parasitics -placement

# Leaf net and arrival of a register's clock pin
proc clock_leaf {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $clock_pin]} {
    return [list "" 0.0]
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  set arrival [get_property $clock_pin arrival_min_rise]
  return [list $net $arrival]
}

# Launching register of the worst hold path into a pin
proc path_source {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} {
    return ""
  }
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  return [get_cells -of_objects $start]
}

set margin $::env(HOLD_MARGIN)
puts "hold_links: mode $::env(HOLD_MODE), corner $corner, $::env(HOLD_DB), margin $margin ps"
foreach input {SI D} {
  set classes {same 0 other 0 latch 0 port 0}
  set worst {same 1e9 other 1e9 latch 1e9 port 1e9}
  set skews {}
  set misses 0
  foreach pin [get_pins -hierarchical */$input] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} continue
    incr misses
    set sink [get_cells -of_objects $pin]
    set source [path_source $pin]
    if {$source eq ""} {
      set class port
    } elseif {[regexp {^DLL} [get_property $source ref_name]]} {
      set class latch
    } else {
      lassign [clock_leaf $sink] sink_leaf sink_arrival
      lassign [clock_leaf $source] source_leaf source_arrival
      set class [expr {$sink_leaf eq $source_leaf ? "same" : "other"}]
      lappend skews [expr {$sink_arrival - $source_arrival}]
    }
    dict incr classes $class
    if {$slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  puts "hold_links: $input pins under the margin $misses"
  foreach class {same other latch port} {
    set count [dict get $classes $class]
    set value [expr {$count ? [format %.1f [dict get $worst $class]] : "-"}]
    puts [format "hold_links: %-3s %-6s %6d  worst %s ps" $input $class $count $value]
  }
  if {[llength $skews]} {
    set sorted [lsort -real $skews]
    set count [llength $sorted]
    puts [format "hold_links: %-3s capture minus launch clock, min %.1f median %.1f max %.1f ps" \
      $input [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
  }
}

# The worst path in full
report_checks -path_delay min -format full_clock_expanded -digits 1
