# ------------------------------------------------------------------
# cts_repair.tcl  Port budgets after the tree, setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] report.tcl]
require_env {HOLD_MARGIN SETUP_MARGIN}

load_stage 4_1_tree.odb

# The SDC counts port budgets from the mean register arrival and frees
# test_mode once the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage cts
save_stage 4_cts.odb
