# ============================================================================
# samoa_hpf_flow.sdc -- scan additions for placement and repair
# ============================================================================

# Read after samoa_hpf_func.sdc. The layout is built in one mode that holds
# both, so that hold repair also sees the shift paths.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]
unset_case_analysis [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# scan_clk and the functional clocks meet only behind the clock muxes, which
# pass one or the other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {mclk hclk fclk pclk}]

# ----------------------------------------------------------------------------
# scan_clk: tester
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

# test_mode is static: the tester sets it long before the first shift edge.
set_input_delay  {*}$outside -max 0    [get_ports test_mode]
set_input_delay  {*}$outside -min 0    [get_ports test_mode]
set_input_delay  {*}$outside -max 5000 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_input_delay  {*}$outside -max 5000 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    -add_delay [get_ports {scan_out[*]}]
