# ============================================================================
# route.tcl -- slack after global routing
# ============================================================================

namespace eval samoa_route {

variable report $::env(REPORTS_DIR)/5_1_grt_checks.rpt
set out [open $report w]

# ----------------------------------------------------------------------------
# Slack by clock and corner
# ----------------------------------------------------------------------------

foreach scene [lmap scene_object [::sta::scenes] {$scene_object name}] {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable setup { report_checks -path_group $name -scenes $scene -path_delay max -format end -group_path_count 1 }
        with_output_to_variable hold  { report_checks -path_group $name -scenes $scene -path_delay min -format end -group_path_count 1 }
        set setup_slack -
        set hold_slack  -
        regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $setup -> setup_slack
        regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $hold  -> hold_slack
        puts $out [format "%-5s %-9s setup %9s ps  hold %9s ps" $scene $name $setup_slack $hold_slack]
    }
}

with_output_to_variable tns { report_tns }
puts $out [string trim $tns]
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format end }
puts $out [string trim $paths]

close $out

}
