# ------------------------------------------------------------------
# bump_plan.tcl  Bump grid phases and M7 feed points
# ------------------------------------------------------------------

# Die width, die height and notch corner of the L, in um
proc bump_outline {block} {
  set die [$block getDieArea]
  set outline [list [microns [$die xMax]] [microns [$die yMax]]]
  foreach key {notch_llx notch_lly} {
    set property [odb::dbIntProperty_find $block $key]
    if {$property eq "NULL"} {
      error "the block has no $key property, so the outline is unknown"
    }
    lappend outline [microns [$property getValue]]
  }
  return $outline
}

# ------------------------------------------------------------------
# Lines every rail must reach
# ------------------------------------------------------------------
# Each line is {position from to}: the three edges of the L on each axis,
# and the centre line of each bank row.
proc rail_lines {block outline} {
  lassign $outline width height notch_x notch_y
  set vertical [list [list 0 0 $height] [list $width 0 $notch_y] \
    [list $notch_x $notch_y $height]]
  set horizontal [list [list 0 0 $width] [list $notch_y $notch_x $width] \
    [list $height 0 $notch_x]]

  foreach first {0 4} {
    set rows {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
      if {$bank < $first || $bank > $first + 3} continue
      lappend rows [$inst getBBox]
    }
    if {[llength $rows] != 4} {
      error "found [llength $rows] SRAMs of banks $first to [expr {$first + 3}], expected 4"
    }
    set low [tcl::mathfunc::min {*}[lmap box $rows {microns [$box yMin]}]]
    set high [tcl::mathfunc::max {*}[lmap box $rows {microns [$box yMax]}]]
    set left [tcl::mathfunc::min {*}[lmap box $rows {microns [$box xMin]}]]
    set right [tcl::mathfunc::max {*}[lmap box $rows {microns [$box xMax]}]]
    lappend horizontal [list [expr {($low + $high) / 2.0}] $left $right]
  }
  return [list $vertical $horizontal]
}

# ------------------------------------------------------------------
# Phase of each rail
# ------------------------------------------------------------------
# A bump line beyond the notch corner serves only the lines that run
# outside the notch.
proc farthest_line {phase lines limit pitch notch_at notch_from} {
  set farthest 0.0
  foreach line $lines {
    lassign $line at from to
    set nearest 1e9
    for {set bump $phase} {$bump <= $limit} {set bump [expr {$bump + $pitch}]} {
      if {$bump >= $notch_at && $from >= $notch_from} continue
      set nearest [expr {min($nearest, abs($bump - $at))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

# Phases in steps of 0.5 um
proc phases_in_reach {lines limit pitch reach notch_at notch_from} {
  set phases {}
  for {set step 0} {$step < 2 * $pitch} {incr step} {
    set phase [expr {$step / 2.0}]
    if {[farthest_line $phase $lines $limit $pitch $notch_at $notch_from] <= $reach} {
      lappend phases $phase
    }
  }
  return $phases
}

# The rails take opposite ends of the feasible range, which keeps their
# bumps as far apart as the edges allow.
proc bump_phases {block outline pitch reach} {
  lassign $outline width height notch_x notch_y
  lassign [rail_lines $block $outline] vertical horizontal
  set x_phases [phases_in_reach $vertical $width $pitch $reach $notch_x $notch_y]
  set y_phases [phases_in_reach $horizontal $height $pitch $reach $notch_y $notch_x]
  if {$x_phases eq "" || $y_phases eq ""} {
    error "no bump phase keeps every edge and bank row within $reach um"
  }
  return [dict create \
    VDD [list [lindex $x_phases 0] [lindex $y_phases 0]] \
    VSS [list [lindex $x_phases end] [lindex $y_phases end]]]
}

# ------------------------------------------------------------------
# Feed points on the M7 straps
# ------------------------------------------------------------------

proc strap_boxes {net_name layer_name} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# A pad covers every strap of its rail within half a pad of its centre.
# Each such strap is fed at the middle and both ends of the pad, because a
# single point would add a spreading drop that no real bump has. Returns
# the {x y} points of each bump, one list a bump.
proc feed_points {net phase outline pitch pad} {
  lassign $outline width height notch_x notch_y
  lassign $phase x_phase y_phase
  set straps [strap_boxes $net M7]
  set offsets [list [expr {-$pad / 2.0}] 0.0 [expr {$pad / 2.0}]]

  set bumps {}
  for {set x $x_phase} {$x <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $y_phase} {$y <= $height} {set y [expr {$y + $pitch}]} {
      if {$x >= $notch_x && $y >= $notch_y} continue
      set points {}
      foreach strap $straps {
        lassign $strap llx lly urx ury
        set centre [expr {($llx + $urx) / 2.0}]
        if {abs($centre - $x) > $pad / 2.0} continue
        foreach offset $offsets {
          set point_y [expr {$y + $offset}]
          if {$point_y < $lly || $point_y > $ury} continue
          lappend points [list $centre $point_y]
        }
      }
      if {![llength $points]} {
        error "bump of $net at ($x, $y) lands on no M7 strap"
      }
      lappend bumps $points
    }
  }
  return $bumps
}
