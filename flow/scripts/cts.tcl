# ------------------------------------------------------------------
# cts.tcl  Clock tree, skew trim and SRAM clock drivers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_DERATE CTS_WIRE_LAYER CTS_MAX_FANOUT \
  SRAM_CLOCK_PIN SRAM_CLOCK_LEAD}

load_stage 3_place.odb

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead
# of the flops, so their clock pins are taken off before the tree and get
# drivers of their own after the trim.
set sram_iterms {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend sram_iterms $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_iterms] SRAM clock pins off the tree"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_cts_config -delay_buffer_derate $::env(CTS_DELAY_DERATE)

# The H-tree stops splitting once a branch holds no more sinks than the
# design's fanout limit. At the tool's own 15, one buffer drove the cluster
# buffers of a whole branch over up to 80 um, the largest skew inside the
# big gated subtrees. The limit caps the sink clusters too.
set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]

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
estimate_parasitics -placement

# ------------------------------------------------------------------
# Skew trim
# ------------------------------------------------------------------
# The latency balancer matches the clock-gate subtrees only on average and
# in steps of a delay buffer, which left their means 100 ps apart at SS.
# Each branch whose flops all arrive early gets buffers in front of it,
# highest branch first, until every flop is within a buffer's delay of the
# latest one. Arrivals are the slow corner's.
proc tree_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::tree_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match ICG* $name]} {
      dict set ::tree_kinds $name gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      dict set ::tree_kinds $name buffer
    } else {
      dict set ::tree_kinds $name other
    }
  }
  return [dict get $::tree_kinds $name]
}
set tree_kinds [dict create]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Loads below a net that lead to flops, as {iterm latest earliest out_net};
# returns the latest and earliest flop arrival below the net. Nets behind
# a clock gate are marked as such.
proc walk_tree {net gated} {
  set latest -1e9
  set earliest 1e9
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $::tree_flops $name]} {
      set arrival [get_property [dict get $::tree_flops $name] arrival_max_rise]
      lappend loads [list $iterm $arrival $arrival ""]
    } elseif {[tree_kind $inst] in {buffer gate} && [set out [output_net $inst]] ne ""} {
      lassign [walk_tree $out [expr {$gated || [tree_kind $inst] eq "gate"}]] arrival low
      if {$arrival < -1e8} continue
      lappend loads [list $iterm $arrival $low $out]
    } else {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, [lindex $loads end 2])}]
  }
  set ::tree_loads([$net getName]) $loads
  set ::tree_gated([$net getName]) $gated
  return [list $latest $earliest]
}

proc walk_clock {clock} {
  array unset ::tree_loads
  array unset ::tree_gated
  set ::tree_flops [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    dict set ::tree_flops [get_full_name $pin] $pin
  }
  set root [[[block] findBTerm $clock] getNet]
  lassign [walk_tree $root 0] latest earliest
  set total 0.0
  dict for {name pin} $::tree_flops {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [list $root $latest $earliest [expr {$total / [dict size $::tree_flops]}]]
}

# A chain of buffers beside one load. insert_buffer names the cells
# itself only in a flat block, so every name is given.
proc delay_load {iterm count cell} {
  lassign [[$iterm getInst] getLocation] x y
  set load [sta_pin $iterm]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::skew_buffers]
    set net [get_nets -of_objects $load]
    set buffer [insert_buffer -buffer_cell $cell -net [get_full_name $net] \
      -load_pins [list [get_full_name $load]] -location [list [microns $x] [microns $y]] \
      -buffer_name skewbuf_$index -net_name skewnet_$index]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
}
set skew_buffers 0

proc trim_pass {root target unit cell} {
  set stack [list $root]
  set count 0
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach load $::tree_loads([$net getName]) {
      lassign $load iterm latest earliest out
      set need [expr {$target - $latest}]
      if {$need >= 0.7 * $unit} {
        set buffers [expr {max(1, int($need / $unit + 0.3))}]
        delay_load $iterm $buffers $cell
        incr count $buffers
      } elseif {$out ne ""} {
        lappend stack $out
      }
    }
  }
  return $count
}

# Three passes, each on fresh arrivals. The unit is the SS delay of the
# trim buffer in front of a clock buffer or gate.
set trim_cell BUFx4f_ASAP7_75t_L
set trim_unit 25.0
lassign [walk_clock core_clk] root latest earliest mean
puts [format "cts: core_clk flops %.1f to %.1f ps at SS, mean %.1f ps, before the trim" \
  $earliest $latest $mean]
set target [expr {$latest - 3.0}]
foreach pass {1 2 3} {
  set count [trim_pass $root $target $trim_unit $trim_cell]
  estimate_parasitics -placement
  lassign [walk_clock core_clk] root latest earliest mean
  puts [format "cts: trim pass %d, %d buffers, flops %.1f to %.1f ps, mean %.1f ps" \
    $pass $count $earliest $latest $mean]
}

# ------------------------------------------------------------------
# SRAM clock drivers
# ------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own on the tree net whose arrival
# puts the SRAM the lead ahead of the flop mean. The lead covers the
# SRAM's 50 ps hold at FF, which its typical-only view does not scale,
# against the clock-to-output of the flops that drive its inputs.
# Only nets ahead of every clock gate qualify, since a gated tap would
# stop the SRAM's clock with the gate.
set drivers {}
foreach net_name [array names tree_loads] {
  if {$tree_gated($net_name)} continue
  set net [[block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [tree_kind [$iterm getInst]] eq "buffer"} {
      lappend drivers [list $net [$iterm getInst] [get_property [sta_pin $iterm] arrival_max_rise]]
    }
  }
}

# Each driver sits at its SRAM's clock pin, so that the SRAM sees a short
# wire, and taps the latest tree net within 80 um that is early by some
# margin. Trim buffers in front of the driver make up the rest. The stage
# from the tap is modelled as a buffer plus the stub (ps at SS, ps per um).
# The upper banks have only late leaves within 40 um.
proc sram_tap {x y want} {
  set best ""
  set best_score -1e18
  foreach driver $::drivers {
    lassign $driver net inst arrival
    lassign [$inst getLocation] source_x source_y
    set distance [microns [expr {abs($source_x - $x) + abs($source_y - $y)}]]
    set predicted [expr {$arrival + 30.0 + 0.6 * $distance}]
    set score [expr {$predicted <= $want - 10.0 ? $predicted : -$predicted}]
    if {$distance > 80.0} {
      set score [expr {$score - 1e6 * $distance}]
    }
    if {$score > $best_score} {
      set best_score $score
      set best [list $net $distance]
    }
  }
  return $best
}

set sram_target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
set sram_cell [lindex $::env(CTS_BUFFERS) 0]
set sram_buffers {}
foreach iterm $sram_iterms {
  set index [llength $sram_buffers]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_cell] sramclkbuf_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] sramclknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers $buffer
}

# The drivers land inside the macros' halo until this placement
detailed_placement
set sram_distances {}
foreach buffer $sram_buffers {
  lassign [$buffer getLocation] x y
  lassign [sram_tap $x $y $sram_target] net distance
  [$buffer findITerm A] connect $net
  lappend sram_distances $distance
}
estimate_parasitics -placement

foreach iterm $sram_iterms buffer $sram_buffers {
  set need [expr {$sram_target - [get_property [sta_pin $iterm] arrival_max_rise]}]
  if {$need >= 0.5 * $trim_unit} {
    delay_load [$buffer findITerm A] [expr {int($need / $trim_unit + 0.5)}] $trim_cell
  }
}
estimate_parasitics -placement
foreach iterm $sram_iterms buffer $sram_buffers distance $sram_distances {
  puts [format "cts: %s/%s tapped %.0f um away, %.1f ps at SS for %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $distance [get_property [sta_pin $iterm] arrival_max_rise] $sram_target]
}

# Long clock wires after the trim
repair_clock_nets

detailed_placement
save_stage 4_1_tree.odb
