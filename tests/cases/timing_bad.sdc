# ============================================================================
# timing_bad.sdc -- one clock for the small bad layout
# ============================================================================

create_clock -name mclk -period 1111 [get_ports clk]
set_input_delay  0 -clock mclk [get_ports data_in]
set_output_delay 0 -clock mclk [get_ports data_out]
