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
  # The tree is built for one wire layer (CTS_WIRE_LAYER), while the
  # platform's clock estimate is 2.7 times as resistive.
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    append parasitics ", clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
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

# ------------------------------------------------------------------
# Insertion by clock-gate subtree and by region
# ------------------------------------------------------------------
source [file join [file dirname [info script]] clock_walk.tcl]

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Core flops by clock pin name, as counted above
set core_flops [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  if {$pin in $sram_pins} continue
  dict set core_flops [get_full_name $pin] $pin
}

# Walk the tree from the clock port. Each node is the root (ungated) or a
# clock gate; a flop belongs to the nearest gate above it.
set root_bterm [[block] findBTerm core_clk]
if {$root_bterm eq "NULL"} {
  error "clock_report: no core_clk port"
}
set nodes [dict create ungated [dict create parent "" inst "" levels 0 delays 0]]
set node_flops [dict create]
set stack [list [list [$root_bterm getNet] ungated 0 0]]
set srams {}
set others {}
while {[llength $stack]} {
  set stack [lassign $stack entry]
  lassign $entry net node levels delays
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[sta_name $inst]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend srams [list $pin_name $node $levels $delays [$net getName]]
      continue
    }
    if {[dict exists $core_flops $pin_name]} {
      dict lappend node_flops $node [list $pin_name $levels $delays {*}[inst_xy $inst] $net]
      continue
    }
    set kind [lib_kind [$master getName]]
    set out [output_net $inst]
    if {$kind eq "buffer" && $out ne ""} {
      set delay [regexp {(delaybuf|skewbuf)_} [$inst getName]]
      lappend stack [list $out $node [expr {$levels + 1}] [expr {$delays + $delay}]]
    } elseif {$kind eq "gate" && $out ne ""} {
      set name [string map {\\ ""} [$out getName]]
      dict set nodes $name [dict create parent $node inst $inst levels $levels delays $delays]
      lappend stack [list $out $name $levels $delays]
    } elseif {$out ne ""} {
      lappend others $pin_name
    }
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock_report: no driver on [$net getName]"
}

proc gate_depth {name} {
  set depth 0
  while {[set name [dict get $::nodes $name parent]] ne ""} {
    incr depth
  }
  return $depth
}

# Per subtree: arrivals at its own flops, gate and sink geometry
set subtree_rows {}
set flop_node [dict create]
set placed 0
dict for {name flops} $node_flops {
  set node [dict get $nodes $name]
  set arrivals {}
  set below_low 1e9
  set below_high 0
  set delays_below 0
  set sum_x 0.0
  set sum_y 0.0
  set leaf_arrivals [dict create]
  foreach flop $flops {
    lassign $flop pin_name levels delays x y net
    set arrival [clock_arrival [dict get $core_flops $pin_name]]
    lappend arrivals $arrival
    dict lappend leaf_arrivals $net $arrival
    dict set flop_node $pin_name [list $name $arrival $x $y]
    set below [expr {$levels - [dict get $node levels]}]
    set below_low [expr {min($below_low, $below)}]
    set below_high [expr {max($below_high, $below)}]
    set delays_below [expr {max($delays_below, $delays - [dict get $node delays])}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [summary $arrivals] count low high mean
  set drivers {}
  set leaf_spread 0.0
  dict for {net values} $leaf_arrivals {
    lappend drivers [clock_arrival [driver_pin $net]]
    lassign [summary $values] leaf_count leaf_low leaf_high
    set leaf_spread [expr {max($leaf_spread, $leaf_high - $leaf_low)}]
  }
  lassign [summary $drivers] leaves driver_low driver_high
  set centroid_x [expr {$sum_x / $count}]
  set centroid_y [expr {$sum_y / $count}]
  set inst [dict get $node inst]
  if {$inst eq ""} {
    set gate_x $centroid_x
    set gate_y $centroid_y
    set clock_in 0.0
    set gate_delay 0.0
  } else {
    lassign [inst_xy $inst] gate_x gate_y
    set clock_in [clock_arrival [get_pins "[$inst getName]/CLK"]]
    set gate_delay [expr {[clock_arrival [get_pins "[$inst getName]/GCLK"]] - $clock_in}]
  }
  set far 0
  foreach flop $flops {
    lassign $flop pin_name levels delays x y
    set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  set offset [expr {abs($centroid_x - $gate_x) + abs($centroid_y - $gate_y)}]
  lappend subtree_rows [list $name $count $mean $low $high $clock_in $gate_delay \
    [dict get $node levels] $below_low $below_high [dict get $node delays] $delays_below \
    [gate_depth $name] [microns [expr {round($gate_x)}]] [microns [expr {round($gate_y)}]] \
    [microns [expr {round($offset)}]] [microns [expr {round($far)}]] \
    $leaves [expr {$driver_high - $driver_low}] $leaf_spread]
  incr placed $count
}
if {$placed != [dict size $core_flops]} {
  error "clock_report: the tree walk reached $placed of [dict size $core_flops] core_clk flops"
}

puts [format "clock_report: subtree %-44s %5s %7s %7s %7s %6s %7s %6s %5s %5s %5s %5s %3s %7s %7s %6s %6s %6s %6s %6s" \
  gated_net sinks mean_ps min_ps max_ps spread clk_ps gate_ps above below dly_a dly_b lvl \
  gate_x gate_y offset far_um leaves tree_ps leaf_ps]
foreach row [lsort -real -index 2 $subtree_rows] {
  lassign $row name count mean low high clock_in gate_delay above below_low below_high \
    delays_above delays_below depth gate_x gate_y offset far leaves tree leaf
  puts [format "clock_report: subtree %-44s %5d %7.1f %7.1f %7.1f %6.1f %7.1f %6.1f %5d %5s %5d %5d %3d %7.1f %7.1f %6.1f %6.1f %6d %6.1f %6.1f" \
    $name $count $mean $low $high [expr {$high - $low}] $clock_in $gate_delay $above \
    "$below_low-$below_high" $delays_above $delays_below $depth $gate_x $gate_y $offset $far \
    $leaves $tree $leaf]
}

# Split of the spread: subtree means against the spread inside each subtree
set means {}
set above_mean 0.0
set below_mean 0.0
set gate_arrivals {}
foreach row $subtree_rows {
  lassign $row name count mean low high clock_in
  lappend means $mean
  set above_mean [expr {max($above_mean, $high - $mean)}]
  set below_mean [expr {max($below_mean, $mean - $low)}]
  if {$name ne "ungated"} {
    lappend gate_arrivals $clock_in
  }
}
lassign [summary $means] count low high
puts [format "clock_report: split   %d subtrees, means %.1f to %.1f ps (%.1f), inside a subtree up to %.1f ps late and %.1f ps early of its mean" \
  $count $low $high [expr {$high - $low}] $above_mean $below_mean]
lassign [summary $gate_arrivals] count low high mean
puts [format "clock_report: split   gate clock pins %d, %.1f to %.1f ps (%.1f), mean %.1f ps" \
  $count $low $high [expr {$high - $low}] $mean]

# SRAM leaves and anything else the tree reaches
foreach entry $srams {
  lassign $entry pin_name node levels delays net_name
  puts [format "clock_report: sram    %s on %s under %s, %d buffers, %d delay buffers" \
    $pin_name $net_name $node $levels $delays]
}
foreach pin_name $others {
  puts "clock_report: branch  $pin_name, not a core_clk flop"
}

# Regions: 4 x 3 over the core's bounding box
set core [[block] getCoreArea]
set columns 4
set rows 3
set width [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $rows}]
set region_arrivals [dict create]
dict for {pin_name entry} $flop_node {
  lassign $entry name arrival x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
  dict lappend region_arrivals "$column $row" $arrival
}
puts [format "clock_report: region  %-6s %-15s %-15s %6s %7s %7s %7s %6s" cell x_um y_um sinks mean_ps min_ps max_ps spread]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [microns [expr {round([$core xMin] + $column * $width)}]]
    set y0 [microns [expr {round([$core yMin] + $row * $height)}]]
    set x1 [microns [expr {round([$core xMin] + ($column + 1) * $width)}]]
    set y1 [microns [expr {round([$core yMin] + ($row + 1) * $height)}]]
    set span_x [format "%.0f-%.0f" $x0 $x1]
    set span_y [format "%.0f-%.0f" $y0 $y1]
    if {![dict exists $region_arrivals "$column $row"]} {
      puts [format "clock_report: region  c%dr%d   %-15s %-15s %6d" $column $row $span_x $span_y 0]
      continue
    }
    lassign [summary [dict get $region_arrivals "$column $row"]] count low high mean
    puts [format "clock_report: region  c%dr%d   %-15s %-15s %6d %7.1f %7.1f %7.1f %6.1f" \
      $column $row $span_x $span_y $count $mean $low $high [expr {$high - $low}]]
  }
}

if {$failures} {
  error "clock_report: $failures failures"
}
