# ============================================================================
# place_checks.tcl -- placed views and checks after global placement
# ============================================================================

namespace eval samoa_place {

variable block  [ord::get_db_block]
variable dbu    [$block getDbUnitsPerMicron]
variable prefix $::env(RESULTS_DIR)/3_3_place_gp
variable report $::env(REPORTS_DIR)/3_3_place_checks.rpt
variable faults {}

# ----------------------------------------------------------------------------
# Placed views
# ----------------------------------------------------------------------------

# Port buffers came in after the grid was made.
global_connect

write_def $prefix.def
write_verilog -remove_cells {TAPCELL*} $prefix.v

# The channel blockages have done their work. The detailed placer takes a
# partial blockage as a full one and pushed about 2,800 cells out of the
# channels, up to 120 um, and a soft partial blockage cannot be written to
# DEF. They are therefore removed once the placed views are written.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

set out [open $report w]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints > $::env(REPORTS_DIR)/3_3_unconstrained.rpt
set handle [open $::env(REPORTS_DIR)/3_3_unconstrained.rpt]
set text [read $handle]
close $handle
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
    lappend faults "$count unconstrained endpoints"
}
puts $out "unconstrained endpoints: [expr {[info exists count] ? $count : 0}]"

# Worst setup slack of each clock at the slow corner: the scene named slow
# where the flow loads two corners, else the one corner that it loads, which
# is the slow one
variable scenes [lmap scene_object [::sta::scenes] {$scene_object name}]
variable setup_scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
if {[llength $scenes] > 1 && $setup_scene ne "slow"} {
    error "no slow scene among $scenes"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable path {
        report_checks -path_group $name -scenes $setup_scene -path_delay max -format end -group_path_count 1
    }
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $path -> slack]} {
        puts $out [format "setup slack %-8s %10.2f ps (slow corner)" $name $slack]
    } else {
        puts $out [format "setup slack %-8s %10s (no path)" $name -]
    }
}

# Threshold voltage mix, against the 35% SLVT cap
array set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr flavours($flavour)
        incr cells
    }
}
foreach flavour {R L SL} {
    puts $out [format "cells %-3s %7d  %5.1f%%" ${flavour}VT $flavours($flavour) [expr {100.0 * $flavours($flavour) / max($cells, 1)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set site_w [expr {round(0.054 * $dbu)}]
set row_h  [expr {round(0.27 * $dbu)}]
set boxes  {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {$orientation ni {R0 MY MX R180}} {
        lappend faults "macro $name has orientation $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
        lappend faults "macro $name is off the placement grid"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $out "macro $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            incr open_supplies
            if {$open_supplies <= 20} {
                puts $out "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins not on their supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/3_3_grid_$net.rpt} message]} {
        lappend faults "grid $net: $message"
    }
}

foreach fault $faults {
    puts $out "FAULT: $fault"
    puts "PLACE CHECK: $fault"
}
puts $out "faults: [llength $faults]"
close $out

if {[llength $faults]} {
    error "[llength $faults] placement checks failed, see $report"
}

}
