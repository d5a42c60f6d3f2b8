# ============================================================================
# samoa_hpf_func.sdc -- functional mode constraints
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name mclk -period 1111  [get_ports mclk]
create_clock -name hclk -period 1000  [get_ports hclk]
create_clock -name fclk -period 2500  [get_ports fclk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33.3 [get_clocks mclk]
set_clock_uncertainty -setup 30   [get_clocks hclk]
set_clock_uncertainty -setup 75   [get_clocks fclk]
set_clock_uncertainty -setup 300  [get_clocks pclk]
set_clock_uncertainty -hold  10   [get_clocks {mclk hclk fclk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass the functional clocks and the clock
# gates' test enables are low.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low by the tester outside shift.
set_case_analysis 0 [get_ports scan_clk]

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
# mclk: near tier and cache controller, west edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival mclk]

set mclk_inputs  [get_ports {miss_valid miss_addr[*] nt_wr_ready nt_gnt_valid nt_gnt_ok}]
set mclk_outputs [get_ports {miss_ready nt_wr_valid nt_wr_addr[*] nt_wr_data[*] nt_done_valid nt_done_page[*] nt_done_abort nt_req_valid nt_req_page[*]}]
set verdicts     [get_ports {vd_valid[*] vd_id[*] vd_hit[*] vd_buffered[*]}]

set_input_delay  {*}$outside -max 400 $mclk_inputs
set_input_delay  {*}$outside -min 0   $mclk_inputs
set_output_delay {*}$outside -max 450 $mclk_outputs
set_output_delay {*}$outside -min 0   $mclk_outputs
set_output_delay {*}$outside -max 450 $verdicts
set_output_delay {*}$outside -min 0   $verdicts

# ----------------------------------------------------------------------------
# hclk: host events, north edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival hclk]

set host_inputs [get_ports {host_ev_valid host_ev_type host_ev_id[*] host_ev_addr[*]}]

set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0   $host_inputs

# ----------------------------------------------------------------------------
# fclk: far tier, east edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fclk]

set far_inputs  [get_ports {far_credit far_rsp_valid far_rsp_tag[*] far_rsp_data[*]}]
set far_outputs [get_ports {far_req_valid far_req_addr[*] far_req_tag[*]}]

set_input_delay  {*}$outside -max 1250 $far_inputs
set_input_delay  {*}$outside -min 0    $far_inputs
set_output_delay {*}$outside -max 1100 $far_outputs
set_output_delay {*}$outside -min 0    $far_outputs

# The staging macros write on the falling edge of fclk, so the fclk flops
# have half a period to their write pins and need no exception.

# ----------------------------------------------------------------------------
# pclk: APB, north edge
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]

set_input_delay  {*}$outside -max 5000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds the scan inputs low outside shift, so the first flop of
# each chain sees a constant in this mode. A hold cut here would also hide the
# shift-mode hold paths from the flow's repair, which reads this file first.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs are bounded as the scan inputs are.
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check on an idle scan output.
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The raw resets reach only the asynchronous clears of their reset
# synchronizers, so they are bounded rather than timed to a clock. The bound is
# one period of the domain's clock, which keeps assertion within a cycle of
# every synchronizer in the domain. Release is retimed by the synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports mrst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports mrst_n]

# The hclk reset is bounded by one hclk period, as for mrst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hrst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports hrst_n]

# The fclk reset is bounded by one fclk period, as for mrst_n.
set_max_delay 2500 -ignore_clock_latency -from [get_ports frst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports frst_n]

# The APB reset is bounded by one pclk period, as for mrst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer, a Gray-coded FIFO pointer or
# a handshake whose data is held until its request is seen. Each pair is
# bounded by one period of the faster clock, so the bits of a Gray pointer
# arrive within one cycle of each other and held data settles before its
# request is synchronized. Hold does not apply across asynchronous clocks.
# The scan chains pass from tree to tree in the order hclk, mclk, fclk, pclk,
# so their lockup latches add paths only to pairs listed here.

# hclk to mclk: host event FIFO words and write pointer (Gray), link join handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
# hclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]

# mclk to hclk: host event FIFO read pointer (Gray), link join handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
# mclk to hclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]

# mclk to fclk: command FIFO words and write pointer (Gray), far-tier join handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
# mclk to fclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]

# fclk to mclk: staging ring write pointer (Gray), command FIFO read pointer, far-tier join handshake.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
# fclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]

# pclk to mclk: configuration words and statistics addresses held under their handshakes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk]
# pclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]

# mclk to pclk: statistics words held under their acknowledge, status bits.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk]
# mclk to pclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]

# fclk to pclk: far-tier status bits.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
# fclk to pclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
