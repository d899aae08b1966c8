# ------------------------------------------------------------------
# ir_estimate.tcl  Static drop and its map from the bump map
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]
require_env {TYPICAL_LIB_FILES BUMP_PITCH BUMP_PAD BUMP_EDGE_MAX SRAM_POWER_MW IR_ACTIVITY
  IR_DROP_MAX_PCT}

# The map is a hand-off view, so a session without the GUI fails
if {![gui::enabled]} {
  error "the GUI is not available for the map (run openroad -gui)"
}

# Signoff judges drop at the typical corner, so only that one is loaded
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty [require_file $lib]
}
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "3_place.odb"}]
read_db [require_file [file join $::env(RESULTS_DIR) $database]]
read_constraints

set block [block]
set out_dir [file join $::env(RESULTS_DIR) ir [file rootname [file tail $database]]]
file mkdir $out_dir
set supply 0.70

# ------------------------------------------------------------------
# Bumps on the M7 straps
# ------------------------------------------------------------------

set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set outline [bump_outline $block]
lassign $outline width height
set phases [bump_phases $block $outline $pitch $::env(BUMP_EDGE_MAX)]

set sources [open [file join $out_dir sources.toml] w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set phase [dict get $phases $net]
  set bumps [feed_points $net $phase $outline $pitch $pad]
  set points [concat {*}$bumps]
  set bump_file [file join $out_dir bumps_$net.loc]
  set channel [open $bump_file w]
  foreach point $points {
    puts $channel [format "%.3f, %.3f, 0.5, %.3f" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $channel
  set bump_files($net) $bump_file
  puts $sources "sources.$net = \[[join [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}] {, }]\]"
  puts [format "ir_estimate: %s %d bumps, %d feed points, phase (%.1f, %.1f) um, pitch %s um, pad %s um" \
    $net [llength $bumps] [llength $points] {*}$phase $pitch $pad]
}
close $sources

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Vectorless estimate, each SRAM at its fixed figure. Clock nets toggle at
# their clock's rate and every other net at the set rate a core clock cycle.
# Propagated activity would count the growth through adder and multiplier
# trees, which is glitching that the sign-off power leaves out.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
  }
}
report_power

# ------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------

set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $bump_files($net) \
    -voltage_file [file join $out_dir $net.voltage.csv]
  set worst 0.0
  set where {}
  set channel [open [file join $out_dir $net.voltage.csv]]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $x $y]
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir_estimate: %s worst drop %.2f mV, %.2f%% of %.2f V at (%.1f, %.1f) um (limit %s%%)" \
    $net [expr {1000.0 * $worst}] $percent $supply {*}$where $::env(IR_DROP_MAX_PCT)]
  if {$percent > $::env(IR_DROP_MAX_PCT)} {
    incr failed
  }
}

# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop ShowLegend 1
foreach net {VDD VSS} {
  set picture [file normalize [file join $out_dir map_$net.png]]
  file delete $picture
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop rebuild
  save_image -area [list 0 0 $width $height] -width 1600 $picture
  if {![file exists $picture] || [file size $picture] == 0} {
    error "map of $net not written"
  }
  puts "ir_estimate: $net map $picture"
}

if {$failed > 0} {
  error "static drop above the limit"
}
