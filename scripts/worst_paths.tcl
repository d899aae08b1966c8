# ------------------------------------------------------------------
# worst_paths.tcl  Worst setup and hold paths, one mode and corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts platform.tcl]
require_env {PATHS_MODE PATHS_CORNER PATHS_DB PATHS_SPEF PATHS_COUNT}

# One corner a session, as sign-off times it
set corner $::env(PATHS_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
require_env [list $lib_variable]
foreach lib $::env($lib_variable) {
  read_liberty [require_file $lib]
}
read_db [require_file [file join $::env(RESULTS_DIR) $::env(PATHS_DB)]]

set ::MVBF_MODE $::env(PATHS_MODE)
read_mode_constraints
read_spef [require_file $::env(PATHS_SPEF)]

puts "worst_paths: mode $::env(PATHS_MODE), corner $corner, $::env(PATHS_SPEF)"
foreach {check delay} {setup max hold min} {
  puts "worst_paths: $check"
  report_checks -path_delay $delay -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 1
  report_checks -path_delay $delay -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format summary -digits 1
}
