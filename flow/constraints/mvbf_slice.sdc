# ------------------------------------------------------------------
# mvbf_slice.sdc  Clocks, port budgets and crossings by mode
# ------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Sign-off names the mode (MVBF_MODE from its mode variables, else its
# own SIGNOFF_MODE), and so does every flow stage after the tree. Before
# the tree the flow leaves both unset: functional clocks with scan_en free.
if {[info exists ::MVBF_MODE]} {
  set sdc_mode $::MVBF_MODE
} elseif {[info exists ::env(MVBF_MODE)]} {
  set sdc_mode $::env(MVBF_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "mvbf_slice.sdc: unknown mode '$sdc_mode'"
}
set sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$sdc_mode eq "flow" && $sdc_tree_built} {
  error "mvbf_slice.sdc: after the tree a stage times func or shift (MVBF_MODE)"
}

set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1142.857}]
set cfg_period  10000.0
set crossing_ps 1142.857

# Leaf names: a hierarchical netlist has u_unit/name, a flat one u_unit.name
proc mvbf_leaf {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    set found [get_cells -quiet [regsub {/} $pattern .]]
  }
  return $found
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

# Test clock mux: its output and the leaf inputs of each leg, traced from
# the clock ports, so that the cells the wrapper maps to do not matter
set cfg_mux_out {}
set cfg_mux_leg(core_clk) {}
set cfg_mux_leg(cfg_clk) {}
foreach pin [get_pins -of_objects [mvbf_leaf u_cfg_clk_mux/*]] {
  if {[get_property $pin direction] eq "output"} {
    foreach load [sta::get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all] {
      if {![string match {u_cfg_clk_mux[./]*} [get_full_name $load]]} {
        lappend cfg_mux_out $pin
        break
      }
    }
  } else {
    set sources {}
    foreach source [sta::get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      lappend sources [get_full_name $source]
    }
    foreach clock {core_clk cfg_clk} other {cfg_clk core_clk} {
      if {$clock in $sources && $other ni $sources} {
        lappend cfg_mux_leg($clock) $pin
      }
    }
  }
}
if {[llength $cfg_mux_out] != 1 || ![llength $cfg_mux_leg(core_clk)] || ![llength $cfg_mux_leg(cfg_clk)]} {
  error "mvbf_slice.sdc: test clock mux u_cfg_clk_mux not recognized"
}

if {$sdc_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------
switch $sdc_mode {
  func {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode clocks the register port from cfg_clk
    set_case_analysis 0 [get_ports test_mode]
    # Behind the constant select the timer still lists core_clk at the register-port flops
    set_disable_timing $cfg_mux_leg(core_clk)
  }
  shift {
    # Scan shift: every flop takes SI
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift clocks the register port from core_clk
    set_case_analysis 1 [get_ports test_mode]
    # Behind the constant select the timer still lists cfg_clk at the register-port flops
    set_disable_timing $cfg_mux_leg(cfg_clk)
  }
  flow {
    # Until the tree is built the flow times the functional clocking only
    set_case_analysis 0 [get_ports test_mode]
    # Behind the constant select the timer still lists core_clk at the register-port flops
    set_disable_timing $cfg_mux_leg(core_clk)
  }
}

# ------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

if {$sdc_mode eq "shift"} {
  set sample_ps [expr {0.4 * $core_period}]
  set pixel_ps  [expr {0.4 * $core_period}]
} else {
  set sample_ps 400.0
  set pixel_ps  570.0
}
set test_ps [expr {0.4 * $core_period}]

# Sample stream
set sample_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set sample_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_reference -max $sample_ps $sample_inputs
set_input_delay  {*}$core_reference -min 0.0        $sample_inputs
set_output_delay {*}$core_reference -max $sample_ps $sample_outputs
set_output_delay {*}$core_reference -min 0.0        $sample_outputs

# Pixel stream
set pixel_inputs  [get_ports m_axis_tready]
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$core_reference -max $pixel_ps $pixel_inputs
set_input_delay  {*}$core_reference -min 0.0       $pixel_inputs
set_output_delay {*}$core_reference -max $pixel_ps $pixel_outputs
set_output_delay {*}$core_reference -min 0.0       $pixel_outputs

# Scan and test control
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
# In func the head of the stitched chain 7 counts from cfg_clk instead
# (section on scan chain 7 below)
set chain7_head [get_ports {scan_in[7]}]
set chain7_on_cfg [expr {$sdc_mode eq "func" && \
  [llength [get_cells -quiet -hierarchical -filter "ref_name == DLLx1_ASAP7_75t_L"]]}]
if {$chain7_on_cfg} {
  set kept {}
  foreach port $test_inputs {
    if {[get_full_name $port] ne [get_full_name $chain7_head]} {
      lappend kept $port
    }
  }
  set test_inputs $kept
}
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_reference -max $test_ps $test_inputs
set_input_delay  {*}$core_reference -min 0.0      $test_inputs
set_output_delay {*}$core_reference -max $test_ps $test_outputs
set_output_delay {*}$core_reference -min 0.0      $test_outputs

# ------------------------------------------------------------------
# cfg_clk interface: register port
# ------------------------------------------------------------------
# In shift the register-port flops run on core_clk, so their ports count from it
if {$sdc_mode eq "shift"} {
  set register_reference $core_reference
  set register_ps [expr {0.4 * $core_period}]
} else {
  set register_reference [at_mean_arrival cfg_clk]
  set register_ps 4500.0
}

set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$register_reference -max $register_ps $register_inputs
set_input_delay  {*}$register_reference -min 0.0          $register_inputs
set_output_delay {*}$register_reference -max $register_ps $register_outputs
set_output_delay {*}$register_reference -min 0.0          $register_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each raw reset is asynchronous at its pin and enters only the first stage
# of its synchronizer. The zero input delay gives the bound a reference.
set reset_ports        [get_ports {core_rst_n cfg_rst_n}]
set reset_first_stages {}
foreach cell [concat [mvbf_leaf u_core_rst_sync/stage1_q*] [mvbf_leaf u_cfg_rst_sync/stage1_q*]] {
  lappend reset_first_stages [get_pins "[get_full_name $cell]/D"]
}
set_input_delay {*}$core_reference     0.0 [get_ports core_rst_n]
set_input_delay {*}$register_reference 0.0 [get_ports cfg_rst_n]

# Asynchronous reset pin: its wire to the synchronizer is bounded, not timed to a clock edge
set_max_delay $crossing_ps -ignore_clock_latency -from $reset_ports -to $reset_first_stages
# Asynchronous reset pin: no hold relation to either clock
set_false_path -hold -from $reset_ports -to $reset_first_stages

# ------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------
# Each is bounded to one core period without clock latency and has no
# hold check, because the clocks are asynchronous outside shift. In shift
# both ends run on core_clk and keep every check.
set launch_to_core [concat [mvbf_leaf u_cfg/xreq_level*] [mvbf_leaf u_cfg/xreq_we*] \
  [mvbf_leaf u_cfg/xreq_addr*] [mvbf_leaf u_cfg/xreq_wdata*]]
set launch_to_cfg  [concat [mvbf_leaf u_regs/xack_level*] [mvbf_leaf u_regs/xack_rdata*] \
  [mvbf_leaf u_regs/xretry_level*]]

if {$sdc_mode ne "shift"} {
  # Request level into its synchronizer and held request fields (we, addr, wdata), stable until the acknowledge
  set_max_delay $crossing_ps -ignore_clock_latency -from $launch_to_core -to [get_clocks core_clk]
  # Request side: asynchronous clocks, and the fields are read only after the synchronized request
  set_false_path -hold -from $launch_to_core -to [get_clocks core_clk]

  # Acknowledge and retry levels into their synchronizers and held read data, stable until the port has taken it
  set_max_delay $crossing_ps -ignore_clock_latency -from $launch_to_cfg -to [get_clocks cfg_clk]
  # Acknowledge side: asynchronous clocks, and the data are read only after the synchronized acknowledge
  set_false_path -hold -from $launch_to_cfg -to [get_clocks cfg_clk]
}

if {$sdc_mode eq "flow"} {
  # scan_en is free in the flow and reaches register-port flops, which
  # take it only in shift, on core_clk. A bound here would start at the
  # port's budget, which counts from the mean core arrival.
  set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
  # Both sign-off modes hold scan_en constant, so its hold to any clock is
  # left out of repair rather than padded with buffers on its whole fanout
  set_false_path -hold -from [get_ports scan_en]
}

# ------------------------------------------------------------------
# Scan chain 7 across the domains
# ------------------------------------------------------------------
# Chain 7 starts with the register-port flops and reaches the core through
# a lockup latch, the only DLLx1 in the design. Both ends of the chain are
# asynchronous to each other outside shift. Before stitching there is no
# latch and no such path.
set lockup_outputs [get_pins -quiet -of_objects \
  [get_cells -quiet -hierarchical -filter "ref_name == DLLx1_ASAP7_75t_L"] -filter "direction == output"]
if {$sdc_mode eq "func" && [llength $lockup_outputs]} {
  # Chain 7 head: scan_in[7] feeds only the chain's first flop, a
  # register-port flop, which runs on cfg_clk in func. Its budget there
  # counts from cfg_clk like the register port's (40% of the period, as
  # for the other test inputs), so the pin is no crossing in func. Counted
  # from core_clk, its crossing bound also took in the reference flop's
  # clock arrival and left less than the delay that shift hold needs on
  # the same wire.
  set_input_delay {*}$register_reference -max [expr {0.4 * $cfg_period}] $chain7_head
  set_input_delay {*}$register_reference -min 0.0 $chain7_head
  # Scan link from the register-port segment into the core: cfg_clk and
  # core_clk are asynchronous in func, and the link carries data only in
  # shift, where both ends run on core_clk and keep their hold check
  set_false_path -hold -from [get_cells -of_objects $lockup_outputs] -to [get_clocks core_clk]
}
if {$sdc_mode eq "flow" && [llength $lockup_outputs]} {
  # Chain 7 head under functional clocking, like scan_en above
  set_false_path -from [get_ports {scan_in[7]}] -to [get_clocks cfg_clk]
  # Scan link from the register-port segment into the core under functional
  # clocking. Only shift uses it, where both ends run on core_clk and stay
  # timed. A bound here would be read through the transparent latch from
  # its opening edge.
  set_false_path -from [get_clocks cfg_clk] -through $lockup_outputs -to [get_clocks core_clk]
}
