# ============================================================================
# spares.tcl -- spare cell groups after global placement
# ============================================================================

# The placed views and checks come first, so that the equivalence check and
# the hold buffer count see the netlist without spares.
source [file join [file dirname [info script]] place_checks.tcl]

namespace eval samoa_spares {

variable block [ord::get_db_block]
variable db    [ord::get_db]
variable dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group mixes
# ----------------------------------------------------------------------------

# Role and cell, in placement order along the row. The mix covers the gates
# of release 1.1's change (a four-input NOR, an inverter, two-input ANDs)
# and of a THRESHOLD-zero gate (two NOR4s, a NAND2 and an AND2), with muxes
# built from AOI22 or OAI22 and an inverter, since the kit has no mux.
variable mixes [dict create \
    full {
        tiehi TIEHIx1 inv1 INVx1 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
        and2 AND2x2 or2 OR2x2 nor4 NOR4xp75 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
        flop0 SDFHx1 flop1 SDFHx1 tielo TIELOx1
    } \
    channel {
        tiehi TIEHIx1 inv1 INVx1 buf2 BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
        nor4 NOR4xp75 aoi22 AOI22x1 flop0 SDFHx1 tielo TIELOx1
    }]

# Inputs of these roles go to the group's TIEHI, all others to its TIELO.
# The flops' clock, scan enable and data are held low, so they are no clock
# tree sinks and stay out of the chains.
variable tied_high {inv1 inv4 buf2 buf4 nand2 and2 aoi22}

# ----------------------------------------------------------------------------
# Placement and ties
# ----------------------------------------------------------------------------

source $::env(SPARE_SITES)

variable site_width [expr {round(0.054 * $dbu)}]
variable cells 0
variable groups 0

foreach site $spare_sites {
    lassign $site group kind center_x row_y
    set mix [dict get $mixes $kind]

    set length 0
    foreach {role cell} $mix {
        incr length [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set x [expr {round($center_x * $dbu) - $length / 2}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {round($row_y * $dbu)}]

    set high [odb::dbNet_create $block spare_${group}_hi]
    set low  [odb::dbNet_create $block spare_${group}_lo]

    foreach {role cell} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $high
            } elseif {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $low
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$role in $tied_high ? $high : $low}]
            }
        }

        # A dont_touch flop stops the clock tree builder, so only the logic
        # cells are kept from the repair steps.
        if {![string match "flop*" $role]} {
            $inst setDoNotTouch 1
        }
        incr cells
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr groups
}

global_connect
puts "Spares: $cells cells in $groups groups"

}
