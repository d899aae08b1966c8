# ------------------------------------------------------------------
# cell_kinds.tcl  Instance count of a layout by kind
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {KINDS_DB}

read_lef [require_file $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef [require_file $lef]
}
read_db [require_file [file join $::env(RESULTS_DIR) $::env(KINDS_DB)]]

# Cells the flow adds carry the name prefix of the step that made them
set kinds {
  macro   {}
  tap     {^TAPCELL}
  fill    {^(FILLER|DECAP)}
  tie     {^TIE}
}
set name_kinds {
  hold    {(^|/)hold[0-9]+$}
  clock   {^(clkbuf|clkload|delaybuf)}
  scan    {^scan_(in|out)_buffer_[0-9]+$|^scan_lockup$}
  port    {^(input|output)[0-9]+$}
  repair  {(^|/)(place|rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gate_clone)[0-9]+$}
}
array set count {}
foreach kind {macro tap fill tie hold clock scan port repair logic} {
  set count($kind) 0
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    incr count(macro)
    continue
  }
  set kind logic
  foreach {candidate pattern} [lrange $kinds 2 end] {
    if {[regexp $pattern $master]} {
      set kind $candidate
    }
  }
  if {$kind eq "logic"} {
    foreach {candidate pattern} $name_kinds {
      if {[regexp $pattern $name]} {
        set kind $candidate
        break
      }
    }
  }
  incr count($kind)
}
set total 0
foreach kind {logic repair hold clock port tie scan tap fill macro} {
  puts [format "cell_kinds: %-7s %7d" $kind $count($kind)]
  incr total $count($kind)
}
puts [format "cell_kinds: %-7s %7d" total $total]
