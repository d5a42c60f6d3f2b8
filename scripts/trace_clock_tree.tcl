# ============================================================================
# trace_clock_tree.tcl -- latest clock sink traced stage by stage
# ============================================================================

# Reads one corner alone, so that no stage takes another corner's delays.
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "TRACE ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "TRACE ERROR: $path is missing or empty"
        exit 1
    }
    return $path
}

proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts "TRACE ERROR: $command: $message"
        exit 1
    }
    return $text
}

# ----------------------------------------------------------------------------
# Libraries, layout and mode
# ----------------------------------------------------------------------------

set corner [setting TRACE_CORNER]
set lib_dir [setting CHECK_LIB_DIR]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_dates {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "TRACE ERROR: no single Liberty file for $group $vt $corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro [setting CHECK_MACROS] {
    read_liberty [need_file $lib_dir/$macro.lib]
}

read_db [need_file [setting CHECK_DB]]
set check_spef [setting CHECK_SPEF]
if {$check_spef eq "placement"} {
    source [need_file [setting CHECK_RC]]
    estimate_parasitics -placement
} else {
    read_spef [need_file $check_spef]
}
set ::clock_tree_built 1
read_sdc [need_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]

# The tree is traced as built, without the OCV derates of the constraints.
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Stage table of one clock
# ----------------------------------------------------------------------------

proc location {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        return [format "%6.1f %6.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set box [$port getBBox]
        return [format "%6.1f %6.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return [format "%6s %6s" - -]
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value]} {
        puts "TRACE ERROR: no $property at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# The tree holds only non-inverting cells, so one edge is followed from the
# sink back to the port, through the input that carries the clock.
proc trace_clock {clock} {
    set text [captured [list report_clock_latency -clock $clock -digits 2]]
    set sink ""
    set latest -1
    set edge ""
    set current ""
    foreach line [split $text "
"] {
        if {[regexp {^(rise|fall) ->} $line -> current]} {
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+network latency\s+(\S+)\s*$} $line -> value pin] && $value > $latest} {
            set latest $value
            set sink $pin
            set edge $current
        }
    }
    if {$sink eq "" || $edge eq ""} {
        puts "TRACE ERROR: no latency reported for $clock"
        exit 1
    }

    set stages {}
    set pin [get_pins $sink]
    while {1} {
        lappend stages $pin
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            set ports [get_ports -of_objects $net]
            if {[llength $ports] != 1} {
                puts "TRACE ERROR: no driver found for [get_full_name $pin]"
                exit 1
            }
            lappend stages [lindex $ports 0]
            break
        }
        lappend stages $driver
        set best ""
        set best_arrival -1
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            set carried [lmap item [get_property $input clocks] {get_property $item name}]
            if {[lsearch -exact $carried $clock] < 0} {
                continue
            }
            set arrival [get_property $input arrival_max_$edge]
            if {$arrival ne "" && $arrival > $best_arrival} {
                set best $input
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            puts "TRACE ERROR: no clock input found on [get_full_name $driver]"
            exit 1
        }
        set pin $best
        if {[llength $stages] > 200} {
            puts "TRACE ERROR: the path to $sink does not end at a port"
            exit 1
        }
    }

    puts ""
    puts "Clock $clock, latest sink $sink, $edge edge, $latest ps"
    puts [format "%-58s %-18s %6s %6s %6s %7s %7s %6s %6s" Pin Cell Fanout Slew Wire Cell Arrival X Y]
    puts [string repeat - 130]

    # Arrivals count from the clock edge at the port.
    set cell_total 0.0
    set wire_total 0.0
    set previous ""
    set edge_time [pin_value [lindex $stages end] arrival_max_$edge]
    foreach stage [lreverse $stages] {
        set arrival [expr {[pin_value $stage arrival_max_$edge] - $edge_time}]
        set slew [pin_value $stage slew_max_$edge]
        set name [get_full_name $stage]
        if {[get_property $stage is_port]} {
            set cell port
            set owner $name
            set direction output
        } else {
            set owner [get_full_name [get_cells -of_objects $stage]]
            set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $stage]] name]
            set direction [get_property $stage direction]
        }
        set wire ""
        set gate ""
        set fanout ""
        if {$previous ne ""} {
            if {$direction eq "input"} {
                set wire [format %.1f [expr {$arrival - $previous}]]
                set wire_total [expr {$wire_total + $wire}]
            } else {
                set gate [format %.1f [expr {$arrival - $previous}]]
                set cell_total [expr {$cell_total + $gate}]
            }
        }
        if {$direction ne "input"} {
            set fanout [expr {[llength [get_pins -of_objects [get_nets -of_objects $stage]]] - ($cell eq "port" ? 0 : 1)}]
        }
        puts [format "%-58s %-18s %6s %6.1f %6s %7s %7.1f %s" $name [string map {_ASAP7_75t ""} $cell] $fanout \
                  $slew $wire $gate $arrival [location $owner]]
        set previous $arrival
    }
    puts [format "Cell delay %.1f ps, wire delay %.1f ps, %.1f ps at the sink" $cell_total $wire_total $previous]
}

foreach clock [setting TRACE_CLOCKS] {
    trace_clock $clock
}
