# ============================================================================
# failing_endpoints.tcl -- every setup endpoint under a slack, one corner
# ============================================================================

# One line per endpoint, worst path only:
#   ENDPOINT <slack ps> <path group> <startpoint> <endpoint> <end cell> <kind>
# where kind is bound for a maximum delay (a crossing or a reset), output for
# an output port and check for a register or clock gate.
# then ENDPOINTS DONE with the count. The corner, layout, parasitics and
# constraints are set as for the other timing checks (timing_setup.tcl);
# CHECK_SLACK_MAX is the slack in ps under which an endpoint is listed.

source [file join [file dirname [info script]] timing_setup.tcl]

set slack_max [setting CHECK_SLACK_MAX]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $slack_max -sort_by_slack] {
    set pin [$path_end pin]
    # The path's pins run from the endpoint back to the clock source; the
    # startpoint is the first pin off the clock network.
    set start ""
    foreach path_pin [lreverse [[$path_end path] pins]] {
        if {![sta::is_clock $path_pin]} {
            set start [get_full_name $path_pin]
            break
        }
    }
    if {$start eq ""} {
        puts "CHECK ERROR: no startpoint for [get_full_name $pin]"
        exit 1
    }
    set group [$path_end path_group_name]
    set cell port
    if {![catch {$pin instance} instance] && $instance ne "NULL" && $instance ne ""
        && ![catch {get_name [$instance liberty_cell]} name]} {
        set cell $name
    }
    set kind check
    if {[$path_end is_path_delay]} {
        set kind bound
    } elseif {[$path_end is_output_delay]} {
        set kind output
    }
    puts [format "ENDPOINT %.1f %s %s %s %s %s" [sta::time_sta_ui [$path_end slack]] $group $start [get_full_name $pin] \
              $cell $kind]
    incr count
}
puts "ENDPOINTS DONE $count"
