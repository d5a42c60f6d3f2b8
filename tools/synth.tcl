# ============================================================================
# synth.tcl -- gatesyn synthesis of samoa_hpf
# ============================================================================

# Arguments: design JSON, output folder, threads, platform folder.
lassign $argv design_json out_dir threads platform

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

set handle [open $design_json]
set design [read $handle]
close $handle

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        error "design JSON has no list '$key'"
    }
    return [regexp -all -inline {[^\s",]+} $body]
}

set top          samoa_hpf
set rtl_files    [json_list $design files]
set include_dirs [json_list $design inc]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. RVT first, since the first file sets the units. SLVT is
# limited to the simple gates, buffers and inverters, which keeps it well
# under the 35% cap of the statement of work.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# Macros last: their views are in ns and pF. A layout with other macros
# names them in MACRO_NAMES.
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_NAMES)] && $::env(MACRO_NAMES) ne ""} {
    set macros $::env(MACRO_NAMES)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, lockup latches and
# the larger clock gates are placed by the scan and clock steps, not here.
# The fractional cells crowd the pins, as in the platform's own list.
set_dont_use {
    DFFHQx4_* DFFLQx4_*
    SDFH* SDFL* DHLx* DLLx*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $threads

# Registers stay as written, also constant and equal ones, so that the
# sign-off comparison against the RTL can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

set include_args {}
foreach dir $include_dirs {
    lappend include_args -include $dir
}

# Trial sizes only: the design's own default is what the flow signs off
set parameter_args {}
if {[info exists ::env(SYNTH_SLOTS)] && $::env(SYNTH_SLOTS) ne ""} {
    lappend parameter_args -parameter SLOTS=$::env(SYNTH_SLOTS)
}

read_rtl -top $top {*}$include_args {*}$parameter_args {*}$rtl_files

# The functional constraints of the build: release 1.0's, or a speed grade's
# copy in the build folder
if {![info exists ::env(SYNTH_SDC)] || $::env(SYNTH_SDC) eq ""} {
    error "SYNTH_SDC is not set"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [string match "ICG*" [get_name $lib_cell]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Each unit has its own clock mux, which would otherwise be merged with the
# others of its clock, since they read the same pins.
set muxes [get_cells -hierarchical {u_*clk_mux*}]
if {[llength $muxes] == 0} {
    error "no clock mux instance found"
}
set_dont_touch $muxes
puts "clock muxes kept: [llength $muxes]"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_self_check             > $out_dir/self_check.rpt

write_hints   $out_dir/hints
write_netlist $out_dir/$top.v
