# ------------------------------------------------------------------
# measure.tcl  Area, flavour and strap measures over the L
# ------------------------------------------------------------------

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------
# Verdict lines
# ------------------------------------------------------------------

# Every line and the closing count carry the caller's check_name
proc result {ok item detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%s: %-4s  %-22s %s" $::check_name [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc require_settings {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "$::check_name: FAIL  setting $name is not set"
      exit 2
    }
  }
}

proc verdict {} {
  if {$::failures > 0} {
    puts "$::check_name: $::failures failed"
    exit 1
  }
  puts "$::check_name: all passed"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

proc block_property {name} {
  set found [odb::dbIntProperty_find [ord::get_db_block] $name]
  if {$found eq "NULL"} {
    set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  }
  if {$found eq "NULL"} {
    error "floorplan property $name missing"
  }
  return [$found getValue]
}

# Die box less the notch, in um2
proc l_area {} {
  set die [[ord::get_db_block] getDieArea]
  set notch_width [expr {[block_property notch_urx] - [block_property notch_llx]}]
  set notch_height [expr {[block_property notch_ury] - [block_property notch_lly]}]
  return [expr {[um [$die dx]] * [um [$die dy]] - [um $notch_width] * [um $notch_height]}]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Fill, decaps and taps, by LEF class or, where a LEF gives them plain
# CORE, by name
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Logic cells with their SLVT count and area, and the macro area (um2)
proc cell_census {} {
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical_only $master]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [dict create cells $cells slvt $slvt cell_area $cell_area macro_area $macro_area]
}

# The setting holds for the synthesized area, which the floorplan stored.
# Clock tree and repair buffers add to the area of a later layout, so that
# figure is given without a limit.
proc utilization_result {} {
  set census [cell_census]
  set area [l_area]
  set macro_area [dict get $census macro_area]
  set start [expr {([block_property synth_cell_area] + $macro_area) / $area}]
  set now [expr {([dict get $census cell_area] + $macro_area) / $area}]
  result [expr {abs($start - $::env(CORE_UTILIZATION)) <= 0.01 && [dict get $census cells] > 0}] utilization \
    [format "%.1f%% over the L at synthesis (setting %.0f%%), %.1f%% in this layout, %d logic cells" \
      [expr {100.0 * $start}] [expr {100.0 * $::env(CORE_UTILIZATION)}] [expr {100.0 * $now}] \
      [dict get $census cells]]
}

# ------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------

# Share of the tracks over the L that a strap takes, counting every track
# whose minimum-width wire would break the wide-metal spacing to a strap
proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set die [$block getDieArea]
  set notch_llx [block_property notch_llx]
  set notch_lly [block_property notch_lly]
  set half_track [expr {[$layer getWidth] / 2.0}]

  set blocked [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
        }
        set spacing [$layer getSpacing [expr {$high - $low}] [expr {$end - $start}]]
        set first [expr {int(ceil(($low - $spacing - $half_track - $origin) / double($step)))}]
        set last [expr {int(floor(($high + $spacing + $half_track - $origin) / double($step)))}]
        for {set track $first} {$track <= $last} {incr track} {
          set centre [expr {$origin + $track * $step}]
          if {$centre - $half_track >= $high + $spacing || $centre + $half_track <= $low - $spacing} continue
          dict lappend blocked $track [list $start $end]
        }
      }
    }
  }

  set total 0
  set taken 0
  for {set track 0} {$track < $count} {incr track} {
    set centre [expr {$origin + $track * $step}]
    if {$horizontal} {
      set reach [expr {$centre < $notch_lly ? [$die xMax] : $notch_llx}]
    } else {
      set reach [expr {$centre < $notch_llx ? [$die yMax] : $notch_lly}]
    }
    incr total $reach
    if {![dict exists $blocked $track]} continue
    set covered 0
    set edge 0
    foreach span [lsort -integer -index 0 [dict get $blocked $track]] {
      lassign $span start end
      set start [expr {max($start, $edge)}]
      set end [expr {min($end, $reach)}]
      if {$end > $start} {
        incr covered [expr {$end - $start}]
        set edge $end
      }
    }
    incr taken $covered
  }
  return [expr {double($taken) / $total}]
}

proc strap_results {} {
  foreach {layer limit} [list M6 $::env(M6_SHARE_MAX) M7 $::env(M7_SHARE_MAX)] {
    set share [strap_share $layer]
    result [expr {$share <= $limit}] "$layer strap share" \
      [format "%.1f%% of the tracks over the L (limit %.0f%%)" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
  }
}
