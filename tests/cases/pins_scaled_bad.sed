# ============================================================================
# pins_scaled_bad.sed -- one fault per rule in derivative C's pin file
# ============================================================================

# Half a track off M5
/{scan_en}/ s/{97\.4040 /{97.4280 /

# Two host pins swapped along the north edge
/{hclk}/ s/{117\.3240 /{118.4280 /
/{hrst_n}/ s/{118\.4280 /{117.3240 /

# West of the north edge's eastern part
/{host_ev_type}/ s/{98\.2680 /{98.1240 /

# Off the south edge
/{test_mode}/ s/ 0\.0420}/ 0.1000}/

# Not placed
/{vd_hit\[0\]}/ d

# A data bus pin off its release 1.0 offset
/{far_rsp_data\[511\]}/ s/ 49\.8360}/ 49.8840}/

# One track from its neighbour
/{miss_addr\[3\]}/ s/ 195\.0360}/ 195.0840}/

# 1.89 um from the north-east corner
/{apb_paddr\[0\]}/ s/{149\.8680 /{150.0120 /

# On M6
/{scan_clk}/ s/-layer M5/-layer M6/

# Unreadable
/{scan_out\[0\]}/ s/-pin_size/-size/

# A header naming another die
s/^# scaled onto a 151\.902 x 197\.370 um die\.$/# scaled onto a 151.902 x 197.424 um die./
