# ============================================================================
# layout_eco.tcl -- successor offers off, patched into the routed layout
# ============================================================================

foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT ECO_SPEF ECO_SDC PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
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

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# One corner to a session, read before the database from the files that
# sign-off reads: with two corners in one session the fast one loses the
# unconditional XOR and XNOR arcs of its SIMPLE RVT file. The patch does not
# depend on timing, which is reported at the slow corner unless ECO_CORNER
# names another.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners slow
if {[info exists ::env(ECO_CORNER)] && $::env(ECO_CORNER) ne ""} {
    set corners [list $::env(ECO_CORNER)]
}
array set process {slow SS typical TT fast FF}
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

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
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wiring before
# ----------------------------------------------------------------------------

# Every shape of a net's wire, patches included, so that a net that the
# router moves to make way for the change is found after routing.
proc wire_shapes {net} {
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
            set name [$via getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

set wiring_before [dict create]
foreach net [$block getNets] {
    dict set wiring_before [$net getName] [wire_shapes $net]
}

# ----------------------------------------------------------------------------
# Registers and pins of the change
# ----------------------------------------------------------------------------

# SUCC_THRESHOLD is bits 39 to 36 of the mclk configuration copy, whose
# fields are, from the top: enable, threshold (8), succ_threshold (4),
# epoch_length (16), guard (12) and mark_limit (8).
set threshold_bits {36 37 38 39}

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

set offer_registers {}
foreach name {offer_valid refused} {
    lappend offer_registers [single_register "u_successor.${name}\$"]
}
set threshold_registers {}
foreach bit $threshold_bits {
    lappend threshold_registers [single_register "u_regs.config_m\[$bit\]\$"]
}

# The scan flops have an inverted output only, so QN of every threshold bit is
# high exactly when the threshold is zero.
foreach inst [concat $offer_registers $threshold_registers] {
    note "register [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc load_parasitics {} {
    global corners
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

proc offer_slack {label} {
    global offer_registers corners
    foreach inst $offer_registers {
        set pin [get_pins "[$inst getName]/D"]
        note [format "%-7s %-36s setup %8.1f ps  hold %8.1f ps" $label [$inst getName] \
                  [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    note "$label whole block: [string trim $setup], [string trim $hold]"
}

load_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
offer_slack "before"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

global_route -start_incremental

set db [ord::get_db]
proc new_cell {master_name name} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    return [odb::dbInst_create $block $master $name]
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Threshold zero, from the four inverted outputs
set zero_gate [new_cell AND4x1_ASAP7_75t_R succ_off_zero_gate]
set zero_net [new_net succ_off_threshold_zero]
foreach inst $threshold_registers pin {A B C D} {
    connect $zero_gate $pin [pin_net $inst QN]
}
connect $zero_gate Y $zero_net

set enable_gate [new_cell INVx2_ASAP7_75t_R succ_off_enable_gate]
set enable_net [new_net succ_off_enable]
connect $enable_gate A $zero_net
connect $enable_gate Y $enable_net

# Each offer register's next state, gated by the enable. Its reset is already
# in that next state, so the gate keeps it.
set offer_gates {}
foreach inst $offer_registers label {offer refused} {
    set old_net [pin_net $inst D]
    set gate [new_cell AND2x2_ASAP7_75t_R succ_off_${label}_gate]
    set net [new_net succ_off_${label}_next]
    connect $gate A $old_net
    connect $gate B $enable_net
    connect $inst D $net
    connect $gate Y $net
    lappend offer_gates $gate
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The threshold gates start at the middle of the four threshold registers and
# each offer gate at its register. Fill cells around each start are removed,
# and the legalizer then moves only the new gates, since every other cell is
# locked.
proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set starts [list $zero_gate [middle $threshold_registers] $enable_gate [middle $threshold_registers]]
foreach gate $offer_gates inst $offer_registers {
    lappend starts $gate [middle [list $inst]]
}

set site_width 54
set row_height 270
set removed_fill {}
set new_gates {}
foreach {gate start} $starts {
    lappend new_gates $gate
    lassign $start x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set left [expr {$x - 40 * $site_width}]
    set right [expr {$x + 40 * $site_width}]
    set bottom [expr {$y - 2 * $row_height}]
    set top [expr {$y + 2 * $row_height}]
    foreach inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            lappend removed_fill [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

note "ECO cells added: [llength $new_gates]"
foreach gate $new_gates {
    note "  [$gate getName] [[$gate getMaster] getName] at [$gate getLocation]"
}
note "ECO fill cells removed: [llength $removed_fill]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net on a new gate is drawn again. The old next-state nets lost their
# register pin, and the threshold outputs gained a load.
set nets {}
foreach gate $new_gates {
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach inst $offer_registers {
    set net [pin_net $inst D]
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "ECO nets rerouted: [dict size $nets]"
foreach name [lsort [dict keys $nets]] {
    note "  $name"
}

global_route -end_incremental

# The first pass draws the touched nets; the violations that it leaves are
# mended in small windows at the end of the route. The rip-up passes between
# them are left out: they rework whole regions, and on release 1.0's layout
# the one after the first pass took a patch off the untouched net _000220_
# beside a threshold output (run record "Release 1.10: the ECO route of
# release 1.1").
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 0 -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Untouched nets
# ----------------------------------------------------------------------------

# No net beside the ten may have moved.
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
    if {[wire_shapes $net] ne $before} {
        lappend moved $name
    }
}
note "untouched nets moved by the router: [llength $moved]"
foreach name $moved {
    note "  $name"
}
if {[llength $moved] > 0} {
    close $report
    error "the router moved [llength $moved] nets that the change does not touch"
}

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

load_parasitics
offer_slack "after"
close $report

write_db $::env(ECO_OUTPUT)
