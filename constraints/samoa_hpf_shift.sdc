# ============================================================================
# samoa_hpf_shift.sdc -- scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes pass scan_clk to all four trees and the clock
# gates are held open.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low by the tester during shift.
set_case_analysis 0 [get_ports {mclk hclk fclk pclk}]

# The tester holds every reset released through shift, and test_mode holds
# the synchronized resets released, so no reset takes part in this mode.
set_case_analysis 1 [get_ports {mrst_n hrst_n frst_n presetn}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro views are typical only, so their arcs carry 10%. A layout loads
# the views of its own macros alone, so a master without a view is passed
# over quietly, as an empty query would otherwise fail the flow's log check.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -cell_delay -early 0.90 $macro_cells
        set_timing_derate -cell_delay -late  1.10 $macro_cells
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: tester, all edges
# ----------------------------------------------------------------------------

# The tester drives and samples every port on scan_clk during shift, with
# half the shift period outside the block each way.
set outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*]}]
set held_inputs [get_ports {miss_valid miss_addr[*] nt_wr_ready nt_gnt_valid nt_gnt_ok host_ev_valid host_ev_type host_ev_id[*] host_ev_addr[*] far_credit far_rsp_valid far_rsp_tag[*] far_rsp_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]

set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_input_delay  {*}$outside -max 5000 $held_inputs
set_input_delay  {*}$outside -min 0    $held_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
