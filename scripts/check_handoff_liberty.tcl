# ============================================================================
# check_handoff_liberty.tcl -- timing model against the routed block's timing
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "CHECK ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "CHECK ERROR: $path is missing or empty"
        exit 1
    }
    return $path
}

proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts "CHECK ERROR: $command: $message"
        exit 1
    }
    return $text
}

set corner    [setting CHECK_CORNER]
set tolerance [setting CHECK_TOLERANCE_PS]
set model     [need_file [setting CHECK_MODEL]]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# First entry of every table: ideal clock and data edges, and no load beyond
# the port's own net. Keys are {pin related type side edge}, where side is
# late or early (rising_edge groups with an sdf_cond hold the early times).
set arcs [dict create]
set clock_pins {}
set pin ""
set timing 0
set table ""
set handle [open $model]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
        set pin $name
        set timing 0
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set timing 1
        set related ""
        set type ""
        set side late
    } elseif {$timing && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {$timing && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {$timing && [regexp {^\s*sdf_cond\s*:} $line]} {
        set side early
    } elseif {$timing && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {values\("\s*(-?[0-9.eE+-]+)} $line -> first]} {
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        dict set arcs [list $pin $related $type $side $edge] $first
        set table ""
    } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
        lappend clock_pins $pin
    }
}
close $handle
if {[dict size $arcs] == 0} {
    puts "CHECK ERROR: no timing arcs in $model"
    exit 1
}

# ----------------------------------------------------------------------------
# Layout of this corner alone
# ----------------------------------------------------------------------------

set lib_dir [setting CHECK_LIB_DIR]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_dates {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "CHECK ERROR: no single $group $vt library at $corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro [setting CHECK_MACROS] {
    read_liberty [need_file $lib_dir/$macro.lib]
}
read_db [need_file [setting CHECK_DB]]
read_spef [need_file [setting CHECK_SPEF]]

set ::clock_tree_built 1
read_sdc [need_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "Model:       $model"
puts "Corner:      $corner"
puts "Database:    $::env(CHECK_DB)"
puts "Parasitics:  $::env(CHECK_SPEF)"
puts "Constraints: $::env(CHECK_SDC)"
puts "Tolerance:   $tolerance ps"

# The model's delay arcs carry no derate, and the chip's timing applies its
# own to them as to any cell. Its setup and hold values already hold the
# block's derates. The delays are therefore compared after the derates of the
# constraints.
set sdc_text [read [set handle [open $::env(CHECK_SDC)]]]
close $handle
if {![regexp {\nset_timing_derate\s+-early\s+([0-9.]+)\s*\n} $sdc_text -> early_derate] \
        || ![regexp {\nset_timing_derate\s+-late\s+([0-9.]+)\s*\n} $sdc_text -> late_derate]} {
    puts "CHECK ERROR: no global early and late derates in $::env(CHECK_SDC)"
    exit 1
}
puts "Derates:     early $early_derate, late $late_derate"

# ----------------------------------------------------------------------------
# Ports that the constraints time
# ----------------------------------------------------------------------------

# A port is timed where some path through it has a finite setup slack. Ports
# held by case analysis and inputs that nothing reads have none.

set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] $clock
    }
}

set modelled {}
dict for {key value} $arcs {
    lappend modelled [lindex $key 0]
}
set modelled [lsort -unique $modelled]

set missing {}
set timed_ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_of_port $name]} continue
    if {[get_property $port slack_max] eq "INF"} continue
    incr timed_ports
    if {$name ni $modelled} {
        lappend missing $name
    }
}

# ----------------------------------------------------------------------------
# Port timing of the layout
# ----------------------------------------------------------------------------

# Every port is timed from the edge of its arc's clock at the clock pin, with
# no clock uncertainty, ideal edges and no outside load, as the first entry
# of each table. A delay set here replaces the constraints' own on the port.
# Exceptions on the ports (the reset and scan output bounds)
# are taken off, because the model times those ports against their clocks.
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

set related_of [dict create]
dict for {key value} $arcs {
    lassign $key pin related type
    if {$type in {setup_rising hold_rising rising_edge}} {
        dict set related_of $pin $related
    }
}
dict for {pin related} $related_of {
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
        unset_path_exceptions -from $port
        set_input_delay 0 -clock [get_clocks $related] $port
    } else {
        unset_path_exceptions -to $port
        set_output_delay 0 -clock [get_clocks $related] $port
    }
}

proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [lindex $ends 0]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# {pin related type side edge} -> figure of the layout in ps, or "" if no path
proc layout_figure {pin type side edge} {
    global early_derate late_derate
    set port [get_ports $pin]
    switch -- $type {
        setup_rising {
            set end [worst_end -${edge}_from $port -path_delay max]
            if {$end eq ""} { return "" }
            return [ps [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
        }
        hold_rising {
            set end [worst_end -${edge}_from $port -path_delay min]
            if {$end eq ""} { return "" }
            return [ps [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
        }
        rising_edge {
            set delay [expr {$side eq "late" ? "max" : "min"}]
            set end [worst_end -${edge}_to $port -path_delay $delay]
            if {$end eq ""} { return "" }
            return [ps [$end data_arrival_time]]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set compared 0
set worst 0.0
set worst_arc ""
set misses {}
set skipped [dict create]
array set largest {}
dict for {key value} $arcs {
    lassign $key pin related type side edge
    if {$type in {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} continue
    if {$type ni {setup_rising hold_rising rising_edge}} {
        dict lappend skipped $type "$pin/$related"
        continue
    }
    set figure [layout_figure $pin $type $side $edge]
    set label [format "%-18s %-5s %-12s %-5s %-4s" $pin $related $type $side $edge]
    if {$figure eq ""} {
        lappend misses "$label no timed path in the layout"
        continue
    }
    set expected $value
    if {$type eq "rising_edge"} {
        set expected [expr {$value * ($side eq "late" ? $late_derate : $early_derate)}]
    }
    set difference [expr {abs($expected - $figure)}]
    incr compared
    set group [expr {$type eq "rising_edge" ? "$type $side" : $type}]
    if {![info exists largest($group)] || $difference > [lindex $largest($group) 0]} {
        set largest($group) [list $difference $label $value $expected $figure]
    }
    if {$difference > $worst} {
        set worst $difference
        set worst_arc $label
    }
    if {$difference > $tolerance} {
        lappend misses [format "%s model %8.2f (%8.2f derated) layout %8.2f ps" $label $value $expected $figure]
    }
}

puts ""
puts [format "%-24s %10s  %-44s %9s %9s" "Arc group" "Max diff" "at" "Model" "Layout"]
puts [string repeat - 104]
foreach group [lsort [array names largest]] {
    lassign $largest($group) difference label value expected figure
    puts [format "%-24s %10.2f  %-44s %9.2f %9.2f" $group $difference [string trim $label] $expected $figure]
}
puts ""
puts "Port arcs compared: $compared, largest difference [format %.2f $worst] ps"

# ----------------------------------------------------------------------------
# Clock pins against the trees
# ----------------------------------------------------------------------------

# The tree figures are the earliest and latest arrival at every register and
# macro clock pin, without derates, as the model's clock tree paths give them.
unset_timing_derate
set tree_misses 0
puts ""
puts [format "%-10s %-5s %12s %12s %12s %12s  %s" Clock Edge "Model min" "Tree min" "Model max" "Tree max" Verdict]
puts [string repeat - 84]
foreach clock_pin $clock_pins {
    if {![dict exists $clock_of_port $clock_pin]} {
        lappend misses "$clock_pin is a clock pin of the model but no clock of the constraints"
        continue
    }
    set text [captured [list report_clock_latency -clock [dict get $clock_of_port $clock_pin] -digits 3]]
    set tree {}
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
            dict set tree $edge [list $low $high]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $tree $edge]} {
            lappend misses "$clock_pin: no $edge latency in the report"
            continue
        }
        lassign [dict get $tree $edge] low high
        set keys [list [list $clock_pin "" min_clock_tree_path late $edge] \
                       [list $clock_pin "" max_clock_tree_path late $edge]]
        if {![dict exists $arcs [lindex $keys 0]] || ![dict exists $arcs [lindex $keys 1]]} {
            lappend misses "$clock_pin: no $edge clock tree path in the model"
            continue
        }
        set model_low  [dict get $arcs [lindex $keys 0]]
        set model_high [dict get $arcs [lindex $keys 1]]
        set verdict ok
        if {abs($model_low - $low) > $tolerance || abs($model_high - $high) > $tolerance} {
            set verdict MISS
            lappend misses "$clock_pin $edge latency: model $model_low to $model_high, tree $low to $high ps"
        }
        puts [format "%-10s %-5s %12.2f %12.2f %12.2f %12.2f  %s" $clock_pin $edge $model_low $low $model_high $high $verdict]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts "Timed ports of the constraints: $timed_ports, of which without an arc in the model: [llength $missing]"
foreach name [lsort -dictionary $missing] {
    lappend misses "$name is timed by the constraints but has no arc in the model"
}
dict for {type names} $skipped {
    lappend misses "arc type $type not compared ([llength $names] arcs, first [lindex $names 0])"
}
foreach miss [lrange $misses 0 19] {
    puts "MISS  $miss"
}
if {[llength $misses] > 20} {
    puts "MISS  ... and [expr {[llength $misses] - 20}] more"
}
if {[llength $misses]} {
    puts "LIBERTY CHECK FAILED at $corner: [llength $misses] misses beyond $tolerance ps or unmatched"
    exit 1
}
puts "LIBERTY CHECK PASSED at $corner: every arc within $tolerance ps"
