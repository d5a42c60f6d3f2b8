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

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $final/samoa_hpf.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $handoff/view_func.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]

write_timing_model $handoff/samoa_hpf_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views, written once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_spef $handoff/samoa_hpf.spef
    write_abstract_lef -bloat_occupied_layers $handoff/samoa_hpf.lef
}
