# ============================================================================
# eco_clock.tcl -- the sink groups of each clock mux moved in time within
# their domain, on the routed database
# ============================================================================

# Each unit's clock mux drives its clock gates and, beside them, a few
# registers that no gate stops (an answer or ready flag). The tree builder
# balances these branches on estimated wires, and on some routed layouts
# misses by a stage or more: on grade M1100 the slot table's answer flags
# came 100 ps after the near-tier writer's ready flag at SS (own skew target
# 80 ps), and on derivative C-LP the staging unit's read subtree came 86 ps
# before the hotness unit's in shift mode.
#
# Below each mux, the registers and macros reached through buffers alone form
# one group, and the whole subtree of each clock gate another. Their earliest
# and latest arrivals, for each mode, clock and edge, are measured on the
# extracted layout at the slow corner alone, without derates, as the own
# clock tree check measures. Each group may move by whole buffer stages, taken
# out of the single-fanout chain in front of it or put in front of it, in
# rounds that lower the spread over 70 ps in every mode, clock and edge (see
# below); a layout whose spreads are within that width is left as it is. The
# touched nets are routed again, and the hold passes of the ECO follow.

foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_SPEF ECO_REPORT PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# ----------------------------------------------------------------------------
# Session: the slow corner alone, libraries before the layout
# ----------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    foreach {group date} $groups {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            error "no single $group $vt SS library"
        }
        read_liberty [lindex $found 0]
    }
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(ECO_INPUT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

namespace eval samoa_eco_clock {

variable block  [ord::get_db_block]
variable dbu    [$block getDbUnitsPerMicron]
variable out    [open $::env(ECO_REPORT) w]

# One stage of the kit's BUFx12 SLVT driving the next nearby at the slow
# corner, as the chains of the tree measure (22.4 to 23.3 ps)
variable stage_ps 22.5
variable stage_master BUFx12_ASAP7_75t_SL
# The most stages that are put in front of a group
variable max_added 3

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

proc is_gate {inst} {
    return [string match "ICG*" [[$inst getMaster] getName]]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The sink pins (registers, macros) below a load pin through buffers alone,
# and whether a clock gate or another cell lies below it.
proc below {iterm} {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
        set net [output_net $inst]
        set sinks {}
        set other 0
        if {$net ne "NULL"} {
            foreach load [loads $net] {
                lassign [below $load] load_sinks load_other
                lappend sinks {*}$load_sinks
                set other [expr {$other || $load_other}]
            }
        }
        return [list $sinks $other]
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
        return [list [list $iterm] 0]
    }
    if {[[$inst getMaster] isBlock]} {
        return [list [list $iterm] 0]
    }
    return [list {} 1]
}

# Branches of the mux's tree that hold direct sinks only, found from the top:
# a list of {net load_pins} pairs, the load pins on each net heading such
# branches.
proc direct_branches {net} {
    set branches {}
    set here {}
    foreach load [loads $net] {
        lassign [below $load] sinks other
        if {[llength $sinks] == 0} continue
        if {!$other} {
            lappend here $load
        } elseif {[is_buffer [$load getInst]]} {
            lappend branches {*}[direct_branches [output_net [$load getInst]]]
        }
    }
    if {[llength $here] > 0} {
        lappend branches [list $net $here]
    }
    return $branches
}

# Buffers with one load that head a direct branch, top down: plain delay stages
proc chain_buffers {branch_pins} {
    set chain {}
    foreach iterm $branch_pins {
        set inst [$iterm getInst]
        while {[is_buffer $inst]} {
            set net [output_net $inst]
            set next [loads $net]
            if {[llength $next] != 1} break
            lappend chain $inst
            set inst [[lindex $next 0] getInst]
        }
    }
    return $chain
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrivals at every register and macro clock pin of each clock, in each mode
# as sign-off's constraints set it by case analysis, without derates: the
# earliest of the early and the latest of the late arrival for each edge,
# counted from the edge's own time.
variable arrivals
array set arrivals {}
variable mode_clocks {}

proc measure {mode clocks cases} {
    variable arrivals
    variable mode_clocks
    foreach {value ports} $cases {
        set_case_analysis $value [get_ports $ports]
    }
    foreach clock [get_clocks $clocks] {
        set pins [all_registers -clock $clock -clock_pins]
        if {[llength $pins] == 0} continue
        set name [get_name $clock]
        lappend mode_clocks [list $mode $name]
        # The falling edge's own time is its arrival at the clock's source
        set fall_time [get_property [lindex [get_property $clock sources] 0] arrival_max_fall]
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            foreach edge {rise fall} offset [list 0.0 $fall_time] {
                set early [get_property $pin arrival_min_$edge]
                set late  [get_property $pin arrival_max_$edge]
                # An edge that does not reach the pin reads as infinite
                if {![string is double -strict $early] || ![string is double -strict $late]} continue
                if {abs($early) > 1e6 || abs($late) > 1e6 || abs($offset) > 1e6} continue
                set arrivals($mode,$name,$edge,$pin_name) \
                    [list [expr {$early - $offset}] [expr {$late - $offset}]]
            }
        }
    }
    foreach {value ports} $cases {
        unset_case_analysis [get_ports $ports]
    }
}

proc muxes_below {net seen_name} {
    upvar 1 $seen_name seen
    set found {}
    foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[muxes_below [output_net $inst] seen]
            continue
        }
        if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
        set pin [pin_of $load]
        if {[get_property $pin is_register_clock]} continue
        if {[info exists seen([$inst getName])]} continue
        set seen([$inst getName]) 1
        lappend found $inst
    }
    return $found
}

variable muxes {}
array set seen {}
foreach port {mclk hclk fclk pclk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend muxes {*}[muxes_below [$bterm getNet] seen]
}

puts $out "== groups of the clock muxes (SS, extracted, no derates)"

unset_timing_derate
# The modes as sign-off's constraints set them by case analysis
proc measure_modes {} {
    variable arrivals
    variable mode_clocks
    array unset arrivals
    set mode_clocks {}
    measure func  {mclk hclk fclk pclk} {0 test_mode 0 scan_en 0 scan_clk}
    measure shift {scan_clk} {1 test_mode 1 scan_en 0 {mclk hclk fclk pclk}}
}
measure_modes

# The window of a mode's clock and edge over the pins in (or out of) a set
proc window {mode clock edge members inside} {
    variable arrivals
    set low ""
    set high ""
    foreach key [array names arrivals "$mode,$clock,$edge,*"] {
        set pin_name [string range $key [string length "$mode,$clock,$edge,"] end]
        if {[dict exists $members $pin_name] != $inside} continue
        lassign $arrivals($key) early late
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    return [list $low $high]
}

# The spread of each mode's clock over its whole domain, for each edge
proc spreads {label} {
    variable arrivals
    variable mode_clocks
    variable out
    foreach mode_clock $mode_clocks {
        lassign $mode_clock mode clock_name
        foreach edge {rise fall} {
            lassign [window $mode $clock_name $edge [dict create] 0] low high
            if {$low eq ""} continue
            puts $out [format "%-7s %-5s %-9s %-4s earliest %7.1f  latest %7.1f  spread %6.1f ps" \
                           $label $mode $clock_name $edge $low $high [expr {$high - $low}]]
        }
    }
}
spreads before

global_route -start_incremental
variable before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] 1
}
# Nets whose pins change: wires destroyed and routed again
variable touched {}

# ----------------------------------------------------------------------------
# Groups: below each mux, the registers it clocks directly, and each clock
# gate's whole subtree
# ----------------------------------------------------------------------------

# Every register or macro clock pin below a net, through any cell
proc sinks_below {net} {
    set sinks {}
    foreach load [loads $net] {
        set inst [$load getInst]
        set pin [pin_of $load]
        if {[get_property $pin is_register_clock] || [[$inst getMaster] isBlock]} {
            lappend sinks [get_full_name $pin]
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend sinks {*}[sinks_below $next]
        }
    }
    return $sinks
}

# The clock gates reached from a net through buffers alone
proc gates_below {net} {
    set gates {}
    foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_gate $inst]} {
            lappend gates $load
        } elseif {[is_buffer $inst]} {
            lappend gates {*}[gates_below [output_net $inst]]
        }
    }
    return $gates
}

# Buffers with one load above a pin, nearest first: plain delay stages in
# front of that pin alone
proc chain_above {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[llength [loads $net]] == 1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Each group: name, kind, head pins on their nets (a list of {net pins}),
# removable stages, and its sinks
variable groups {}
variable grouped [dict create]
foreach mux $muxes {
    set net [output_net $mux]
    if {$net eq "NULL"} continue
    set branches [direct_branches $net]
    if {[llength $branches] > 0} {
        set sinks {}
        set branch_pins {}
        foreach branch $branches {
            lassign $branch branch_net pins
            lappend branch_pins {*}$pins
            foreach pin $pins {
                foreach sink [lindex [below $pin] 0] {
                    lappend sinks [get_full_name [pin_of $sink]]
                }
            }
        }
        # Stages are taken out of a single branch only, so that the group
        # moves as one.
        set chain {}
        if {[llength $branch_pins] == 1} {
            set chain [chain_buffers $branch_pins]
        }
        lappend groups [list "[$mux getName] direct" $branches $chain $sinks]
    }
    foreach gate_pin [gates_below $net] {
        set gate [$gate_pin getInst]
        set sinks [sinks_below [output_net $gate]]
        if {[llength $sinks] == 0} continue
        lappend groups [list "[$mux getName] [$gate getName]" [list [list [$gate_pin getNet] [list $gate_pin]]] \
                            [chain_above $gate_pin] $sinks]
    }
}

# The window of a group's pins for one mode, clock and edge
proc group_window {mode clock edge sinks} {
    variable arrivals
    set low ""
    set high ""
    foreach pin_name $sinks {
        set key "$mode,$clock,$edge,$pin_name"
        if {![info exists arrivals($key)]} continue
        lassign $arrivals($key) early late
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    return [list $low $high]
}

# Each group's windows, and those of the pins in no group
variable cases {}
foreach mode_clock $mode_clocks {
    lassign $mode_clock mode clock_name
    foreach edge {rise fall} {
        lappend cases [list $mode $clock_name $edge]
    }
}
variable windows [dict create]
variable all_sinks [dict create]
set index 0
foreach group $groups {
    lassign $group name branches chain sinks
    foreach pin_name $sinks {
        dict set all_sinks $pin_name 1
    }
    foreach case $cases {
        dict set windows $index $case [group_window {*}$case $sinks]
    }
    incr index
}
foreach case $cases {
    dict set windows other $case [window {*}$case $all_sinks 0]
}

# The moves aim at a spread of 70 ps in every mode, clock and edge, which
# leaves 10 ps of the 80 ps skew target for what the routing of the moved
# nets adds. A case over that width names two sets: the groups that start
# earlier than its latest arrival less the width, which may each take one
# stage more, and the groups that end later than its earliest arrival plus
# the width and have a stage to give, which may each lose one. Each round
# tries every such set move and keeps the one that lowers the summed excess
# over the width the most, by more than a picosecond; the rounds end when no
# move does.
variable width_ps 70.0

proc shifted {index case counts} {
    variable windows
    variable stage_ps
    lassign [dict get $windows $index $case] group_lo group_hi
    if {$group_lo eq ""} {
        return {}
    }
    set shift 0.0
    if {[dict exists $counts $index]} {
        set shift [expr {[dict get $counts $index] * $stage_ps}]
    }
    return [list [expr {$group_lo + $shift}] [expr {$group_hi + $shift}]]
}

proc extremes {case counts} {
    variable windows
    set low ""
    set high ""
    foreach index [dict keys $windows] {
        set window [shifted $index $case $counts]
        if {$window eq ""} continue
        lassign $window group_lo group_hi
        if {$low eq "" || $group_lo < $low} { set low $group_lo }
        if {$high eq "" || $group_hi > $high} { set high $group_hi }
    }
    return [list $low $high]
}

proc excess {counts} {
    variable cases
    variable width_ps
    set sum 0.0
    foreach case $cases {
        lassign [extremes $case $counts] low high
        if {$low eq ""} continue
        set sum [expr {$sum + max(0.0, $high - $low - $width_ps)}]
    }
    return $sum
}

variable counts [dict create]
set index 0
foreach group $groups {
    dict set counts $index 0
    incr index
}
for {set round 1} {$round <= 6} {incr round} {
    set now [excess $counts]
    puts $out [format "round %d: excess over %.0f ps summed over the cases %.1f ps" $round $width_ps $now]
    if {$now <= 0.0} break
    set best_counts ""
    set best_excess $now
    foreach case $cases {
        lassign [extremes $case $counts] low high
        if {$low eq "" || $high - $low <= $width_ps} continue
        foreach direction {1 -1} {
            set trial $counts
            set members 0
            set index 0
            foreach group $groups {
                lassign $group name branches chain sinks
                set window [shifted $index $case $counts]
                set count [dict get $counts $index]
                if {$window ne ""} {
                    lassign $window group_lo group_hi
                    if {$direction > 0 && $group_lo < $high - $width_ps && $count < $max_added} {
                        dict set trial $index [expr {$count + 1}]
                        incr members
                    }
                    if {$direction < 0 && $group_hi > $low + $width_ps && $count > -[llength $chain]} {
                        dict set trial $index [expr {$count - 1}]
                        incr members
                    }
                }
                incr index
            }
            if {$members == 0} continue
            set result [excess $trial]
            if {$result < $best_excess - 1.0} {
                set best_excess $result
                set best_counts $trial
            }
        }
    }
    if {$best_counts eq ""} break
    set counts $best_counts
}

puts $out [format "%-40s %5s %-5s %-9s %-4s %9s %9s %6s" Group Sinks Mode Clock Edge Earliest Latest Stages]
set index 0
foreach group $groups {
    lassign $group name branches chain sinks
    foreach case $cases {
        lassign [dict get $windows $index $case] group_lo group_hi
        if {$group_lo eq ""} continue
        lassign $case mode clock_name edge
        puts $out [format "%-40s %5d %-5s %-9s %-4s %9.1f %9.1f %6d" $name [llength $sinks] \
                       $mode $clock_name $edge $group_lo $group_hi [dict get $counts $index]]
    }
    incr index
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

variable moved 0
set index 0
foreach group $groups {
    lassign $group name branches chain sinks
    set best [dict get $counts $index]
    incr index
    if {$best < 0} {
        set removed [lrange $chain 0 [expr {-$best - 1}]]
        set names [lmap inst $removed {$inst getName}]
        # The pins that the removed stages fed: their nets are the ones
        # that the removal merges
        set fed {}
        foreach inst $removed {
            foreach load [loads [output_net $inst]] {
                lappend fed [list [[$load getInst] getName] [[$load getMTerm] getName]]
            }
        }
        remove_buffers {*}$names
        foreach entry $fed {
            lassign $entry inst_name term
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                lappend touched [[$inst findITerm $term] getNet]
            }
        }
        puts $out "$name: [llength $names] stages taken out ($names)"
        incr moved
    } elseif {$best > 0} {
        foreach branch $branches {
            lassign $branch branch_net pins
            set box [[[lindex $pins 0] getInst] getBBox]
            set x [expr {[$box xMin] / double($dbu)}]
            set y [expr {[$box yMin] / double($dbu)}]
            for {set added 0} {$added < $best} {incr added} {
                set pin_names [lmap iterm $pins {get_full_name [pin_of $iterm]}]
                insert_buffer -buffer_cell $stage_master -load_pins $pin_names \
                    -location [list $x $y] -buffer_name clkbal -net_name clkbal
                # The new buffer drives the branch now; the next goes in front of it.
                set driver ""
                foreach iterm [[[lindex $pins 0] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                set pins [list [$driver findITerm A]]
                lappend touched [[$driver findITerm A] getNet] [output_net $driver]
            }
        }
        puts $out "$name: $best stages put in front"
        incr moved
    }
}
puts $out "groups moved: $moved"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Cells that were there stay where they are; only new buffers are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set names [dict create]
foreach net $touched {
    if {$net eq "NULL"} continue
    dict set names [$net getName] $net
}
foreach net [dict values $names] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $out "nets routed again: [dict size $names]"
global_route -end_incremental
if {$moved > 0} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    measure_modes
    spreads after
}
close $out

}

write_db $::env(ECO_OUTPUT)
