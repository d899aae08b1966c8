# ------------------------------------------------------------------
# clock_probe.tcl  Flop clock arrivals by subtree and leaf net
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {PROBE_DB PROBE_CORNER PROBE_PARASITICS PROBE_OUT SRAM_CLOCK_PIN CTS_WIRE_LAYER}

# One corner a session, so that no latency mixes corners
set corner $::env(PROBE_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
require_env [list $lib_variable]
foreach lib $::env($lib_variable) {
  read_liberty [require_file $lib]
}
read_db [require_file $::env(PROBE_DB)]

set ::MVBF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------
source [file join [file dirname [info script]] clock_walk.tcl]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set sram_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins "[sta_name $inst]/$::env(SRAM_CLOCK_PIN)"
  }
}
set core_flops [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  if {[get_full_name $pin] in $sram_pins} continue
  dict set core_flops [get_full_name $pin] $pin
}

# Each flop: its nearest clock gate (or ungated), its leaf net, buffer
# levels from the port and trim buffers on the way
set flop_rows {}
set sram_rows {}
set stack [list [list [[[block] findBTerm core_clk] getNet] ungated 0 0]]
while {[llength $stack]} {
  set stack [lassign $stack entry]
  lassign $entry net node levels trims
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[sta_name $inst]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend sram_rows [list "[$inst getName]/[[$iterm getMTerm] getName]" $node $levels $trims $iterm]
      continue
    }
    if {[dict exists $core_flops $pin_name]} {
      lappend flop_rows [list $pin_name $node [$net getName] $levels $trims \
        {*}[inst_xy $inst]]
      continue
    }
    set kind [lib_kind [$master getName]]
    set out [output_net $inst]
    if {$out eq ""} continue
    if {$kind eq "buffer"} {
      set trim [regexp {^(skewbuf|delaybuf)_} [$inst getName]]
      lappend stack [list $out $node [expr {$levels + 1}] [expr {$trims + $trim}]]
    } elseif {$kind eq "gate"} {
      lappend stack [list $out [string map {\\ ""} [$out getName]] [expr {$levels + 1}] $trims]
    }
  }
}
if {[llength $flop_rows] != [dict size $core_flops]} {
  error "clock_probe: the walk reached [llength $flop_rows] of [dict size $core_flops] core_clk flops"
}

# Leaf drivers and their places
set leaf_rows [dict create]
foreach row $flop_rows {
  set net_name [lindex $row 2]
  if {[dict exists $leaf_rows $net_name]} continue
  set driver [driver_iterm [[block] findNet $net_name]]
  set inst [$driver getInst]
  dict set leaf_rows $net_name [list "[$inst getName]/[[$driver getMTerm] getName]" \
    [[$inst getMaster] getName] {*}[inst_xy $inst]]
}

# ------------------------------------------------------------------
# SRAM taps
# ------------------------------------------------------------------
# Each SRAM driver, with the trim buffers in front of it, hangs off one
# tree net. PROBE_UNTAP=1 takes them off to show what their load costs.
set taps {}
foreach row $sram_rows {
  set net [[lindex $row 4] getNet]
  while {1} {
    set driver [driver_iterm $net]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    lappend taps [list [lindex $row 0] [$inst getName] [$input getNet]]
    set net [$input getNet]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {![regexp {^skewbuf_} [[[driver_iterm $net] getInst] getName]] || $loads > 1} break
  }
  lassign [lindex $taps end] sram tap_inst tap_net
  set tap_driver [driver_iterm $tap_net]
  puts [format "clock_probe: tap %s via %s on %s (driver %s %s, %d loads)" $sram $tap_inst \
    [$tap_net getName] [[$tap_driver getInst] getName] [[[$tap_driver getInst] getMaster] getName] \
    [llength [$tap_net getITerms]]]
  if {[info exists ::env(PROBE_UNTAP)] && $::env(PROBE_UNTAP) eq "1"} {
    [[[block] findInst $tap_inst] findITerm A] disconnect
  }
}

# ------------------------------------------------------------------
# Parasitics and dump
# ------------------------------------------------------------------
proc clock_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || ![string is double $rise] || $rise > 1e6} {
    error "clock_probe: no clock arrival at [get_full_name $pin]"
  }
  return $rise
}

proc dump {label} {
  set out [open "$::env(PROBE_OUT).$label.tsv" w]
  puts $out "kind\tpin\tsubtree\tleaf\tlevels\ttrims\tx_um\ty_um\tarrival_ps"
  set total 0.0
  set low 1e9
  set high -1e9
  foreach row $::flop_rows {
    lassign $row pin_name node net_name levels trims x y
    set arrival [clock_arrival [dict get $::core_flops $pin_name]]
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    puts $out [format "flop\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.2f" $pin_name $node \
      [string map {\\ ""} $net_name] \
      $levels $trims $x $y $arrival]
  }
  dict for {net_name leaf} $::leaf_rows {
    lassign $leaf driver master x y
    puts $out [format "leaf\t%s\t%s\t%s\t0\t0\t%.3f\t%.3f\t%.2f" [string map {\\ ""} $driver] $master \
      [string map {\\ ""} $net_name] $x $y \
      [clock_arrival [get_pins $driver]]]
  }
  foreach row $::sram_rows {
    if {[info exists ::env(PROBE_UNTAP)] && $::env(PROBE_UNTAP) eq "1"} break
    lassign $row pin_name node levels trims
    puts $out [format "sram\t%s\t%s\t-\t%d\t%d\t0\t0\t%.2f" [string map {\\ ""} $pin_name] $node \
      $levels $trims \
      [clock_arrival [get_pins $pin_name]]]
  }
  close $out
  puts [format "clock_probe: %s %s, %d flops %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $::corner $label [llength $::flop_rows] $low $high [expr {$total / [llength $::flop_rows]}] \
    [expr {$high - $low}]]
}

set start [clock seconds]
switch $::env(PROBE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    dump placement
  }
  route {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    dump placement
    require_env {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT PROBE_SPEF}
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_ADJUSTMENT)
    pin_access
    global_route -congestion_iterations 30
    puts "clock_probe: global route [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing -spef_file $::env(PROBE_SPEF)
    dump global_route
  }
  guides {
    if {![grt::have_routes] && [info exists ::env(PROBE_GUIDES)] && $::env(PROBE_GUIDES) ne ""} {
      read_guides [require_file $::env(PROBE_GUIDES)]
    }
    if {![grt::have_routes]} {
      error "clock_probe: the database holds no global route"
    }
    estimate_parasitics -global_routing
    dump global_route
  }
  spef {
    require_env {PROBE_SPEF}
    read_spef [require_file $::env(PROBE_SPEF)]
    dump spef
  }
  default {
    error "clock_probe: PROBE_PARASITICS must be placement, route, guides or spef"
  }
}
puts "clock_probe: [expr {[clock seconds] - $start}] s"
