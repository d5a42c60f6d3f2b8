# ============================================================================
# scan_stitch.tcl -- scan chains, lockup latches and scan enable tree
# ============================================================================

# The flow sources hooks inside a procedure, so the script keeps its own
# namespace.
namespace eval samoa_scan {

variable block [ord::get_db_block]
variable db    [ord::get_db]
variable dbu   [$block getDbUnitsPerMicron]

variable chain_count      16
variable band_height      10.8
variable leaf_loads       24
variable trunk_loads 12
# Trees in chain order. Each step of it (hclk to mclk, mclk to fclk, fclk to
# pclk) is also a functional crossing, so the lockup paths fall under the
# crossing bounds that the constraints already hold.
variable functional_clocks {hclk mclk fclk pclk}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# With every pin fixed the flow skips its placement without pins, so the
# chains get a placement of their own to be stitched by.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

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

# Net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    variable block
    set net [pin_net $inst $pin]
    if {$net eq ""} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [master_of $inst]]
}

# A functional clock port in the fan-in of a net, a few cells deep
proc clock_port_behind {net depth} {
    variable functional_clocks
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
        set name [$object getName]
        return [expr {$name in $functional_clocks ? $name : ""}]
    }
    if {$kind ne "pin" || $depth == 0} {
        return ""
    }
    foreach iterm [[$object getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL"} continue
        set found [clock_port_behind $input [expr {$depth - 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Clock tree of a clock net, as {root inverted}: buffers, inverters and clock
# gates are followed back to the clock mux, which names the tree by the
# functional clock behind it.
variable tree_cache
array set tree_cache {}

proc clock_tree {net} {
    variable tree_cache
    set start [$net getName]
    if {[info exists tree_cache($start)]} {
        return $tree_cache($start)
    }
    set inverted 0
    set result [list none 0]
    for {set depth 0} {$depth < 100} {incr depth} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
            set result [list [$object getName] $inverted]
            break
        }
        if {$kind eq "none"} {
            break
        }
        set inst   [$object getInst]
        set master [master_of $inst]
        if {[string match "ICG*" $master]} {
            set net [pin_net $inst CLK]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $inst A]
        } else {
            set port [clock_port_behind $net 6]
            set result [list [expr {$port ne "" ? $port : [$inst getName]}] $inverted]
            break
        }
        if {$net eq ""} {
            break
        }
    }
    set tree_cache($start) $result
    return $result
}

proc flop_tree {inst} {
    lassign [clock_tree [pin_net $inst CLK]] root inverted
    if {[string match "SDFL*" [master_of $inst]]} {
        set inverted [expr {!$inverted}]
    }
    return [list $root $inverted]
}

# First stage of a synchronizer: a flop loaded from a flop of another clock
# tree, through buffers and inverters only
proc is_first_stage {inst} {
    if {[regexp {first_stage|stage1|stage\\?\[0\\?\]} [$inst getName]]} {
        return 1
    }
    set net [pin_net $inst D]
    for {set depth 0} {$net ne "" && $depth < 8} {incr depth} {
        lassign [driver_of $net] kind object
        if {$kind ne "pin"} {
            return 0
        }
        set driver [$object getInst]
        if {[is_flop $driver]} {
            return [expr {[lindex [flop_tree $driver] 0] ne [lindex [flop_tree $inst] 0]}]
        }
        if {![regexp {^(BUF|HB|INV)} [master_of $driver]]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops by tree
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [master_of $inst]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops"
}

# Falling-edge flops come first, then each functional tree in turn, then any
# other.
# Within a group the flops follow a serpentine over bands of the core.
set band [expr {round($band_height * $dbu)}]
set groups [dict create]
foreach inst $flops {
    lassign [flop_tree $inst] root inverted
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set rank [lsearch $functional_clocks $root]
    if {$rank < 0} {
        set rank [llength $functional_clocks]
    }
    set key [list [expr {$inverted ? 0 : 1}] $rank $root]
    dict lappend groups $key [list $row $along $inst]
}

set order {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $groups]]] {
    puts "SCAN: tree [lindex $key 2][expr {[lindex $key 0] ? "" : " (falling edge)"}]: [llength [dict get $groups $key]] flops"
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]] {
        lappend order [lindex $entry 2]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # No chain may end on a synchronizer's first stage: the last flop that
    # is not one takes the end.
    for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $members $index]]} break
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $length - 1} {
        set last [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $last
    }
    lappend chains $members
}

set lockup_master         [$db findMaster DLLx1_ASAP7_75t_R]
set falling_lockup_master [$db findMaster DHLx1_ASAP7_75t_R]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    set previous ""

    foreach inst $members {
        # A lockup latch, open while the launching clock is idle, holds the
        # bit for half a cycle where the chain passes to another clock tree.
        lassign [expr {$previous eq "" ? {none 0} : [flop_tree $previous]}] from_root from_inverted
        if {$previous ne "" && $from_root ne [lindex [flop_tree $inst] 0]} {
            set name "scan_lockup_${chain}_$lockups"
            set master [expr {$from_inverted ? $falling_lockup_master : $lockup_master}]
            set latch [odb::dbInst_create $block $master $name]
            [$latch findITerm D]   connect $source
            [$latch findITerm CLK] connect [pin_net $previous CLK]
            set source [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $source
            lassign [centre $previous] x y
            place_at $latch $x $y
            incr lockups
        }
        [$inst findITerm SI] connect $source
        set source [output_net $inst QN]
        set previous $inst
    }

    # The scan output was tied low in the RTL: its tie goes, and the port
    # moves onto the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match "TIE*" [master_of $driver]]} {
                set still 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set still 1
                    }
                }
                if {!$still} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        $scan_out disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $source

    puts "SCAN: chain $chain: [llength $members] flops"
}

puts "SCAN: $flop_count flops in $chain_count chains, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Leaves of 24 enables follow the chains, so each leaf stays local. The
# buffers are kept through the placer's buffer removal.
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master  [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]

set enables {}
foreach members $chains {
    foreach inst $members {
        lappend enables [$inst findITerm SE]
    }
}

proc drive_group {master name loads} {
    variable block
    set buffer [odb::dbInst_create $block $master $name]
    # A net may not share its buffer's name, or the written netlist declares
    # one name twice.
    set net [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    place_at $buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    return [$buffer findITerm A]
}

set leaf_inputs {}
for {set index 0} {$index < [llength $enables]} {incr index $leaf_loads} {
    set loads [lrange $enables $index [expr {$index + $leaf_loads - 1}]]
    lappend leaf_inputs [drive_group $leaf_master "scan_en_leaf_[llength $leaf_inputs]" $loads]
}

# Trunk levels until the port drives at most eight buffers
set inputs $leaf_inputs
set level 0
while {$level == 0 || [llength $inputs] > 8} {
    set next {}
    for {set index 0} {$index < [llength $inputs]} {incr index $trunk_loads} {
        set loads [lrange $inputs $index [expr {$index + $trunk_loads - 1}]]
        lappend next [drive_group $trunk_master "scan_en_trunk_${level}_[llength $next]" $loads]
    }
    set inputs $next
    incr level
}
foreach input $inputs {
    $input connect $scan_enable
}

foreach inst [$block getInsts] {
    if {[string match "scan_en_*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_connect

puts "SCAN: scan_en drives [llength $leaf_inputs] leaf buffers through $level trunk levels, [llength $inputs] buffers at the root"

}
