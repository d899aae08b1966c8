# ------------------------------------------------------------------
# clock_walk.tcl  Cell kinds and names for clock tree walks
# ------------------------------------------------------------------

proc lib_kind {master} {
  if {[dict exists $::master_kinds $master]} {
    return [dict get $::master_kinds $master]
  }
  set kind other
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set kind buffer
  }
  dict set ::master_kinds $master $kind
  return $kind
}
set master_kinds [dict create]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
