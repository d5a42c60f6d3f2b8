# ============================================================================
# cts_timing.tcl -- port budgets on the built tree, timing repair
# ============================================================================

namespace eval samoa_cts_timing {

variable block  [ord::get_db_block]
variable report $::env(REPORTS_DIR)/4_clock_tree.rpt

proc cell_area {pattern} {
    variable block
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr count
    }
    return [list $count $area]
}

proc tree_report {title} {
    variable report
    set out [open $report a]
    puts $out "== $title"
    foreach scene [lmap scene_object [::sta::scenes] {$scene_object name}] {
        foreach clock [all_clocks] {
            with_output_to_variable latency { report_clock_latency -clocks $clock -scenes $scene -digits 1 }
            with_output_to_variable skew    { report_clock_skew -setup -clocks $clock -scenes $scene -digits 1 }
            puts $out "-- [get_name $clock] $scene"
            puts $out [string trim $latency]
            puts $out [string trim $skew]
        }
    }
    close $out
}

set handle [open $report w]
close $handle

tree_report "tree as built"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder also buffers the net between each macro clock gate and its
# macro, which holds one pin. The x4 gate drives that pin faster alone.
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match "ICG*" [[$driver getMaster] getName]]} continue
    if {[llength [$input getITerms]] != 2} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isBlock]} {
        lappend macro_buffers [$inst getName]
    }
}
if {[llength $macro_buffers] > 0} {
    remove_buffers {*}$macro_buffers
}
puts "CTS: [llength $macro_buffers] buffers removed between macro clock gates and their macros"

tree_report "macro buffers removed"

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

lassign [cell_area "*"] cells_before area_before

# Each switching input keeps a buffer (or an inverter) between its pin and
# the logic. Timing repair may remove it where the loads have slack to
# spare: on release 1.0's repaired netlist it removed the buffers of hrst_n
# and presetn, which then met their synchronizers' reset pins bare, and on
# grade M1100's the inverter of nt_wr_ready. The buffers are listed
# before repair; a port that lost its buffer gets a new one after it, which
# the later repairs leave alone. Where repair removed none, this changes
# nothing.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_buffer]} {
        return [[$inst getMaster] getName]
    }
    # An inverter serves as well; a buffer of the same drive takes its place
    # when repair has removed it.
    if {[get_property $cell is_inverter]} {
        return BUFx3_ASAP7_75t_R
    }
    return ""
}

variable buffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set master [port_buffer $bterm]
    if {$master ne ""} {
        lappend buffered [list [$bterm getName] $master]
    }
}

repair_timing_helper

variable restored 0
foreach entry $buffered {
    lassign $entry name master
    set bterm [$block findBTerm $name]
    if {[port_buffer $bterm] ne ""} continue
    set buffer [insert_buffer -net [get_name [get_nets -of_objects [get_ports $name]]] \
                    -buffer_cell $master -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    puts "CTS: input $name lost its buffer in timing repair; a $master put back and kept"
    incr restored
}
puts "CTS: $restored port buffers put back after timing repair"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tree_report "after repair"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

lassign [cell_area "*"]     cells_after area_after
lassign [cell_area "hold*"] hold_count hold_area

set out [open $report a]
puts $out "== summary"
puts $out [format "standard cells      %7d  %9.1f um2 (before repair %d, %.1f um2)" $cells_after $area_after $cells_before $area_before]
puts $out [format "hold buffers        %7d  %9.1f um2  %5.2f%% of standard-cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $area_after}]]
foreach scene [lmap scene_object [::sta::scenes] {$scene_object name}] {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable setup { report_checks -path_group $name -scenes $scene -path_delay max -format end -group_path_count 1 }
        with_output_to_variable hold  { report_checks -path_group $name -scenes $scene -path_delay min -format end -group_path_count 1 }
        set setup_slack -
        set hold_slack  -
        regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $setup -> setup_slack
        regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $hold  -> hold_slack
        puts $out [format "%-5s %-9s setup %9s ps  hold %9s ps" $scene $name $setup_slack $hold_slack]
    }
}
close $out

}
