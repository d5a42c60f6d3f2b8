# ============================================================================
# hold_fast.tcl -- hold repair at the fast corner, on the built tree
# ============================================================================

# A layout that times one corner to a session repairs setup and hold at the
# slow corner in the flow's own stages. Hold is tightest at the fast corner,
# so this session loads the fast corner alone, after the clock tree stage,
# and repairs hold there before routing. Wires are estimated from placement,
# as in the clock tree stage; the routed layout gets a last hold pass at the
# fast corner in the ECO (eco_hold.tcl).

foreach name {HOLD_INPUT HOLD_OUTPUT HOLD_SDC HOLD_REPORT HOLD_MARGIN HOLD_DONT_USE PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set report [open $::env(HOLD_REPORT) w]

# ----------------------------------------------------------------------------
# Corner: fast alone, libraries before the layout
# ----------------------------------------------------------------------------

# Each Liberty group is pinned to the file name that sign-off reads, as in
# eco_hold.tcl.
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    foreach {group date} $groups {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            error "no single $group $vt FF library"
        }
        read_liberty [lindex $found 0]
    }
}
# Macro masters: release 1.0's, or the layout's own list from make
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(HOLD_INPUT)

# ----------------------------------------------------------------------------
# Wires and constraints, as in the clock tree stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(HOLD_DONT_USE)
estimate_parasitics -placement

proc hold_summary {label} {
    global report
    with_output_to_variable ends {
        report_checks -path_delay min -format end -group_path_count 20 -slack_max $::env(HOLD_MARGIN)
    }
    with_output_to_variable worst { report_worst_slack -min -digits 1 }
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    puts $report "== $label"
    puts $report [string trim $ends]
    puts $report "$label: hold [string trim $worst], setup at fast [string trim $setup]"
}

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
        }
    }
    return $count
}

hold_summary "before"
set hold_before [count_cells "hold*"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is not judged here: this session has no slow corner. The routing
# stage repairs setup at the slow corner again afterwards.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

hold_summary "after"
puts $report "hold buffers added: [expr {[count_cells "hold*"] - $hold_before}]"
close $report

write_db $::env(HOLD_OUTPUT)
