# ============================================================================
# handoff.tcl -- timing view, abstract and parasitics of one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set final    $::env(FINAL_DIR)
set handoff  $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------

# Each group is pinned to the file name that sign-off reads. The kit also
# ships a later SIMPLE set at FF, which a bare pattern would read a second
# time, since the FF SIMPLE RVT file of the first date is a link to it.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_dates {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            error "no single $group $vt library at $corner"
        }
        read_liberty [lindex $found 0]
    }
}
# Macro masters: release 1.0's, or the layout's own list from make
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $final/samoa_hpf.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so sign-off gives every corner the
# same extraction. It is made once, in the first session (SS), and each
# corner's copy is made from it, because the extractor's threads round a few
# values differently from run to run. The file is read back because the timer
# sees no wires from extract_parasitics alone, and the model must be timed on
# exactly the parasitics that are handed off.
set spef $handoff/samoa_hpf.spef
if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints and model
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $handoff/view_func.sdc
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]

write_timing_model $handoff/samoa_hpf_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, written once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/samoa_hpf.lef
}
