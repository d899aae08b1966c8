# ------------------------------------------------------------------
# time_wrapper.tcl  Port paths of the registered wrapper, one corner
# ------------------------------------------------------------------

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "time_wrapper: environment variable $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "time_wrapper: cannot read $path"
  }
  return $path
}

require_env {TM_VIEW TM_MODE TM_LIBS TM_WRAPPER TM_PORTS TM_RESULT}
set view $::env(TM_VIEW)
set mode $::env(TM_MODE)
if {$view ni {flat model} || $mode ni {func shift}} {
  error "time_wrapper: view '$view' or mode '$mode' unknown"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
foreach lib $::env(TM_LIBS) {
  read_liberty [require_file $lib]
}
if {$view eq "model"} {
  require_env {TM_MODEL_LIB}
  read_liberty [require_file $::env(TM_MODEL_LIB)]
  # Early copy of the model, for clock-to-output at hold
  if {[info exists ::env(TM_MODEL_MIN_LIB)] && $::env(TM_MODEL_MIN_LIB) ne ""} {
    read_liberty -min [require_file $::env(TM_MODEL_MIN_LIB)]
  }
} else {
  require_env {TM_NETLIST TM_SPEF}
  read_verilog [require_file $::env(TM_NETLIST)]
}
read_verilog [require_file $::env(TM_WRAPPER)]
link_design mvbf_slice_wrap

set rows {}
set handle [open [require_file $::env(TM_PORTS)]]
gets $handle
while {[gets $handle line] >= 0} {
  lappend rows [split $line "\t"]
}
close $handle

# A port the model lacks leaves its wrapper connection unlinked
set missing {}
foreach port [concat {core_clk cfg_clk} [lmap row $rows {lindex $row 0}]] {
  if {![llength [get_pins -quiet "u_slice/$port"]]} {
    lappend missing $port
  }
}

# The block's SPEF read into the instance leaves the wrapper's pin off each
# port net (the capture pin of an output, the driver of an input, the
# clock port), and the timer then keeps the wire of some of these nets and
# drops others to bare pin loads. Every port net is therefore read again
# as a wrapper net, with the wrapper's pin at the port node, and each must
# carry its whole extracted wire.
if {$view eq "flat"} {
  require_env {TM_WRAPPER_SPEF TM_NETS}
  read_spef -path u_slice [require_file $::env(TM_SPEF)]
  read_spef [require_file $::env(TM_WRAPPER_SPEF)]
  report_parasitic_annotation -report_unannotated
  set handle [open [require_file $::env(TM_NETS)]]
  gets $handle
  set checked 0
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] net kind wire
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "time_wrapper: no wire capacitance reported on $kind net $net"
    }
    if {$high eq ""} {
      set high $low
    }
    if {abs($low - $wire) > 0.001 || abs($high - $wire) > 0.001} {
      error "time_wrapper: $kind net $net carries $low-$high fF of wire, its port net $wire fF"
    }
    incr checked
  }
  close $handle
  if {!$checked} {
    error "time_wrapper: no port net to check in $::env(TM_NETS)"
  }
  puts "time_wrapper: $checked port nets carry their extracted wire"
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# Both views propagate the wrapper clocks. The wrapper flops sit on the
# clock ports with no latency, so the slice's own tree latency enters the
# flat paths through its cells and wires, and the model paths through its
# arc values.
set core_period [expr {$mode eq "shift" ? 10000.0 : 1142.857}]
set cfg_period  10000.0
# The wrapper flops hang on clock ports of their own, so that the slice's
# clock port net is the extracted net alone; each clock enters on both.
create_clock -name core_clk -period $core_period [get_ports {core_clk core_clk_regs}]
create_clock -name cfg_clk  -period $cfg_period  [get_ports {cfg_clk cfg_clk_regs}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
foreach row $rows {
  lassign $row port direction clock flop driver held wire
  if {$held ne "-"} {
    set_case_analysis $held [get_pins $driver/Y]
  }
}

# The flat netlist still lists the unselected clock at the register-port
# flops behind the constant select, so that leg of the test clock mux is
# cut as in the block's own constraints. The model has it cut already.
if {$view eq "flat"} {
  set unselected [expr {$mode eq "func" ? "core_clk" : "cfg_clk"}]
  set selected   [expr {$mode eq "func" ? "cfg_clk" : "core_clk"}]
  set legs {}
  foreach pin [get_pins -of_objects [get_cells u_slice/u_cfg_clk_mux/*] -filter "direction == input"] {
    set sources {}
    foreach source [sta::get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      lappend sources [get_full_name $source]
    }
    if {$unselected in $sources && $selected ni $sources} {
      lappend legs $pin
    }
  }
  if {![llength $legs]} {
    error "time_wrapper: no $unselected leg found at the test clock mux"
  }
  set_disable_timing $legs
}

# Raw resets have no hold relation to their clock, as in the block's constraints
foreach port {core_rst_n cfg_rst_n} {
  set_false_path -hold -from [get_cells [lindex [lsearch -index 0 -inline $rows $port] 3]]
}

# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------
proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Arrival and load at a pin of the reported path, from its JSON form
proc point_at {json pin} {
  set pattern [format {"pin": "%s",\s*"net": "[^"]*",\s*"arrival": ([^,\s]+),\s*"capacitance": ([^,\s]+),} $pin]
  if {![regexp $pattern $json -> arrival load]} {
    error "time_wrapper: no point $pin in the reported path"
  }
  return [list [format %.3f [expr {$arrival * 1e12}]] [format %.4f [expr {$load * 1e15}]]]
}

# One line a port bit and analysis (ps, fF): slack, data arrival, check
# margin, capture clock latency, arrival and load at the slice pin
proc path_line {port side direction flop driver} {
  if {$direction eq "input"} {
    set query [list -from [get_cells $flop] -path_delay $side]
  } else {
    set query [list -to [get_pins $flop/D] -path_delay $side]
  }
  set ends [find_timing_paths {*}$query]
  if {![llength $ends]} {
    return [format "%s\t%s\tnone" $port $side]
  }
  # Read the path before the report, which frees it
  set end [lindex $ends 0]
  set values [list [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end margin]] \
    [ps [$end target_clk_delay]]]
  set points [list [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]

  sta::redirect_string_begin
  report_checks {*}$query -format json
  set json [sta::redirect_string_end]
  if {$direction eq "input"} {
    set pin [point_at $json $driver/Y]
  } else {
    set loads [regexp -all -inline {"capacitance": ([^,\s]+),} \
      [string range $json [string first {"source_path"} $json] [string first {"target_clock"} $json]]]
    set pin [list [lindex $values 1] [format %.4f [expr {[lindex $loads end] * 1e15}]]]
  }
  return [join [concat [list $port $side path] $values $pin $points] "\t"]
}

set lines {}
foreach port $missing {
  lappend lines "$port\tport\tmissing"
}
foreach row $rows {
  lassign $row port direction clock flop driver held wire
  if {$held ne "-" || $port in $missing} continue
  foreach side {max min} {
    lappend lines [path_line $port $side $direction $flop $driver]
  }
}

set handle [open $::env(TM_RESULT).partial w]
puts $handle "# view $view mode $mode core_period $core_period cfg_period $cfg_period"
puts $handle [join $lines "\n"]
puts $handle "# end"
close $handle
file rename -force $::env(TM_RESULT).partial $::env(TM_RESULT)
puts "time_wrapper: $view $mode, [llength $lines] lines, [llength $missing] ports missing"
