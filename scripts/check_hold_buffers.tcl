# ============================================================================
# check_hold_buffers.tcl -- hold buffer area and hold slack per corner
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set area_limit_pct 10.0
set mode [setting CHECK_MODE]

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------

# Hold buffers are the buffers and delay cells that the repair names hold*,
# as OpenROAD's hold repair does, and the hold ECO's eco_hold*. Buffers added
# after placement under any other name are listed by name prefix beside them,
# so that a change of the naming shows up as a large unexplained group rather
# than as a small area.
set placed_names [dict create]
set placed_def [need_file [setting CHECK_PLACED_DEF]]
set handle [open $placed_def]
set in_components 0
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set placed_names [string map {\\ ""} $name] 1
    }
}
close $handle
if {[dict size $placed_names] == 0} {
    puts "CHECK ERROR: no components in $placed_def"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set added [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [string match "CORE_SPACER*" $type] || [string match "CORE_WELLTAP*" $type] \
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]

    set name [$inst getName]
    set buffer [regexp {^(BUF|HB|CKBUF)} [$master getName]]
    if {$buffer && [regexp {^(eco_)?hold} $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {$buffer && ![dict exists $placed_names $name]} {
        if {![regexp {^([A-Za-z]+)} $name -> prefix]} {
            set prefix other
        }
        dict incr added $prefix
    }
}

if {$cell_area <= 0.0} {
    puts "CHECK ERROR: no standard cells in $check_database"
    exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

puts ""
puts "Hold buffers"
puts [format "  %-32s %12s" "Standard-cell area (um2)" [format %.1f $cell_area]]
puts [format "  %-32s %12d" "Hold buffers" $hold_count]
puts [format "  %-32s %12s" "Hold buffer area (um2)" [format %.1f $hold_area]]
puts [format "  %-32s %11.2f%%" "Share of standard-cell area" $hold_pct]
puts ""
puts "Buffers added after placement, by name prefix"
if {[dict size $added] == 0} {
    puts "  none"
}
foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $added] {
    puts [format "  %-32s %12d" $prefix $count]
}

# ----------------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------------

puts ""
puts "Hold slack, mode $mode"
puts [format "  %-8s %-8s %14s %14s %10s" Mode Corner "Worst (ps)" "TNS (ps)" "Failing"]
puts "  [string repeat - 58]"

set failing_total 0
foreach corner $check_corners {
    set scene [sta::find_corner $corner]
    set worst [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    set ends [captured [list report_checks -path_delay min -corner $corner -format end \
                            -group_path_count 100000 -slack_max 0]]
    set failing [regexp -all {\(VIOLATED\)} $ends]
    incr failing_total $failing
    puts [format "  %-8s %-8s %14.1f %14.1f %10d" $mode $corner $worst $total $failing]
}

puts ""
set misses 0
if {$hold_pct >= $area_limit_pct} {
    puts [format "MISS  hold buffer area %.2f%% is not under %.0f%%" $hold_pct $area_limit_pct]
    incr misses
}
if {$failing_total > 0} {
    puts "MISS  $failing_total hold endpoints with negative slack in mode $mode"
    incr misses
}
if {$check_spef eq "placement"} {
    puts "HOLD CHECK FAILED: parasitics are a placement estimate, not an extraction"
    exit 1
}
if {$misses > 0} {
    puts "HOLD CHECK FAILED: $misses misses"
    exit 1
}
puts "HOLD CHECK PASSED"
