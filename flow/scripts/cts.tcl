# ------------------------------------------------------------------
# cts.tcl  Clock tree, port budgets after it, timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_DERATE CTS_WIRE_LAYER SRAM_CLOCK_PIN}

load_stage 3_place.odb

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead
# of the flops, so their clock pins are taken off before the tree and hung
# on the register tree's nearest leaf after it.
set sram_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  lappend sram_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins off the tree"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_cts_config -delay_buffer_derate $::env(CTS_DELAY_DERATE)

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

# The latency balancer pads the core_clk leg of the test clock mux as if
# it fed core flops. That leg is live in shift only, where the lockup
# latch covers the register-port segment, so the padding is taken out.
set padding [get_cells -quiet u_cfg_clk_mux/delaybuf_*]
puts "cts: [llength $padding] delay buffers removed from the test clock mux"
if {[llength $padding]} {
  remove_buffers {*}$padding
}

# ------------------------------------------------------------------
# SRAM clock pins on the nearest leaf
# ------------------------------------------------------------------
# Leaves of a clock behind a clock gate carry the gated net's name, so
# only leaves named after the root net itself qualify.
proc leaf_drivers {root_net_name} {
  set drivers {}
  foreach net [[block] getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
    if {$root ne $root_net_name} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $net [$iterm getInst]
      }
    }
  }
  return $drivers
}

foreach entry $sram_pins {
  lassign $entry iterm root_net
  set drivers [leaf_drivers $root_net]
  if {![llength $drivers]} {
    error "cts: no leaf of $root_net found for [[$iterm getInst] getName]"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e18
  foreach {net inst} $drivers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# The upper banks sit up to 100 um from their leaf driver
repair_clock_nets

detailed_placement
save_stage 4_1_tree.odb
