# ============================================================================
# eco_hold.tcl -- shift-mode hold repair on the routed layout
# ============================================================================

# The flow repairs hold against its own constraints, in which the APB and
# other held inputs are timed on the functional clocks only. Their shift-mode
# paths on scan_clk are seen by sign-off alone, so they are repaired here, on
# the routed database, with wires extracted from the routing.

foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_SPEF ECO_REPORT ECO_HOLD_MARGIN ECO_DELAY_CELL PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set report [open $::env(ECO_REPORT) w]

read_db $::env(ECO_INPUT)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each Liberty group is pinned to the file name that sign-off reads, since
# the kit also ships a later SIMPLE set at FF. The FF SIMPLE RVT file of the
# first date is a link to that later set.
#
# Release 1.0 was repaired in one session of both corners, in which the fast
# corner loses the unconditional XOR and XNOR arcs of that file. ECO_CORNER
# names one corner to be timed alone, as sign-off times. It is left unset to
# lay out release 1.0 again.
if {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne ""} {
    set corners [list $::env(ECO_CORNER)]
} else {
    set corners {slow fast}
}
array set process {slow SS fast FF}
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Macro masters: release 1.0's, or the layout's own list from make
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}

define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach {group date} $groups {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$process($corner)_nldm_${date}.lib*]
            if {[llength $found] != 1} {
                error "no single $group $vt $process($corner) library"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets of the constraints follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc hold_summary {label} {
    global report corners
    foreach corner $corners {
        with_output_to_variable ends {
            report_checks -path_delay min -corner $corner -format end -group_path_count 40 -slack_max $::env(ECO_HOLD_MARGIN)
        }
        puts $report "== $label, hold at $corner"
        puts $report [string trim $ends]
    }
    with_output_to_variable worst { report_worst_slack -min -digits 2 }
    with_output_to_variable setup { report_worst_slack -max -digits 2 }
    puts $report "$label: [string trim $worst], setup [string trim $setup]"
}

hold_summary "before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Only the new cells may move, so every placed cell is locked around the
# legalization and set free again after it.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

global_route -start_incremental

# A delay buffer goes in front of each end under the margin, and another in
# the next round if one was not enough. The margin covers the few ps by which
# sign-off's extraction and this one differ on these paths. The resizer's own
# hold repair resized 1,400 of the flow's hold buffers to mend 33 such ends.
set delay_cell $::env(ECO_DELAY_CELL)
for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::env(ECO_HOLD_MARGIN)] {
        lappend ends [$path_end pin]
    }
    puts $report "round $round: [llength $ends] ends under $::env(ECO_HOLD_MARGIN) ps"
    if {![llength $ends]} break
    foreach pin $ends {
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
    }
}

set locked {}
set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
puts $report "ECO cells added: [llength $changed]"
foreach inst $changed {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net on a new cell are drawn again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "ECO nets rerouted: [dict size $nets]"

global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
hold_summary "after"
close $report

write_db $::env(ECO_OUTPUT)
