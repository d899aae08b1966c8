# ------------------------------------------------------------------
# views_abstract_check.tcl  Read-back check of the LEF abstract
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {DESIGN_NAME TECH_LEF VIEWS_LEF VIEWS_EXPECT VIEWS_CHECK_DIR}
source [require_file $::env(VIEWS_EXPECT)]

set failures 0
proc result {ok item message} {
  puts [format "abstract_check: %-4s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $item $message]
  if {!$ok} {
    incr ::failures
  }
}

# ------------------------------------------------------------------
# Technology with an overlap layer
# ------------------------------------------------------------------
# The kit's technology LEF has its OVERLAP layer commented out, so the
# check reads a copy that defines it ahead of the first layer.
set channel [open [require_file $::env(TECH_LEF)]]
set tech_text [read $channel]
close $channel
if {![regexp -line {^LAYER OVERLAP\s*$} $tech_text]} {
  set first [string first "\nLAYER " $tech_text]
  if {$first < 0} {
    error "abstract_check: no layer in $::env(TECH_LEF)"
  }
  set tech_text [string replace $tech_text $first $first \
    "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"]
}
file mkdir $::env(VIEWS_CHECK_DIR)
set tech_lef [file join $::env(VIEWS_CHECK_DIR) tech_overlap.lef]
set channel [open $tech_lef w]
puts -nonewline $channel $tech_text
close $channel

read_lef $tech_lef
read_lef [require_file $::env(VIEWS_LEF)]

# ------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  result 0 macro "no macro $::env(DESIGN_NAME) in $::env(VIEWS_LEF)"
  error "abstract_check: 1 failure"
}
result [expr {[$master getType] eq "BLOCK"}] class "CLASS [$master getType]"

set box [list [format %.3f [microns [$master getWidth]]] [format %.3f [microns [$master getHeight]]]]
result [expr {$box eq $expect_box}] size "$box um (database $expect_box)"

set signal 0
set supply {}
set empty {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M7"} {
          incr shapes
        }
      }
    }
    lappend supply "[$mterm getName] [$mterm getSigType] $shapes"
  } else {
    incr signal
  }
  if {![llength [$mterm getMPins]]} {
    lappend empty [$mterm getName]
  }
}
result [expr {$signal + [llength $supply] == $expect_pins && ![llength $empty]}] pins \
  "$signal signal, [llength $supply] supply, [llength $empty] without a shape (database [expr {$expect_pins}])"
result [expr {[lsort $supply] eq [list "VDD POWER $expect_straps" "VSS GROUND $expect_straps"]}] supply \
  "[join [lsort $supply] {, }] (M7 straps; database $expect_straps a rail)"

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

lassign [lmap value $expect_notch {dbu $value}] notch_llx notch_lly notch_urx notch_ury
set in_notch {}
set layers {}
set overlap_area 0
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict incr layers $layer
  set llx [$obstruction xMin]
  set lly [$obstruction yMin]
  set urx [$obstruction xMax]
  set ury [$obstruction yMax]
  if {$llx < $notch_urx && $urx > $notch_llx && $lly < $notch_ury && $ury > $notch_lly} {
    lappend in_notch "$layer ([microns $llx] [microns $lly] [microns $urx] [microns $ury])"
  }
  if {$layer eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + double($urx - $llx) * ($ury - $lly)}]
  }
}
result [expr {![llength $in_notch]}] notch \
  "[llength $in_notch] obstructions over the notch [lrange $in_notch 0 4]"

set missing {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {![dict exists $layers $layer]} {
    lappend missing $layer
  }
}
set others [lsearch -all -inline -not -regexp [dict keys $layers] {^(M[1-7]|V[1-6]|OVERLAP)$}]
result [expr {![llength $missing] && ![llength $others]}] layers \
  "obstructions on [join [lsort [dict keys $layers]] { }], missing [llength $missing], other [llength $others]"

set l_area [expr {double([dbu [lindex $expect_box 0]]) * [dbu [lindex $expect_box 1]] \
  - double($notch_urx - $notch_llx) * ($notch_ury - $notch_lly)}]
result [expr {$overlap_area == $l_area}] overlap \
  [format "OVERLAP covers %.1f um2, the L %.1f um2" [expr {$overlap_area / 1e6}] [expr {$l_area / 1e6}]]

if {$failures} {
  error "abstract_check: $failures failures"
}
puts "abstract_check: [file tail $::env(VIEWS_LEF)] reads back, notch free"
