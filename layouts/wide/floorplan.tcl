# ============================================================================
# floorplan.tcl -- macro placement, keep-outs and pins of derivative W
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

variable core_x [expr {[$core xMin] / double($dbu)}]
variable core_y [expr {[$core yMin] / double($dbu)}]
variable core_w [expr {[$core dx] / double($dbu)}]
variable core_h [expr {[$core dy] / double($dbu)}]

variable site_w 0.054

# ----------------------------------------------------------------------------
# Grid procedures
# ----------------------------------------------------------------------------

# Core-relative x in um, rounded up to the site grid, so that no channel or
# gap comes out narrower than planned
proc grid_x_up {x} {
    variable core_x
    variable site_w
    return [format %.3f [expr {$core_x + ceil($x / $site_w - 1e-6) * $site_w}]]
}

# The macros' M4 pins must also lie on the M4 tracks (0.048 um pitch from
# 0.012), or the router finds no access to them. Rows and tracks meet every
# 2.16 um, and the core starts on such a point.
proc macro_y {y} {
    variable core_y
    return [format %.3f [expr {$core_y + floor($y / 2.16 + 1e-6) * 2.16}]]
}

proc place_fixed {inst x y orientation} {
    variable dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # 1 um halo on every side
    set margin [expr {round(1.0 * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# H0 and H1 are the hotness macros (gen_macro[0] and [1]), S0 the successor
# macro, all fakeram7_256x256.
set tables  [dict create]
set staging {}
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} {
        if {[regexp {^u_hotness\.gen_macro\[(\d)\]\.u_ram\.u_macro$} $name -> index]} {
            dict set tables H$index $inst
        } elseif {$name eq "u_successor.u_ram.u_macro"} {
            dict set tables S0 $inst
        } else {
            error "fakeram7_256x256 instance $name is neither a hotness nor the successor macro"
        }
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {\[(\d+)\]} $name -> index]} {
            error "staging macro $name has no slice index"
        }
        lappend staging [list $index $inst]
    }
}
set staging [lmap entry [lsort -integer -index 0 $staging] {lindex $entry 1}]

if {[lsort [dict keys $tables]] ne {H0 H1 S0} || [llength $staging] != 8} {
    error "expected H0, H1, S0 and 8 staging macros, found [lsort [dict keys $tables]] and [llength $staging]"
}

# ----------------------------------------------------------------------------
# Tier along the north edge
# ----------------------------------------------------------------------------

# The three tables stand in one tier, west to east in this order. R0 puts a
# macro's 523 signal pins on its west edge, MY on its east edge. A trial can
# give another order in TIER_ORDER.
set tier_order {H0 R0 H1 R0 S0 R0}
if {[info exists ::env(TIER_ORDER)] && $::env(TIER_ORDER) ne ""} {
    set tier_order $::env(TIER_ORDER)
}

# Each pin edge faces a channel of 11 um, the width of derivative C's middle
# channel, which took two 256x128 pin edges (534 pins over 84 um) and routed
# without faults. A 256x256 edge holds 523 pins over the same height, so two
# edges that face each other get 22 um. Back-to-back macros stand 0.216 um
# apart, so that their M4 obstructions keep the spacing rule.
set channel    11.0
set back_gap   0.216
set table_w    33.25
set table_h    84.0

set tier_y [expr {[macro_y [expr {$core_h - $table_h}]] - $core_y}]

set x 0.0
set facing_east 0
set pin_channels {}
foreach {table orientation} $tier_order {
    if {$orientation ni {R0 MY}} {
        error "tier orientation $orientation of $table is not R0 or MY"
    }
    set facing_west [expr {$orientation eq "R0"}]
    set gap [expr {($facing_east + $facing_west) * $channel}]
    if {$gap == 0.0 && $x > 0.0} {
        set gap $back_gap
    }
    if {$facing_east || $facing_west} {
        lappend pin_channels [list $x [expr {$x + $gap}]]
    }
    set x [expr {$x + $gap}]
    place_fixed [dict get $tables $table] [grid_x_up $x] [macro_y $tier_y] $orientation
    set x [expr {[grid_x_up $x] - $core_x + $table_w}]
    set facing_east [expr {$orientation eq "MY"}]
}
if {$facing_east} {
    lappend pin_channels [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
}
if {$x > $core_w} {
    error "the tier needs [format %.2f $x] um of the core's [format %.2f $core_w] um"
}
puts [format "Floorplan: tier %s, %.2f um wide, %.2f um left east of it" $tier_order $x [expr {$core_w - $x}]]

# Half of each pin channel is kept for the wires and hold buffers of its pin
# edges. Each blockage stops 1.5 um short of the macros and the core edge,
# where the end caps of the rows stand. The blockages steer global placement
# only and are removed after it (place_checks.tcl).
set row_end  1.5
set column_y [expr {[macro_y $tier_y] - 1.0}]
set core_top [expr {$core_y + $core_h}]

foreach span $pin_channels {
    lassign $span west east
    create_blockage -region [list [expr {$core_x + $west + $row_end}] $column_y \
                                 [expr {$core_x + $east - $row_end}] $core_top] -max_density 50
}

# ----------------------------------------------------------------------------
# Staging ring, south band
# ----------------------------------------------------------------------------

# Derivative C's row: eight slices 12.96 um above the core's lower edge on an
# 18 um pitch, each with a 9.64 um channel on its west side, and every slice
# 0.378 um off the 0.432 um lattice of the sites and the M3 and M5 tracks
# (layouts/compact/floorplan.tcl gives the reasons).
set band_y        12.96
set slice_pitch   18.0
set slice_channel 9.64

for {set slice 0} {$slice < 8} {incr slice} {
    set x [expr {$core_x + $slice_channel + $slice * $slice_pitch}]
    set x [format %.3f [expr {floor(($x - 0.378) / 0.432 + 1e-6) * 0.432 + 0.378}]]
    place_fixed [lindex $staging $slice] $x [macro_y $band_y] R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# W keeps C-LP's pins, which are derivative C's (FLOORPLAN_PINS_TCL).
if {![info exists ::env(FLOORPLAN_PINS_TCL)] || $::env(FLOORPLAN_PINS_TCL) eq ""} {
    error "FLOORPLAN_PINS_TCL is not set"
}
source $::env(FLOORPLAN_PINS_TCL)

}
