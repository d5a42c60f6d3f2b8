..
   ============================================================================
   clock_tree.rst -- clock tree runs r04 to r06
   ============================================================================

######################
Clock tree runs
######################

1. Setting
==========

The runs below take the 14-slot netlist from global placement through the
clock tree and the timing repair that follows it (``make cts``). The tree
is built by ``flow/cts.tcl`` and the stage settings in ``flow/config.mk``.
The constraints are then read again on the built tree, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired
with margins of 10 ps and 15 ps over the slow and fast corners
(``flow/cts_timing.tcl``).

Latency is the clock arrival at register and macro clock pins from the clock
port, through the clock mux and the root and macro gates. Figures marked
"derated" include the 5% early and late derates of the constraints; the
others have them taken off. Slack is the flow's own estimate from placement
parasitics.

2. r04: first tree
==================

The first tree used LVT BUFx12 cells with a 50 ps skew bound and the
platform's other defaults. Its mclk tree came out 12 levels deep, with a
builder's latency of 107 to 546 ps. The path to the latest sink shows why:

.. code-block:: text

   Arrival (ps)  Cell                 Pin                                   At (um)
      137.9      OA222x2 (clock mux)  _046187_/C2                           (117.2, 207.4)
      341.2      ICGx1                u_hotness.u_root_gate.u_cell/CLK      (101.1, 170.6)
      455.9      BUFx12               clkbuf_2_1__f__011106_/A              ( 35.7,  80.2)
      536.4      BUFx12               clkbuf_leaf_11__011106_/A             (102.6, 135.0)
      662.4      SDFHx1               u_hotness.ram_wdata[140]/CLK          (  2.3, 104.8)

The leaf buffer stood 100 um from the register it drives. The cause was
detailed placement, not the tree. It moved 2,848 cells by more than 20 um
(up to 122 um, 3.8 um on average) and lengthened the wire by 49%. Nearly all of these cells came from the three channels of the lookup
column, where the floorplan holds a 50% partial placement blockage. Global
placement filled the channels to 23 to 28%, but the detailed placer takes a
partial blockage that is not marked soft as a full one. It emptied the
channels (down to 7% in the middle one) and packed the cells at the column's
east side. Loaded without the blockages, the same placement legalized with a
wire change of 1%.

The fix in r05 was to mark the channel blockages soft, and to start them
1.5 um clear of the macros and the core edge, where the end caps of the rows
stand (a fixed cell under a blockage also failed the placement check). A soft
partial blockage, however, cannot be written to DEF, and sign-off's reader
refused the first routed DEF for it (r10). From r11 on, the blockages stay as
they were for global placement and are removed right after it, once the
placed views are written, which gives detailed placement the same result.

3. r05: soft channel blockages
==============================

Legalization then changed the wire length by 1%, and the mclk tree's
builder latency fell to 106 to 477 ps. The insertion delay still missed
the 350 ps limit. The worst path now showed the clock walking across the
die before its first cell:

.. code-block:: text

   Arrival (ps)  Cell                 Pin                                   At (um)
        3.5      BUFx12               clkbuf_0_mclk/A                       (  2.3, 207.6)
      111.8      OA222x2 (clock mux)  _046187_/C2                           (117.2, 207.4)
      315.0      ICGx1                u_hotness.u_root_gate.u_cell/CLK      ( 53.0, 157.9)
      471.5      ICGx1                u_hotness.gen_bank[0]...u_clock_gate  ( 10.0, 207.6)
      541.0      fakeram_256x128      u_hotness.gen_bank[0].u_ram.u_macro   ( 13.1, 123.9)

The mclk pin had been placed at the north-west corner of the die, and the
placer had put the clock mux in the north-east, among the hclk and pclk
logic, so the clock crossed 115 um of the die and came back. Three changes
followed:

* The mclk and fclk pins are placed at the southern end of their edge
  halves, the nearest point to the middle of their trees.
* The tree script moves each clock mux next to its functional clock pin,
  and each macro clock gate next to its macro's clock pin, before the tree is
  built. Placement had left some macro gates up to 45 um from their macros.
* The tree uses SLVT BUFx12 cells, and its leaves may drive up to a 60 ps
  edge at the slow corner (about 45 ps at typical, against the 60 ps clock
  slew limit of sign-off).

4. r06: clock pins and muxes
============================

The table below compares the three runs at the slow corner.

=============================  ===============  ===============  ===============
Figure                         r04              r05              r06
=============================  ===============  ===============  ===============
Detailed placement, wire       +49%             +1%              +1%
mclk latency, builder (ps)     107 to 546       106 to 477       45 to 337
mclk latency, slow (ps)        --               398 to 501       278 to 342
                               (derated)        (derated)        (not derated)
mclk latency, fast (ps)        --               --               169 to 208
Setup slack mclk (ps)          +71.5            +57.2            +29.4
Setup slack hclk (ps)          +241.2           +237.3           +249.2
Setup slack fclk (ps)          +525.4           +355.7           +467.9
Hold slack, worst corner (ps)  +0.2             +15.0            +15.0
Hold buffers                   3,731            4,691            3,519
Hold buffer area               3.97%            5.00%            3.85%
=============================  ===============  ===============  ===============

In r06 the insertion delay of every clock was within 350 ps at the slow
corner without derates (mclk 342, fclk 295, hclk 182, pclk 170 ps), and the
spread of arrivals within each clock was 64 ps or less (mclk 64, fclk 35,
hclk 38, pclk 29 ps). The hold buffer count of r04 is that of cells named
after hold repair; the other runs count the buffers that hold repair
reports.

Note that ``report_clock_skew`` gives mclk a setup skew of 208 ps in r06. It
counts the gating check at the enable of a root clock gate, whose clock pin
sits one gated subtree (about 200 ps) ahead of the registers. Between
registers the spread is the 64 ps above.

r06 stopped at the router's pin access, which is the subject of the routing
runs.
