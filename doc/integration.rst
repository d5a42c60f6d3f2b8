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
Samoa-HPF specification. Every figure below is from the release run of
release 1.0 (commit 4965534, layout r33), recorded in the run record "r33:
release 1.0", unless another run is named.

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
mclk      func   306.0, skew 67.3   229.2, skew 45.6   191.9, skew 40.5
hclk      func   232.8, skew 49.8   169.2, skew 34.6   139.3, skew 27.9
fclk      func   270.2, skew 42.7   204.9, skew 30.5   171.9, skew 27.9
pclk      func   154.9, skew 29.6   114.0, skew 20.9   96.3, skew 16.3
scan_clk  shift  336.7, skew 73.5   259.3, skew 58.5   221.3, skew 56.7
========  =====  =================  =================  =================

The specification limits the insertion delay to 350 ps, which every clock
meets. In the shift mode all four trees hang below scan_clk and are balanced
against each other.

The timing models give each clock pin's latency from an ideal edge, without
the BUFx4, and therefore read less: mclk 230.5 to 296.3 ps at SS.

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
with 9,817 flops: chains 0 to 8 hold 614 flops and chains 9 to 15 hold 613.
They shift on ``scan_clk`` at up to 100 MHz with ``test_mode`` and
``scan_en`` high. Chains 0 to 8 pass each bit through unchanged, and chains
9 to 15 invert it, because the scan flops have an inverting output. The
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
to each macro's own Liberty power. The figures of the release run of release
1.0 are split below.

==============================  ==========  ==========================================
Figure                          Power       Made up of
==============================  ==========  ==========================================
``power_mw``                    86.25 mW    Liberty power and ``macro_mw``
``macro_mw``                    52 mW       the statement of work's budget, no
                                            measurement
Liberty power of the block      34.25 mW    ``power_mw`` less 52 mW
Sign-off's macro power          71.9 mW     52 mW of ``macro_mw`` and about 19.9 mW
                                            of the macros' Liberty power
Macros' fixed leakage           2.06 mW     128.9 uW per macro, part of their
                                            Liberty power
==============================  ==========  ==========================================

For the chip's power budget the block's Liberty power (34.25 mW) is the
figure to take, with the macros' part an estimate (section 10).

The project's own power check measures over the steady window of the same
workload, not over the whole run, so its figures are not parts of
``power_mw``. In the check's idle window the standard cells draw 7.7% of
their power under load (release run of release 1.0). On release 1.1's
layout, which is release 1.0's with four gates added, the check gave
19.72 mW for the standard cells and 25.17 mW for the macros under load, and
1.52 mW for the standard cells idle, in the release run of release 1.2.

The IR-drop limit of 3% of the supply on each rail is the block's own share,
measured from its power pins. The static drop is 0.573% (4.0 mV), with the
supply held ideal at the 25 pin shapes of each rail on M6. The analysis
takes each instance's power from the same sum as ``power_mw``, so each macro
carries its ``macro_mw`` on top of its Liberty power (71.9 mW for the 16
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

The views of the release run are listed below.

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

Each view passed its check in the release run (run record "r33: release
1.0", section 5). The timing models agree with the routed
block timed at each corner alone within 0.73 ps on all 5,396 port arcs, and
their clock latencies equal the trees within 0.01 ps. The hand-off SPEF
comes from the router's extraction, which carries about 6% more wire
capacitance than sign-off's, so the models are a little slower on wires than
the timing that signed the block off.

9. Hold margins
===============

Hold buffers take 7.14% of the standard-cell area (6,721 cells, and the 43
buffers of the shift-mode hold ECO). The worst hold slack of each mode and
corner at sign-off is given below, with extracted parasitics, 5% OCV and a
10 ps hold uncertainty.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +44.6 ps    +29.1 ps    +14.7 ps
shift   +44.6 ps    +25.5 ps    +9.5 ps
======  ==========  ==========  ==========

Hold inside a block can read a few picoseconds worse in flat chip timing
than alone, so the chip should keep that margin on the block's ports.

10. Estimates and open items
============================

The macros' Liberty views are typical only. Their arcs carry a 10% derate,
and every figure that rests on them is an estimate: the macros' Liberty
power (about 19.9 mW of the block's 34.25 mW of Liberty power in the release
run of release 1.0), the IR drop, and the timing of paths into and out of
the macros, also in the delivered models. Sign-off's ``power_mw`` of that
run (86.25 mW) and its macro power (71.9 mW) both hold the 52 mW of
``macro_mw`` (section 7), which is the statement of work's budget for the
IR-drop target and not a measurement. The GDS holds the macros as empty
cells, and their LEF abstracts stand for them in DRC and LVS.

Every target of the specification is met. The surviving mutants and the
sampled DRC are listed in the run record "r33: release 1.0".

11. Release 1.1
===============

Release 1.1 makes a SUCC_THRESHOLD of zero turn successor offers off
(Samoa-HPF interface, section 5.1). It is a functional ECO of four gates on
the routed layout of release 1.0, recorded in the run record "Release 1.1:
successor offers off". What it changes for chip integration is listed below.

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
GDS, SPEF, Liberty          new views of the patched layout; in the timing
                            models about 1,500 table lines of 109 pins move
                            by 0.43 ps at most (SS), and the area is
                            18,345.982 um2 against 18,345.646
SDC                         unchanged
==========================  ==================================================

Every sign-off figure that section 9 and the earlier sections give for
release 1.0 holds for release 1.1 as well: the worst slack of each mode and
corner, the insertion delays and skews, the hold buffers and the idle power
are unchanged (run record "Release 1.1: successor offers off", sections 4
and 5). The hand-off views of release 1.1 are written by ``make
succ-off-handoff`` into ``build/succ_off/handoff`` and checked by ``make
succ-off-check-handoff``, as those of release 1.0.


12. Speed grade M1100
=====================

Speed grade M1100 is the block for a DDR5-8800 near tier, with mclk at
1.1 GHz (0.909 ns). It is a new layout of release 1.1's function that drops
into the place of release 1.0 and 1.1, and it is part of release 1.2. Every
figure of this section is from the release run of release 1.2, recorded in
"Release 1.2: releases 1.0 and 1.1 and speed grade M1100" under ``runs/``,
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
Scan                        16 chains on the same ports, 9,817 scan flops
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
Power                       ``power_mw`` 90.58 mW on the workload run at
                            TT, 38.58 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against release 1.0's
                            86.25 mW (34.25 mW); sign-off's macro power is
                            73.3 mW, the 52 mW and about 21.3 mW of the
                            macros' Liberty power
Insertion delay             below; the chip's tree balances to it (SG-4)
==========================  ==================================================

The insertion delay (latest clock pin) and skew of each tree, from the
project's clock tree check on its own extraction, without derates, as in
section 3:

========  =====  ======  ==========================  ==========================
Clock     Mode   Corner  Release 1.0 (ps)            Speed grade M1100 (ps)
========  =====  ======  ==========================  ==========================
mclk      func   SS      306.0, skew 67.3            304.9, skew 74.7
mclk      func   TT      229.2, skew 45.6            233.0, skew 52.2
mclk      func   FF      191.9, skew 40.5            200.1, skew 48.8
hclk      func   SS      232.8, skew 49.8            232.9, skew 49.2
hclk      func   TT      169.2, skew 34.6            169.8, skew 34.1
hclk      func   FF      139.3, skew 27.9            142.2, skew 27.9
fclk      func   SS      270.2, skew 42.7            270.1, skew 38.9
fclk      func   TT      204.9, skew 30.5            204.1, skew 27.8
fclk      func   FF      171.9, skew 27.9            171.0, skew 24.6
pclk      func   SS      154.9, skew 29.6            155.2, skew 26.7
pclk      func   TT      114.0, skew 20.9            115.2, skew 20.1
pclk      func   FF      96.3, skew 16.3             96.2, skew 16.0
scan_clk  shift  SS      336.7, skew 73.5            296.4, skew 73.3
scan_clk  shift  TT      259.3, skew 58.5            228.1, skew 54.7
scan_clk  shift  FF      221.3, skew 56.7            191.4, skew 50.7
========  =====  ======  ==========================  ==========================

Sign-off measures the mean clock arrival at the port registers, from which
the port budgets count. For mclk at SS it is 265.5 ps in the grade and
269.6 ps in release 1.0. The
timing models give each clock pin's latency from an ideal edge, without the
BUFx4 of the constraints: mclk 221.7 to 295.0 ps at SS, against 230.5 to
296.3 ps in release 1.0 (run record "Release 1.2: releases 1.0 and 1.1 and
speed grade M1100", section 7, by corner and edge). The chip's tree is
balanced to the grade's own models, since a difference in latency comes out
of the west-edge budgets of 400 and 450 ps.

Hold slack at sign-off, with the same margins as section 9:

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +39.3 ps    +23.9 ps    +9.1 ps
shift   +39.3 ps    +23.9 ps    +9.1 ps
======  ==========  ==========  ==========

The grade's worst setup slack is +48.9 ps (functional mode, SS). Its hold
buffers are 5.95% of the standard-cell area. The estimates of section 10
(the macros' Liberty power, IR drop, macro paths) hold for the grade as well.

13. Release 1.3: layout revision B and the hot-offers-off change
================================================================

13.1 Revision B
---------------

Layout revision B is release 1.1's function laid out anew at 900 MHz with
spare cells designed in, so that a later functional change costs metal masks
and not a new base. It drops into the place of releases 1.0 and 1.1. Every
figure of this section is from the release run of release 1.3, recorded in
"Release 1.3: layout revision B and the hot-offers-off change" under
``runs/``. Its sources and settings are described in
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
Scan                        16 chains on the same ports, 9,817 scan flops;
                            the 129 spare flops are in no chain
Netlist, GDS, SPEF          a new layout; the hand-off views are written by
                            ``make revb-handoff`` into ``build/revb/handoff``
Power                       ``power_mw`` 86.22 mW on the workload run at
                            TT, 34.22 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against release 1.1's
                            86.25 mW (34.25 mW); spare leakage is part of
                            the 2.106 mW of leakage
==========================  ==================================================

The spare inventory is 77 groups of 1,107 cells, 2.02% of the standard cells
and 1.81% of their area (``make revb-spares``):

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
reconnects spares (an example is ``eco/thr_off/layout_eco.tcl``):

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
mclk      SS      306.0, skew 67.3      291.6, skew 60.8
mclk      TT      229.2, skew 45.6      223.6, skew 46.4
mclk      FF      191.9, skew 40.5      189.8, skew 41.5
hclk      SS      232.8, skew 49.8      235.5, skew 54.7
hclk      TT      169.2, skew 34.6      171.4, skew 36.6
hclk      FF      139.3, skew 27.9      143.1, skew 30.2
fclk      SS      270.2, skew 42.7      267.9, skew 44.0
fclk      TT      204.9, skew 30.5      206.4, skew 36.1
fclk      FF      171.9, skew 27.9      176.0, skew 33.1
pclk      SS      154.9, skew 29.6      162.7, skew 29.7
pclk      TT      114.0, skew 20.9      120.0, skew 20.0
pclk      FF      96.3, skew 16.3       101.0, skew 15.6
scan_clk  SS      336.7, skew 73.5      302.6, skew 71.5
scan_clk  TT      259.3, skew 58.5      233.6, skew 54.7
scan_clk  FF      221.3, skew 56.7      198.6, skew 50.9
========  ======  ====================  ====================

The mean mclk arrival at the port registers, from which the port budgets
count, is 257.8 ps at SS in revision B and 269.6 ps in release 1.1. The
timing models give mclk pin latencies of 227.6 to 276.7 ps (rise) and 222.6
to 282.0 ps (fall) at SS, against 235.3 to 282.5 and 230.5 to 296.3 ps in
release 1.1. The chip's tree is balanced to revision B's own models.

Hold slack at sign-off is +38.7, +24.4 and +8.8 ps at SS, TT and FF in
functional mode, and +38.7, +21.5 and +7.8 ps in shift mode. Worst setup
slack is +120.5 ps (functional mode, SS).

13.2 The hot-offers-off change
------------------------------

The change on revision B makes a THRESHOLD of zero turn hot offers off, and
with them successor offers (Samoa-HPF interface, sections 4 and 5.1). It is
drawn from 11 of revision B's spares in metal and vias alone
(``eco/thr_off/README.rst``).

==========================  ==================================================
Item                        The change against revision B
==========================  ==================================================
Pins, outline, abstract     the same: the abstract's pins and outline equal
                            revision B's (``make thr-off-check-handoff``)
Cells, fill, clock tree     the same cells in the same places, fill too, and
                            the same clock tree (sign-off's ``frozen``)
Masks                       new M2, M3, M4, M5, V1, V2, V3 and V4; M1, V5,
                            M6, V6 and M7 and every base layer are revision
                            B's
Timing                      worst setup slack +80.7 ps at SS, on the
                            comparator path through a new OR2 of the
                            write-back select; hold as revision B's
Spares                      11 used (``eco/thr_off/spares_used.txt``), no
                            flop among them, 1,096 left
==========================  ==================================================

14. Release 1.4: derivative C
=============================

Derivative C is release 1.3's function (release 1.1's and the hot-offers-off
change's patches) laid out anew at 900 MHz on a smaller die, with revision
B's spare cells. The chip re-plans the block's slot to the new outline and
keeps its bus routing. Its sources and settings are described in
``layouts/compact/README.rst``. Every figure of this section is from the
release run of release 1.4, recorded in "Release 1.4: derivative C" under
``runs/``.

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
Scan                        16 chains on the same ports; the spare flops are
                            in no chain
Spares                      75 groups of 1,105 cells, 1.81% of the cell area,
                            every row point within 15 um of a group
Power                       ``power_mw`` 86.28 mW on the workload run at
                            TT, 34.28 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against revision B's
                            86.22 mW (34.22 mW) in the release run of
                            release 1.3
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
mclk      SS      291.6, skew 60.8      316.4, skew 70.3
mclk      TT      223.6, skew 46.4      244.9, skew 55.3
mclk      FF      189.8, skew 41.5      207.1, skew 48.6
hclk      SS      235.5, skew 54.7      214.2, skew 38.4
hclk      TT      171.4, skew 36.6      157.1, skew 27.5
hclk      FF      143.1, skew 30.2      132.7, skew 23.1
fclk      SS      267.9, skew 44.0      260.8, skew 54.8
fclk      TT      206.4, skew 36.1      195.0, skew 39.8
fclk      FF      176.0, skew 33.1      161.8, skew 35.2
pclk      SS      162.7, skew 29.7      157.7, skew 30.9
pclk      TT      120.0, skew 20.0      115.4, skew 21.3
pclk      FF      101.0, skew 15.6      97.0, skew 15.7
scan_clk  SS      302.6, skew 71.5      284.4, skew 75.3
scan_clk  TT      233.6, skew 54.7      217.4, skew 58.6
scan_clk  FF      198.6, skew 50.9      183.7, skew 54.1
========  ======  ====================  ====================

The mclk tree is 24.8 ps later at SS than revision B's and its skew 9.5 ps
wider. Both stay inside the limits of 350 ps and 80 ps.

15. Release 1.5: derivative C-LP
================================

Derivative C-LP is derivative C at less workload power, in derivative C's
slot: the same function, clocks, outline, ports, pins, pin order, power pins
and floorplan, with two RTL changes that only the power sees (register clock
gates and scrub passes that skip the bank when no stamp needs them). Its
sources and settings are described in ``layouts/lp/README.rst``. Every
figure of this section is from the release run of release 1.5, recorded in
"Release 1.5: derivative C-LP" under ``runs/``, and derivative C's from its
layout rebuilt in that run to its released DEF.

==========================  ==================================================
Item                        Derivative C-LP against derivative C
==========================  ==================================================
Outline, pins, power pins   derivative C's: sign-off's ``frozen`` keeps ports,
                            pins, pin order and outline against derivative C's
                            final DEF, and the pin table of section 14 holds
Function, clocks, budgets   derivative C's function at the ports, cycle for
                            cycle in the testbench; release 1.0's constraints
                            and port budgets
Scan                        16 chains on the same ports, 9,849 scan flops
                            (32 more, in the hotness unit's scrubbers)
Power                       ``power_mw`` 80.90 mW on the workload run at TT,
                            28.90 mW of Liberty power and the 52 mW of
                            ``macro_mw`` (section 7), against derivative C's
                            86.28 mW (34.28 mW); idle standard-cell power
                            12.8% of full load in the own check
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
mclk      SS      316.4, skew 70.3      302.6, skew 76.5      -13.8
mclk      TT      244.9, skew 55.3      236.1, skew 65.0      -8.8
mclk      FF      207.1, skew 48.6      201.8, skew 63.0      -5.3
hclk      SS      214.2, skew 38.4      214.3, skew 40.7      +0.1
hclk      TT      157.1, skew 27.5      156.6, skew 29.2      -0.5
hclk      FF      132.7, skew 23.1      130.6, skew 23.5      -2.1
fclk      SS      260.8, skew 54.8      272.9, skew 46.3      +12.1
fclk      TT      195.0, skew 39.8      203.4, skew 31.1      +8.4
fclk      FF      161.8, skew 35.2      169.4, skew 27.0      +7.6
pclk      SS      157.7, skew 30.9      156.2, skew 28.4      -1.5
pclk      TT      115.4, skew 21.3      115.4, skew 20.9      0.0
pclk      FF      97.0, skew 15.7       97.6, skew 17.0       +0.6
scan_clk  SS      284.4, skew 75.3      301.3, skew 77.3      +16.9
scan_clk  TT      217.4, skew 58.6      231.9, skew 60.6      +14.5
scan_clk  FF      183.7, skew 54.1      195.9, skew 57.0      +12.2
========  ======  ====================  ====================  ===========

Three clocks move by more than the 10 ps of hold uncertainty at some
corner, so the chip must re-balance its tree to C-LP's timing models for
them: mclk (13.8 ps earlier at SS), fclk (12.1 ps later at SS) and scan_clk
(up to 16.9 ps later). hclk and pclk move by 2.1 ps at most. Every tree
stays inside the limits of 350 ps and 80 ps, with 3.5 ps of skew margin on
mclk and 2.7 ps on scan_clk at SS.

16. Release 1.6: derivative W
=============================

Derivative W is derivative C-LP with the hotness and successor tables in
three 256x256 macros, in C-LP's slot: the same function, clocks, outline,
ports, pins, pin order and power pins, with 11 SRAM instances in place of 16.
Its sources and settings are described in ``layouts/wide/README.rst``.
Every figure of this section is from the release run of release 1.6,
recorded in "Release 1.6: derivative W" under ``runs/``, and C-LP's from its
layout rebuilt in that run to its released DEF.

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
Scan                        16 chains on the same ports, 10,104 scan flops
Power                       ``power_mw`` 84.46 mW on the workload run at TT,
                            28.46 mW of Liberty power and the 56 mW of
                            ``macro_mw``, against C-LP's 80.90 mW (28.90 mW
                            and 52 mW); idle standard-cell power 14.1% of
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
mclk      SS      302.6, skew 76.5      301.4, skew 72.1      -1.2
mclk      TT      236.1, skew 65.0      232.4, skew 58.2      -3.7
mclk      FF      201.8, skew 63.0      197.6, skew 51.8      -4.2
hclk      SS      214.3, skew 40.7      268.2, skew 58.4      +53.9
hclk      TT      156.6, skew 29.2      198.7, skew 39.4      +42.1
hclk      FF      130.6, skew 23.5      164.4, skew 32.5      +33.8
fclk      SS      272.9, skew 46.3      272.8, skew 55.1      -0.1
fclk      TT      203.4, skew 31.1      202.5, skew 37.5      -0.9
fclk      FF      169.4, skew 27.0      169.5, skew 30.9      +0.1
pclk      SS      156.2, skew 28.4      190.4, skew 28.6      +34.2
pclk      TT      115.4, skew 20.9      142.1, skew 20.3      +26.7
pclk      FF      97.6, skew 17.0       119.7, skew 17.9      +22.1
scan_clk  SS      301.3, skew 77.3      301.1, skew 77.1      -0.2
scan_clk  TT      231.9, skew 60.6      228.5, skew 60.4      -3.4
scan_clk  FF      195.9, skew 57.0      191.0, skew 52.5      -4.9
========  ======  ====================  ====================  ===========

Two clocks move by more than the 10 ps of hold uncertainty, so the chip must
re-balance its tree to W's timing models for them: hclk (53.9 ps later at
SS, 33.8 ps at FF) and pclk (34.2 ps later at SS, 22.1 ps at FF). Their pins
are on the north edge above S0. hclk's root buffer stands below the tier, at
(93.5, 118.1) um, 33.7 ps of wire from the pin, and four buffers of fanout
one follow it before the branches divide (``make wide-trace-clock-tree``). mclk, fclk and
scan_clk move by 4.9 ps at most. Every tree stays inside the limits of
350 ps and 80 ps, with 2.9 ps of skew margin on scan_clk and 7.9 ps on mclk
at SS.
