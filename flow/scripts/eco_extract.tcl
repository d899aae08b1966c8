# ------------------------------------------------------------------
# eco_extract.tcl  Parasitics of a routed database for an ECO pass
# ------------------------------------------------------------------
# Extraction drops the router's patches from the wires it reads, so it
# runs in a session of its own and the ECO pass reads the SPEF it writes.

source [file join [file dirname [info script]] platform.tcl]
require_env {ECO_INPUT ECO_SPEF RCX_RULES SET_RC_TCL}

read_db [require_file [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]]

# The platform's RC file gives the cut resistances in kilohms; extraction
# reads them from the technology's cut layers, in ohms.
set tech [ord::get_db_tech]
set stream [open [require_file $::env(SET_RC_TCL)]]
set found 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "eco_extract: no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr found
  }
}
close $stream
if {!$found} {
  error "eco_extract: no cut resistance in $::env(SET_RC_TCL)"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
