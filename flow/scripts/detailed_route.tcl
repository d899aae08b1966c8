# ------------------------------------------------------------------
# detailed_route.tcl  Detailed route and post-route antenna repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
require_env {MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_END_ITERATION}

set ::MVBF_MODE func
load_stage 5_1_grt.odb
read_mode_constraints

if {![grt::have_routes]} {
  error "detailed_route: the database holds no global route"
}

set report_dir [file join $::env(RESULTS_DIR) reports]
file mkdir $report_dir
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc [file join $report_dir route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1]

detailed_route {*}$route_args

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file [file join $report_dir antenna_route.rpt]

if {![design_is_routed]} {
  error "detailed_route: nets left unrouted"
}
report_design_area
save_stage 5_2_route.odb
