..
   ============================================================================
   runs.rst -- table of layout runs of samoa_hpf
   ============================================================================

##################
Samoa-HPF runs
##################

Every layout run that decided something is listed below, with the furthest
stage that it reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the 3% setup uncertainty, from the placement flow's own timing,
which leaves ``scan_en`` and ``test_mode`` free. Overflow is global placement's
final overflow. Area is the placer's design area (cells, taps and macros) and
its share of the core. Cells are placed standard cells without taps. A dash
marks a figure that the stage does not produce.

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
r01      16    placed    +8.2           +241.5       +437.0 0     --     0.0997          --      17,691 (54%)
r02-12   12    placed    +29.6          +298.4       +523.3 0     --     not recorded    --      17,451 (53%)
r02-08   8     placed    -32.7          +261.0       +528.7 --    --     not recorded    --      16,883 (51%)
r03      14    placed    +79.0          +276.3       +491.5 0     --     0.0984          --      17,743 (54%)
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

The records of these runs are in ``sizing.rst``.
