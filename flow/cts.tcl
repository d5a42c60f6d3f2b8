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
    incr moved
}

puts "CTS: $moved macro clock gates moved beside their clock pins"

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Placement puts each functional clock's mux among its loads, which left mclk
# crossing 115 um of the die before its mux. Each mux goes next to its
# functional clock pin, so every tree starts at its port.
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

foreach clock {mclk hclk fclk pclk} {
    set port [$block findBTerm $clock]
    set muxes {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend muxes [$iterm getInst]
        }
    }
    set muxes [lsort -unique $muxes]
    if {[llength $muxes] != 1} {
        error "$clock drives [llength $muxes] cells, expected its clock mux alone"
    }
    set mux [lindex $muxes 0]

    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$mux getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts "CTS: clock mux [$mux getName] of $clock moved to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

}
