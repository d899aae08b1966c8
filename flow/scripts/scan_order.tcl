# ------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered by clock leaf after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {RESULTS_DIR SLOW_LIB_FILES SCAN_CHAINS}

set start_time [clock seconds]

# Slow corner only, so that no clock arrival mixes corners. Arrivals are
# read in func, where the reordered core flops run on core_clk as in shift.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty [require_file $lib]
}
read_db [require_file [file join $::env(RESULTS_DIR) 4_1_tree.odb]]
set ::MVBF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [block]
set chains $::env(SCAN_CHAINS)
set register_chain [expr {$chains - 1}]

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# No cell moves here, so positions are kept once read
set positions [dict create]
proc position {inst} {
  if {![dict exists $::positions $inst]} {
    set box [$inst getBBox]
    dict set ::positions $inst \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [dict get $::positions $inst]
}

proc port_position {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc required_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan_order: no cell $name"
  }
  return $inst
}

# ------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------

# Scan sinks behind a net, through repeaters that placement repair added
proc scan_sinks {net chain} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_flop $inst] && $pin eq "SI")
          || ([$inst getName] eq "scan_lockup" && $pin eq "D")
          || ([$inst getName] eq "scan_out_buffer_$chain" && $pin eq "A")} {
        lappend sinks $inst
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $sinks
}

proc trace_chain {chain} {
  set net [output_net [required_inst scan_in_buffer_$chain]]
  set cells {}
  while {1} {
    set sinks [scan_sinks $net $chain]
    if {[llength $sinks] != 1} {
      error "scan_order: chain $chain has [llength $sinks] scan sinks behind [$net getName]"
    }
    set inst [lindex $sinks 0]
    if {[$inst getName] eq "scan_out_buffer_$chain"} break
    if {[lsearch -exact $cells $inst] >= 0} {
      error "scan_order: chain $chain loops at [$inst getName]"
    }
    lappend cells $inst
    set net [[$inst findITerm [expr {[is_flop $inst] ? "QN" : "Q"}]] getNet]
  }
  return $cells
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flop_count
  }
}

set lockup [required_inst scan_lockup]
set stitched {}
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [trace_chain $chain]
  lappend stitched $cells
  incr traced [llength [lsearch -all -exact -not $cells $lockup]]
}
if {$traced != $flop_count} {
  error "scan_order: the chains hold $traced of $flop_count flops"
}

# Port ends. Repeaters that placement repair put on the long wires to the
# ports stay, so a chain starts on the net that fed its first scan input
# and ends on the first pin of the scan_out side.
proc port_head {chain} {
  set head [[required_inst scan_out_buffer_$chain] findITerm A]
  while {1} {
    set net [$head getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_iterm $net]
    if {$loads != 1 || [llength [$net getBTerms]] || $driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set head $iterm
      }
    }
  }
  return $head
}

set port_in {}
set port_out {}
foreach cells $stitched {
  lappend port_in [[[lindex $cells 0] findITerm SI] getNet]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend port_out [port_head $chain]
}

# Length of each flop's scan link as stitched
set stitched_length [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [concat [lindex $stitched $chain] [list [[lindex $port_out $chain] getInst]]]
  foreach inst [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    dict set stitched_length $inst [distance [position $inst] [position $next]]
  }
}

# The register-port segment and its latch head the register chain and stay as they are
set register_cells [lindex $stitched $register_chain]
set lockup_index [lsearch -exact $register_cells $lockup]
if {$lockup_index < 1} {
  error "scan_order: chain $register_chain does not start with the register-port segment and its latch"
}
set segment [lrange $register_cells 0 [expr {$lockup_index - 1}]]
set domain [dict create]
foreach inst $segment {
  dict set domain $inst register
}
set core_flops {}
foreach cells $stitched {
  foreach inst $cells {
    if {$inst ne $lockup && ![dict exists $domain $inst]} {
      dict set domain $inst core
      lappend core_flops $inst
    }
  }
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------

# Same rule as at stitching: a flop whose D comes from a port or from the
# other domain may go metastable, so it never ends a chain.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

set first_stages [dict create]
dict for {inst side} $domain {
  set source [data_source $inst]
  if {$source eq "port"
      || [string match -nocase *sync* [$inst getName]]
      || ($source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $side)} {
    dict set first_stages $inst 1
  }
}

# ------------------------------------------------------------------
# Clock arrivals and tree
# ------------------------------------------------------------------

proc pin_arrivals {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "scan_order: no timing pin $name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "scan_order: no clock arrival at $name"
    }
  }
  return [list $late $early]
}

# Each clock net up to its root. A hold check is credited back the late
# and early difference at the last pin that launch and capture share, so
# each net keeps that difference at its driver.
set parent [dict create]
set credit [dict create]
proc climb {net} {
  while {![dict exists $::parent $net]} {
    set driver [driver_iterm $net]
    set upper NULL
    if {$driver eq "NULL"} {
      dict set ::credit $net 0.0
    } else {
      set inst [$driver getInst]
      lassign [pin_arrivals "[$inst getName]/[[$driver getMTerm] getName]"] late early
      dict set ::credit $net [expr {$late - $early}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set upper [$iterm getNet]
        }
      }
    }
    dict set ::parent $net $upper
    if {$upper eq "NULL"} break
    set net $upper
  }
}

proc ancestry {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set net [dict get $::parent $net]
  }
  return $nets
}

set leaf_of [dict create]
set late_of [dict create]
set early_of [dict create]
set leaf_flops [dict create]
foreach inst [dict keys $domain] {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [pin_arrivals "[$inst getName]/CLK"] late early
  dict set leaf_of $inst $leaf
  dict set late_of $inst $late
  dict set early_of $inst $early
  if {[dict get $domain $inst] eq "core"} {
    dict lappend leaf_flops $leaf $inst
  }
}

set lineage [dict create]
foreach leaf [lsort -unique [dict values $leaf_of]] {
  climb $leaf
  set nets [ancestry $leaf]
  set lookup [dict create]
  foreach net $nets {
    dict set lookup $net 1
  }
  dict set lineage $leaf [list $nets $lookup]
}

set children [dict create]
foreach leaf [dict keys $leaf_flops] {
  set nets [lindex [dict get $lineage $leaf] 0]
  foreach child [lrange $nets 0 end-1] upper [lrange $nets 1 end] {
    if {![dict exists $children $upper] || $child ni [dict get $children $upper]} {
      dict lappend children $upper $child
    }
  }
}

# Late capture minus early launch, less the credit of the shared pin
set shared_credit [dict create]
proc skew {launch_leaf launch_early capture_leaf capture_late} {
  set key [list $launch_leaf $capture_leaf]
  if {![dict exists $::shared_credit $key]} {
    lassign [dict get $::lineage $launch_leaf] nets
    set lookup [lindex [dict get $::lineage $capture_leaf] 1]
    set value 0.0
    foreach net $nets {
      if {[dict exists $lookup $net]} {
        set value [dict get $::credit $net]
        break
      }
    }
    dict set ::shared_credit $key $value
  }
  return [expr {$capture_late - $launch_early - [dict get $::shared_credit $key]}]
}

# On the tree of run full-1 every stitched link with a skew estimate of
# 5 ps or less kept 10 ps of hold slack at FF, where skew runs at about
# 0.72 of its SS value
set tolerance 5.0

proc flop_skew {launch capture} {
  return [skew [dict get $::leaf_of $launch] [dict get $::early_of $launch] \
    [dict get $::leaf_of $capture] [dict get $::late_of $capture]]
}

# ------------------------------------------------------------------
# Chain figures
# ------------------------------------------------------------------

proc chain_figures {chain cells} {
  set wire 0
  set point [port_position "scan_in\[$chain\]"]
  set previous {}
  set crossings 0
  set rises 0
  set rise_sum 0.0
  set over 0
  set over_sum 0.0
  foreach inst $cells {
    set wire [expr {$wire + [distance $point [position $inst]]}]
    set point [position $inst]
    if {$inst eq $::lockup} {
      set previous {}
      continue
    }
    if {$previous ne ""} {
      if {[dict get $::leaf_of $previous] ne [dict get $::leaf_of $inst]} {
        incr crossings
      }
      set step [expr {[dict get $::late_of $inst] - [dict get $::late_of $previous]}]
      if {$step > $::tolerance} {
        incr rises
        set rise_sum [expr {$rise_sum + $step}]
      }
      set excess [expr {[flop_skew $previous $inst] - $::tolerance}]
      if {$excess > 0} {
        incr over
        set over_sum [expr {$over_sum + $excess}]
      }
    }
    set previous $inst
  }
  set wire [expr {$wire + [distance $point [port_position "scan_out\[$chain\]"]]}]
  return [list $wire $crossings $rises $rise_sum $over $over_sum]
}

proc sum_figures {chain_cells} {
  set totals {0 0 0 0.0 0 0.0}
  set chain 0
  foreach cells $chain_cells {
    set figures [chain_figures $chain $cells]
    set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
    incr chain
  }
  return $totals
}

set before [sum_figures $stitched]

# ------------------------------------------------------------------
# Setup allowances
# ------------------------------------------------------------------

# A scan link loads its flop's QN. Each flop may lengthen its link by what
# its functional setup slack above a 20 ps guard pays for, at 2.5 ps per um
# (an SDFHx1 output at SS takes about 1 ps per um of wire, and its slower
# edge costs its loads as much again on long links). A flop below the
# guard keeps its stitched length.
set allowance [dict create]
foreach inst $core_flops {
  set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
  set spare 1e4
  if {[string is double -strict $slack]} {
    set spare [expr {min($spare, max(0.0, $slack - 20.0) / 2.5)}]
  }
  dict set allowance $inst [expr {[dict get $stitched_length $inst] + [dbu $spare]}]
}

# ------------------------------------------------------------------
# Tree order
# ------------------------------------------------------------------

# Leaves in depth-first order of the tree, each branch taken nearest
# first. A chain starts from this order, so that its leaves of one subtree
# come together.
set subtree_sum [dict create]
proc subtree_sum {net} {
  set count 0
  set x 0
  set y 0
  if {[dict exists $::leaf_flops $net]} {
    foreach inst [dict get $::leaf_flops $net] {
      lassign [position $inst] px py
      incr count
      incr x $px
      incr y $py
    }
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lassign [subtree_sum $child] child_count child_x child_y
      incr count $child_count
      incr x $child_x
      incr y $child_y
    }
  }
  dict set ::subtree_sum $net [list $count $x $y]
  return [list $count $x $y]
}

proc centre {net} {
  lassign [dict get $::subtree_sum $net] count x y
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest {point nets} {
  set best 0
  set best_distance Inf
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set gap [distance $point [centre [lindex $nets $index]]]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $index
    }
  }
  return $best
}

set leaf_rank [dict create]
proc visit {net point} {
  if {[dict exists $::leaf_flops $net]} {
    dict set ::leaf_rank $net [dict size $::leaf_rank]
    set point [centre $net]
  }
  set pending {}
  if {[dict exists $::children $net]} {
    set pending [dict get $::children $net]
  }
  while {[llength $pending]} {
    set index [nearest $point $pending]
    set point [visit [lindex $pending $index] $point]
    set pending [lreplace $pending $index $index]
  }
  return $point
}

set roots {}
foreach leaf [dict keys $leaf_flops] {
  set root [lindex [dict get $lineage $leaf] 0 end]
  if {$root ni $roots} {
    lappend roots $root
    subtree_sum $root
  }
}
set point [position [lindex $segment end]]
while {[llength $roots]} {
  set index [nearest $point $roots]
  set point [visit [lindex $roots $index] $point]
  set roots [lreplace $roots $index $index]
}

# ------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------

# Units are the chain's share of each leaf, with the mean arrivals of
# their flops and the longest link that one of them may drive, in tree order
proc chain_units {flops} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [dict get $::leaf_of $inst] $inst
  }
  set units {}
  dict for {leaf insts} $members {
    set x 0
    set y 0
    set late 0.0
    set early 0.0
    set reach 0
    foreach inst $insts {
      lassign [position $inst] px py
      incr x $px
      incr y $py
      set late [expr {$late + [dict get $::late_of $inst]}]
      set early [expr {$early + [dict get $::early_of $inst]}]
      set reach [expr {max($reach, [dict get $::allowance $inst])}]
    }
    set count [llength $insts]
    lappend units [list $leaf $insts [list [expr {$x / $count}] [expr {$y / $count}]] \
      [expr {$late / $count}] [expr {$early / $count}] [dict get $::leaf_rank $leaf] $reach]
  }
  return [lsort -integer -index 5 $units]
}

# Link cost: wire, plus a penalty for skew beyond the tolerance. A hold
# buffer (BUFx2) covered about 12.6 ps at FF in the tree repair of run
# full-1, so 17 ps of SS skew, and costs about as much as 8 um of wire
# (its footprint in M2 tracks and one more net), which is 0.5 um/ps. The
# ordering leaves fewer hold misses at 1 um/ps for about the same wire.
# A link longer than any flop of its unit may drive counts as in unit_cost.
set penalty [dbu 1.0]
proc link_cost {from to} {
  lassign $from from_leaf - from_point - from_early - reach
  lassign $to to_leaf - to_point to_late
  set length [distance $from_point $to_point]
  set excess [expr {[skew $from_leaf $from_early $to_leaf $to_late] - $::tolerance}]
  set cost [expr {$length + ($excess > 0 ? $::penalty * $excess : 0)}]
  if {$length > $reach} {
    set cost [expr {$cost + 20.0 * ($length - $reach)}]
  }
  return $cost
}

# Units moved in runs of one to three to their cheapest place until no move
# gains. The run keeps its direction, because a reversed run changes the
# sign of every step inside it.
proc relocate {units start end reference} {
  # Index count stands for the chain ends, so every link is in the table.
  # Links to the ends count four times, which holds a chain's ends near
  # the port wires that placement repair sized. A first unit clocked later
  # than the scan_in reference pays the hold penalty, except behind the
  # lockup latch.
  set count [llength $units]
  set cost {}
  foreach from $units {
    set row [lmap to $units {link_cost $from $to}]
    set length [distance [lindex $from 2] $end]
    lappend cost [concat $row [expr {4 * $length + 20.0 * max(0, $length - [lindex $from 6])}]]
  }
  set row {}
  foreach unit $units {
    set link [expr {4 * [distance $start [lindex $unit 2]]}]
    if {$reference ne ""} {
      set link [expr {$link + $::penalty * max(0, [lindex $unit 3] - $reference - $::tolerance)}]
    }
    lappend row $link
  }
  lappend cost [concat $row 0]
  set path {}
  for {set index 0} {$index < $count} {incr index} {
    lappend path $index
  }

  set improved 1
  while {$improved} {
    set improved 0
    foreach run {1 2 3} {
      set index 0
      while {$index + $run <= $count} {
        set last_index [expr {$index + $run - 1}]
        set before [expr {$index > 0 ? [lindex $path [expr {$index - 1}]] : $count}]
        set first [lindex $path $index]
        set last [lindex $path $last_index]
        set after [expr {$index + $run < $count ? [lindex $path [expr {$index + $run}]] : $count}]
        set saved [expr {[lindex $cost $before $first] + [lindex $cost $last $after] \
          - [lindex $cost $before $after]}]
        set best -1e-6
        set best_place -1
        set left $count
        for {set place 0} {$place <= $count} {incr place} {
          set right [expr {$place < $count ? [lindex $path $place] : $count}]
          if {$place < $index || $place > $index + $run} {
            set gain [expr {[lindex $cost $left $first] + [lindex $cost $last $right] \
              - [lindex $cost $left $right] - $saved}]
            if {$gain < $best} {
              set best $gain
              set best_place $place
            }
          }
          set left $right
        }
        if {$best_place < 0} {
          incr index
          continue
        }
        set moved [lrange $path $index $last_index]
        set path [lreplace $path $index $last_index]
        if {$best_place > $index} {
          incr best_place -$run
        }
        set path [linsert $path $best_place {*}$moved]
        set improved 1
      }
    }
  }
  return [lmap index $path {lindex $units $index}]
}

# Wire of a unit's links from the entry point to the exit point, each
# length beyond its launching flop's allowance counted twenty times over
proc unit_cost {order entry launcher exit {weight 20.0}} {
  set cost 0.0
  set point $entry
  foreach inst [concat $order [list {}]] {
    set next [expr {$inst eq "" ? $exit : [position $inst]}]
    set length [distance $point $next]
    set cost [expr {$cost + $length}]
    if {$launcher ne ""} {
      set excess [expr {$length - [dict get $::allowance $launcher]}]
      if {$excess > 0} {
        set cost [expr {$cost + $weight * $excess}]
      }
    }
    set point $next
    set launcher $inst
  }
  return $cost
}

# Flops of a unit from the entry point towards the next unit: nearest
# neighbour, then 2-opt on wire with both ends held, then single moves on
# the full cost where a link runs past its allowance
proc unit_order {insts entry launcher exit} {
  set points [list $entry]
  set pending $insts
  set order {}
  set point $entry
  while {[llength $pending]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set gap [distance $point [position [lindex $pending $index]]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $index
      }
    }
    set point [position [lindex $pending $best]]
    lappend order [lindex $pending $best]
    lappend points $point
    set pending [lreplace $pending $best $best]
  }
  lappend points $exit

  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < [llength $points] - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $points] - 1} {incr j} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }

  set cost [unit_cost $order $entry $launcher $exit]
  set improved [expr {$cost > [unit_cost $order $entry $launcher $exit 0.0] + 1e-6}]
  while {$improved} {
    set improved 0
    for {set from 0} {$from < [llength $order]} {incr from} {
      set inst [lindex $order $from]
      set rest [lreplace $order $from $from]
      for {set to 0} {$to <= [llength $rest]} {incr to} {
        set trial [linsert $rest $to $inst]
        set trial_cost [unit_cost $trial $entry $launcher $exit]
        if {$trial_cost < $cost - 1e-6} {
          set order $trial
          set cost $trial_cost
          set improved 1
        }
      }
    }
  }
  return $order
}

# Flop link cost on the same terms: wire, the hold penalty and twenty
# times the length beyond the launching flop's allowance. An empty flop
# stands for a chain end.
proc flop_link {from to start end} {
  set length [distance [expr {$from eq "" ? $start : [position $from]}] \
    [expr {$to eq "" ? $end : [position $to]}]]
  set cost $length
  if {$from ne "" && $to ne ""} {
    set excess [expr {[flop_skew $from $to] - $::tolerance}]
    if {$excess > 0} {
      set cost [expr {$cost + $::penalty * $excess}]
    }
  }
  if {$from ne ""} {
    set over [expr {$length - [dict get $::allowance $from]}]
    if {$over > 0} {
      set cost [expr {$cost + 20.0 * $over}]
    }
  }
  return $cost
}

# A flop whose link still runs past its allowance moves to the cheapest
# place in its chain where the link that it drives fits
proc fit_allowances {order start end} {
  foreach inst $order {
    set index [lsearch -exact $order $inst]
    set next [lindex $order [expr {$index + 1}]]
    set length [distance [position $inst] [expr {$next eq "" ? $end : [position $next]}]]
    set reach [dict get $::allowance $inst]
    if {$length <= $reach} continue
    set previous [expr {$index > 0 ? [lindex $order [expr {$index - 1}]] : ""}]
    set rest [lreplace $order $index $index]
    set saved [expr {[flop_link $previous $inst $start $end] + [flop_link $inst $next $start $end] \
      - [flop_link $previous $next $start $end]}]
    set best 0.0
    set best_place -1
    set left ""
    for {set place 0} {$place <= [llength $rest]} {incr place} {
      set right [lindex $rest $place]
      if {[distance [position $inst] [expr {$right eq "" ? $end : [position $right]}]] <= $reach} {
        set gain [expr {[flop_link $left $inst $start $end] + [flop_link $inst $right $start $end] \
          - [flop_link $left $right $start $end] - $saved}]
        if {$gain < $best} {
          set best $gain
          set best_place $place
        }
      }
      set left $right
    }
    if {$best_place >= 0} {
      set order [linsert $rest $best_place $inst]
    }
  }
  return $order
}

# No synchronizer first stage at the tail
proc keep_off_tail {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $::first_stages [lindex $order $index]]} break
  }
  if {$index < 0} {
    error "scan_order: every flop of a chain is a synchronizer first stage"
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

# Each chain keeps the flops that stitching gave it, so that its port
# wires and their repeaters still fit. scan_in counts from the mean core
# arrival.
set reference [expr {[tcl::mathop::+ {*}[lmap inst $core_flops {dict get $late_of $inst}]] \
  / [llength $core_flops]}]
set reordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $register_chain} {
    set cells [concat $segment [list $lockup]]
    set start [position [lindex $segment end]]
    set start_reference {}
  } else {
    set cells {}
    set start [position [[driver_iterm [lindex $port_in $chain]] getInst]]
    set start_reference $reference
  }
  set end [position [[lindex $port_out $chain] getInst]]
  set flops {}
  foreach inst [lindex $stitched $chain] {
    if {[dict exists $domain $inst] && [dict get $domain $inst] eq "core"} {
      lappend flops $inst
    }
  }
  set units [relocate [chain_units $flops] $start $end $start_reference]
  set order {}
  set point $start
  set launcher {}
  for {set index 0} {$index < [llength $units]} {incr index} {
    set exit [expr {$index + 1 < [llength $units] ? [lindex $units [expr {$index + 1}] 2] : $end}]
    set insts [unit_order [lindex $units $index 1] $point $launcher $exit]
    lappend order {*}$insts
    set launcher [lindex $insts end]
    set point [position $launcher]
  }
  set order [fit_allowances $order $start $end]
  lappend reordered [concat $cells [keep_off_tail $order]]
}

# ------------------------------------------------------------------
# Relink
# ------------------------------------------------------------------

set released {}
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend ::released $old
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $port_in $chain]
  foreach inst [lindex $reordered $chain] {
    if {$inst eq $lockup} {
      attach [$inst findITerm D] $previous
      set previous [[$inst findITerm Q] getNet]
    } else {
      attach [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }
  attach [lindex $port_out $chain] $previous
}

# Repeaters left without a load once their scan inputs moved
set removed 0
foreach net [lsort -unique $released] {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_iterm $net]
    if {$loads || $driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set upper NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upper [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
}

# ------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------

set relinked 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [trace_chain $chain]
  if {$cells ne [lindex $reordered $chain]} {
    error "scan_order: chain $chain does not trace as ordered"
  }
  incr relinked [llength [lsearch -all -exact -not $cells $lockup]]
}
if {$relinked != $flop_count} {
  error "scan_order: the chains hold $relinked of $flop_count flops"
}

set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $report "# chain <index> <scan_in> <scan_out> <flops>, then its cells from scan_in to scan_out"
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [lindex $reordered $chain]
  set flops [expr {[llength $cells] - ($chain == $register_chain ? 1 : 0)}]
  lappend chain_lengths $flops
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops"
  foreach inst $cells {
    puts $report "  [expr {$inst eq $lockup ? "lockup" : "flop"}] [string map {\\ {}} [$inst getName]]"
  }
  lassign [chain_figures $chain $cells] wire crossings - - over over_sum
  puts [format "scan_order: chain %d  %5d flops  %6.0f um  %4d leaf-to-leaf links  %4d above tolerance (%.0f ps)" \
    $chain $flops [microns $wire] $crossings $over $over_sum]
}
close $report

set after [sum_figures $reordered]
puts [format "scan_order: %-28s %10s %10s" "" "stitched" "reordered"]
foreach label {"chain wire (um)" "leaf-to-leaf links" "arrival rises over 5 ps" "their sum (ps)"
               "skews over 5 ps" "their excess (ps)"} \
        old $before new $after index {0 1 2 3 4 5} {
  if {$index == 0} {
    set old [microns $old]
    set new [microns $new]
  }
  puts [format "scan_order: %-28s %10.0f %10.0f" $label $old $new]
}

# Links longer than their flop's setup allowance
set beyond 0
set beyond_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [concat [lindex $reordered $chain] [list [[lindex $port_out $chain] getInst]]]
  foreach inst [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    if {![dict exists $allowance $inst]} continue
    set excess [expr {[distance [position $inst] [position $next]] - [dict get $allowance $inst]}]
    if {$excess > 0} {
      incr beyond
      set beyond_length [expr {$beyond_length + $excess}]
    }
  }
}
puts [format "scan_order: %d links beyond their setup allowance, by %.1f um in all" $beyond [microns $beyond_length]]
puts [format "scan_order: penalty %.2f um/ps above %.1f ps of skew, %d repeaters removed, %d s" \
  [microns $penalty] $tolerance $removed [expr {[clock seconds] - $start_time}]]

set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
if {$spread > 1} {
  error "scan_order: chains differ by $spread flops"
}

# No cell moved or was added, so the placement only needs checking
check_placement

save_stage 4_2_scan_order.odb
