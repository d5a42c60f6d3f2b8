# ============================================================================
# extract_parasitics.tcl -- SPEF of a routed layout for own checks
# ============================================================================

foreach name {CHECK_DB CHECK_RCX_RULES CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHECK ERROR: $name is not set"
        exit 1
    }
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_RCX_RULES)] {
    if {![file readable $path]} {
        puts "CHECK ERROR: $path is missing"
        exit 1
    }
}

read_db $::env(CHECK_DB)

# A placed database has no wires, and its extraction would be empty.
set routed 0
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "Routed signal nets: $routed of $signal_nets"
if {$routed == 0} {
    puts "CHECK ERROR: $::env(CHECK_DB) is not routed"
    exit 1
}

# Opens and shorts are judged by sign-off's routing check. A layout that has
# some is still extracted, with a note, so that its clock and hold figures
# can be seen while the routing is being mended.
if {[catch {extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)} message]} {
    puts "NOTE: extraction refused the layout ($message); extracted again with its faults"
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES) -allow_connection_faults
}
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
