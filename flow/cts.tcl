# ============================================================================
# cts.tcl -- clock wire estimate and macro gate placement
# ============================================================================

namespace eval samoa_cts {

variable block [ord::get_db_block]
variable dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wire estimate
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The trees are routed on M5
# and above, at about 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro gates
# ----------------------------------------------------------------------------

# Each macro has its own gate, which placement left wherever its enable
# logic pulled it (up to 45 um off). The gate is moved next to the clock
# pin, just outside the halo, so that the gated net stays a few microns long.
# An ICGx1 takes 36 ps into the 25 fF clock pin of a macro, and the tree
# builder then adds a buffer behind it. An x4 gate drives the pin alone.
variable macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
variable halo 1.0
variable gap  0.3
variable moved 0

foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue

    set macro_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    if {$macro_pin eq ""} continue

    set macro [[$macro_pin getInst] getBBox]
    set pin   [$macro_pin getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set clear [expr {round(($halo + $gap) * $dbu)}]

    # Pins on the west edge get the gate to the west, pins on the east edge
    # to the east.
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - $clear - $width}]
    } else {
        set x [expr {[$macro xMax] + $clear}]
    }
    set y [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]

    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst swapMaster $macro_gate_master
    incr moved
}

puts "CTS: $moved macro clock gates moved beside their clock pins and sized to [$macro_gate_master getName]"

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# Placement leaves each unit's root gate beside its enable logic, up to 90 um
# from the registers it clocks, and the tree then runs out to the gate and
# back. Each root gate goes to the middle of its own sinks (macro gates at
# their new places), clear of the macros.
variable root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
variable macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc clear_of_macros {x y width height} {
    variable macro_boxes
    variable dbu
    set clear [expr {round(1.5 * $dbu)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $clear - $width}]
        set y0 [expr {$y0 - $clear - $height}]
        set x1 [expr {$x1 + $clear}]
        set y1 [expr {$y1 + $clear}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

variable root_gates 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    set drives_macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock]} {
            set drives_macro 1
        }
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$drives_macro || $sinks == 0} continue

    $inst swapMaster $root_gate_master
    set width  [$root_gate_master getWidth]
    set height [$root_gate_master getHeight]
    set x [expr {round($sum_x / $sinks - $width / 2.0)}]
    set y [expr {round($sum_y / $sinks - $height / 2.0)}]
    lassign [clear_of_macros $x $y $width $height] x y
    set box [$inst getBBox]
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "CTS: root gate %s moved %.1f um to the middle of its %d sinks" [$inst getName] $distance $sinks]
    incr root_gates
}
puts "CTS: $root_gates root gates moved and sized to [$root_gate_master getName]"

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Each clock mux goes to the middle of the sinks that it drives (root gates
# at their new places), where its unit's tree begins. The functional clock
# and scan_clk then each reach it over a tree from their own pins.
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

set muxes 0
foreach clock {mclk hclk fclk pclk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set mux [$iterm getInst]
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        foreach output [$mux getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set box [[$load getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr sinks
            }
        }
        if {$sinks == 0} {
            error "the clock mux [$mux getName] of $clock drives nothing"
        }
        set width  [[$mux getMaster] getWidth]
        set height [[$mux getMaster] getHeight]
        lassign [clear_of_macros [expr {round($sum_x / $sinks - $width / 2.0)}] \
                     [expr {round($sum_y / $sinks - $height / 2.0)}] $width $height] x y
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        puts [format "CTS: clock mux %s of %s moved to %.1f %.1f, the middle of its %d sinks" \
                  [$mux getName] $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sinks]
        incr muxes
    }
}
puts "CTS: $muxes clock muxes placed"

}
