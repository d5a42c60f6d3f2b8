..
   ============================================================================
   insertion_delay.rst -- r16 to r33, clock insertion delay from its cause
   ============================================================================

#########################################
r17 to r33: clock insertion delay
#########################################

1. Starting point
=================

The specification limits the insertion delay of every clock to 350 ps at SS,
root gates included. r15 met it on the functional clocks (mclk 342.7 ps) and
missed it on scan_clk in shift mode (409.5 ps). Every figure below is the
latest clock pin of the domain at SS without derates, on the project's own
extraction of the routed layout, from ``make trace-clock-tree`` and ``make
check-clock-tree``. Places are cell centres, and a macro row gives the centre
of the macro, not of its pin. Wire is the delay from the driving pin to the
stage's input, and cell is the stage's own delay.

The latest mclk pin of r15 is traced below.

==========================================  ==============  ========  ========  ========  =============
Stage                                       Cell                Wire      Cell   Arrival     Place (um)
==========================================  ==============  ========  ========  ========  =============
mclk                                        port                                     0.0     0.0, 112.6
clkbuf_0_mclk                               BUFx12_SL            2.9      23.8      26.7     3.1, 112.7
clkbuf_leaf_0_mclk                          BUFx12_SL            0.1      22.1      49.0     3.5, 113.0
_046564_                                    OA222x2_SL           0.1      29.2      78.3     3.5, 113.3
clkbuf_0__012570_                           BUFx12_SL            0.1      25.5     103.9     3.2, 112.5
clkbuf_leaf_0__012570_                      BUFx12_SL            3.9      36.9     144.6    56.4, 107.9
clkbuf_leaf_2__012570_                      BUFx12_SL            6.7      32.9     184.2    52.1, 105.4
u_successor.u_root_gate                     ICGx1_R              0.2      31.1     215.5    51.7, 104.4
clkbuf_0__011109_                           BUFx12_SL            0.5      37.7     253.8     52.4, 96.0
u_successor.gen_bank[0].u_ram.u_clock_gate  ICGx1_R             16.5      36.8     307.0    10.3, 128.1
clkbuf_0__011110_                           BUFx12_SL            0.1      33.1     340.3    10.5, 128.4
u_successor.gen_bank[0].u_ram.u_macro       fakeram_256x64       2.5               342.7    21.5, 107.4
==========================================  ==============  ========  ========  ========  =============

In shift mode scan_clk enters at the south edge and reaches the mclk mux
after three buffers, then follows the same tree.

==========================================  ==============  ========  ========  ========  =============
Stage                                       Cell                Wire      Cell   Arrival     Place (um)
==========================================  ==============  ========  ========  ========  =============
scan_clk                                    port                                     0.0     125.0, 0.0
clkbuf_0_scan_clk                           BUFx12_SL            4.9      26.9      31.8     125.0, 8.0
clkbuf_1_0__f_scan_clk                      BUFx12_SL            8.2      33.4      73.3   125.5, 113.0
clkbuf_leaf_0_scan_clk                      BUFx12_SL           11.6      30.5     115.5     3.6, 112.2
_046564_                                    OA222x2_SL           0.1      30.3     145.9     3.5, 113.3
clkbuf_0__012570_                           BUFx12_SL            0.1      25.5     171.5     3.2, 112.5
clkbuf_leaf_0__012570_                      BUFx12_SL            3.9      36.8     212.2    56.4, 107.9
clkbuf_leaf_2__012570_                      BUFx12_SL            6.7      32.9     251.8    52.1, 105.4
u_successor.u_root_gate                     ICGx1_R              0.2      30.7     282.7    51.7, 104.4
clkbuf_0__011109_                           BUFx12_SL            0.5      37.7     320.9     52.4, 96.0
u_successor.gen_bank[0].u_ram.u_clock_gate  ICGx1_R             16.5      36.4     373.8    10.3, 128.1
clkbuf_0__011110_                           BUFx12_SL            0.1      33.1     407.0    10.5, 128.4
u_successor.gen_bank[0].u_ram.u_macro       fakeram_256x64       2.5               409.5    21.5, 107.4
==========================================  ==============  ========  ========  ========  =============

Four causes stand out. Each functional clock port drives only its mux, on
two pins a micron away, and the tree builder still puts two buffer levels
there (49 ps). The root gates are ICGx1 and stand where placement left them,
beside their enable logic. The successor root gate lies 42 um from the
macro gates it feeds, and others up to 170 um from their registers, so the
trunk runs out to the gate and back. Each macro gate is an ICGx1 followed
by a buffer that drives the single macro clock pin (70 ps for the two). The
trees are built of BUFx12 alone. For scan_clk the way from its pin to the
mclk mux adds 115.5 ps, against 49.0 ps from the mclk pin.

2. r16: the scan_clk pin at the western end of the south edge
==============================================================

r16 moved the scan_clk pin to 8 um from the south-west corner, to shorten
its way to the mclk mux, and scan_clk rose to 429.1 ps. Its trace shows the
cause.

========================================  ===============  ========  ========  ========  =============
Stage                                     Cell                 Wire      Cell   Arrival     Place (um)
========================================  ===============  ========  ========  ========  =============
scan_clk                                  port                                      0.0       8.0, 0.0
clkbuf_0_scan_clk                         BUFx12_SL            19.8      33.4      53.1     27.3, 58.2
clkbuf_1_0__f_scan_clk                    BUFx12_SL            10.2      36.0      99.4    93.3, 112.5
clkbuf_leaf_0_scan_clk                    BUFx12_SL             8.1      28.8     136.3     4.0, 112.7
_046564_                                  OA222x2_SL            0.1      32.0     168.4     3.5, 113.3
clkbuf_0__012570_                         BUFx12_SL             0.5      26.8     195.8     6.5, 107.1
clkbuf_leaf_0__012570_                    BUFx12_SL             7.8      36.7     240.2     73.3, 84.9
u_hotness.u_root_gate                     ICGx1_R              16.2      35.5     291.9    54.3, 171.3
clkbuf_0__011108_                         BUFx12_SL             0.1      28.9     321.0    54.9, 171.6
clkbuf_leaf_0__011108_                    BUFx12_SL             1.8      30.6     353.4    54.4, 195.3
u_hotness.gen_bank[0].u_ram.u_clock_gate  ICGx1_R               9.0      31.4     393.8    10.4, 213.4
clkbuf_0__011142_                         BUFx12_SL             0.1      32.9     426.8    11.2, 212.6
u_hotness.gen_bank[0].u_ram.u_macro       fakeram_256x128       2.3               429.1    21.5, 171.6
========================================  ===============  ========  ========  ========  =============

The tree builder places the first split of the scan_clk tree near the
middle of the four muxes (93.3, 112.5), wherever the pin is. The pin at the
corner lengthened only the leg to that split (99.4 ps at the split, against
73.3 ps in r15), and the branch then runs back west to the mclk mux as
before. The mclk tree of r16 ended on a hotness macro through one more
buffer level, at 341.9 ps. A pin move alone therefore cannot shorten the
scan_clk branch while the builder splits at the middle of the muxes.

3. Attempts
===========

Each attempt was judged after the clock tree, from the placement estimate
of the same check (``CHECK_SPEF=placement``), and those that improved were
routed through the hold ECO and extracted. The estimate reads 10 to 45 ps
above the extracted figures, so only changes between runs are compared at
that stage. The attempts are listed below, each built on the run named.

=====  ================================================================  =======
Run    Change and cause                                                  Kept
=====  ================================================================  =======
r17    r15, macro gates sized to ICGx4 (SLVT) so that each drives        yes
       its macro pin alone, and the builder's buffers between each
       functional clock port and its mux removed after the tree
r18    r17, the 15 root gates sized to ICGx4 (SLVT) and moved to         yes
       the middle of their sinks, clear of the macros
r19    r18, every clock mux moved to the middle of the sinks that        no
       it drives, so that scan_clk reaches all four near the
       middle of the die
r20    r19 and the router's repair of long clock nets after the          no
       tree
r21    r19 with the port buffers kept and a tree buffer at least         no
       every 60 um
r22    r18, the buffer that the builder leaves between each macro        yes
       gate and its macro removed
r23    r22, tree buffers BUFx12, BUFx16f and BUFx24 (SLVT) picked        yes
       by load, in place of BUFx12 alone (four threads)
r24    r23 through ``make gds`` at eight threads                         no
r25    r24, scan_clk pin on the west edge beside mclk, with a            no
       buffer at the pin for the three far muxes
r26    r25, all four muxes beside the mclk mux                           no
r27    r25, all four muxes at the middle of the mclk mux's sinks         no
r28    r25 with the far buffer kept (dont_touch)                         no
r29    r28 with one kept buffer to the fclk mux and one to the           no
       hclk and pclk muxes, and one buffer kept on each clock port
r30    r24 with one buffer kept on each clock port: the closing          yes
       layout
r31    r30, scan_clk pin on the south edge at x = 44 to 52 um, with      no
       kept buffers east and north as in r29
r32    r30 and a tree buffer at most every 100 um                        no
r33    r30, and each unit takes its clocks through a clock mux of its    yes
       own, placed where the unit's tree begins (RTL change)
=====  ================================================================  =======

The figures of each attempt are listed below. Estimate columns are after the
tree, extracted columns after routing and the ECO. Setup is the mclk slack
at SS after the repair that follows global routing, or after the tree's
repair where the run stopped there (marked t).

=====  =========  =========  ==========  ==========  =========  =========  ========
Run    mclk       scan_clk   mclk        scan_clk    scan_clk   mclk       Hold
       est. (ps)  est. (ps)  extracted   extracted   skew (ps)  setup      buffers
                             (ps)        (ps)                   (ps)       at tree
=====  =========  =========  ==========  ==========  =========  =========  ========
r15    357.1      453.4      342.7       409.5       54.5       +70.8      4.40%
r17    318.8      460.2      --          --          --         +70.8 t    3.86%
r18    294.8      436.8      278.8       403.6       62.2       +107.0     4.02%
r19    326.3      381.7      --          --          --         +70.8 t    4.38%
r20    720.7      735.4      --          --          --         +36.4 t    6.91%
r21    440.1      436.4      --          --          --         +124.4 t   4.47%
r22    293.1      435.1      275.2       399.5       60.2       +106.8     3.69%
r23    291.5      415.0      267.7       373.9       56.5       +73.5      3.97%
r24    291.5      415.0      267.7       373.9       56.5       +73.5      3.97%
r25    295.4      410.5      --          --          --         +56.2 t    3.92%
r26    295.5      343.9      --          --          --         +56.7 t    4.54%
r27    362.5      366.5      --          --          --         +34.1 t    4.58%
r28    295.4      391.8      272.5       368.6       70.6       +103.1     3.88%
r29    322.7      385.5      299.2       361.8       69.6       +46.3      3.97%
r30    --         --         294.0       375.4       57.0       +73.0      4.06%
r31    326.0      418.0      301.7       386.8       63.8       +131.8     4.16%
r32    323.9      436.5      --          --          --         +84.9 t    4.34%
r33    --         --         306.0       336.7       73.5       +114.8     5.29%
=====  =========  =========  ==========  ==========  =========  =========  ========

r17 took 38 ps off mclk, all of it from the port buffers. The ICGx4 macro
gates still got a buffer from the builder, and scan_clk did not move
because the port buffers are not on its path. In r17 the latest mclk pin
was a near-tier writer register whose root gate stood at (38, 37) while the
register sat at (128, 127). Moving the root gates (r18) removed such
detours and gave mclk another 24 ps and the mclk setup slack 36 ps.

Moving the muxes inward (r19) shortened the scan_clk branch, but the
functional port nets became 100 um wires. With the port buffers removed the
mclk pin drove its mux over 108 um (49 ps of wire and a 103 ps edge), and
with them kept (r21) the builder put four buffer levels on that one net and
ran the mclk tree back west from the middle, 440 ps in the estimate. The
router's repair of long clock nets (r20) rebuilt the trees with small
buffers, 720 ps. All three were dropped.

r22 removed the buffer behind each macro gate (4 ps on mclk), and r23 let the
builder size its buffers, which took 8 ps off mclk and 26 ps off scan_clk,
mostly on the long branches of the scan_clk tree. r23 cost 33 ps of mclk
setup slack against r22 at global routing and stayed above r15.

r24, the same commit through ``make gds``, gave the same clock figures but
failed sign-off's electrical check on the clock ports:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: fclk, hclk, mclk, pclk

The mux is logic, so each clock port keeps the builder's first buffer from
r29 on, and only the levels behind it are removed. That costs mclk 26 ps.

r25 to r29 tried the scan_clk pin beside the mclk pin. The builder treats a
plain buffer as part of the tree, so the far buffer of r25 changed nothing
(410.5 ps). With all four muxes beside the mclk mux (r26) scan_clk fell to
343.9 ps in the estimate, but fclk, whose pin is on the east edge, rose to
372.5 ps and hclk to 349.9 ps. At the middle of the die (r27) every tree
grew. Kept buffers (r28, r29) gave the builder the intended split, but it
then padded the mclk branch with three or four buffers (94 ps) to match the
branches to the far muxes, which need 112 ps (fclk) to 175 ps (hclk) to
cross the die from the west edge. The best of them, r29, reached 361.8 ps
and lost 27 ps of mclk setup slack at global routing. None was kept, and
the scan_clk pin stays on the south edge, as the plan places it.

r31 kept the pin on the south edge but moved it west, to x = 44 to 52 um, a
third of the way from the mclk mux to the fclk mux, with the kept buffers of
r29. The builder ran the branch to the mclk mux straight, but put four
buffer levels on its 168 um, one every 42 um, where r30 covers 234 um with
three. The branch took 115.6 ps against r30's 111.3 ps, and scan_clk rose to
386.8 ps. Allowing at most 100 um between buffers (r32) did not give longer
spans either: scan_clk rose to 436.5 ps in the estimate. No pin position on
the south edge that was tried brought the branch to the mclk mux below
r30's 111 ps.

4. r30, the first closing layout
================================

The latest mclk pin of r30 is traced below.

======================================  ==========  ========  ========  ========  =============
Stage                                   Cell            Wire      Cell   Arrival     Place (um)
======================================  ==========  ========  ========  ========  =============
mclk                                    port                                 0.0     0.0, 112.6
clkbuf_0_mclk                           BUFx24_SL        5.1      24.9      30.0     3.1, 112.7
_046564_                                OA222x2_SL       0.0      32.6      62.6     4.2, 112.7
clkbuf_0__012570_                       BUFx24_SL        0.3      26.9      89.8     3.2, 112.5
clkbuf_leaf_0__012570_                  BUFx16f_SL       9.3      30.0     129.2    93.4, 102.7
clkbuf_leaf_1__012570_                  BUFx16f_SL      12.0      29.5     170.7     46.7, 67.6
u_near_writer.u_root_gate               ICGx4_SL         2.1      20.6     193.4     46.6, 46.8
clkbuf_0__011122_                       BUFx24_SL        0.2      24.4     218.0     47.5, 46.6
clkbuf_2_0__f__011122_                  BUFx16f_SL       3.0      25.5     246.6     31.3, 26.1
clkbuf_leaf_0__011122_                  BUFx12_SL        6.6      37.5     290.7       6.2, 8.5
u_near_writer.nt_wr_data[36]$_DFFE_PP_  SDFHx1_R         3.3               294.0       3.6, 5.8
======================================  ==========  ========  ========  ========  =============

In shift mode the latest scan_clk pin is the same register.

======================================  ==========  ========  ========  ========  =============
Stage                                   Cell            Wire      Cell   Arrival     Place (um)
======================================  ==========  ========  ========  ========  =============
scan_clk                                port                                 0.0     125.0, 0.0
clkbuf_0_scan_clk                       BUFx24_SL        5.7      26.7      32.4     125.0, 2.3
clkbuf_1_0__f_scan_clk                  BUFx16f_SL      13.4      29.8      75.6    98.0, 107.6
clkbuf_leaf_0_scan_clk                  BUFx16f_SL      10.8      24.8     111.3     3.6, 113.3
_046564_                                OA222x2_SL       0.1      32.8     144.1     4.2, 112.7
clkbuf_0__012570_                       BUFx24_SL        0.3      26.8     171.3     3.2, 112.5
clkbuf_leaf_0__012570_                  BUFx16f_SL       9.3      30.0     210.6    93.4, 102.7
clkbuf_leaf_1__012570_                  BUFx16f_SL      12.0      29.5     252.1     46.7, 67.6
u_near_writer.u_root_gate               ICGx4_SL         2.1      20.6     274.8     46.6, 46.8
clkbuf_0__011122_                       BUFx24_SL        0.2      24.4     299.4     47.5, 46.6
clkbuf_2_0__f__011122_                  BUFx16f_SL       3.0      25.5     328.0     31.3, 26.1
clkbuf_leaf_0__011122_                  BUFx12_SL        6.6      37.5     372.1       6.2, 8.5
u_near_writer.nt_wr_data[36]$_DFFE_PP_  SDFHx1_R         3.3               375.4       3.6, 5.8
======================================  ==========  ========  ========  ========  =============

scan_clk missed the limit by 25.4 ps. Its insertion was the mclk tree from
the mux on (231.3 ps) plus the way from its pin to the mclk mux (111.3 ps)
and the mux (32.8 ps). With one mux a clock at the clock pins, every tree
starts at the west, east or north edge, and scan_clk has to reach the mclk
mux on the west edge first and then come back into the die with the mclk
tree. Every placement of pin and muxes that was tried (r16, r19, r25 to r29,
r31) moved the delay onto the far branches or the functional trees. r30 went
through a first release run (run record "r30: first release run").

5. r33: a clock mux where each tree begins
==========================================

r33 gives each unit its own clock mux for each of its clocks (13, besides the
four of the clock and reset unit that serve the synchronizers and the
crossings), an RTL change after the freeze whose reason is this miss.
Synthesis keeps the muxes apart, and the clock tree step places each at the
middle of the sinks that it drives. The mclk and scan_clk trees then both run
from their pins to the unit muxes, and each unit's tree starts inside the
die. The latest mclk pin of r33 is traced below.

==========================================  ==========  ========  ========  ========  =============
Stage                                       Cell            Wire      Cell   Arrival     Place (um)
==========================================  ==========  ========  ========  ========  =============
mclk                                        port                                 0.0     0.0, 112.5
clkbuf_0_mclk                               BUFx24_SL        5.2      26.6      31.8     3.1, 112.2
clkbuf_1_0__f_mclk                          BUFx16f_SL       8.3      26.9      66.9    93.6, 112.7
clkbuf_leaf_2_mclk                          BUFx12_SL        5.6      28.8     101.4     93.1, 55.5
_046788_                                    OA222x2_SL       1.5      43.5     146.4    110.2, 40.4
clkbuf_0_u_mclk_mux_staging_clk_out         BUFx12_SL        4.7      30.7     181.8     74.7, 39.0
clkbuf_2_0_0_u_mclk_mux_staging_clk_out     BUFx12_SL        0.2      22.9     204.8     74.4, 38.5
clkbuf_3_0_0_u_mclk_mux_staging_clk_out     BUFx12_SL        0.1      22.3     227.2     74.7, 38.2
clkbuf_4_0_0_u_mclk_mux_staging_clk_out     BUFx12_SL        0.2      22.5     249.8     74.9, 39.3
clkbuf_5_0__f_u_mclk_mux_staging_clk_out    BUFx12_SL        0.3      23.9     274.0     79.0, 38.7
clkbuf_leaf_0_u_mclk_mux_staging_clk_out    BUFx12_SL        2.1      29.0     305.2    109.8, 39.3
u_staging.write_gray_aligned[7]$_SDFF_PP0_  SDFHx1_R         0.9               306.0    113.1, 43.1
==========================================  ==========  ========  ========  ========  =============

The latest scan_clk pin in shift mode is traced below.

=======================================  ==========  ========  ========  ========  =============
Stage                                    Cell            Wire      Cell   Arrival     Place (um)
=======================================  ==========  ========  ========  ========  =============
scan_clk                                 port                                 0.0     113.1, 0.0
clkbuf_0_scan_clk                        BUFx24_SL       10.4      28.4      38.8    109.0, 13.6
clkbuf_1_0_0_scan_clk                    BUFx16f_SL       8.4      25.6      72.9     98.4, 95.7
clkbuf_2_0__f_scan_clk                   BUFx16f_SL       3.8      23.5     100.1    101.1, 53.6
clkbuf_3_2__f_scan_clk                   BUFx16f_SL       5.0      21.4     126.6     74.7, 77.9
clkbuf_leaf_3_scan_clk                   BUFx16f_SL       1.1      17.8     145.5     76.4, 64.9
_046782_                                 OA222x2_SL       0.1      42.0     187.6     76.6, 64.7
u_near_writer.u_root_gate                ICGx4_SL         5.0      26.6     219.2     51.9, 50.4
clkbuf_0__011122_                        BUFx24_SL        0.7      26.5     246.4     58.6, 47.9
clkbuf_2_0__f__011122_                   BUFx16f_SL       9.6      29.3     285.2      25.6, 9.9
clkbuf_leaf_7__011122_                   BUFx12_SL        3.5      40.7     329.4     46.8, 17.7
u_near_writer.nt_wr_data[439]$_DFFE_PP_  SDFHx1_R         7.3               336.7     32.1, 40.9
=======================================  ==========  ========  ========  ========  =============

scan_clk now meets the limit with 13.3 ps to spare (336.7 ps), 1.7 ps above
the aim of 335 ps, and mclk rose by 12 ps to 306.0 ps, under its aim of
320 ps. The trees balance the units against each other, so skew rose to
67.3 ps on mclk and 73.5 ps on scan_clk, under 80 ps, and the hold buffers
to 5.29% after the tree. The functional logic is unchanged, and the placed
netlist is proved equal to the RTL.

6. Reproducing the trials
=========================

The change of each trial is kept as a patch under ``runs/trials/``, named by
run, whose first lines name the commit it applies to (808061b for r17 to
r23, 1f4821a for r25 to r29, c0b9ea2 for r31 and r32). r24 is commit
df1ea1a, r30 commit 372e58d and r33 commit 794364f.
Runs judged after the tree alone were made with ``make cts`` and the routed
ones with ``make gds``, with ``THREADS=4`` for r17 to r23 and r25 to r29,
and eight threads for the others.

7. Not checked
==============

r17, r19 to r21, r25 to r27 and r32 were judged from the estimate after the
tree alone and were not routed. r18, r22, r23, r28 and r29 ran at four threads,
and sign-off was run on r24 (slack and electrical only), r30 and r33.
