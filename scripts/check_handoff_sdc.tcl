# ============================================================================
# check_handoff_sdc.tcl -- one mode's SDC on the hand-off netlist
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

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

# Which objects the constraints name and which ends they time does not depend
# on the corner, so the slow libraries serve every mode.
set lib_dir [setting CHECK_LIB_DIR]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_dates {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "CHECK ERROR: no single $group $vt library at SS"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro [setting CHECK_MACROS] {
    read_liberty [need_file $lib_dir/$macro.lib]
}

set netlist [need_file [setting CHECK_NETLIST]]
set spef    [need_file [setting CHECK_SPEF]]
set sdc     [need_file [setting CHECK_SDC]]

read_verilog $netlist
link_design samoa_hpf
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "Netlist:     $netlist"
puts "Parasitics:  $spef"
puts "Constraints: $sdc"
puts "Clocks:      [lsort [lmap clock [all_clocks] {get_property $clock name}]]"

# ----------------------------------------------------------------------------
# Unconstrained ends
# ----------------------------------------------------------------------------

set text [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend unconstrained $name
    } elseif {[string trim $line] ne ""} {
        set listing 0
        puts "check_setup: $line"
    }
}

# An input that nothing reads ends no path, but the timer lists it among the
# unconstrained ends. Such ports are listed apart, and every other end counts.
proc unread_input {name} {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} {
        return 0
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}

set unread {}
set ends {}
foreach name $unconstrained {
    if {[unread_input $name]} {
        lappend unread $name
    } else {
        lappend ends $name
    }
}

if {[llength [all_clocks]] == 0} {
    puts "MISS  the constraints define no clock"
    exit 1
}
set shown [join [lrange [lsort -dictionary $unread] 0 5] { }]
if {[llength $unread] > 6} {
    append shown " ..."
}
puts "Inputs that nothing reads: [llength $unread][expr {[llength $unread] ? " ($shown)" : ""}]"
puts "Unconstrained endpoints: [llength $ends]"
foreach name [lrange [lsort -dictionary $ends] 0 19] {
    puts "  $name"
}
if {[llength $ends]} {
    puts "MISS  [llength $ends] unconstrained endpoints"
    exit 1
}
puts "SDC SESSION DONE"
