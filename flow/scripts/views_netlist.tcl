# ------------------------------------------------------------------
# views_netlist.tcl  Final netlists with and without supply pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {VIEWS_DB VIEWS_NETLIST VIEWS_NETLIST_PG}

read_db [require_file $::env(VIEWS_DB)]
write_verilog $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PG)
puts "views_netlist: [file tail $::env(VIEWS_NETLIST)], [file tail $::env(VIEWS_NETLIST_PG)]"
