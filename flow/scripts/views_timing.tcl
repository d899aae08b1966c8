# ------------------------------------------------------------------
# views_timing.tcl  Liberty model of one mode at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {DESIGN_NAME SDC_FILE VIEWS_DB VIEWS_SPEF VIEWS_MODE VIEWS_CORNER VIEWS_OUTPUT}

set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set library [file rootname [file tail $::env(VIEWS_OUTPUT)]]

# One corner a session: with several loaded, every model would get the
# slow corner's clock-to-output.
set lib_variable [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
require_env [list $lib_variable]
foreach lib $::env($lib_variable) {
  read_liberty [require_file $lib]
}
read_db [require_file $::env(VIEWS_DB)]

# ------------------------------------------------------------------
# Constraints without the environment
# ------------------------------------------------------------------
# write_timing_model counts an input's driving cell into each of its arcs
# (about 25 ps on the clock ports) and an input's set_load into its pin
# capacitance, where the parent times its own driver and wire into the
# pin. OpenSTA cannot remove a driving cell, so set_driving_cell does
# nothing while the SDC is read, and the port loads are set to zero.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::MVBF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_load 0 [all_inputs]
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]

# Data inputs at the port buffer's slew
# The setup and hold arcs are scalars taken at one input slew. Left at
# zero slew they read a few ps optimistic for setup, so the data inputs
# get the slew of the port buffer (VIEWS_INPUT_SLEW, rise and fall). The
# clock ports stay ideal, since the arcs count the tree from the pin.
require_env {VIEWS_INPUT_SLEW}
lassign $::env(VIEWS_INPUT_SLEW) rise_slew fall_slew
if {[llength $::env(VIEWS_INPUT_SLEW)] != 2 || ![string is double -strict $rise_slew]
    || ![string is double -strict $fall_slew]} {
  error "views_timing: VIEWS_INPUT_SLEW '$::env(VIEWS_INPUT_SLEW)' is not a rise and a fall slew"
}
set data_inputs [all_inputs -no_clocks]
set_input_transition -rise $rise_slew $data_inputs
set_input_transition -fall $fall_slew $data_inputs

set written [file join [file dirname $::env(VIEWS_OUTPUT)] $library.check.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
if {[regexp -line {^set_driving_cell.*$} $text line]} {
  error "views_timing: a driving cell is left: $line"
}

read_spef [require_file $::env(VIEWS_SPEF)]

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

# The session keeps the model's library, so the model is written under
# another name and renamed, and the file can be read back here.
set raw $::env(VIEWS_OUTPUT).raw
write_timing_model -library_name ${library}_raw -cell_name $design $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw
if {[regsub "^library \\(${library}_raw\\)" $text "library ($library)" text] != 1} {
  error "views_timing: no library group at the head of the model"
}

# The supplies come out as plain inputs, and a parent expects pg_pins
foreach net {VDD VSS} type {primary_power primary_ground} {
  set pattern "\n    pin\\(\"$net\"\\) \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set replacement "\n    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
  if {[regsub -all $pattern $text $replacement text] != 1} {
    error "views_timing: supply pin $net not found once in the model"
  }
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views_timing: the model has no nominal voltage"
}
if {![regexp {nom_temperature\s*:\s*([0-9.-]+);} $text -> temperature]} {
  error "views_timing: the model has no nominal temperature"
}
set first_line [string first "\n" $text]
set text [string replace $text $first_line $first_line \
  "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]

# ------------------------------------------------------------------
# Early copy
# ------------------------------------------------------------------
# write_timing_model gives each output one clock-to-output arc, taken
# from the latest path, and a parent reads it at hold too. The early copy,
# read with read_liberty -min, moves the delay tables of each output by
# that output's earliest minus latest arrival in this session. The derate
# is removed first, as write_timing_model does. The transitions are kept,
# since the early and late slews at the pins differ by a fraction of a ps.
unset_timing_derate
set early_library ${library}_min
set early_output [file rootname $::env(VIEWS_OUTPUT)]_min.lib
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set late [get_property $pin arrival_max_$rf]
    set early [get_property $pin arrival_min_$rf]
    if {[string is double -strict $late] && [string is double -strict $early]
        && abs($late) < 1e6 && abs($early) < 1e6} {
      set offset($name,$rf) [expr {$early - $late}]
    }
  }
}

# Delay tables of an output's clocked arc, which must be its only one
set early_lines {}
set moved {}
set widest 0.0
set pin_name ""
set clocked 0
set shift 0.0
foreach line [split $text "\n"] {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name]} {
    set clocked 0
  } elseif {[regexp {^      timing\(\) \{$} $line]} {
    set clocked 0
  } elseif {[regexp {^        timing_type : (rising|falling)_edge;$} $line]} {
    if {$pin_name in $moved} {
      error "views_timing: $pin_name has more than one clock-to-output arc"
    }
    lappend moved $pin_name
    set clocked 1
  } elseif {$clocked && [regexp {^        (\w+)\(} $line -> table]} {
    if {$table ni {cell_rise cell_fall rise_transition fall_transition}} {
      error "views_timing: unexpected table $table at $pin_name"
    }
    set shift 0.0
    if {[regexp {^cell_(rise|fall)$} $table -> rf]} {
      if {![info exists offset($pin_name,$rf)]} {
        error "views_timing: no early and late arrival ($rf) at $pin_name"
      }
      set shift $offset($pin_name,$rf)
      if {$shift > 1e-3} {
        error "views_timing: the earliest arrival ($rf) at $pin_name is later than the latest"
      }
      set widest [expr {max($widest, -$shift)}]
    }
  } elseif {$clocked && $shift != 0.0
            && [regexp {^(          values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ","] {format %.5f [expr {$value + $shift}]}]
    set line $head[join $values ","]$tail
  }
  lappend early_lines $line
}
set early_text [join $early_lines "\n"]
if {[regsub "^library \\($library\\)" $early_text "library ($early_library)" early_text] != 1} {
  error "views_timing: no library group at the head of the early copy"
}
if {![llength $moved]} {
  error "views_timing: no clock-to-output arc to move in the early copy"
}

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

proc model_header {file title notes} {
  return [join [concat [list \
    "/* ------------------------------------------------------------------" \
    " * [file tail $file]  $title" \
    " * ------------------------------------------------------------------" \
    " * Generated by flow/scripts/views_timing.tcl (make views); do not edit."] \
    [lmap note $notes {string cat " * " $note}] [list " */"]] "\n"]
}

set notes [list \
  "Mode $mode: [file tail $::env(SDC_FILE)] read with MVBF_MODE=$mode." \
  "Corner $corner: the kit's $corner libraries at $voltage V and [format %g $temperature] C. The" \
  "SRAM has its typical view at every corner." \
  "Parasitics: [file tail $::env(VIEWS_SPEF)], the flow's extraction of [file tail $::env(VIEWS_DB)]." \
  "Data inputs are driven at $rise_slew ps rise and $fall_slew ps fall, the slew of" \
  "the port buffer. Clock inputs are ideal, ports unloaded, and the arcs" \
  "hold no derate or clock uncertainty."]
set early_notes [concat [list \
  "Early copy of [file tail $::env(VIEWS_OUTPUT)], to be read with read_liberty -min." \
  "Each output's clock-to-output delays are moved by the difference" \
  "between its earliest and latest arrival. Transitions and the setup" \
  "and hold arcs are those of the model."] $notes]

foreach file [list $::env(VIEWS_OUTPUT) $early_output] \
    title [list "Timing model of $design, $mode at $corner" "Early timing model of $design, $mode at $corner"] \
    body [list $text $early_text] lines [list $notes $early_notes] {
  set channel [open $file w]
  puts $channel [model_header $file $title $lines]
  puts -nonewline $channel $body
  close $channel
}

# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------

foreach file [list $::env(VIEWS_OUTPUT) $early_output] name [list $library $early_library] {
  read_liberty $file
  set arcs($name) [llength [[get_lib_cells $name/$design] timing_arc_sets]]
  set ports($name) [llength [get_lib_pins $name/$design/*]]
}
if {$arcs($library) == 0} {
  error "views_timing: the model has no arcs"
}
if {$arcs($library) != $arcs($early_library) || $ports($library) != $ports($early_library)} {
  error "views_timing: the early copy differs from the model in its pins or arcs"
}
puts [format "views_timing: %s, %d pins, %d arc sets, %s at %s, parasitics %s" \
  [file tail $::env(VIEWS_OUTPUT)] $ports($library) $arcs($library) $mode $corner [file tail $::env(VIEWS_SPEF)]]
puts [format "views_timing: %s, %d outputs %.1f ps earlier at most" \
  [file tail $early_output] [llength $moved] $widest]
