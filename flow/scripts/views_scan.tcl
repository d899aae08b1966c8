# ------------------------------------------------------------------
# views_scan.tcl  Scan chains traced on the final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {VIEWS_DB VIEWS_OUTPUT VIEWS_STITCHED SCAN_CHAINS LOCKUP_CELL}

read_db [require_file $::env(VIEWS_DB)]
set block [block]

proc cell_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Links
# ------------------------------------------------------------------
# From a chain element's output net, through repeaters only, to the one
# scan input it drives: a flop's SI, the lockup latch's D or a scan_out
# port. Returns {kind object repeaters}, the repeaters being those
# between the two elements.
proc next_element {net} {
  set found {}
  set depth [dict create $net 0]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set repeaters [dict get $depth $current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $repeaters]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $repeaters]
      } elseif {[[$inst getMaster] getName] eq $::env(LOCKUP_CELL) && $pin eq "D"} {
        lappend found [list lockup $inst $repeaters]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $depth $next]} {
            dict set depth $next [expr {$repeaters + 1}]
            lappend pending $next
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    return [list none [llength $found] 0]
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# Returns {chain scan_in scan_out flops elements buffers failure}, where
# each element is {kind name} and failure is empty on a complete chain.
proc trace_chain {chain} {
  set scan_in "scan_in\[$chain\]"
  set bterm [[block] findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list $chain $scan_in - 0 {} 0 "no net on $scan_in"]
  }
  set net [$bterm getNet]
  set elements {}
  set buffers 0
  set visited [dict create]
  while {1} {
    lassign [next_element $net] kind object repeaters
    incr buffers $repeaters
    switch $kind {
      port {
        set flops [llength [lsearch -all -index 0 $elements flop]]
        return [list $chain $scan_in [$object getName] $flops $elements $buffers {}]
      }
      none {
        set where [expr {[llength $elements] ? [lindex $elements end 1] : $scan_in}]
        return [list $chain $scan_in - 0 $elements $buffers \
          "after $where the chain reaches $object scan inputs, not one"]
      }
    }
    if {[dict exists $visited $object]} {
      return [list $chain $scan_in - 0 $elements $buffers "loop at [cell_name $object]"]
    }
    dict set visited $object 1
    lappend elements [list $kind [cell_name $object]]
    set net [output_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
    if {$net eq "NULL"} {
      return [list $chain $scan_in - 0 $elements $buffers "[cell_name $object] drives nothing"]
    }
  }
}

proc trace_all {} {
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chains [trace_chain $chain]
  }
  return $chains
}

# Every failure of a traced set: broken chains, flops on no chain or on two
proc chain_failures {chains} {
  set failures {}
  set on_chain [dict create]
  foreach entry $chains {
    lassign $entry chain scan_in scan_out flops elements buffers failure
    if {$failure ne ""} {
      lappend failures "chain $chain: $failure"
    } elseif {$scan_out ne "scan_out\[$chain\]"} {
      lappend failures "chain $chain ends on $scan_out"
    }
    foreach element $elements {
      dict incr on_chain [lindex $element 1]
    }
  }
  set off 0
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} continue
    set count [expr {[dict exists $on_chain [cell_name $inst]] ? [dict get $on_chain [cell_name $inst]] : 0}]
    if {$count != 1} {
      incr off
      if {$off <= 5} {
        lappend failures "flop [cell_name $inst] is on $count chains"
      }
    }
  }
  if {$off > 5} {
    lappend failures "[expr {$off - 5}] more flops not on exactly one chain"
  }
  return $failures
}

proc chain_text {chains} {
  set lines {}
  foreach entry $chains {
    lassign $entry chain scan_in scan_out flops elements
    lappend lines "chain $chain $scan_in $scan_out $flops"
    foreach element $elements {
      lappend lines "  [join $element { }]"
    }
  }
  return $lines
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

set chains [trace_all]
set failures [chain_failures $chains]

# The list from stitching must match element for element
set channel [open [require_file $::env(VIEWS_STITCHED)]]
set stitched [lsearch -all -inline -not -regexp [split [string trim [read $channel]] "\n"] {^#}]
close $channel
set traced [chain_text $chains]
if {$stitched ne $traced} {
  for {set index 0} {$index < max([llength $stitched], [llength $traced])} {incr index} {
    if {[lindex $stitched $index] ne [lindex $traced $index]} break
  }
  lappend failures "line [expr {$index + 1}] differs from stitching:\
    '[lindex $traced $index]' against '[lindex $stitched $index]'"
}

foreach entry $chains {
  lassign $entry chain scan_in scan_out flops elements buffers
  puts [format "views_scan: chain %d  %5d flops  %3d repeaters on the links  %s to %s" \
    $chain $flops $buffers $scan_in $scan_out]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "views_scan: FAIL $failure"
  }
  error "views_scan: [llength $failures] failures"
}

set channel [open $::env(VIEWS_OUTPUT) w]
puts $channel "# Generated by flow/scripts/views_scan.tcl (make views); do not edit."
puts $channel "# Scan chains of [file tail $::env(VIEWS_DB)], traced from each scan_in through SI and QN."
puts $channel "# Flops and the lockup latch only; port buffers and hold buffers on the links are left out."
puts $channel "# chain <index> <scan_in> <scan_out> <flops>, then its cells from scan_in to scan_out"
puts $channel [join $traced "\n"]
close $channel
puts "views_scan: [file tail $::env(VIEWS_OUTPUT)] matches stitching"

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------
# With VIEWS_SELFTEST the trace must fail on a cut link and on a flop
# taken off its chain, both made in this session's copy only.
if {[info exists ::env(VIEWS_SELFTEST)] && $::env(VIEWS_SELFTEST)} {
  foreach victim [[block] getInsts] {
    if {[is_flop $victim]} break
  }
  set si [$victim findITerm SI]
  set link [$si getNet]
  $si disconnect
  set cut [chain_failures [trace_all]]
  puts "views_scan: cut SI of [cell_name $victim]: [llength $cut] failures, first '[lindex $cut 0]'"
  $si connect $link

  set lone [odb::dbInst_create [block] [$victim getMaster] views_selftest_flop]
  set lone_failures [chain_failures [trace_all]]
  puts "views_scan: flop views_selftest_flop added: [llength $lone_failures] failures, first '[lindex $lone_failures 0]'"
  odb::dbInst_destroy $lone

  set clean [chain_failures [trace_all]]
  if {![llength $cut] || ![llength $lone_failures] || [llength $clean]} {
    error "views_scan: self-test missed a planted fault"
  }
  puts "views_scan: self-test caught both planted faults"
}
