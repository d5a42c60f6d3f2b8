# ============================================================================
# scan_insert.tcl -- swap functional flops for scan flops
# ============================================================================

# The flow sources hooks inside a procedure, so the script keeps its own
# namespace.
namespace eval samoa_scan_insert {

variable block [ord::get_db_block]
variable db    [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

set scan_enable [port_net scan_en]
set test_mode   [port_net test_mode]

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN map to SDFH and SDFL of the same drive and threshold.
# Both keep the inverting output, so no logic changes. Flops with an
# asynchronous clear have no scan twin and may only be the reset
# synchronizers, which stay out of the chains.
set swapped   0
set kept      {}
set refused   {}
set swap_list {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        lappend swap_list [list $inst "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    } elseif {[regexp {^DFFASRHQN} $master]} {
        if {[string match "u_clock_reset.*" [$inst getName]]} {
            lappend kept [$inst getName]
        } else {
            lappend refused [$inst getName]
        }
    } elseif {[regexp {^DFF[HL]Qx4} $master]} {
        lappend refused [$inst getName]
    }
}

if {[llength $refused]} {
    foreach name [lrange $refused 0 19] {
        puts "SCAN: flop without a scan twin outside the reset synchronizers: $name"
    }
    error "[llength $refused] flops cannot be scanned"
}

foreach entry $swap_list {
    lassign $entry inst target
    set master [$db findMaster $target]
    if {$master eq "NULL" || $master eq ""} {
        error "scan flop $target is not in the libraries"
    }

    set name  [$inst getName]
    set clock [pin_net $inst CLK]
    set data  [pin_net $inst D]
    set out   [pin_net $inst QN]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]

    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm SE]  connect $scan_enable
    if {$out ne ""} {
        [$scan findITerm QN] connect $out
    }
    incr swapped
}

puts "SCAN: $swapped flops swapped for scan flops"
puts "SCAN: [llength $kept] reset synchronizer flops left out of the chains"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Inferred gates come with their test enable tied low. Every gate must open
# in shift, so each test enable goes to test_mode.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [$test_mode getName]} continue
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $test_mode
    incr rewired
}

puts "SCAN: $rewired clock gate test enables moved to test_mode"

# Tie cells left driving nothing
foreach inst [$block getInsts] {
    if {![string match "TIE*" [[$inst getMaster] getName]]} continue
    set net [pin_net $inst [expr {[string match "TIEHI*" [[$inst getMaster] getName]] ? "H" : "L"}]]
    if {$net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

}
