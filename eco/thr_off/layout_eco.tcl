# ============================================================================
# layout_eco.tcl -- hot offers off, drawn from revision B's spare cells
# ============================================================================

foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT ECO_USED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist procedures
# ----------------------------------------------------------------------------

# Names are compared without the escapes that the database keeps before
# brackets.
proc single_register {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $prefix"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^INV} $master]} {
        return inverter
    }
    return logic
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every net of a buffer and inverter tree with its polarity against the root
proc polarity_tree {net polarity} {
    set tree [list [list $net $polarity]]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind eq "logic"} continue
        set next [output_net $inst]
        if {$next eq "NULL"} continue
        set next_polarity [expr {$kind eq "inverter" ? !$polarity : $polarity}]
        lappend tree {*}[polarity_tree $next $next_polarity]
    }
    return $tree
}

# Shapes of a net's wiring, those at or above V5 alone with upper set
proc wire_shapes {net {upper 1}} {
    set wire [$net getWire]
    set shapes {}
    if {$wire eq "NULL"} {
        return $shapes
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getName]
            set name [$via getName]
        } else {
            set layer [[$shape getTechLayer] getName]
            set name $layer
        }
        if {!$upper || $layer in {M6 M7 M8 M9}} {
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Upper layers before
# ----------------------------------------------------------------------------

set upper_before [dict create]
set wiring_before [dict create]
foreach net [$block getNets] {
    set shapes [wire_shapes $net]
    if {[llength $shapes] > 0} {
        dict set upper_before [$net getName] $shapes
    }
    dict set wiring_before [$net getName] [wire_shapes $net 0]
}
note "nets with wiring on V5 to M7: [dict size $upper_before]"

# ----------------------------------------------------------------------------
# Points of the change
# ----------------------------------------------------------------------------

# THRESHOLD is bits 47 to 40 of the mclk configuration copy. The scan flops
# have an inverted output only, so every net of the same polarity as QN is
# high exactly when its bit is zero. Each bit is tapped on such a net whose
# wiring stays below V5, so that it can be drawn again without the upper
# masks.
set threshold_zero {}
foreach bit {40 41 42 43 44 45 46 47} {
    set register [single_register "u_regs.config_m\[$bit\]\$"]
    set choice ""
    foreach entry [polarity_tree [pin_net $register QN] 1] {
        lassign $entry net polarity
        if {!$polarity || [llength [wire_shapes $net]] > 0} continue
        set loads [llength [input_loads $net]]
        if {$choice eq "" || $loads < [lindex $choice 1]} {
            set choice [list $net $loads]
        }
    }
    if {$choice eq ""} {
        error "bit $bit has no net of QN's polarity below V5"
    }
    lappend threshold_zero [lindex $choice 0]
    note "threshold bit $bit zero: [[lindex $choice 0] getName]"
}

# The promote decision with the update valid: the input that the next-state
# gates of the offer and refusal registers share, of the fewest loads (the
# other shared input is the reset)
proc next_state_gate {register} {
    set inst [driver [pin_net $register D]]
    while {[cell_kind $inst] eq "buffer"} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

set offer_gate  [next_state_gate [single_register "u_hotness.offer_valid\$"]]
set refuse_gate [next_state_gate [single_register "u_hotness.refused\$"]]
set promote ""
foreach name [input_nets $offer_gate] {
    if {$name ni [input_nets $refuse_gate]} continue
    set net [$block findNet $name]
    if {$promote eq "" || [llength [input_loads $net]] < [llength [input_loads $promote]]} {
        set promote $net
    }
}
if {$promote eq "" || [llength [input_loads $promote]] != 2} {
    error "no promote net of two loads between [$offer_gate getName] and [$refuse_gate getName]"
}
note "promote and update valid: [$promote getName], into [$offer_gate getName] and [$refuse_gate getName]"

# The count write-back selects the refusal value with the promote decision
# and the queue's full flag. Each gate that takes the inverted full flag and
# whose cone reaches the hotness write data registers is part of that select.
proc reaches_write_data {inst depth} {
    if {$depth == 0} {
        return 0
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
            if {[string match "u_hotness.ram_wdata*" [string map {\\ {}} [$load getName]]]} {
                return 1
            }
            continue
        }
        if {[[$load getMaster] isBlock]} continue
        if {[reaches_write_data $load [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set full_register [single_register "u_candidate_queue.queue_full\$"]
set select_gates {}
foreach entry [polarity_tree [pin_net $full_register QN] 1] {
    lassign $entry net polarity
    if {!$polarity} continue
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[cell_kind $inst] ne "logic" || [[$inst getMaster] isSequential]} continue
        if {[reaches_write_data $inst 6]} {
            lappend select_gates [list $inst [[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $select_gates] == 0} {
    error "no write-back select gate takes the inverted full flag"
}
foreach entry $select_gates {
    lassign $entry inst pin
    note "write-back select: [$inst getName] [[$inst getMaster] getName] pin $pin, output [[output_net $inst] getName]"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set used {}
set held_nets {}
proc take_spare {role point} {
    global block used
    lassign $point x y
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[gc\]\[0-9\]+_${role}\$" $name] || $name in $used} continue
        lassign [centre [list $inst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "no spare $role left"
    }
    set inst [lindex $best 0]
    lappend used [$inst getName]

    # The spare and its group's tie nets are released for the edits and
    # kept again at the end.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend ::held_nets $net
        }
    }
    return $inst
}

set changed [dict create]
proc touch {net} {
    global changed
    dict set changed [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# The loads of a net move to a new net, which the gate drives.
proc take_loads {net gate pin name} {
    set new [new_net $name]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set load_pin [[$iterm getMTerm] getName]
        connect $inst $load_pin $new
    }
    connect $gate $pin $new
    return $new
}

proc drivers_of {nets} {
    set insts {}
    foreach net $nets {
        lappend insts [driver $net]
    }
    return $insts
}

# The nets drawn again are kept on M5 and below, so that the masks of V5 to
# M7 are reused.
set_routing_layers -signal M2-M5
global_route -start_incremental

# ----------------------------------------------------------------------------
# Threshold zero
# ----------------------------------------------------------------------------

# zero = all eight bits zero = NOR4 of four pair NANDs. The NANDs come from
# the group nearest the threshold registers, as its NAND2, its OAI22 and its
# AOI22 with each pair's nets on both halves, and from the next group's NAND2.
set threshold_centre [centre [drivers_of $threshold_zero]]
set pair_nets {}
foreach {first second} $threshold_zero label {a b c d} role {nand2 oai22 aoi22 nand2} {
    set gate [take_spare $role $threshold_centre]
    if {$role eq "nand2"} {
        connect $gate A $first
        connect $gate B $second
    } elseif {$role eq "oai22"} {
        connect $gate A1 $first
        connect $gate A2 $first
        connect $gate B1 $second
        connect $gate B2 $second
    } else {
        connect $gate A1 $first
        connect $gate A2 $second
        connect $gate B1 $first
        connect $gate B2 $second
    }
    set net [new_net thr_off_pair_$label]
    connect $gate Y $net
    lappend pair_nets $net
}

set zero_gate [take_spare nor4 [centre [drivers_of $pair_nets]]]
foreach net $pair_nets pin {A B C D} {
    connect $zero_gate $pin $net
}
set zero_net [new_net thr_off_zero]
connect $zero_gate Y $zero_net

set enable_gate [take_spare inv1 [centre [list $zero_gate]]]
connect $enable_gate A $zero_net
set enable_net [new_net thr_off_enable]
connect $enable_gate Y $enable_net

# The write-back select sits in the lookup channel, 45 um away across the
# successor macros. A spare BUFx4 drives that part of the zero net, since the
# NOR4 alone gave a 332 ps edge at SS there, over the limit of 320 ps.
set zero_buffer [take_spare buf4 [centre [list $zero_gate]]]
connect $zero_buffer A $zero_net
set far_zero_net [new_net thr_off_zero_far]
connect $zero_buffer Y $far_zero_net

# ----------------------------------------------------------------------------
# Promote decision
# ----------------------------------------------------------------------------

# Offer and refusal registers, through the promote net
set offer_and [take_spare and2 [centre [list $offer_gate $refuse_gate]]]
take_loads $promote $offer_and Y thr_off_promote
connect $offer_and A $promote
connect $offer_and B $enable_net

# Write-back select. The inverted full flag is an OR term of the gate, alone
# or with other inputs, so the gate's output is ORed with zero, or with zero
# and the term's other inputs.
foreach entry $select_gates {
    lassign $entry inst pin
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    set or_gate [take_spare or2 [centre [list $inst]]]
    set label [string trim [$inst getName] _]
    if {[regexp {^AO21} $master] && $pin eq "B"} {
        take_loads $output $or_gate Y thr_off_select_$label
        connect $or_gate A $output
        connect $or_gate B $far_zero_net
    } elseif {[regexp {^AO32} $master] && $pin in {B1 B2}} {
        set other [expr {$pin eq "B1" ? "B2" : "B1"}]
        set and_gate [take_spare and2 [centre [list $inst]]]
        connect $and_gate A [pin_net $inst $other]
        connect $and_gate B $far_zero_net
        set term [new_net thr_off_term_$label]
        connect $and_gate Y $term
        take_loads $output $or_gate Y thr_off_select_$label
        connect $or_gate A $output
        connect $or_gate B $term
    } else {
        error "write-back select [$inst getName] is a $master on pin $pin"
    }
}

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

set list [open $::env(ECO_USED) w]
puts $list "# Generated by eco/thr_off/layout_eco.tcl; do not edit."
puts $list "# Spare cells that the hot-offers-off change connects"
foreach name [lsort $used] {
    set inst [$block findInst $name]
    puts $list $name
    note "spare used: $name [[$inst getMaster] getName] at [$inst getLocation]"
}
close $list
note "spares used: [llength $used]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net that gained or lost a pin is drawn again, the spares' tie nets
# included.
set rerouted 0
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[dict exists $upper_before $name]} {
        error "net $name is to be drawn again but has wiring on V5 to M7"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    note "  net drawn again: $name"
}
note "nets drawn again: $rerouted"

# A router that keeps chosen nets to a layer range gets it from a hook.
if {[info exists ::env(ECO_NET_LAYERS_TCL)] && $::env(ECO_NET_LAYERS_TCL) ne ""} {
    set eco_nets [dict values $changed]
    set eco_layers M2-M5
    source $::env(ECO_NET_LAYERS_TCL)
}

global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Upper layers after
# ----------------------------------------------------------------------------

set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    set shapes [wire_shapes $net]
    set before [expr {[dict exists $upper_before $name] ? [dict get $upper_before $name] : {}}]
    if {$shapes ne $before} {
        lappend moved $name
    }
}
note "nets whose wiring on V5 to M7 changed: [llength $moved]"
foreach name $moved {
    note "  $name"
}

# Nets that the router moved to make way, beside those drawn again
set redrawn {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} continue
    set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
    if {[wire_shapes $net 0] ne $before} {
        lappend redrawn $name
    }
}
note "nets moved by the router: [llength $redrawn]"
foreach name $redrawn {
    note "  $name"
}
close $report

write_db $::env(ECO_OUTPUT)
