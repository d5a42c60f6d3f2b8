# ============================================================================
# timing_setup.tcl -- one corner, layout and parasitics for own checks
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "CHECK ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "CHECK ERROR: $path is missing or empty"
        exit 1
    }
    return $path
}

# Text that a report prints, for parsing
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts "CHECK ERROR: $command: $message"
        exit 1
    }
    return $text
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner to a session, with its libraries read before the layout, as
# sign-off times. In a session of several corners the router times every
# corner on the arc groups of the cell that it read first, and drops the
# groups that only another corner's file has. The XOR and XNOR cells of the
# FF SIMPLE RVT file lost their unconditional arcs that way.
set check_corner [setting CHECK_CORNER]
array set corner_process {slow SS typical TT fast FF}
if {![info exists corner_process($check_corner)]} {
    puts "CHECK ERROR: unknown corner $check_corner"
    exit 1
}
set check_corners [list $check_corner]

# The file names that sign-off reads. Each group is pinned to its release
# date, because the kit also ships a later SIMPLE set at FF, which a bare
# pattern would read a second time. Note that the FF SIMPLE RVT file of the
# first date is a link to that later set, so sign-off and these checks both
# time those cells on it.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

define_corners $check_corner
set lib_dir [setting CHECK_LIB_DIR]
foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_dates {
        set pattern "$lib_dir/asap7sc7p5t_${group}_${vt}_$corner_process($check_corner)_nldm_${date}.lib*"
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} {
            puts "CHECK ERROR: no single Liberty file for $pattern"
            exit 1
        }
        read_liberty -corner $check_corner [lindex $found 0]
    }
}
# The macro views are typical only and serve every corner.
foreach macro [setting CHECK_MACROS] {
    read_liberty -corner $check_corner [need_file $lib_dir/$macro.lib]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set check_database [need_file [setting CHECK_DB]]
if {[file extension $check_database] eq ".def"} {
    foreach lef [setting CHECK_LEFS] {
        read_lef [need_file $lef]
    }
    read_def $check_database
} else {
    read_db $check_database
}

if {![regexp {time\s+1ps} [captured report_units]]} {
    puts "CHECK ERROR: time unit is not 1 ps"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and mode
# ----------------------------------------------------------------------------

set check_spef [setting CHECK_SPEF]
if {$check_spef eq "placement"} {
    source [need_file [setting CHECK_RC]]
    estimate_parasitics -placement
    set check_parasitics "placement estimate"
} else {
    foreach corner $check_corners {
        read_spef -corner $corner [need_file $check_spef]
    }
    set check_parasitics "extracted, [file tail $check_spef]"
}

# The port budgets are set against the mean clock arrival at the port
# registers, which the constraints measure as they are read. The flag tells
# them that the tree is built, so the parasitics must be in place first.
#
# Before the tree is built (CHECK_CLOCKS=ideal, for a placed layout), clocks
# are ideal, as the flow times them there, and the budgets count from the
# clock edge.
set check_clocks propagated
if {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne ""} {
    set check_clocks $::env(CHECK_CLOCKS)
}
if {$check_clocks ni {ideal propagated}} {
    puts "CHECK ERROR: CHECK_CLOCKS is $check_clocks, not ideal or propagated"
    exit 1
}
set ::clock_tree_built [expr {$check_clocks eq "propagated"}]
set check_sdc [need_file [setting CHECK_SDC]]
read_sdc $check_sdc
if {$check_clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

puts "Database:    $check_database"
puts "Constraints: $check_sdc"
puts "Parasitics:  $check_parasitics"
puts "Clocks:      $check_clocks"
