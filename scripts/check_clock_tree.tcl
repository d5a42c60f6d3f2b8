# ============================================================================
# check_clock_tree.tcl -- clock skew and insertion delay per corner
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set skew_limit_ps      80.0
set insertion_limit_ps 350.0

# The tree is judged as built, so the 5% OCV derates of the constraints are
# taken off. They belong to the slack checks, and counting them here would
# charge the same margin twice.
unset_timing_derate

# ----------------------------------------------------------------------------
# Figures per clock and corner
# ----------------------------------------------------------------------------

# Insertion delay is the latest arrival at any register or macro clock pin,
# from the clock port through the clock mux and the root clock gates. Skew is
# the spread of those arrivals over the whole domain, for each clock edge.
# Clock gate cells are not sinks of the tree and are left out, since their
# enable timing belongs to the slack checks.
proc latency_figures {clock corner} {
    set text [captured [list report_clock_latency -clock $clock -corner $corner -digits 2]]
    set earliest ""
    set latest ""
    set skew ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
            if {$earliest eq "" || $low < $earliest} {
                set earliest $low
            }
            if {$latest eq "" || $high > $latest} {
                set latest $high
            }
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> spread]} {
            if {$skew eq "" || $spread > $skew} {
                set skew $spread
            }
        }
    }
    if {$latest eq "" || $skew eq ""} {
        puts "CHECK ERROR: no latency for clock $clock at $corner in:\n$text"
        exit 1
    }
    return [list $earliest $latest $skew]
}

set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
if {[llength $clocks] == 0} {
    puts "CHECK ERROR: the constraints define no clock"
    exit 1
}

puts ""
puts [format "%-10s %-8s %14s %14s %10s  %s" Clock Corner "Earliest (ps)" "Insertion (ps)" "Skew (ps)" Verdict]
puts [string repeat - 70]

set misses 0
foreach clock $clocks {
    if {[llength [all_registers -clock $clock -clock_pins]] == 0} {
        puts "CHECK ERROR: clock $clock reaches no register"
        incr misses
        continue
    }
    foreach corner $check_corners {
        lassign [latency_figures $clock $corner] earliest latest skew
        set verdict ok
        if {$latest > $insertion_limit_ps} {
            set verdict "MISS insertion"
            incr misses
        }
        if {$skew > $skew_limit_ps} {
            set verdict [expr {$verdict eq "ok" ? "MISS skew" : "$verdict, skew"}]
            incr misses
        }
        puts [format "%-10s %-8s %14.1f %14.1f %10.1f  %s" $clock $corner $earliest $latest $skew $verdict]
    }
}

puts ""
puts "Limits: skew $skew_limit_ps ps, insertion delay $insertion_limit_ps ps"
if {$check_spef eq "placement"} {
    puts "CLOCK TREE CHECK FAILED: parasitics are a placement estimate, not an extraction"
    exit 1
}
if {$misses > 0} {
    puts "CLOCK TREE CHECK FAILED: $misses misses"
    exit 1
}
puts "CLOCK TREE CHECK PASSED"
