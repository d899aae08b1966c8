# ------------------------------------------------------------------
# layout_metrics.tcl  Utilization, SLVT and strap shares of a layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] measure.tcl]
set check_name layout_metrics
set failures 0
require_settings {RESULTS_DIR CORE_UTILIZATION SLVT_SHARE_MAX M6_SHARE_MAX M7_SHARE_MAX}

set database [file join $::env(RESULTS_DIR) \
  [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "6_final.odb"}]]
if {![file readable $database]} {
  result 0 database "$database not found"
  verdict
}
read_db $database
puts "layout_metrics: database $database"

foreach name {notch_llx notch_lly notch_urx notch_ury synth_cell_area} {
  if {[catch {block_property $name} message]} {
    result 0 outline $message
    verdict
  }
}

# ------------------------------------------------------------------
# Utilization and flavour
# ------------------------------------------------------------------

utilization_result

set census [cell_census]
set cells [dict get $census cells]
set slvt [dict get $census slvt]
set share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
result [expr {$cells > 0 && $share <= $::env(SLVT_SHARE_MAX)}] "SLVT share" \
  [format "%d of %d logic cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $share}] \
    [expr {100.0 * $::env(SLVT_SHARE_MAX)}]]

# ------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------

strap_results

verdict
