# ------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] measure.tcl]
set check_name check_floorplan
set failures 0
require_settings {CORE_UTILIZATION ASPECT_RATIO SOUTH_ARM_MIN MACRO_CHANNEL MACRO_HALO
  SCAN_CHAINS LOCKUP_CELL M6_SHARE_MAX M7_SHARE_MAX}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_floorplan: FAIL  no database loaded"
  exit 2
}
set tech [[ord::get_db] getTech]

proc overlaps {box llx lly urx ury} {
  return [expr {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury}]
}

proc property {name} {
  if {[catch {block_property $name} value]} {
    result 0 outline $value
    exit 1
  }
  return $value
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_llx [property notch_llx]
set notch_lly [property notch_lly]
set notch_urx [property notch_urx]
set notch_ury [property notch_ury]

set aspect [expr {double($width) / $height}]
result [expr {abs($aspect - $::env(ASPECT_RATIO)) <= 0.05 * $::env(ASPECT_RATIO)}] aspect \
  [format "box %.3f x %.3f um, %.3f:1 (setting %s)" [um $width] [um $height] $aspect $::env(ASPECT_RATIO)]

set at_corner [expr {$notch_urx == [$die xMax] && $notch_ury == [$die yMax]}]
result [expr {$at_corner && abs(2 * ($notch_urx - $notch_llx) - $width) <= [ord::microns_to_dbu 0.108]}] notch \
  [format "%.3f x %.3f um at the northeast, %.1f%% of the box" [um [expr {$notch_urx - $notch_llx}]] \
    [um [expr {$notch_ury - $notch_lly}]] \
    [expr {100.0 * ($notch_urx - $notch_llx) * ($notch_ury - $notch_lly) / (double($width) * $height)}]]

result [expr {[um $notch_lly] >= $::env(SOUTH_ARM_MIN)}] "south arm" \
  [format "%.3f um tall (at least %s)" [um $notch_lly] $::env(SOUTH_ARM_MIN)]

property synth_cell_area
utilization_result

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_llx && [$box yMin] <= $notch_lly
      && [$box xMax] >= $notch_urx && [$box yMax] >= $notch_ury} {
    set hard 1
  }
}
result $hard "notch blockage" "hard placement blockage over the notch"

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_llx && [$box yMin] <= $notch_lly
      && [$box xMax] >= $notch_urx && [$box yMax] >= $notch_ury} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $routing_layers {
  if {$layer ni $covered} {
    lappend missing $layer
  }
}
result [expr {$missing eq ""}] "notch obstructions" \
  [expr {$missing eq "" ? "every routing layer obstructed" : "no obstruction on $missing"}]

set intruders {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_llx $notch_lly $notch_urx $notch_ury]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_llx $notch_lly $notch_urx $notch_ury]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_llx $notch_lly $notch_urx $notch_ury]} {
        lappend intruders "grid [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $notch_llx $notch_lly $notch_urx $notch_ury]} {
    lappend intruders "wire [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $notch_llx $notch_lly $notch_urx $notch_ury]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
result [expr {$intruders eq ""}] "notch contents" \
  [expr {$intruders eq "" ? "no rows, cells, grid, wires or pins" : "[llength $intruders] found, first [lrange $intruders 0 4]"}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    result 0 macros "[$inst getName] is outside g_bank"
    continue
  }
  dict set banks $bank $inst
}
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] macros "banks [lsort -integer [dict keys $banks]]"

# Pin side from the pins themselves, so a mirrored LEF would show
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr count
  }
  set centre [expr {$sum / max($count, 1)}]
  if {$centre - [$box xMin] < [$box getDX] / 4} {
    return west
  } elseif {[$box xMax] - $centre < [$box getDX] / 4} {
    return east
  }
  return none
}

# Free distance from the pin edge to the next macro, the core edge or the notch
proc free_ahead {inst side banks core notch_llx notch_lly} {
  set box [$inst getBBox]
  if {$side eq "east"} {
    set limit [$core xMax]
    if {[$box yMax] > $notch_lly} {
      set limit [expr {min($limit, $notch_llx)}]
    }
  } else {
    set limit [$core xMin]
  }
  dict for {bank other} $banks {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin])}]
    } elseif {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$obox xMax])}]
    }
  }
  return [expr {$side eq "east" ? $limit - [$box xMax] : [$box xMin] - $limit}]
}

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set want_orient [expr {$bank < 4 ? "MY" : "R0"}]
  set want_side [expr {$bank < 4 ? "east" : "west"}]
  set side [pin_side $inst]
  set ahead [free_ahead $inst $side $banks $core $notch_llx $notch_lly]
  set clk [[$inst findITerm clk] getBBox]
  set on_track [expr {(([$clk yMin] + [$clk yMax]) / 2 - $m4_origin) % $m4_step == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && ![overlaps $box $notch_llx $notch_lly $notch_urx $notch_ury]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set ok [expr {[$inst getOrient] eq $want_orient && $side eq $want_side
    && $ahead >= 0.95 * $channel && $on_track && $inside && $fixed}]
  result $ok "bank $bank" [format "%s, pins %s, %.2f um free ahead, %s, %s" [$inst getOrient] $side \
    [um $ahead] [expr {$on_track ? "pins on M4 tracks" : "pins off M4 tracks"}] \
    [expr {$inside ? "inside the L" : "outside the L"}]]
}

set keepout {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {bank macro} $banks {
    set mbox [$macro getBBox]
    if {[overlaps $box [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
          [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]} {
      lappend keepout [$inst getName]
    }
  }
}
dict for {bank macro} $banks {
  dict for {other_bank other} $banks {
    if {$other_bank > $bank && [overlaps [$macro getBBox] [[$other getBBox] xMin] [[$other getBBox] yMin] \
          [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      lappend keepout "bank $bank on bank $other_bank"
    }
  }
}
result [expr {$keepout eq ""}] "macro keep-out" \
  [expr {$keepout eq "" ? "no cell within $::env(MACRO_HALO) um of a macro" : "[llength $keepout] found, first [lrange $keepout 0 4]"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set interfaces {
  {core_clk core_rst_n}                                   south M5
  {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser
   s_axis_tready}                                         notch M4
  {m_axis_*}                                              south M5
  {cfg_*}                                                 west  M4
  {scan_en test_mode scan_in* scan_out*}                  west  M4
}

proc edge_of {box die notch_llx notch_lly notch_ury} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == $notch_llx && [$box yMin] >= $notch_lly && [$box yMax] <= $notch_ury} {
    return notch
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M7"} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
        break
      }
    }
    continue
  }
  set rule {}
  foreach {patterns edge layer} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $layer]
      }
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name belongs to no interface"
    continue
  }
  if {[llength $boxes] != 1} {
    lappend wrong "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box $die $notch_llx $notch_lly $notch_ury]
  set layer [[$box getTechLayer] getName]
  if {[list $edge $layer] ne $rule} {
    lappend wrong "$name on $edge $layer"
  }
  incr counted
}
result [expr {$wrong eq ""}] "pin sides" \
  [expr {$wrong eq "" ? "$counted signal pins on their edges and layers, supplies on M7" : "[llength $wrong] wrong, first [lrange $wrong 0 4]"}]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
result [expr {$floating == 0}] supplies "$floating supply pins off VDD and VSS"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net through repeaters
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ($master eq $::env(LOCKUP_CELL) && $pin eq "D")} {
        lappend loads $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

set lengths {}
set lockups {}
set chain_faults {}
set stitched 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set seen 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      if {![reaches_port $net "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain breaks after $length flops"
      }
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if {[incr seen] > $flops + 2} {
      lappend chain_faults "chain $chain loops"
      break
    }
    if {[[$inst getMaster] getName] eq $::env(LOCKUP_CELL)} {
      lappend lockups $chain
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend lengths $length
  incr stitched $length
}
set last [expr {$::env(SCAN_CHAINS) - 1}]
set spread [expr {$lengths eq "" ? 0 : [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $lengths] == $::env(SCAN_CHAINS) && $chain_faults eq ""}] "scan chains" \
  [expr {$chain_faults eq "" ? "[llength $lengths] chains (setting $::env(SCAN_CHAINS))" : [join $chain_faults ", "]}]
result [expr {$spread <= 1 && $stitched == $flops}] "scan balance" \
  "lengths $lengths, $stitched of $flops scan flops stitched"
result [expr {$lockups eq [list $last]}] "lockup latch" \
  [expr {$lockups eq "" ? "none" : "in chain [join $lockups {, }]"}]

# ------------------------------------------------------------------
# Routing layers and strap shares
# ------------------------------------------------------------------

result [expr {$routing_layers eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers" "$routing_layers"

strap_results

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

verdict
