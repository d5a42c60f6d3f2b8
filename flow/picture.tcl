# ============================================================================
# picture.tcl -- small picture of the routed block
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Macro masters: release 1.0's, or the layout's own list from make
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DIR)/samoa_hpf.def

# Supply nets and fill cells hide the placement at this size.
save_image -width 400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE)
