# ------------------------------------------------------------------
# bad_layout.tcl  Copies of a layout with one planted fault
# ------------------------------------------------------------------

foreach name {SOURCE_DB BAD_DB BAD_CASE} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Supply wires of a net on one layer, or vias when layer is empty
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$layer_name eq ""} {
          lappend boxes $box
        }
      } elseif {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

switch $::env(BAD_CASE) {
  outline {
    # Box a tenth taller than the floorplan made it
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
      [expr {[$die yMax] + [$die dy] / 10}]]
  }
  property {
    odb::dbProperty_destroy [odb::dbIntProperty_find $block notch_lly]
  }
  slvt {
    # Every combinational cell to its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name]} continue
      if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "bad_layout: $swapped cells swapped to SLVT"
  }
  straps {
    # A second VDD strap halfway to the next strap on M6 and M7
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    foreach layer_name {M6 M7} {
      set layer [$tech findLayer $layer_name]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set straps {}
      foreach net {VDD VSS} {
        foreach box [supply_boxes $net $layer_name] {
          if {$horizontal} {
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $net]
          } else {
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $net]
          }
        }
      }
      set straps [lsort -integer -index 0 $straps]
      set added 0
      foreach strap $straps {
        lassign $strap low high start end net
        if {$net ne "VDD"} continue
        set next {}
        foreach other $straps {
          if {[lindex $other 0] > $high} {
            set next [lindex $other 0]
            break
          }
        }
        if {$next eq ""} continue
        set width [expr {$high - $low}]
        set new_low [expr {($high + $next - $width) / 2}]
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $start $new_low $end [expr {$new_low + $width}] STRIPE
        } else {
          odb::dbSBox_create $swire $layer $new_low $start [expr {$new_low + $width}] $end STRIPE
        }
        incr added
      }
      puts "bad_layout: $added VDD straps added on $layer_name"
    }
  }
  physical {
    # SLVT fill, decaps and taps, enough to push the SLVT share over its
    # limit if they were counted
    set masters {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
      DECAPx4_ASAP7_75t_SL TAPCELL_ASAP7_75t_SL TAPCELL_WITH_FILLER_ASAP7_75t_SL}
    for {set index 0} {$index < 20000} {incr index} {
      set master [$db findMaster [lindex $masters [expr {$index % [llength $masters]}]]]
      odb::dbInst_create $block $master planted_physical_$index
    }
    puts "bad_layout: 20000 fill, decap and tap cells added"
  }
  grid {
    # Three of every four VDD M5 straps cut away, with their via stacks,
    # under the south-west quarter, where every row runs the full width
    set corner_x [[odb::dbIntProperty_find $block notch_llx] getValue]
    set corner_y [[odb::dbIntProperty_find $block notch_lly] getValue]
    set columns [lsort -integer -unique [lmap box [supply_boxes VDD M5] {
      expr {([$box xMin] + [$box xMax]) / 2}
    }]]
    set removed [dict create]
    set index 0
    foreach column $columns {
      if {$column < $corner_x && [incr index] % 4 != 1} {
        dict set removed $column 1
      }
    }
    set cut 0
    foreach box [concat [supply_boxes VDD M5] [supply_boxes VDD M3] [supply_boxes VDD ""]] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
      }
      if {![dict exists $removed [expr {([$box xMin] + [$box xMax]) / 2}]]} continue
      if {[$box isVia] || [[$box getTechLayer] getName] eq "M3"} {
        if {([$box yMin] + [$box yMax]) / 2 < $corner_y} {
          odb::dbSBox_destroy $box
          incr cut
        }
        continue
      }
      if {[$box yMin] >= $corner_y} continue
      set swire [$box getSWire]
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box xMax] [$box yMax] [$box getWireShapeType]] left right top shape
      odb::dbSBox_destroy $box
      incr cut
      if {$top > $corner_y} {
        odb::dbSBox_create $swire $layer $left $corner_y $right $top $shape
      }
    }
    puts "bad_layout: [dict size $removed] of [llength $columns] VDD M5 straps cut below\
      [ord::dbu_to_microns $corner_y] um, $cut shapes removed"
  }
  default {
    error "unknown case $::env(BAD_CASE)"
  }
}

write_db $::env(BAD_DB)
