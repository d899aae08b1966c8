# ------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed database, one
#          sign-off mode a pass
# ------------------------------------------------------------------
# A pass reads the routed database with the parasitics that
# eco_extract.tcl extracted from it, and times it under one of the
# sign-off modes (ECO_MODE func or shift) at the slow and the fast corner.
# It repairs what the routed views still miss and routes only what
# changed:
#
#   shift  tie cells shared by several loads are split, one tie a load;
#          hold is repaired in shift.
#   func   slew and capacitance (repair_design, then the nets that the
#          extracted wires put over a limit, with ECO_SLEW_MARGIN percent),
#          then setup with ECO_SETUP_MARGIN ps, bounded to
#          ECO_SETUP_PASSES passes, then hold, repaired in func.
#
# Cells that were placed stay locked while the new ones are legalized.
# Every net whose pins, cells or cell masters changed loses its wires and
# is routed again: global route incrementally, and detailed route, which
# keeps the wires of the other nets in its first iterations and routes
# only the nets without wires. A pass that changes nothing writes the
# database unchanged. Every change is listed in reports/eco_MODE.changes.

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold.tcl]
require_env {ECO_MODE ECO_INPUT ECO_OUTPUT ECO_SPEF ECO_HOLD_MARGIN ECO_SLEW_MARGIN
  ECO_SETUP_MARGIN ECO_SETUP_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_END_ITERATION
  ROUTING_ADJUSTMENT}

set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {func shift}} {
  error "eco: unknown mode '$eco_mode'"
}
set report_dir [file join $::env(RESULTS_DIR) reports]
file mkdir $report_dir
set ::report_dir $report_dir

# ------------------------------------------------------------------
# Views: the mode's constraints over extracted parasitics
# ------------------------------------------------------------------
# The parasitics come from eco_extract.tcl in a session of its own, since
# extraction drops the router's patches from the wires it reads.
read_platform_libs
read_db [require_file [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]]
source [require_file $::env(SET_RC_TCL)]
read_spef -corner slow [require_file $::env(ECO_SPEF)]
read_spef -corner fast $::env(ECO_SPEF)

set ::MVBF_MODE $eco_mode
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
apply_dont_use

puts "eco $eco_mode: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------
# Snapshot of the placed cells and their connections
# ------------------------------------------------------------------
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

array set before_net {}
foreach net [signal_nets] {
  set before_net([$net getName]) [net_signature $net]
}
array set before_inst {}
array set before_master {}
foreach inst [[block] getInsts] {
  set before_inst([$inst getName]) [$inst getPlacementStatus]
  set before_master([$inst getName]) [[$inst getMaster] getName]
}

# The incremental global route works on the layers and capacities that
# made the guides, so it sees the same congestion as the main pass.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)} $master]
}

# Nets whose slew, capacitance or fanout the extracted parasitics put
# over a limit
proc electrical_violator_nets {} {
  set rpt [file join $::report_dir electrical_eco.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -digits 3 > $rpt
  set fh [open $rpt]
  set nets {}
  array set seen {}
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: no pin or port $name in $rpt"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![info exists seen($net_name)]} {
      set seen($net_name) 1
      lappend nets $net
    }
  }
  close $fh
  return $nets
}

# repair_design judges every net by its own estimate of the wires, with
# no wire at all for nets that come from the extracted file (EST-0027),
# and so misses nets that only the routed wires put over a limit (run
# eco-1: a scan-enable net of 73 loads at 353 ps against 320). The nets
# that the extracted view puts over a limit are repaired one by one, on
# placement estimates, with a margin that covers how far those estimates
# fall below the extracted wires (277 against 353 ps on that net). The
# other nets keep their extracted parasitics, which are read again after
# the estimate; nets that later repairs change get placement estimates.
# A net that no repair has touched since the routed database keeps valid
# extracted parasitics; a changed net keeps the stale ones of its old
# wires (STA-1651 on a second read) and is judged on placement estimates.
proc net_unchanged {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  set name [$net getName]
  return [expr {[info exists ::before_net($name)] && $::before_net($name) eq [net_signature $net]}]
}

proc repair_routed_electrical {margin} {
  set nets [electrical_violator_nets]
  puts "eco: [llength $nets] nets over an electrical limit on extracted wires:\
    [lmap net $nets {get_full_name $net}]"
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  set max_wire_length [rsz::check_max_wire_length 0 false]
  # Placement estimates fall short of the routed wires by an unknown
  # share, so a net that repair leaves untouched is repaired again with a
  # wider margin, at most twice.
  for {set round 0} {[llength $nets] && $round < 3} {incr round} {
    set round_margin [expr {$margin + 20 * $round}]
    foreach net $nets {
      rsz::repair_net_cmd $net $max_wire_length $round_margin $round_margin
    }
    set nets [lmap net [electrical_violator_nets] {
      if {![net_unchanged $net]} continue
      set net
    }]
    puts "eco: round [expr {$round + 1}] at $round_margin%: [llength $nets] untouched nets\
      still over a limit on extracted wires"
  }
  if {[llength $nets]} {
    error "eco: nets still over an electrical limit: [lmap net $nets {get_full_name $net}]"
  }
  # Changed nets on placement estimates, then the extracted view again
  estimate_parasitics -placement
  set changed [lmap net [electrical_violator_nets] {
    if {[net_unchanged $net]} continue
    set net
  }]
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  if {[llength $changed]} {
    error "eco: repaired nets over an electrical limit on placement estimates:\
      [lmap net $changed {get_full_name $net}]"
  }
}

# Tie cells driving more than one load. Placement gives each constant pin
# its own tie, so a routed database normally has none.
proc shared_ties {master} {
  set shared {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        lappend shared [$inst getName]
      }
    }
  }
  return $shared
}

if {$eco_mode eq "shift"} {
  # One tie cell a load, only where a tie is still shared: repair_tie_fanout
  # replaces every tie it sees, shared or not.
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set port [lindex [get_lib_pins */$tie] 0]
    if {$port eq ""} {
      error "eco: no tie cell port $tie"
    }
    set master [lindex [split $tie /] 0]
    set shared [shared_ties $master]
    puts "eco shift: [llength $shared] $master cells drive more than one load"
    if {[llength $shared]} {
      repair_tie_fanout -separation 2 $port
    }
  }
  repair_hold $::env(ECO_HOLD_MARGIN)
} else {
  repair_design
  repair_routed_electrical $::env(ECO_SLEW_MARGIN)

  # Setup comes before hold, so that the hold repair guards the setup it
  # reaches. Buffer removal would take out hold buffers of the earlier
  # stages, and cloning would move more wires than the few paths need.
  if {$::env(ECO_SETUP_PASSES) > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES) \
      -skip_buffer_removal -skip_gate_cloning
  }
  repair_hold $::env(ECO_HOLD_MARGIN)
}

# ------------------------------------------------------------------
# Legalize the new cells around the locked old ones
# ------------------------------------------------------------------
# A resized cell is legalized with the new ones, since its new master may
# not fit where the old one stood.
set new_insts 0
set resized_insts 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![info exists before_inst($name)]} {
    incr new_insts
  } elseif {$before_master($name) ne [[$inst getMaster] getName]} {
    incr resized_insts
  } elseif {$before_inst($name) ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before_inst($name)]} {
    $inst setPlacementStatus $before_inst($name)
  }
}
check_placement -verbose

# ------------------------------------------------------------------
# Route what changed
# ------------------------------------------------------------------
set changed {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_signature $net]} {
    lappend changed $net
  }
}
set removed 0
set changes [open [file join $report_dir eco_$eco_mode.changes] w]
puts $changes "# change instance master (old master) x_um y_um"
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set where [format "%.3f %.3f" [microns $x] [microns $y]]
  if {![info exists before_inst($name)]} {
    puts $changes "added $name $master $where"
  } elseif {$before_master($name) ne $master} {
    puts $changes "resized $name $master ($before_master($name)) $where"
  }
}
foreach name [lsort [array names before_inst]] {
  if {[[block] findInst $name] eq "NULL"} {
    puts $changes "removed $name $before_master($name)"
    incr removed
  }
}
puts $changes "# [llength $changed] nets rerouted"
close $changes
puts "eco $eco_mode: $new_insts cells added, $resized_insts resized, $removed removed,\
  [llength $changed] nets changed"

# Detailed route of the nets without wires. The router can stop with
# DRT-1231 on a pin of a rerouted net whose every access point the kept
# wires of untouched neighbours now cover. The wires of every net on the
# pins of that instance and of the cells within ECO_ACCESS_REACH um of it
# are then destroyed, routed globally again and the detailed route rerun,
# at most five times.
set ::eco_access_reach 2.0
proc route_eco {route_args} {
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} err]
    set out [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $out]
    if {$err ne "DRT-1231" || ![llength $pins] || $round >= 5} {
      error "eco: detailed route: $err"
    }
    set nets {}
    foreach {- pin} $pins {
      # The message keeps the escaped brackets of the database's names
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose instance is not found"
      }
      set box [$inst getBBox]
      set reach [ord::microns_to_dbu $::eco_access_reach]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      foreach near [[block] getInsts] {
        set b [$near getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
          continue
        }
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
      }
      puts "eco: DRT-1231 on $pin"
    }
    set nets [lsort -unique $nets]
    puts "eco: round [expr {$round + 1}]: rerouting the [llength $nets] nets around\
      [expr {[llength $pins] / 2}] pins without access"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    lappend ::eco_access_nets {*}[lmap net $nets {$net getName}]
  }
}
set ::eco_access_nets {}

# Nets named by the markers of a router report
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^violation type:} $text]
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: the route report names net $name, which is not found"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [list $violations $nets]
}

if {[llength $changed]} {
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect

  # Overflow allowed
  # In full-3 the shift pass's 730 hold cells left the incremental global
  # route with overflow (GRT-0116). Every wire is routed again below, and
  # the pass fails unless that route ends without a violation, so
  # overflow in the guides is reported here and judged there.
  set congestion_report [file join $report_dir congestion_eco_$eco_mode.rpt]
  file delete $congestion_report
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report
  # The incremental route writes this report only in some cases (full-3's
  # shift pass reported an overflow of 1 and wrote none), so a missing
  # report is said as such, never counted as no congestion; the overflow
  # table of the route stands in the log above.
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $markers congestion markers after the incremental global route"
  } else {
    puts "eco: no congestion report written by the incremental global route; its overflow table is in the log above"
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set drc_report [file join $report_dir route_drc_eco_$eco_mode.rpt]
  set route_args [list \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $drc_report \
    -verbose 1]

  # Whole route on the guides
  # Routing only the changed nets around the kept wires stopped with
  # DRT-1231 and then left 1,437 violations standing (766 of them on the
  # root nets of clock gates, which carry the tree's wider spacing), and
  # rerouting the nets that the markers named left the same 1,437. Every
  # wire is therefore destroyed, and the whole block is routed again on
  # its guides, as the main detailed route does.
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_eco $route_args
  lassign [marker_nets $drc_report] violations nets
  puts "eco: $violations route violations on [llength $nets] nets"
  if {$violations} {
    error "eco: $violations route violations left"
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file [file join $report_dir antenna_eco_$eco_mode.rpt]
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }

} else {
  global_route -end_incremental
}

set changes [open [file join $report_dir eco_$eco_mode.changes] a]
set access_nets [lsort -unique $::eco_access_nets]
puts $changes "# [llength $access_nets] nets rerouted for pin access: $access_nets"
close $changes

report_design_area
save_stage $::env(ECO_OUTPUT)
