..
   ============================================================================
   integration.rst -- notes for integrating Samoa-HPF in the chip
   ============================================================================

###########################
Samoa-HPF integration
###########################

1. Block
========

Samoa-HPF is delivered as one flat hard macro, ``samoa_hpf``, in ASAP7, with
``SLOTS`` = 14. Its core is a portrait rectangle of 165.348 x 213.030 um on a
2.16 um margin, so the outline is 169.668 x 217.350 um (36,877 um2). The ports
and protocols are specified in Samoa-HPF interface, and the design in
Samoa-HPF specification. Every figure below is of release 1.0's delivered
layout, r36, from the runs recorded in "Release 1.9: sign-off of the RTL
repair", unless another run is named.

The pins are placed in the regions given below, on M4 on the west and east
edges and on M5 on the north and south edges. Their exact shapes are given by
the LEF abstract.

======  =======================================================  ==========
Edge    Pins                                                     Layer
======  =======================================================  ==========
West    ``mclk`` and ``mrst_n``, then ``miss_*``, ``nt_req_*``,  M4
        ``nt_gnt_*``, ``nt_done_*``, ``vd_*`` (northern half);
        ``nt_wr_*`` (southern half, data in bit order)
East    ``fclk``, ``frst_n``, ``far_req_*``, ``far_credit``,     M4
        ``far_rsp_valid``, ``far_rsp_tag`` (northern half);
        ``far_rsp_data`` (southern half, in bit order)
North   ``hclk``, ``hrst_n``, ``host_*``, ``pclk``,              M5
        ``presetn``, ``apb_*`` (eastern 60 um)
South   ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,   M5
        ``scan_out``
======  =======================================================  ==========

The supply pins ``VDD`` and ``VSS`` are 25 horizontal straps each on M6. The
abstract obstructs M1 to M7 over every shape of the block, so the chip may
route over the block on M8 and M9 only. Signals inside the block use M2 to M7.

2. Ports and budgets
====================

Every port is registered at the block edge, with no logic between the pin and
its flop. The ports are grouped by edge below, with the external delays that
the statement of work, section 4, allows the surrounding logic.

====== ========== ==================================================== =========== ============
Edge   Clock      Ports                                                Input delay Output delay
====== ========== ==================================================== =========== ============
West   mclk       ``miss_*``, ``nt_req_*``, ``nt_gnt_*``,              400 ps      450 ps
                  ``nt_done_*``, ``vd_*`` (northern half),
                  ``nt_wr_*`` (southern half)
East   fclk       ``far_req_*``, ``far_credit``, ``far_rsp_valid``,    1,250 ps    1,100 ps
                  ``far_rsp_tag`` (northern half),
                  ``far_rsp_data`` (southern half)
North  hclk       ``host_*`` (eastern 60 um)                           500 ps      none
North  pclk       ``apb_*`` (eastern 60 um)                            5 ns        5 ns
South  scan_clk   ``test_mode``, ``scan_en``, ``scan_in``,             5 ns        5 ns
                  ``scan_out``
====== ========== ==================================================== =========== ============

The scan budgets are the project's own, since the statement of work sets
none, and hold in the shift mode only.

The delays are measured from the mean clock arrival at the block's port
registers, not from the clock pin. The chip clock tree must therefore balance
the block's insertion delay (section 3) against the registers outside that
exchange data with the block. The ``nt_wr_data`` and ``far_rsp_data`` pins
are ordered by bit so that each 64-bit slice lies as near its staging macro
as the row of slices allows.

3. Clocks and modes
===================

The four functional clocks (mclk 900 MHz, hclk 1.0 GHz, fclk 400 MHz, pclk
100 MHz) are asynchronous to each other and may come from independent PLLs.
No phase relation between them is assumed.

The block has two modes. In the functional mode ``test_mode`` and
``scan_en`` are low. In the shift mode both are high, and ``scan_clk`` at
100 MHz replaces the four functional clocks inside the block. ``test_mode`` must
be static within a mode and may change only while the clocks are stopped,
because it selects the clock of each tree.

The insertion delay (latest clock pin) and skew of each tree are listed
below, at each corner, without derates, from the project's clock tree check
on its own extraction. Each clock pin is driven by the BUFx4 of the
constraints. Inside the block each unit takes each of its clocks through a
clock mux of its own, placed where the unit's tree begins.

========  =====  =================  =================  =================
Clock     Mode   SS (ps)            TT (ps)            FF (ps)
========  =====  =================  =================  =================
mclk      func   311.6, skew 69.8   237.8, skew 53.9   199.8, skew 47.6
hclk      func   220.2, skew 39.0   165.0, skew 30.0   138.6, skew 25.6
fclk      func   275.8, skew 45.5   206.7, skew 33.5   175.3, skew 31.0
pclk      func   159.5, skew 28.6   118.3, skew 20.1   99.2, skew 15.4
scan_clk  shift  298.3, skew 73.7   229.0, skew 60.0   192.4, skew 53.4
========  =====  =================  =================  =================

The specification limits the insertion delay to 350 ps, which every clock
meets. In the shift mode all four trees hang below scan_clk and are balanced
against each other.

The timing models give each clock pin's latency from an ideal edge, without
the BUFx4, and therefore read less: mclk 233.7 to 302.0 ps at SS.

4. Resets
=========

The resets ``mrst_n``, ``hrst_n``, ``frst_n`` and ``presetn`` are active low,
one per clock. Each may be asserted at any time and is synchronized inside
the block for release. A reset must be held low for at least four cycles of
its own clock, with the clock running, because the logic behind the
synchronizer is reset synchronously. At power-up the four resets are held
low until their clocks run, and may then be released in any order. The links between
domains rejoin by handshake about eight cycles of the slower clock after
both sides are out of reset.

The domains may also be reset alone. The outcome of each reset alone is
summarized below, and given in full in Samoa-HPF interface, section 2.

==========  ===============================================================
Reset       Outcome for the rest of the block
==========  ===============================================================
mrst_n      slots, tables, candidate queue and statistics other than
            HOST_DROPPED cleared; the
            configuration is copied from APB again; far-tier reads in
            flight are received and discarded
hrst_n      every slot that took a page and has not sent its notice is
            aborted; no slot is allocated until the host link rejoins
frst_n      command queue and staging ring flushed; slots with an untaken
            line aborted; far-tier credits restart at zero
presetn     APB registers return to their defaults, which are then copied
            to mclk
==========  ===============================================================

If the controller's side of the grant channel is not reset together with
``mrst_n``, the controller must treat all pages that it has granted as
aborted when ``mrst_n`` is asserted. The block forgets its slots on that
reset and sends no notice for them. An answer on ``nt_gnt_valid`` that
arrives while no request is outstanding is ignored.

With ``test_mode`` high every synchronized reset is held released, so the
reset pins reset nothing past their synchronizers in the shift mode. Scan
capture therefore cannot detect a fault that holds a synchronous reset
inactive.

5. Obligations of the surrounding logic
=======================================

5.1 DRAM cache controller
-------------------------

The controller owns residency in the near tier. Its obligations are as
follows:

* Grant a page only if it does not hold the page in the near tier and all
  write-backs of the page have reached the far tier. From the grant until the
  page's notice, it must not make the page resident by other means.
* Drop line writes and notices for a page that it already holds.
* Forward the data of each host write and back-invalidate write-back to the
  far tier no later than GUARD mclk cycles after the mclk edge that presents
  its verdict. GUARD must be programmed to cover this forwarding time. Its
  reset value is 64 cycles (71 ns).
* Treat each cycle of ``nt_wr_valid`` as a separate offer. An offer that is
  not taken may be repeated two cycles later or withdrawn.
* Take a notice and two verdicts in any cycle, since these ports have no
  ready.
* On an abort notice, discard the lines taken for that page.

5.2 Far-tier controller
-----------------------

The far tier must meet the following rules:

* Return one response per request, in request order, with the request's tag.
* Return read data that is current for every write whose data reached the
  far tier before the read did.
* After ``frst_n``, discard all reads issued before it, and only then return
  its first credit.
* Return credits as one-cycle ``far_credit`` pulses. The page rate of 64 fclk
  cycles needs one credit per fclk cycle, and the staging ring covers a read
  latency of up to about 110 fclk cycles at that rate.

A lost or extra response is a tag error. After one, the block waits for the
response to the last read that it issued and restarts (Samoa-HPF interface,
section 3.7). If that response does not arrive, the block stops issuing until
``frst_n`` and sets STATUS.FAR_STOPPED, and the far side must then be reset
with ``frst_n`` to recover.

5.3 Host link and APB
---------------------

Host events may arrive at one per hclk cycle without limit, and there is no
ready. Each event sampled while the host link is up returns one verdict
within the latency limit of Samoa-HPF interface, section 3.6. The APB slave
inserts at least one wait state on each access, and a statistics read waits
for mclk.

6. Scan
=======

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
with 9,850 flops: chains 0 to 9 hold 616 flops and chains 10 to 15 hold 615.
They shift on ``scan_clk`` at up to 100 MHz with ``test_mode`` and
``scan_en`` high. Chains 0 to 9 pass each bit through unchanged, and chains
10 to 15 invert it, because the scan flops have an inverting output. The
flops are ordered by tree (hclk, mclk, fclk, pclk) and the order is cut into
the 16 chains, so a chain changes tree at most three times. Three DLLx1
lockup latches stand at those points. The macros and the reset synchronizers
are not part of any chain. The chains were flushed in simulation on the
routed netlist.

The shift-mode budgets of the scan ports are 5 ns for input and output
delay, from ``scan_clk``, and their hold slack is given in section 9.

7. Power
========

Sign-off's workload power figure, ``power_mw``, is the block's power on the
testbench's sustained workload run at TT, averaged over the whole run. It
is not the block's Liberty power alone. Every sign-off limits file carries
the statement of work's macro power for the IR-drop target as
``[power] macro_mw`` (5 mW per fakeram_256x128, 3 mW per fakeram_256x64 and
2.5 mW per fakeregfile_128x64, 52 mW for the 16 macros), and sign-off adds it
to each macro's own Liberty power. The figures of release 1.0's sign-off
are split below.

==============================  ==========  ==========================================
Figure                          Power       Made up of
==============================  ==========  ==========================================
``power_mw``                    86.12 mW    Liberty power and ``macro_mw``
``macro_mw``                    52 mW       the statement of work's budget, no
                                            measurement
Liberty power of the block      34.12 mW    ``power_mw`` less 52 mW
Sign-off's macro power          71.7 mW     52 mW of ``macro_mw`` and about 19.7 mW
                                            of the macros' Liberty power
Macros' fixed leakage           2.06 mW     128.9 uW per macro, part of their
                                            Liberty power
==============================  ==========  ==========================================

For the chip's power budget the block's Liberty power (34.12 mW) is the
figure to take, with the macros' part an estimate (section 10).

The project's own power check measures over the steady window of the same
workload, not over the whole run, so its figures are not parts of
``power_mw``. In the check's idle window the standard cells draw 7.8% of
their power under load. On release 1.1's layout, which is release 1.0's
with four gates added, the check gives 19.89 mW for the standard cells and
25.19 mW for the macros under load, and 1.55 mW for the standard cells
idle.

The IR-drop limit of 3% of the supply on each rail is the block's own share,
measured from its power pins. The static drop is 0.571% (4.0 mV), with the
supply held ideal at the 25 pin shapes of each rail on M6. The analysis
takes each instance's power from the same sum as ``power_mw``, so each macro
carries its ``macro_mw`` on top of its Liberty power (71.7 mW for the 16
macros on the workload). The drop in the chip grid above the block adds to
it and must be budgeted at chip level. The power pins and their layers are
given by the LEF abstract.

8. Views
========

The following views are delivered:

* GDS of the routed block
* LEF abstract
* Liberty timing models, one per sign-off corner (SS, TT and FF)
* gate-level Verilog netlist with scan
* SPEF parasitics for SS, TT and FF
* SDC for the functional and shift modes

``make handoff`` writes these views of the routed layout into
``build/handoff``, and ``make check-handoff`` checks them. Each Liberty model
is written in a session of its own, with the libraries of its corner alone,
from the functional constraints without their driving cells, and timed on
the extracted parasitics that are delivered with it. The kit has one set of
extraction rules, so the three SPEF files hold the same extraction. The
ASAP7 platform ships no layout for its fake SRAM macros, so the GDS holds
them as empty cells and their LEF abstracts stand for them. The macro
Liberty views are typical only, so the timing of paths through the macros in
the delivered Liberty is an estimate.

The setup and hold values of the models include the block's 5% derates. Their
clock-to-output and clock tree (insertion delay) arcs carry no derate, so the
chip's timing must derate them as it derates its own cells. The two SDC files
source the sign-off helper that sets each port delay from the mean clock
arrival at the port registers, and need it to be read.

The delivered views are listed below.

==========================  ==================================================
View                        Contents
==========================  ==================================================
``samoa_hpf.gds``           routed block, 169.668 x 217.350 um
``samoa_hpf.lef``           abstract of the same size, with 1,405 signal pins,
                            VDD and VSS on M6, and M1 to M7 obstructed
``samoa_hpf_SS.lib``        timing model at SS, 0.63 V, 100 C
``samoa_hpf_TT.lib``        timing model at TT
``samoa_hpf_FF.lib``        timing model at FF
``samoa_hpf.v``             netlist with scan, lockup latches and hold buffers
``samoa_hpf_SS.spef``       parasitics extracted from the routed wires, for SS
``samoa_hpf_TT.spef``       the same extraction, for TT
``samoa_hpf_FF.spef``       the same extraction, for FF
``samoa_hpf_func.sdc``      functional-mode constraints
``samoa_hpf_shift.sdc``     shift-mode constraints
==========================  ==================================================

Each view of r36 passed its check. The timing models agree with the
routed block timed at each corner alone within 0.86 ps on all 5,396 port
arcs, and their clock latencies equal the trees within 0.01 ps. The hand-off SPEF
comes from the router's extraction, which carries about 6% more wire
capacitance than sign-off's, so the models are a little slower on wires than
the timing that signed the block off.

9. Hold margins
===============

Hold buffers take 7.71% of the standard-cell area (7,352 cells). The worst
hold slack of each mode and
corner at sign-off is given below, with extracted parasitics, 5% OCV and a
10 ps hold uncertainty.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +36.4 ps    +24.6 ps    +14.5 ps
shift   +36.4 ps    +24.6 ps    +14.5 ps
======  ==========  ==========  ==========

Hold inside a block can read a few picoseconds worse in flat chip timing
than alone, so the chip should keep that margin on the block's ports.

10. Estimates and open items
============================

The macros' Liberty views are typical only. Their arcs carry a 10% derate,
and every figure that rests on them is an estimate: the macros' Liberty
power (about 19.7 mW of the block's 34.12 mW of Liberty power in release
1.0), the IR drop, and the timing of paths into and out of
the macros, also in the delivered models. Sign-off's ``power_mw``
(86.12 mW) and its macro power (71.7 mW) both hold the 52 mW of
``macro_mw`` (section 7), which is the statement of work's budget for the
IR-drop target and not a measurement. The GDS holds the macros as empty
cells, and their LEF abstracts stand for them in DRC and LVS.

Every target of the specification is met. The surviving mutants and the
sampled DRC are listed in the run record "Release 1.9: sign-off of the RTL
repair".

11. Release 1.1
===============

Release 1.1 makes a SUCC_THRESHOLD of zero turn successor offers off
(Samoa-HPF interface, section 5.1). It is a functional ECO of four gates on
release 1.0's routed layout r36, described in the run record "Release 1.1:
successor offers off" and run on r36 in "Release 1.10: the ECO route of
release 1.1". What it changes for chip integration is listed below.

==========================  ==================================================
Item                        Release 1.1 against release 1.0
==========================  ==================================================
SUCC_THRESHOLD              0 turns successor offers off; 1 to 15 unchanged
Pins, layers, blockages     unchanged; the LEF abstract is the same size with
                            the same pins
Outline and power pins      unchanged
Clocks and scan             unchanged: no flop, scan cell or clock sink is
                            added, and the clock trees are those of release
                            1.0
Netlist                     four new gates in front of the successor's two
                            offer registers
GDS, SPEF, Liberty          new views of the patched layout; the timing
                            models' clock latencies move by 0.05 ps at most
                            (SS), and the area is 18,419.261 um2 against
                            18,418.925
SDC                         unchanged
==========================  ==================================================

The insertion delays and skews, the hold buffers and the idle power of
release 1.1 are release 1.0's within 0.1 ps and 0.01 mW. Its worst setup
slack is +41.7 ps (functional mode, SS), and its hold slack is +36.4, +24.6
and +14.5 ps at SS, TT and FF in both modes. Its ``power_mw`` is 86.12 mW.
These figures are from its whole sign-off run under ``--release``, which
passed (SIGNOFF PASS, 30 checks, the ECO's goals of four cells added and ten
nets drawn again included). Its own target checks and hand-off checks
passed. The hand-off views
of release 1.1 are written by ``make
succ-off-handoff`` into ``build/succ_off/handoff`` and checked by ``make
succ-off-check-handoff``, as those of release 1.0.


12. Speed grade M1100
=====================

Speed grade M1100 is the block for a DDR5-8800 near tier, with mclk at
1.1 GHz (0.909 ns). It is a new layout of release 1.1's function that drops
into the place of release 1.0 and 1.1, and it is part of release 1.2. Every
figure of this section is of the grade's delivered layout, m05, from the
runs recorded in "Release 1.9: sign-off of the RTL repair" under ``runs/``,
and is given beside release 1.0's (sections 3 and 9). The grade's sources and
settings are described in ``grades/m1100/README.rst``.

What does not change for chip integration:

==========================  ==================================================
Item                        Speed grade M1100 against release 1.0
==========================  ==================================================
Pins, layers, pin order     the same: every signal pin has release 1.0's
                            layer, shape and place (sign-off's ``frozen``
                            check on pins and pin order, and ``make
                            m1100-footprint`` on the abstract)
Outline and power pins      the same outline, 169.668 x 217.350 um; the same
                            25 straps each of VDD and VSS on M6
Function                    release 1.1's: SUCC_THRESHOLD 0 turns successor
                            offers off (section 11); the same cycle behaviour
                            at every port, verdict latency 8 mclk cycles and
                            64 fclk cycles a page in the workload run
hclk, fclk, pclk, scan_clk  the same periods and port budgets in picoseconds
Scan                        16 chains on the same ports, 9,850 scan flops
==========================  ==================================================

What changes:

==========================  ==================================================
Item                        Speed grade M1100
==========================  ==================================================
mclk                        0.909 ns (1.1 GHz), setup uncertainty 27.3 ps
Crossing bounds             every crossing into or out of mclk, and the
                            ``mrst_n`` bound, is 909 ps, one mclk period,
                            since mclk is now the faster clock of each pair
                            (design review, SG-1)
Constraints                 the grade's functional SDC; the shift-mode SDC is
                            release 1.0's
Netlist, GDS, SPEF          a new layout; the hand-off views are written by
                            ``make m1100-handoff`` into ``build/m1100/handoff``
Timing models               new models at SS, TT and FF, which carry the
                            grade's clock latencies (below)
Power                       ``power_mw`` 90.20 mW on the workload run at
                            TT, 38.20 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against release 1.0's
                            86.12 mW (34.12 mW); sign-off's macro power is
                            73.1 mW, the 52 mW and about 21.1 mW of the
                            macros' Liberty power
Insertion delay             below; the chip's tree balances to it (SG-4)
==========================  ==================================================

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3:

========  =====  ======  ==========================  ==========================
Clock     Mode   Corner  Release 1.0 (ps)            Speed grade M1100 (ps)
========  =====  ======  ==========================  ==========================
mclk      func   SS      311.6, skew 69.8            319.2, skew 72.6
mclk      func   TT      237.8, skew 53.9            246.2, skew 56.5
mclk      func   FF      199.8, skew 47.6            208.7, skew 50.0
hclk      func   SS      220.2, skew 39.0            215.9, skew 47.1
hclk      func   TT      165.0, skew 30.0            157.6, skew 33.4
hclk      func   FF      138.6, skew 25.6            132.3, skew 27.8
fclk      func   SS      275.8, skew 45.5            278.5, skew 50.5
fclk      func   TT      206.7, skew 33.5            206.1, skew 34.4
fclk      func   FF      175.3, skew 31.0            170.1, skew 28.8
pclk      func   SS      159.5, skew 28.6            158.4, skew 27.3
pclk      func   TT      118.3, skew 20.1            116.0, skew 19.0
pclk      func   FF      99.2, skew 15.4             97.0, skew 13.9
scan_clk  shift  SS      298.3, skew 73.7            311.9, skew 66.6
scan_clk  shift  TT      229.0, skew 60.0            239.8, skew 53.0
scan_clk  shift  FF      192.4, skew 53.4            201.4, skew 45.9
========  =====  ======  ==========================  ==========================

Sign-off measures the mean clock arrival at the port registers, from which
the port budgets count. For mclk at SS it is 279.2 ps in the grade and
272.8 ps in release 1.0. The timing models give each clock pin's latency
from an ideal edge, without the BUFx4 of the constraints: mclk 237.0 to
308.2 ps at SS, against 233.7 to 302.0 ps in release 1.0. The chip's tree
is balanced to the grade's own models, since a difference in latency comes
out of the west-edge budgets of 400 and 450 ps.

Hold slack at sign-off, with the same margins as section 9:

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +37.9 ps    +22.2 ps    +11.3 ps
shift   +37.9 ps    +22.2 ps    +8.2 ps
======  ==========  ==========  ==========

The grade's worst setup slack is +23.2 ps (functional mode, SS). Its hold
buffers are 6.77% of the standard-cell area. The estimates of section 10
(the macros' Liberty power, IR drop, macro paths) hold for the grade as well.

13. Release 1.3: layout revision B and the hot-offers-off change
================================================================

13.1 Revision B
---------------

Layout revision B is release 1.1's function laid out anew at 900 MHz with
spare cells designed in, so that a later functional change costs metal masks
and not a new base. It drops into the place of releases 1.0 and 1.1. Every
figure of this section is of revision B's delivered layout, b02, and of
release 1.1's ECO on r36, from the runs recorded in "Release 1.9: sign-off
of the RTL repair" and, for release 1.1's sign-off figures, "Release 1.10:
the ECO route of release 1.1" under ``runs/``. Its sources and settings are
described in
``layouts/revb/README.rst``.

==========================  ==================================================
Item                        Revision B against release 1.1
==========================  ==================================================
Pins, layers, pin order     the same as release 1.0's (sign-off's ``frozen``
                            check and the abstract's footprint check)
Outline and power pins      the same outline, 169.668 x 217.350 um; the same
                            25 straps each of VDD and VSS on M6
Function, clocks, budgets   the same: release 1.1's function, constraints and
                            port budgets
Scan                        16 chains on the same ports, 9,850 scan flops;
                            the 129 spare flops are in no chain
Netlist, GDS, SPEF          a new layout; the hand-off views are written by
                            ``make revb-handoff`` into ``build/revb/handoff``
Power                       ``power_mw`` 86.01 mW on the workload run at
                            TT, 34.01 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against release 1.1's
                            86.12 mW (34.12 mW); spare leakage is part of
                            the 2.109 mW of leakage
==========================  ==================================================

The spare inventory is 77 groups of 1,107 cells, 1.99% of the standard cells
and 1.80% of their area (``make revb-spares``):

=============  ======  ==========================================================
Group          Count   Cells, each RVT and fixed
=============  ======  ==========================================================
full           52      TIEHI, TIELO, INVx1, INVx4, BUFx2, BUFx4, NAND2, NOR2,
                       AND2, OR2, NOR4, AOI22, OAI22, XOR2 and two SDFHx1 flops
channel        25      TIEHI, TIELO, INVx1, BUFx2, NAND2, NOR2, AND2, OR2, NOR4,
                       AOI22 and one SDFHx1 flop
=============  ======  ==========================================================

Every point of every standard-cell row lies within 15 um of a group (13.7 um
at worst), the rows of the lookup channels and of the staging channels
included. The map ``runs/revb_spares.png`` shows the groups in red. Spares
are named ``spare_<group>_<role>``. Their inputs are on the group's tie nets
``spare_<group>_hi`` and ``spare_<group>_lo``, and their outputs are open.
The spare flops' clock, scan enable and data are tied low, so they are no
clock tree sinks.

A metal-only change is made on revision B's final database by a script that
reconnects spares (an example is ``eco/thr_off/layout_eco.tcl``, which stays
outside the build and runs at commit ea4d51d):

1. Take the nearest spare of each needed role and release it from its tie
   nets, then connect its inputs and output. The design's own gates stay,
   and the new gates take over their loads.
2. Draw again every net that gained or lost a pin, held to M2 to M5 so that
   the wires of V5 and above are kept, and keep cells, fill and the clock
   tree in place.
3. Sign off with ``[frozen]`` against revision B's final DEF, keeping ports,
   pins, pin order, outline, clock tree and base layers, with ``layers`` on
   V5 to M7, and goals of no cell added, removed, resized or moved.
4. A change that uses a spare flop connects its clock to a leaf net of its
   domain without re-timing the tree. It lists that sink under ``except``
   in ``[frozen]`` with its reason and lists the flop as not scanned.

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3:

========  ======  ====================  ====================
Clock     Corner  Release 1.1 (ps)      Revision B (ps)
========  ======  ====================  ====================
mclk      SS      311.7, skew 69.8      310.7, skew 76.5
mclk      TT      237.8, skew 53.9      237.0, skew 53.5
mclk      FF      199.8, skew 47.6      202.0, skew 47.0
hclk      SS      220.2, skew 39.0      208.8, skew 49.6
hclk      TT      165.0, skew 30.0      155.9, skew 36.2
hclk      FF      138.6, skew 25.6      130.2, skew 29.1
fclk      SS      275.8, skew 45.5      276.7, skew 53.1
fclk      TT      206.7, skew 33.5      209.8, skew 41.0
fclk      FF      175.3, skew 31.0      176.1, skew 35.2
pclk      SS      159.5, skew 28.6      167.4, skew 30.7
pclk      TT      118.3, skew 20.1      123.6, skew 20.7
pclk      FF      99.2, skew 15.4       104.1, skew 15.7
scan_clk  SS      298.3, skew 73.7      286.9, skew 68.0
scan_clk  TT      229.0, skew 60.0      217.9, skew 51.9
scan_clk  FF      192.4, skew 53.4      182.8, skew 48.0
========  ======  ====================  ====================

The mean mclk arrival at the port registers, from which the port budgets
count, is 270.8 ps at SS in revision B and 272.8 ps in release 1.1. The
timing models give mclk pin latencies of 236.2 to 296.1 ps (rise) and 226.0
to 301.0 ps (fall) at SS, against 234.6 to 294.6 and 233.7 to 302.0 ps in
release 1.1. The chip's tree is balanced to revision B's own models.

Hold slack at sign-off is +42.1, +25.1 and +7.1 ps at SS, TT and FF in
functional mode, and +42.1, +25.1 and +7.1 ps in shift mode. Worst setup
slack is +112.6 ps (functional mode, SS).

13.2 The hot-offers-off change
------------------------------

The change makes a THRESHOLD of zero turn hot offers off, and with them
successor offers (Samoa-HPF interface, sections 4 and 5.1). It is delivered
as a layout of its own, h01, in revision B's floorplan and footprint, with
spares of its own (``eco/thr_off/README.rst``, section 3). Its sign-off
figures are from its whole sign-off under ``--release`` (SIGNOFF PASS),
recorded in "Release 1.10: the ECO route of release 1.1"; the others are
from the runs recorded in "Release 1.9: sign-off of the RTL repair".

==========================  ==================================================
Item                        The change against revision B
==========================  ==================================================
Pins, outline, abstract     the same: sign-off's ``frozen`` keeps ports,
                            pins, pin order and outline against revision B's
                            final DEF, and the abstract's pins and outline
                            equal revision B's (``make thr-off-check-handoff``)
Cells, clock tree, wires    a new placement, clock tree and routing
Masks                       a full mask set: every base, metal and via layer
                            is new
Scan                        16 chains on the same ports, 9,850 scan flops;
                            the 129 spare flops are in no chain
Spares                      77 groups of 1,107 cells, as in revision B, none
                            used; 1.80% of the standard-cell area
Timing                      worst setup slack +119.3 ps at SS; hold slack
                            +37.9, +24.6 and +9.9 ps at SS, TT and FF in
                            both modes; hold buffers 5.35%
                            of the standard-cell area
Power                       ``power_mw`` 86.01 mW on the workload run at TT,
                            34.01 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7)
Views                       written by ``make thr-off-handoff`` into
                            ``build/thr_off/handoff`` and checked by ``make
                            thr-off-check-handoff``; new timing models
==========================  ==================================================

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3:

========  ======  ====================  ====================  ===========
Clock     Corner  Revision B (ps)       The change (ps)       Moved (ps)
========  ======  ====================  ====================  ===========
mclk      SS      310.7, skew 76.5      290.4, skew 68.5      -20.3
mclk      TT      237.0, skew 53.5      221.5, skew 49.9      -15.5
mclk      FF      202.0, skew 47.0      187.6, skew 45.8      -14.4
hclk      SS      208.8, skew 49.6      221.0, skew 54.4      +12.2
hclk      TT      155.9, skew 36.2      166.1, skew 40.3      +10.2
hclk      FF      130.2, skew 29.1      139.3, skew 33.3      +9.1
fclk      SS      276.7, skew 53.1      259.9, skew 47.4      -16.8
fclk      TT      209.8, skew 41.0      198.7, skew 38.9      -11.1
fclk      FF      176.1, skew 35.2      166.4, skew 36.2      -9.7
pclk      SS      167.4, skew 30.7      167.8, skew 28.0      +0.4
pclk      TT      123.6, skew 20.7      124.9, skew 19.8      +1.3
pclk      FF      104.1, skew 15.7      105.0, skew 16.7      +0.9
scan_clk  SS      286.9, skew 68.0      286.7, skew 66.7      -0.2
scan_clk  TT      217.9, skew 51.9      221.2, skew 54.1      +3.3
scan_clk  FF      182.8, skew 48.0      187.2, skew 50.8      +4.4
========  ======  ====================  ====================  ===========

The timing models give mclk pin latencies of 220.4 to 276.0 ps (rise) and
213.7 to 280.8 ps (fall) at SS. Three clocks move by more than the 10 ps of
hold uncertainty at SS: mclk (20.2 ps earlier), hclk (12.6 ps later) and
fclk (17.1 ps earlier), so the chip balances its tree to the change's own
models. Every tree stays inside the limits of 350 ps and 80 ps.

14. Release 1.4: derivative C
=============================

Derivative C is release 1.3's function (release 1.1's and the hot-offers-off
change's patches) laid out anew at 900 MHz on a smaller die, with revision
B's spare cells. The chip re-plans the block's slot to the new outline and
keeps its bus routing. Its sources and settings are described in
``layouts/compact/README.rst``. Every figure of this section is of
derivative C's delivered layout, c04, and of revision B's, b02, from the
runs recorded in "Release 1.9: sign-off of the RTL repair" under ``runs/``.

==========================  ==================================================
Item                        Derivative C against revision B
==========================  ==================================================
Outline                     151.902 x 197.370 um (29,980.9 um2), against
                            169.668 x 217.350 um (36,877.3 um2); the core
                            keeps the 2.16 um margin
Pins                        the same ports on the same edges in the same order
                            along each edge (sign-off's ``frozen``); new
                            positions, listed below
Power pins                  VDD and VSS straps on M6 across the core, 24
                            shapes each in the abstract (26 on revision B)
Function, clocks, budgets   release 1.3's function; release 1.0's constraints
                            and port budgets
Scan                        16 chains on the same ports, 9,850 scan flops;
                            the 131 spare flops are in no chain
Spares                      75 groups of 1,105 cells, 1.79% of the cell area,
                            every row point within 15 um of a group
Timing                      worst setup slack +125.2 ps at SS; hold slack
                            +9.0 ps at FF in both modes; hold buffers 6.54%
                            of the standard-cell area
Power                       ``power_mw`` 86.12 mW on the workload run at
                            TT, 34.12 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against revision B's
                            86.01 mW (34.01 mW)
Abstract                    ``samoa_hpf.lef``, CLASS BLOCK, 151.902 by
                            197.37 um, 1,405 signal pins and the two supply
                            pins; M1 to M7 obstructed over the block, as in
                            section 1
Views                       written by ``make compact-handoff`` into
                            ``build/compact/handoff`` and checked by ``make
                            compact-check-handoff``
==========================  ==================================================

The pins stand on M4 on the west and east edges and on M5 on the north and
south edges. Each edge keeps release 1.0's order, and both 512-bit data buses
keep release 1.0's positions from the south end. The tables are generated by
``scripts/pins_scaled``; a position is the pin's centre along its edge, from
the south (west and east edges) or from the west (north and south edges).

.. include:: ../layouts/compact/pins_table.rst

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3. The chip balances its tree to derivative C's own timing models:

========  ======  ====================  ====================
Clock     Corner  Revision B (ps)       Derivative C (ps)
========  ======  ====================  ====================
mclk      SS      310.7, skew 76.5      311.2, skew 66.1
mclk      TT      237.0, skew 53.5      239.5, skew 49.4
mclk      FF      202.0, skew 47.0      201.9, skew 44.4
hclk      SS      208.8, skew 49.6      214.5, skew 35.4
hclk      TT      155.9, skew 36.2      159.1, skew 26.3
hclk      FF      130.2, skew 29.1      133.8, skew 23.1
fclk      SS      276.7, skew 53.1      283.1, skew 48.6
fclk      TT      209.8, skew 41.0      210.7, skew 33.5
fclk      FF      176.1, skew 35.2      176.8, skew 29.8
pclk      SS      167.4, skew 30.7      154.7, skew 30.0
pclk      TT      123.6, skew 20.7      113.8, skew 21.3
pclk      FF      104.1, skew 15.7      95.7, skew 16.5
scan_clk  SS      286.9, skew 68.0      316.1, skew 65.1
scan_clk  TT      217.9, skew 51.9      241.2, skew 51.3
scan_clk  FF      182.8, skew 48.0      203.6, skew 48.2
========  ======  ====================  ====================

scan_clk is 29.2 ps later at SS than revision B's, and hclk 6.1 ps and fclk
6.1 ps later. Every tree stays inside the limits of 350 ps and 80 ps.

15. Release 1.5: derivative C-LP
================================

Derivative C-LP is derivative C at less workload power, in derivative C's
slot: the same function, clocks, outline, ports, pins, pin order, power pins
and floorplan, with two RTL changes that only the power sees (register clock
gates and scrub passes that skip the bank when no stamp needs them). Its
sources and settings are described in ``layouts/lp/README.rst``. Every
figure of this section is of C-LP's delivered layout, t05, and of derivative
C's, c04, from the runs recorded in "Release 1.9: sign-off of the RTL
repair" under ``runs/``.

==========================  ==================================================
Item                        Derivative C-LP against derivative C
==========================  ==================================================
Outline, pins, power pins   derivative C's: sign-off's ``frozen`` keeps ports,
                            pins, pin order and outline against derivative C's
                            final DEF, and the pin table of section 14 holds
Function, clocks, budgets   derivative C's function at the ports, cycle for
                            cycle in the testbench; release 1.0's constraints
                            and port budgets
Scan                        16 chains on the same ports, 9,882 scan flops
                            (32 more, in the hotness unit's scrubbers)
Timing                      worst setup slack +116.4 ps at SS; hold slack
                            +9.9 ps at FF in both modes; hold buffers 6.66%
                            of the standard-cell area
Power                       ``power_mw`` 80.97 mW on the workload run at TT,
                            28.97 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against derivative C's
                            86.12 mW (34.12 mW); idle standard-cell power
                            14.4% of full load in the own check
Views                       written by ``make lp-handoff`` into
                            ``build/lp/handoff`` and checked by ``make
                            lp-check-handoff``; new timing models
==========================  ==================================================

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3. C-LP is a new layout, and its trees differ from derivative C's.

========  ======  ====================  ====================  ===========
Clock     Corner  Derivative C (ps)     C-LP (ps)             Moved (ps)
========  ======  ====================  ====================  ===========
mclk      SS      311.2, skew 66.1      314.5, skew 68.0      +3.3
mclk      TT      239.5, skew 49.4      239.4, skew 50.3      -0.1
mclk      FF      201.9, skew 44.4      202.9, skew 44.3      +1.0
hclk      SS      214.5, skew 35.4      211.2, skew 31.1      -3.3
hclk      TT      159.1, skew 26.3      156.6, skew 23.1      -2.5
hclk      FF      133.8, skew 23.1      131.8, skew 19.7      -2.0
fclk      SS      283.1, skew 48.6      274.2, skew 44.8      -8.9
fclk      TT      210.7, skew 33.5      202.3, skew 32.2      -8.4
fclk      FF      176.8, skew 29.8      168.1, skew 27.7      -8.7
pclk      SS      154.7, skew 30.0      160.0, skew 30.1      +5.3
pclk      TT      113.8, skew 21.3      118.0, skew 22.3      +4.2
pclk      FF      95.7, skew 16.5       99.1, skew 18.4       +3.4
scan_clk  SS      316.1, skew 65.1      301.1, skew 74.2      -15.0
scan_clk  TT      241.2, skew 51.3      230.2, skew 58.2      -11.0
scan_clk  FF      203.6, skew 48.2      193.0, skew 53.8      -10.6
========  ======  ====================  ====================  ===========

One clock moves by more than the 10 ps of hold uncertainty, so the chip
must re-balance its tree to C-LP's timing models for it: scan_clk (15.0 ps
earlier at SS, 10.6 ps at FF). The other clocks move by 8.9 ps at most.
Every tree stays inside the limits of 350 ps and 80 ps, with 5.8 ps of skew
margin on scan_clk and 12.0 ps on mclk at SS.

16. Release 1.6: derivative W
=============================

Derivative W is derivative C-LP with the hotness and successor tables in
three 256x256 macros, in C-LP's slot: the same function, clocks, outline,
ports, pins, pin order and power pins, with 11 SRAM instances in place of 16.
Its sources and settings are described in ``layouts/wide/README.rst``.
Every figure of this section is of W's delivered layout, w05, and of C-LP's,
t05, from the runs recorded in "Release 1.9: sign-off of the RTL repair"
under ``runs/``, except W's sign-off figures, which are from its whole
sign-off under ``--release`` (SIGNOFF PASS), recorded in "Release 1.10: the
ECO route of release 1.1".

==========================  ==================================================
Item                        Derivative W against C-LP
==========================  ==================================================
Outline, pins, power pins   C-LP's: sign-off's ``frozen`` keeps ports, pins,
                            pin order and outline against C-LP's final DEF,
                            and the pin table of section 14 holds
Function, clocks, budgets   C-LP's function at the ports, cycle for cycle in
                            every bench run up to the first epoch hold;
                            release 1.0's constraints and port budgets
Macros                      11 (three ``fakeram7_256x256`` and eight
                            ``fakeregfile_128x64``), listed below
Scan                        16 chains on the same ports, 10,129 scan flops
Timing                      worst setup slack +153.8 ps at SS; hold slack
                            +37.0, +22.8 and +9.7 ps at SS, TT and FF in
                            both modes; hold buffers 6.05%
                            of the standard-cell area
Power                       ``power_mw`` 84.25 mW on the workload run at TT,
                            28.25 mW of Liberty power and the 56 mW of
                            ``macro_mw``, against C-LP's 80.97 mW (28.97 mW
                            and 52 mW); idle standard-cell power 13.4% of
                            full load in the own check
Views                       written by ``make wide-handoff`` into
                            ``build/wide/handoff`` and checked by ``make
                            wide-check-handoff``; new timing models and a new
                            abstract, whose obstructions follow W's macros
==========================  ==================================================

The chip's memory test plan takes the macro instances below. Every macro
sits behind its own clock gate (``hpf_clock_gate``, an ASAP7 ICG whose test
enable is ``test_mode``), enabled by the macro's access, so each collar sees
one gated clock per port.

==================================================  ==================  =================================  ======================================
Instance                                            Master              Table                              Clock and gate
==================================================  ==================  =================================  ======================================
``u_hotness.gen_macro[0].u_ram.u_macro``            fakeram7_256x256    hotness H0, sets with s[1] = 0     mclk, ``u_hotness.gen_macro[0].u_ram.
                                                                                                           u_clock_gate`` after the unit's root
                                                                                                           gate
``u_hotness.gen_macro[1].u_ram.u_macro``            fakeram7_256x256    hotness H1, sets with s[1] = 1     mclk, ``u_hotness.gen_macro[1].u_ram.
                                                                                                           u_clock_gate`` after the root gate
``u_successor.u_ram.u_macro``                       fakeram7_256x256    successor S0, all 1,024 entries    mclk, ``u_successor.u_ram.u_clock_gate``
                                                                                                           after the unit's root gate
``u_staging.gen_slice[0..7].u_ram.u_macro``         fakeregfile_128x64  staging ring slices 0 to 7         write fclk (inverted) through
                                                                                                           ``u_write_gate``, read mclk through
                                                                                                           ``u_read_gate``, both in
                                                                                                           ``u_staging.gen_slice[k].u_ram``
==================================================  ==================  =================================  ======================================

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3. W is a new layout with other macros, and its trees differ from
C-LP's.

========  ======  ====================  ====================  ===========
Clock     Corner  C-LP (ps)             W (ps)                Moved (ps)
========  ======  ====================  ====================  ===========
mclk      SS      314.5, skew 68.0      293.7, skew 70.5      -20.8
mclk      TT      239.4, skew 50.3      221.9, skew 54.3      -17.5
mclk      FF      202.9, skew 44.3      187.3, skew 50.9      -15.6
hclk      SS      211.2, skew 31.1      259.0, skew 50.5      +47.8
hclk      TT      156.6, skew 23.1      189.3, skew 35.2      +32.7
hclk      FF      131.8, skew 19.7      156.0, skew 29.1      +24.2
fclk      SS      274.2, skew 44.8      267.9, skew 46.0      -6.3
fclk      TT      202.3, skew 32.2      198.7, skew 30.7      -3.6
fclk      FF      168.1, skew 27.7      164.3, skew 25.1      -3.8
pclk      SS      160.0, skew 30.1      190.9, skew 30.7      +30.9
pclk      TT      118.0, skew 22.3      142.5, skew 21.2      +24.5
pclk      FF      99.1, skew 18.4       120.2, skew 18.4      +21.1
scan_clk  SS      301.1, skew 74.2      288.0, skew 67.2      -13.1
scan_clk  TT      230.2, skew 58.2      220.3, skew 53.8      -9.9
scan_clk  FF      193.0, skew 53.8      185.2, skew 52.7      -7.8
========  ======  ====================  ====================  ===========

Four clocks move by more than the 10 ps of hold uncertainty, so the chip
must re-balance its tree to W's timing models for them: hclk (47.8 ps later
at SS, 24.2 ps at FF), pclk (30.9 ps later at SS, 21.1 ps at FF), mclk
(20.8 ps earlier at SS, 15.6 ps at FF) and scan_clk (13.1 ps earlier at SS).
The hclk and pclk pins are on the north edge above S0. hclk's root buffer
stands below the tier, at (111.8, 101.1) um, 29.8 ps of wire from the pin,
and five buffers of fanout one or two follow it before the branches divide
(``make wide-trace-clock-tree``). fclk moves by 6.3 ps at most. Every tree
stays inside the limits of 350 ps and 80 ps, with 9.5 ps of skew margin on
mclk and 12.8 ps on scan_clk at SS.
