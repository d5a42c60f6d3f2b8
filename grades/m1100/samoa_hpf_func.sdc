# ============================================================================
# samoa_hpf_func.sdc -- functional mode constraints of speed grade M1100
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty files.

# Release 1.0's functional constraints with mclk at 1.1 GHz. Every figure that
# follows from a clock period is derived from the table below: the setup
# uncertainty (3% of the period, to 0.1 ps), the reset bounds (one period of
# the reset's domain) and the crossing bounds (one period of the faster clock
# of the pair). The port budgets stay in ps, as the statement of work gives
# them.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Periods in ps. mclk runs the near tier's DDR5-8800 controller at 1:4.
set hpf_period(mclk) 909
set hpf_period(hclk) 1000
set hpf_period(fclk) 2500
set hpf_period(pclk) 10000

# One period of the faster clock of a pair
proc hpf_faster_period {clock_a clock_b} {
    global hpf_period
    return [expr {min($hpf_period($clock_a), $hpf_period($clock_b))}]
}

foreach clock {mclk hclk fclk pclk} {
    create_clock -name $clock -period $hpf_period($clock) [get_ports $clock]
    set_clock_uncertainty -setup [format %.1f [expr {0.03 * $hpf_period($clock)}]] [get_clocks $clock]
}
set_clock_uncertainty -hold 10 [get_clocks {mclk hclk fclk pclk}]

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

# The macro views are typical only, so their arcs carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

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
set_max_delay $hpf_period(mclk) -ignore_clock_latency -from [get_ports mrst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports mrst_n]

# The hclk reset is bounded by one hclk period, as for mrst_n.
set_max_delay $hpf_period(hclk) -ignore_clock_latency -from [get_ports hrst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports hrst_n]

# The fclk reset is bounded by one fclk period, as for mrst_n.
set_max_delay $hpf_period(fclk) -ignore_clock_latency -from [get_ports frst_n]
# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from [get_ports frst_n]

# The APB reset is bounded by one pclk period, as for mrst_n.
set_max_delay $hpf_period(pclk) -ignore_clock_latency -from [get_ports presetn]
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
set_max_delay [hpf_faster_period hclk mclk] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mclk]
# hclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mclk]

# mclk to hclk: host event FIFO read pointer (Gray), link join handshake.
set_max_delay [hpf_faster_period mclk hclk] -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks hclk]
# mclk to hclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks hclk]

# mclk to fclk: command FIFO words and write pointer (Gray), far-tier join handshake.
set_max_delay [hpf_faster_period mclk fclk] -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
# mclk to fclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]

# fclk to mclk: staging ring write pointer (Gray), command FIFO read pointer, far-tier join handshake.
set_max_delay [hpf_faster_period fclk mclk] -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
# fclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]

# pclk to mclk: configuration words and statistics addresses held under their handshakes.
set_max_delay [hpf_faster_period pclk mclk] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk]
# pclk to mclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]

# mclk to pclk: statistics words held under their acknowledge, status bits.
set_max_delay [hpf_faster_period mclk pclk] -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk]
# mclk to pclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]

# fclk to pclk: far-tier status bits.
set_max_delay [hpf_faster_period fclk pclk] -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
# fclk to pclk: asynchronous, so no hold check.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
