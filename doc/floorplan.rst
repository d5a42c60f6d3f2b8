.. ============================================================================
.. floorplan.rst -- floorplan, pin plan and power grid of samoa_hpf
.. ============================================================================

=====================
Samoa-HPF floorplan
=====================

1. Outline
==========

The block is one flat ASAP7 level with 16 SRAM macros and about 48,000 placed
standard cells. The macros take 10,674 um2 and the standard cells about
7,000 um2, so the 53% utilization of the statement of work (section 4) asks for
a core of about 33,350 um2. The two 512-bit interfaces sit on the west and
east edges, which makes a portrait core the natural shape.

The outline is derived in the table below.

=============================  ====================  ===============
Item                           Derivation            Value
=============================  ====================  ===============
Hotness macros                 4 x 16.72 x 84.0      5,617.9 um2
Successor macros               4 x 16.72 x 42.0      2,809.0 um2
Staging macros                 8 x 8.36 x 33.6       2,247.2 um2
Standard cells (planned)       48,000 cells          7,000 um2
Core at 53%                    17,674 / 0.53         33,348 um2
Core width                     3,062 sites x 0.054   165.348 um
Core height                    789 rows x 0.27       213.030 um
Core area                      165.348 x 213.030     35,224 um2
Aspect (height over width)     213.030 / 165.348     1.288
Core margin                    8 rows, 40 sites      2.16 um
Die                            core + 2 margins      169.668 x 217.350 um
=============================  ====================  ===============

The first core was 160.002 x 206.010 um, sized from the planned cell area.
The clock tree, hold buffers and timing repair then brought the routed layout
to 56.6% (r12), so the core was grown by 6.9% at the same aspect. The
delivered layout of release 1.0, r36, has 53.5% routed.

At RTL freeze the outline became a sign-off goal: a die area of 36,200 to
37,550 um2, which is 53% utilization within one point with the frozen
netlist's macro, tap and standard-cell area and the 2.16 um margin. The die
of 169.668 x 217.350 um (36,877 um2) lies inside it. The floorplan check, on
the placed design, and the outline check, on the final layout, hold the die
to the same band and the utilization to 53 +/- 3% (macros, taps and cells
over the core). Both read the bands from the layout's flow settings
(``OUTLINE_DIE_AREA_UM2`` and ``OUTLINE_UTILIZATION_PCT`` in
``flow/config.mk``), so that derivative C keeps its own
(``layouts/compact/README.rst``, section 2). The planned standard-cell area is an estimate
good to about a tenth (2 points of utilization), and global placement comes
before the clock tree and timing repair, which add their buffers later.

2. Macro placement
==================

Every macro is fixed on the site and row grid, in R0 or MY, with a 1 um halo
in which no rows are kept. The positions in the table below are the lower-left
corners in die coordinates, as placed by ``flow/floorplan.tcl``.

==========================================  ==================  ======  =========  =========
Instance                                    Master              Orient  x (um)     y (um)
==========================================  ==================  ======  =========  =========
``u_hotness/gen_bank[0].u_ram/u_macro``     fakeram_256x128     R0      13.122     129.600
``u_hotness/gen_bank[1].u_ram/u_macro``     fakeram_256x128     MY      30.078     129.600
``u_hotness/gen_bank[2].u_ram/u_macro``     fakeram_256x128     R0      57.996     129.600
``u_hotness/gen_bank[3].u_ram/u_macro``     fakeram_256x128     MY      74.952     129.600
``u_successor/gen_bank[k].u_ram/u_macro``   fakeram_256x64      as k    as k       86.400
``u_staging/gen_slice[k].u_ram/u_macro``    fakeregfile_128x64  R0      see 2.2    2.160
==========================================  ==================  ======  =========  =========

2.1 Lookup column
-----------------

The lookup is a column about 100 um wide and 127 um tall in the north-west
corner. The hotness banks stand in two back-to-back pairs along the north edge
of the core, and each successor bank stands directly under the hotness bank of
the same index. All pins of these macros lie on one long edge (M4), so the even
bank of a pair (R0) faces west and the odd bank (MY) faces east. The banks
stand on multiples of 2.16 um in y, where the rows and the M4 tracks meet, so
that every pin lies on a track, and the banks of a pair stand 0.216 um apart,
so that their M4 obstructions keep the spacing rule.

The three channels of the column are listed below. Each faces the pin edges of
two hotness and two successor banks.

=============  ===============  ============  ====================================
Channel        x (um)           Width (um)    Pin edges facing it
=============  ===============  ============  ====================================
West           2.160 - 13.122   10.96         banks 0, west edges
Middle         46.582 - 57.618  11.04         banks 1 and 2
East           91.078 - 102.1   11.0          banks 3, east edges
=============  ===============  ============  ====================================

A partial placement blockage of 50% covers each channel over the height of the
column during global placement, so that half of it stays free for the 270
wires and their buffers at each pin edge. The blockages start 1.5 um clear of
the macros and are lifted after global placement, because the detailed placer
takes a partial blockage as a full one and would empty the channels.

2.2 Staging ring
----------------

The staging ring is one row of eight bit-sliced macros along the south edge of
the core, slice k holding bits [64k+63:64k]. The slices stand on a 20 um pitch
with an 11.6 um channel on the west side of each, which faces its pins and
holds that slice's fclk write registers and mclk read registers. Slice k is
placed near x = 2.16 + 11.61 + 20k um, on the point of a 0.432 um lattice
0.378 um from the sites and the M3 and M5 tracks. At other offsets an M3
track ran through the slice's pins beside its supply bars, and detailed
routing left hundreds of faults at each such slice (runs, routing record).

3. Pin plan
===========

Pins are placed by the router's pin placer within the regions below, on M4 on
the west and east edges and on M5 on the north and south edges. The wide data
buses keep their bit order, lowest bit to the south.

=====================================================  ======  =============================
Ports                                                  Edge    Part
=====================================================  ======  =============================
``mclk``, ``mrst_n``, ``miss_*``, ``nt_done_*``,        west    northern half
``nt_req_*``, ``nt_gnt_*``, ``vd_*``
``nt_wr_*``                                            west    southern half
``fclk``, ``frst_n``, ``far_req_*``, ``far_credit``,    east    northern half
``far_rsp_valid``, ``far_rsp_tag``
``far_rsp_data``                                       east    southern half
``hclk``, ``hrst_n``, ``host_*``, ``pclk``,            north   eastern 60 um
``presetn``, ``apb_*``
``scan_clk``, ``test_mode``, ``scan_en``,              south   whole edge
``scan_in``, ``scan_out``
=====================================================  ======  =============================

The read data of the staging ring (``far_rsp_data``) and the near-tier line
(``nt_wr_data``) are grouped in slice order along their edges. The slices
themselves lie in one row, so the bits of a slice cannot all stand level with
its macro: the register stages in the slice channels take the difference.

The ``mclk`` and ``fclk`` pins stand at the southern end of their edge halves,
the point of their edges nearest the middle of their trees. In the north-west
corner the mclk tree first had to cross 115 um of the die to its clock
multiplexer (runs, clock tree record). Each unit now has a clock mux of its
own for each of its clocks, which the clock tree step places at the middle
of the sinks that it drives, where that unit's tree begins. The clock pins
then feed trees of their own to the unit muxes. The ``scan_clk`` pin stays on
the south edge: with one mux a clock at the pins, no position of it met the
scan_clk insertion limit (run record "r17 to r33: clock insertion delay").

4. Power grid
=============

The grid is made by ``flow/pdn.tcl``. Rails follow the rows on M1 and M2, and
straps on M5 and M6 cover the core, including the macros. The macros' M4
supply pins are joined to the M5 straps that cross them. M6 carries the block
pins.

The layers of the grid are listed below.

=======  ===========  ============  ==========  ===========  =====================
Layer    Direction    Width (um)    Pitch (um)  Offset (um)  Use
=======  ===========  ============  ==========  ===========  =====================
M1       horizontal   0.018         0.54        0            rails
M2       horizontal   0.018         0.54        0            rails
M5       vertical     0.12          4.32        1.08         straps, macro taps
M6       horizontal   0.288         8.64        2.16         straps, block pins
=======  ===========  ============  ==========  ===========  =====================

The M5 pitch puts a VDD and a VSS strap over every staging macro, the narrowest
at 8.36 um. No mesh is built above M6. Sign-off measured a static drop of
0.571% (4.0 mV) on release 1.0's layout r36, with the supply held ideal at the
block's M6 pins, against the 3% limit, so no mesh above M6 is needed inside
the block.

5. Scan
=======

Every functional flop is replaced by its scan twin after the floorplan
(SDFH or SDFL of the same drive and threshold voltage, both with an inverting
output like the flops they replace). The flops with an asynchronous clear are
the reset synchronizers alone. They have no scan twin and are left out of the
chains, and any other such flop stops the flow.

After a first global placement the flops are stitched into 16 chains.
Falling-edge flops come first, then the flops of each clock tree in the order
hclk, mclk, fclk, pclk, each tree along a serpentine over 10.8 um bands of the
core. Each change of tree in this order is also a functional crossing, so the
paths through the lockup latches fall under bounds that the constraints
already hold. The chains are cut from this order to equal lengths (within one
flop). A lockup latch (DLLx1, or DHLx1 after a falling-edge flop) is put
wherever a chain passes from one clock tree to another. No chain ends on the
first stage of a synchronizer. The inferred clock gates get their test enable
on ``test_mode``.
``scan_en`` drives a buffer tree built along the chains: BUFx4 leaves of 24
scan enables each, and BUFx12f trunks of up to 12 loads, level upon level until
the port drives at most eight buffers.
