# ============================================================================
# check_crossing_bounds.tcl -- each mclk crossing bound is the faster period
# ============================================================================

# Usage: tclsh scripts/check_crossing_bounds.tcl FUNC.sdc
#
# The functional constraints are run as Tcl, with the timer's commands
# replaced by ones that record what they are given, so that a bound written
# as an expression is judged by its value. Every crossing into or out of mclk
# (hclk, fclk and pclk, both ways) must have a maximum delay equal to one
# period of the faster clock of the pair, and the mclk reset one mclk period.
# A pair without a bound, a bound given twice or a command that cannot be
# read is a miss.

if {[llength $argv] != 1} {
    puts "usage: tclsh check_crossing_bounds.tcl FUNC.sdc"
    exit 2
}
set sdc [lindex $argv 0]
if {![file readable $sdc]} {
    puts "CHECK ERROR: $sdc is missing"
    exit 1
}

namespace eval record {
    variable periods [dict create]
    variable bounds  {}
}

# Object queries return tagged names.
proc get_clocks {args} { return [lmap name [lindex $args end] { list clock $name }] }
proc get_ports  {args} { return [lmap name [lindex $args end] { list port $name }] }
proc get_pins   {args} { return [lmap name [lindex $args end] { list pin $name }] }
proc get_lib_cells {args} { return {} }
proc all_inputs  {args} { return {} }
proc all_outputs {args} { return {} }
proc all_clocks  {args} { return [lmap name [dict keys $record::periods] { list clock $name }] }
# The helper that sign-off's constraints source places budgets on the built
# tree; it does not bear on the bounds.
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc create_clock {args} {
    set name ""
    set period ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -name   { set name [lindex $args [incr i]] }
            -period { set period [lindex $args [incr i]] }
        }
    }
    if {$name eq "" || ![string is double -strict $period]} {
        error "create_clock without a name or a numeric period: $args"
    }
    dict set record::periods $name $period
}

proc set_max_delay {args} {
    set value [lindex $args 0]
    set from {}
    set to {}
    for {set i 1} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -from { set from [lindex $args [incr i]] }
            -to   { set to [lindex $args [incr i]] }
            -ignore_clock_latency {}
            default { error "set_max_delay: unread argument [lindex $args $i]" }
        }
    }
    if {![string is double -strict $value]} {
        error "set_max_delay with a value that is not a number: $value"
    }
    lappend record::bounds [list $value $from $to]
}

# Every other command of the constraints is only recorded as read.
set passive {set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load
             set_input_delay set_output_delay set_false_path set_clock_groups unset_case_analysis}
foreach command $passive {
    proc $command {args} {}
}

# sign-off's helper file is not read: at_mean_arrival above stands for it.
rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl"} return
    uplevel 1 [list tcl_source $path]
}

if {[catch {uplevel #0 [list tcl_source $sdc]} message]} {
    puts "CHECK ERROR: $sdc could not be read: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

set periods $record::periods
set misses 0
proc miss {text} {
    global misses
    puts "MISS  $text"
    incr misses
}

if {![dict exists $periods mclk]} {
    puts "CHECK ERROR: no mclk clock in $sdc"
    exit 1
}

proc bounds_between {kind_from from kind_to to} {
    set found {}
    foreach bound $record::bounds {
        lassign $bound value objects_from objects_to
        if {[list $kind_from $from] in $objects_from && ($kind_to eq "" || [list $kind_to $to] in $objects_to)} {
            lappend found $value
        }
    }
    return $found
}

puts [format "%-6s %-6s %9s %9s %9s" from to bound faster verdict]
foreach other {hclk fclk pclk} {
    if {![dict exists $periods $other]} {
        miss "no $other clock"
        continue
    }
    foreach {from to} [list mclk $other $other mclk] {
        set faster [expr {min([dict get $periods $from], [dict get $periods $to])}]
        set found [bounds_between clock $from clock $to]
        if {[llength $found] != 1} {
            miss "$from to $to: [llength $found] bounds, one expected"
            continue
        }
        set value [lindex $found 0]
        set verdict [expr {abs($value - $faster) < 0.001 ? "ok" : "MISS"}]
        puts [format "%-6s %-6s %9.1f %9.1f %9s" $from $to $value $faster $verdict]
        if {$verdict ne "ok"} {
            miss "$from to $to bound $value ps, the faster period is $faster ps"
        }
    }
}

set mclk_period [dict get $periods mclk]
set found [bounds_between port mrst_n "" ""]
if {[llength $found] != 1} {
    miss "mrst_n: [llength $found] bounds, one expected"
} else {
    set value [lindex $found 0]
    set verdict [expr {abs($value - $mclk_period) < 0.001 ? "ok" : "MISS"}]
    puts [format "%-6s %-6s %9.1f %9.1f %9s" mrst_n - $value $mclk_period $verdict]
    if {$verdict ne "ok"} {
        miss "mrst_n bound $value ps, the mclk period is $mclk_period ps"
    }
}

if {$misses} {
    puts "CROSSING BOUNDS FAILED: $misses misses in $sdc"
    exit 1
}
puts "CROSSING BOUNDS PASSED: $sdc"
