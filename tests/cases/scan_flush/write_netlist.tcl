# ------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed database
# ------------------------------------------------------------------

foreach name {SCAN_FLUSH_DB SCAN_FLUSH_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

read_db $::env(SCAN_FLUSH_DB)
write_verilog $::env(SCAN_FLUSH_NETLIST)
