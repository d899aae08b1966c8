# ------------------------------------------------------------------
# views_abstract.tcl  LEF abstract of the L-shaped block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] .. .. scripts bump_plan.tcl]
require_env {DESIGN_NAME VIEWS_DB VIEWS_OUTPUT VIEWS_EXPECT}

read_db [require_file $::env(VIEWS_DB)]

set block [block]
set tech [[ord::get_db] getTech]
set design $::env(DESIGN_NAME)

proc um {value} {
  return [format %.3f [microns $value]]
}

proc rect_line {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

lassign [bump_outline $block] width height notch_x notch_y
set width [dbu $width]
set height [dbu $height]
set notch_x [dbu $notch_x]
set notch_y [dbu $notch_y]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views_abstract: the die does not start at the origin"
}

# The floorplan obstructs the notch on every routing layer. The same box
# must come back here, or the properties and the layout disagree.
set notch_layers 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $notch_x && [$box yMin] == $notch_y
      && [$box xMax] == $width && [$box yMax] == $height} {
    incr notch_layers
  }
}
if {$notch_layers < 7} {
  error "views_abstract: the notch obstructions cover $notch_layers layers, expected 7"
}

proc outline_set {} {
  return [odb::orSet \
    [odb::newSetFromRect 0 0 $::width $::notch_y] \
    [odb::newSetFromRect 0 $::notch_y $::notch_x $::height]]
}

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

set pin_layers {M4 M5}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend pins [list [$bterm getName] $bterm]
}

set carved [dict create]
set pin_text {}
foreach entry [lsort -dictionary -index 0 $pins] {
  lassign $entry name bterm
  set direction [$bterm getIoType]
  set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  lappend pin_text "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni $pin_layers} {
        error "views_abstract: pin $name has a shape on [$layer getName]"
      }
      lappend pin_text "      LAYER [$layer getName] ;" "        [rect_line $box]"
      dict lappend carved [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$layer getSpacing]]
      incr shapes
    }
  }
  if {!$shapes} {
    error "views_abstract: pin $name has no placed shape"
  }
  lappend pin_text "    END" "  END $name"
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# The M7 straps are the supply pins. Each strap keeps its wide-metal
# spacing clear of the M7 obstruction.
set m7 [$tech findLayer M7]
set supply_text {}
foreach net {VDD VSS} use {POWER GROUND} {
  set straps [strap_boxes $net M7]
  set pin_boxes 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    incr pin_boxes [llength [$bpin getBoxes]]
  }
  if {![llength $straps] || $pin_boxes != [llength $straps]} {
    error "views_abstract: $net has [llength $straps] M7 straps and $pin_boxes pin shapes"
  }
  lappend supply_text "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M7 ;"
  foreach strap [lsort -real -index 0 $straps] {
    lassign [lmap value $strap {dbu $value}] llx lly urx ury
    lappend supply_text "        RECT [um $llx] [um $lly] [um $urx] [um $ury] ;"
    dict lappend carved M7 [list $llx $lly $urx $ury [$m7 getSpacing [expr {$urx - $llx}] [expr {$ury - $lly}]]]
  }
  lappend supply_text "    END" "  END $net"
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

# Routing layers M1 to M7 and the cuts between them cover the L, and the
# notch stays free for the parent. On a pin layer each pin shape is cut
# out with its spacing, so the parent reaches it from outside the block.
set obs_text {}
set obs_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
foreach name $obs_layers {
  if {[$tech findLayer $name] eq "NULL"} {
    error "views_abstract: the technology has no layer $name"
  }
  set shape [outline_set]
  if {[dict exists $carved $name]} {
    foreach cut [dict get $carved $name] {
      lassign $cut llx lly urx ury spacing
      set shape [odb::subtractSet $shape [odb::newSetFromRect \
        [expr {$llx - $spacing}] [expr {$lly - $spacing}] \
        [expr {$urx + $spacing}] [expr {$ury + $spacing}]]]
    }
  }
  lappend obs_text "    LAYER $name ;"
  foreach box [odb::getRectangles $shape] {
    lappend obs_text "      [rect_line $box]"
  }
}

# The outline of the L for tools that place by shape rather than box
lappend obs_text "    LAYER OVERLAP ;"
foreach box [odb::getRectangles [outline_set]] {
  lappend obs_text "      [rect_line $box]"
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

set lines [list \
  "# ------------------------------------------------------------------" \
  "# [file tail $::env(VIEWS_OUTPUT)]  Abstract of the L-shaped $design block" \
  "# ------------------------------------------------------------------" \
  "# Generated by flow/scripts/views_abstract.tcl (make views); do not edit." \
  "# Seven-layer stack, M1 to M7. The technology LEF must define layer" \
  "# OVERLAP, which carries the L. The notch has no obstruction." \
  "" \
  "VERSION 5.8 ;" \
  "BUSBITCHARS \"\[\]\" ;" \
  "DIVIDERCHAR \"/\" ;" \
  "" \
  "MACRO $design" \
  "  CLASS BLOCK ;" \
  "  ORIGIN 0 0 ;" \
  "  FOREIGN $design 0 0 ;" \
  "  SIZE [um $width] BY [um $height] ;" \
  "  SYMMETRY X Y ;"]
lappend lines {*}$pin_text {*}$supply_text "  OBS" {*}$obs_text "  END" "END $design" "" "END LIBRARY"

set channel [open $::env(VIEWS_OUTPUT) w]
puts $channel [join $lines "\n"]
close $channel

puts [format "views_abstract: %s, %d signal pins, %d straps a rail, box %s x %s um, notch from (%s, %s) um" \
  [file tail $::env(VIEWS_OUTPUT)] [llength $pins] [llength [strap_boxes VDD M7]] \
  [um $width] [um $height] [um $notch_x] [um $notch_y]]

# What the read-back check expects of the abstract
set channel [open $::env(VIEWS_EXPECT) w]
puts $channel "set expect_box {[um $width] [um $height]}"
puts $channel "set expect_notch {[um $notch_x] [um $notch_y] [um $width] [um $height]}"
puts $channel "set expect_pins [expr {[llength $pins] + 2}]"
puts $channel "set expect_straps [llength [strap_boxes VDD M7]]"
close $channel
