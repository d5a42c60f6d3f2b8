# ============================================================================
# check_idle_power.tcl -- idle against full-load standard-cell power
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set idle_limit_pct 15.0
set power_corner   typical

# Activity comes from a gate-level run of the testbench's workload on the
# same netlist, dumped over a load window and an idle window. CHECK_WINDOWS
# holds "load BEGIN END idle BEGIN END" in the dump's time steps.
set activity [need_file [setting CHECK_VCD]]
set scope    [setting CHECK_VCD_SCOPE]
set windows  [setting CHECK_WINDOWS]
if {[llength $windows] != 6 || [lindex $windows 0] ne "load" || [lindex $windows 3] ne "idle"} {
    puts "CHECK ERROR: unreadable windows \"$windows\""
    exit 1
}

# Standard-cell power is the total less the macros and pads
proc window_power {name begin end} {
    global activity scope power_corner
    if {$end <= $begin} {
        puts "CHECK ERROR: the $name window is empty"
        exit 1
    }
    captured [list read_vcd -scope $scope -begin_time $begin -end_time $end -nets $activity]

    # The dump must reach nearly every pin, or the rest is guessed.
    set annotation [captured report_activity_annotation]
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        puts "CHECK ERROR: unreadable activity annotation:\n$annotation"
        exit 1
    }
    if {$annotated == 0 || $missing > 0.05 * ($annotated + $missing)} {
        puts "CHECK ERROR: the $name window gives activity to $annotated pins and misses $missing"
        exit 1
    }
    puts "Activity, $name window: $annotated pins from the dump, $missing without"

    set text [captured [list report_power -corner $power_corner -digits 6]]
    set groups [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            puts "CHECK ERROR: report_power printed no $group row:\n$text"
            exit 1
        }
    }
    return $groups
}

lassign $windows -> load_begin load_end -> idle_begin idle_end
set load [window_power load $load_begin $load_end]
set idle [window_power idle $idle_begin $idle_end]

proc cell_power {groups column} {
    set total [lindex [dict get $groups Total] $column]
    set macro [lindex [dict get $groups Macro] $column]
    set pad   [lindex [dict get $groups Pad] $column]
    return [expr {($total - $macro - $pad) * 1e3}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "Power at the $power_corner corner, in mW"
puts [format "  %-22s %12s %12s" "" "Load" "Idle"]
foreach group {Sequential Combinational Clock Macro} {
    puts [format "  %-22s %12.4f %12.4f" $group \
              [expr {[lindex [dict get $load $group] 3] * 1e3}] [expr {[lindex [dict get $idle $group] 3] * 1e3}]]
}
foreach {label column} {"Cells, internal" 0 "Cells, switching" 1 "Cells, leakage" 2 "Cells, total" 3} {
    puts [format "  %-22s %12.4f %12.4f" $label [cell_power $load $column] [cell_power $idle $column]]
}
puts [format "  %-22s %12.1f %12.1f" "Window (ns)" \
          [expr {($load_end - $load_begin) / 1000.0}] [expr {($idle_end - $idle_begin) / 1000.0}]]

set load_mw [cell_power $load 3]
set idle_mw [cell_power $idle 3]
if {$load_mw <= 0.0} {
    puts "IDLE POWER CHECK FAILED: no standard-cell power under load"
    exit 1
}
set ratio [expr {100.0 * $idle_mw / $load_mw}]
puts ""
puts [format "Idle standard-cell power: %.1f%% of full load, limit %.0f%%" $ratio $idle_limit_pct]

if {$check_spef eq "placement"} {
    puts "IDLE POWER CHECK FAILED: parasitics are a placement estimate, not an extraction"
    exit 1
}
if {$ratio > $idle_limit_pct} {
    puts "IDLE POWER CHECK FAILED"
    exit 1
}
puts "IDLE POWER CHECK PASSED"
