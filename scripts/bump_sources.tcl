# ------------------------------------------------------------------
# bump_sources.tcl  Sign-off feed points of the bump plan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]
require_env {RESULTS_DIR BUMP_PITCH BUMP_PAD BUMP_EDGE_MAX}

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "6_final.odb"}]
read_db [require_file [file join $::env(RESULTS_DIR) $database]]

# ------------------------------------------------------------------
# Bump plan
# ------------------------------------------------------------------

set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set outline [bump_outline [block]]
set phases [bump_phases [block] $outline $pitch $::env(BUMP_EDGE_MAX)]
set lines {}

foreach net {VDD VSS} {
  set phase [dict get $phases $net]
  set bumps [feed_points $net $phase $outline $pitch $pad]
  set rows [lmap points $bumps {
    join [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}] ", "
  }]
  lappend lines "sources.$net = \[" "  [join $rows ",\n  "]" "\]"
  puts [format "bump_sources: %s %d bumps, %d feed points, phase (%.1f, %.1f) um" \
    $net [llength $bumps] [llength [concat {*}$bumps]] {*}$phase]
}

# ------------------------------------------------------------------
# Sign-off include
# ------------------------------------------------------------------
set output [expr {[info exists ::env(BUMP_SOURCES)] ? $::env(BUMP_SOURCES) \
  : [file join $::env(RESULTS_DIR) bump_sources.toml]}]
set channel [open $output w]
puts $channel "# Bump feed points of [file join $::env(RESULTS_DIR) $database]: pitch $pitch um, pad $pad um"
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
puts "bump_sources: wrote $output"
