# ============================================================================
# floorplan.tcl -- macro placement, keep-outs and pin plan of derivative C
# ============================================================================

# The repair that the flow runs after this hook does not read the list of
# barred cells, and sized inverters down to INVxp33 on the slowest paths.
set_dont_use $::env(DONT_USE_CELLS)

# The flow sources hooks inside a procedure, so the script keeps its own
# namespace.
namespace eval samoa_floorplan {

variable block [ord::get_db_block]
variable dbu   [$block getDbUnitsPerMicron]
variable core  [$block getCoreArea]
variable die   [$block getDieArea]

variable core_x [expr {[$core xMin] / double($dbu)}]
variable core_y [expr {[$core yMin] / double($dbu)}]
variable core_w [expr {[$core dx] / double($dbu)}]
variable core_h [expr {[$core dy] / double($dbu)}]
variable die_w  [expr {[$die dx] / double($dbu)}]
variable die_h  [expr {[$die dy] / double($dbu)}]

variable site_w 0.054
variable row_h  0.27

# ----------------------------------------------------------------------------
# Grid and query procedures
# ----------------------------------------------------------------------------

# Core-relative position in um, rounded down to the site and row grid
proc grid_x {x} {
    variable core_x
    variable site_w
    return [format %.3f [expr {$core_x + floor($x / $site_w + 1e-6) * $site_w}]]
}

proc grid_y {y} {
    variable core_y
    variable row_h
    return [format %.3f [expr {$core_y + floor($y / $row_h + 1e-6) * $row_h}]]
}

# The same for a macro with M4 pins: these must also lie on the M4 tracks
# (0.048 um pitch from 0.012), or the router finds no access to them. Rows and
# tracks meet every 2.16 um, and the core starts on such a point.
proc macro_y {y} {
    variable core_y
    return [format %.3f [expr {$core_y + floor($y / 2.16 + 1e-6) * 2.16}]]
}

# Macros of one master, ordered by the index in their instance name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "macro [$inst getName] has no bank or slice index"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orientation} {
    variable dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # 1 um halo on every side
    set margin [expr {round(1.0 * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

set hotness   [macros_of fakeram_256x128]
set successor [macros_of fakeram_256x64]
set staging   [macros_of fakeregfile_128x64]

if {[llength $hotness] != 4 || [llength $successor] != 4 || [llength $staging] != 8} {
    error "expected 4 + 4 + 8 macros, found [llength $hotness] + [llength $successor] + [llength $staging]"
}

# ----------------------------------------------------------------------------
# Lookup column, north-west
# ----------------------------------------------------------------------------

# Two back-to-back pairs: the even bank at R0 with its pins west, the odd bank
# at MY with its pins east. Three 11 um channels face the pin edges. The two
# banks of a pair stand 0.216 um apart, because at 0.02 um their M4
# obstructions broke the spacing rule.
set channel     11.0
set ram_w       16.72
set hotness_h   84.0
set successor_h 42.0

set pair_x [list $channel [expr {2 * $channel + 2 * $ram_w + 0.44}]]
set hotness_y   [expr {[macro_y [expr {$core_h - $hotness_h}]] - $core_y}]
set successor_y [expr {[macro_y [expr {$hotness_y - $successor_h}]] - $core_y}]

foreach pair {0 1} {
    set left_x  [lindex $pair_x $pair]
    set right_x [expr {$left_x + $ram_w + 0.216}]
    foreach {bank x orientation} [list [expr {2 * $pair}] $left_x R0 [expr {2 * $pair + 1}] $right_x MY] {
        place_fixed [lindex $hotness $bank]   [grid_x $x] [macro_y $hotness_y]   $orientation
        place_fixed [lindex $successor $bank] [grid_x $x] [macro_y $successor_y] $orientation
    }
}

# Pin edges of two macros face each channel, so half of it is kept for their
# wires and buffers. Each blockage stops 1.5 um short of the macros and the
# core edge, where the end caps of the rows stand. The blockages steer global
# placement only and are removed after it (place_checks.tcl).
set row_end    1.5
set column_y   [expr {[macro_y $successor_y] - 1.0}]
set column_top [expr {$core_y + $core_h}]

set bank_edges {}
foreach inst $hotness {
    set box [$inst getBBox]
    lappend bank_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set bank_edges [lsort -real -index 0 $bank_edges]

set channels [list \
    [list $core_x [lindex $bank_edges 0 0]] \
    [list [lindex $bank_edges 1 1] [lindex $bank_edges 2 0]] \
    [list [lindex $bank_edges 3 1] [expr {[lindex $bank_edges 3 1] + $channel}]]]

foreach span $channels {
    lassign $span west east
    create_blockage -region [list [expr {$west + $row_end}] $column_y [expr {$east - $row_end}] $column_top] -max_density 50
}

# ----------------------------------------------------------------------------
# Staging ring, south band
# ----------------------------------------------------------------------------

# One row of eight slices on an 18 um pitch, each with a 9.6 um channel on
# its west side for its write and read registers. The last slice ends 3.6 um
# from the core's east edge, where the far-tier data enters.
#
# The row stands 12.96 um above the core's lower edge. East-west wires cross
# a slice on M6 alone, and with the row on the core's edge the worst slice
# was crossed by 401 nets, over release 1.0's 397. The channel below the row
# carries the lowest quarter of both data buses, whose pins are packed from
# the south, on M2, M4 and M6 beside the line registers.
set band_y        12.96
set slice_pitch   18.0
set slice_channel 9.64
set regfile_w     8.36
set regfile_h     33.6

# The slices' pins are 24 nm squares on the west edge, 24 nm from the M4
# supply bars inside the macro. Where an M3 track runs through a pin, the
# router drops a via on it and leaves spacing and end-of-line faults against
# the bars (about 300 a slice). Every slice therefore keeps the same offset
# from the sites and the M3 and M5 tracks, which repeat every 0.432 um: 0.378,
# the offset of the slice that routed with the fewest faults in the first
# trial.
for {set slice 0} {$slice < 8} {incr slice} {
    set x [expr {$core_x + $slice_channel + $slice * $slice_pitch}]
    set x [format %.3f [expr {floor(($x - 0.378) / 0.432 + 1e-6) * 0.432 + 0.378}]]
    place_fixed [lindex $staging $slice] $x [macro_y $band_y] R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary -unique $names]
}

set half_h [format %.3f [expr {$die_h / 2}]]
# Release 1.0's eastern 60 um of the north edge, scaled to the new width
set east60 [format %.3f [expr {$die_w * (1.0 - 60.0 / 169.668)}]]

# West, northern half: misses, completions, grant and verdicts on mclk
set_io_pin_constraint -region left:$half_h-$die_h -pin_names [ports_like {mrst_n miss_* nt_done_* nt_req_* nt_gnt_* vd_*}]

# West, southern half: near-tier line writes
set_io_pin_constraint -region left:0-$half_h -pin_names [ports_like {nt_wr_*}]
set_io_pin_constraint -group -order -pin_names [ports_like {nt_wr_data*}]

# East: far-tier requests and control north, read data south
set_io_pin_constraint -region right:$half_h-$die_h -pin_names [ports_like {frst_n far_req_* far_credit far_rsp_valid far_rsp_tag*}]
set_io_pin_constraint -region right:0-$half_h -pin_names [ports_like {far_rsp_data*}]
set_io_pin_constraint -group -order -pin_names [ports_like {far_rsp_data*}]

# mclk and fclk enter at the southern end of their halves, the nearest
# point to the middle of their trees. At the corner of the die, mclk took
# 140 ps to reach its clock mux.
set clock_band [format %.3f [expr {$half_h + 4.0}]]
set_io_pin_constraint -region left:$half_h-$clock_band -pin_names mclk
set_io_pin_constraint -region right:$half_h-$clock_band -pin_names fclk

# North, eastern 60 um: host events and APB
set_io_pin_constraint -region top:$east60-$die_w -pin_names [ports_like {hclk hrst_n host_* pclk presetn apb_*}]

# South: test
set_io_pin_constraint -region bottom:* -pin_names [ports_like {scan_clk test_mode scan_en scan_in* scan_out*}]

# A layout that keeps a release's footprint places every signal pin where
# that release has it (FLOORPLAN_PINS_TCL, written from its final DEF), in
# place of the plan above.
if {[info exists ::env(FLOORPLAN_PINS_TCL)] && $::env(FLOORPLAN_PINS_TCL) ne ""} {
    source $::env(FLOORPLAN_PINS_TCL)
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

}
