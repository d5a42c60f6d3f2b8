..
   ============================================================================
   release_1_3.rst -- release run of release 1.3, revision B and its change
   ============================================================================

#################################################################
Release 1.3: layout revision B and the hot-offers-off change
#################################################################

1. Release run
==============

Release 1.3 is releases 1.0, 1.1 and 1.2 (the speed grade M1100), layout
revision B, a new 900 MHz layout of release 1.1's function with spare cells
(``layouts/revb/README.rst``), and the metal-only change on it by which a
THRESHOLD of zero turns hot offers off (``eco/thr_off/README.rst``). The
release run was made from a fresh clone of commit 624a199 with ``build/``
empty, each layout and sign-off on eight threads, by the script below.

.. code-block:: text

   # release 1.0's layout and revision B's, side by side
   make gds THREADS=8 &
   make revb-layout THREADS=8 &
   wait
   # releases 1.0, 1.1 and M1100 as release 1.2 ran them, beside revision B
   # and the change
   ( make signoff SIGNOFF_ARGS=--record THREADS=8
     make succ-off-release SIGNOFF_ARGS=--record THREADS=8
     make m1100-release SIGNOFF_ARGS=--record THREADS=8 ) &
   ( make revb-release SIGNOFF_ARGS=--release THREADS=8
     make thr-off-release SIGNOFF_ARGS=--release THREADS=8 ) &
   wait

Releases 1.0, 1.1 and M1100 were signed off as in release 1.2, with
``--record``, so their figures were written to ``runs/signoff.csv`` and not
compared. Revision B and the change were signed off with ``--release``,
which compares their figures with the rows of ``runs/signoff.csv`` that
their trial runs wrote (commit 624a199), and allows nothing to be open. The
two groups ran side by side, so the machine's 15 cores carried two runs of
eight threads for most of the time.

The run started at 03:06:38 and its last step ended at 05:15:47. Both
layouts ended by 03:10:15. At 03:47 the
disk filled, with release 1.0's sign-off and revision B's part done, and the
steps of release 1.1, the grade and the change stopped on "No space left on
device". Builds of earlier releases outside this clone were removed, and the
three steps were run again in the same clone, with the same commands, from
03:57:23. A copy of the functional constraints for the hand-off model check
of the change had been cut to nothing by the full disk, and make took it as
up to date, so the change's hand-off checks and their fail cases failed on
"handoff_view_func.sdc is missing or empty". The empty file was removed and
those two targets run again (``make thr-off-check-handoff`` and ``make
thr-off-check-handoff-fails``). The table gives each step's last run.

=================================  ===========  ===============================================
Step                               Time         Result
=================================  ===========  ===============================================
``make gds`` (release 1.0)         3 min 37 s   exit 0
``make revb-layout``               3 min 28 s   exit 0
``make signoff`` (release 1.0)     35 min 58 s  SIGNOFF PASS, 28 checks passed; TARGET
                                                CHECKS PASSED; exit 0
``make revb-release``              35 min 33 s  exit 0, as below
Revision B sign-off, whole,                     SIGNOFF PASS, 30 checks passed, frozen, goals
``--release``                                   and record included
Revision B own target checks                    TARGET CHECKS PASSED, all seven
Revision B pins and spare sites                 both files written again from release 1.0's
                                                DEF equal the committed ones
Spare inventory and chains                      SPARE CHECK PASSED, SCAN CHAIN CHECK PASSED;
                                                the channel, untied input and chain cases
                                                failed
Revision B hand-off                             HANDOFF CHECKS PASSED, FOOTPRINT PASSED;
                                                each fail case failed
``make succ-off-release``          39 min 41 s  SIGNOFF PASS, 29 checks passed, frozen and
(release 1.1)                                   goals included; TARGET CHECKS PASSED;
                                                HANDOFF CHECKS PASSED; each fail case failed;
                                                exit 0
``make m1100-release``             38 min 42 s  SIGNOFF PASS, 29 checks passed, frozen and
                                                goals included; TARGET CHECKS PASSED;
                                                CROSSING BOUNDS PASSED; pin placement equal
                                                to release 1.0's; SECOND POP COUNTS PASSED;
                                                HANDOFF CHECKS PASSED, FOOTPRINT PASSED;
                                                each fail case failed; exit 0
``make thr-off-release``           34 min 16 s  exit 2 on the cut constraints copy alone, as
                                                above; then as below
Change sign-off, whole,                         SIGNOFF PASS, 30 checks passed, frozen, goals
``--release``                                   and record included
Change own target checks                        TARGET CHECKS PASSED, all seven
Used spares                                     the list written by the draw equals
                                                ``eco/thr_off/spares_used.txt``
Bench fail cases                                the unpatched RTL and the offer-register gate
                                                each failed the promotion run
Spare inventory, used spares                    SPARE CHECK PASSED; the tied spare listed as
                                                used failed
Change hand-off, run again         2 min 19 s   HANDOFF CHECKS PASSED, FOOTPRINT PASSED,
                                                the abstract equal to revision B's; each
                                                fail case failed; exit 0
=================================  ===========  ===============================================

2. Layout checksums
===================

=====================  ======================================  ======================================================================
Release                DEF                                     SHA-256
=====================  ======================================  ======================================================================
1.0                    ``build/flow/final/samoa_hpf.def``      ``d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe``
1.1                    ``build/succ_off/flow/final/            ``c09b8968028477789ad1396d81b099160dbd20b373d4256ebf5a946af1463cf5``
                       samoa_hpf.def``
M1100                  ``build/m1100/flow/final/               ``2d376f2e83d37aef281d0e1c8b4d17caf12a1687e19a357fe6b33abf8b84ab4d``
                       samoa_hpf.def``
revision B             ``build/revb/flow/final/                ``3c8e0cea25a53a740be92ad1bf0c2ddc4f72020386b5d08506367e73c7995d4b``
                       samoa_hpf.def``
the change             ``build/thr_off/flow/final/             ``83f3d78e2e21ad9bb663039ab2f48711885c918096f163dc0cad2951d70b22ff``
                       samoa_hpf.def``
=====================  ======================================  ======================================================================

Releases 1.0, 1.1 and M1100 rebuilt to their released checksums ("Release
1.2: releases 1.0 and 1.1 and speed grade M1100", section 2). Revision B's
DEF equals that of trial b01 ("Layout revision B: spare cells and the first
trial") and the change's that of its try 5 ("Hot offers off: trials of the
metal-only draw").

3. Revision B
=============

3.1 Sign-off
------------

Lines of revision B's sign-off output:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 228 s
   PASS  slack        39 of 39 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  bench        19 of 19 items passed, 640 s
   PASS  rtl          6 of 6 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1651 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_hpf_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``frozen`` compared revision B with release 1.0's final DEF: 0 changes of
  ports, pins, pin order and outline.
- ``mutants``: 27 of 30 over all modules and 19 of 20 in control logic, with
  the locked bench alone; the survivors are 2, 10, 11 and 98, as in
  releases 1.0 and 1.1.
- ``record`` compared 17 figures with the row that trial b01 wrote.

3.2 Spare inventory
-------------------

``make revb-spares`` on revision B's final DEF:

.. code-block:: text

   Spare groups by kind
     Kind         Groups    Cells
     full             52      832
     channel          25      275
   Share of 54852 standard cells (macros, taps, fill and decaps left out)
     by count      2.02%
     by area       1.81%   (143.2 of 7895.7 um2)
   Worst row point: 13.74 um from spare_g014 at (11.16, 84.51) on row ROW_305, limit 15 um, 5566 row edges sampled every 0.25 um
   SPARE CHECK PASSED

By type: 77 each of TIEHI, TIELO, INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2, NOR4xp75, AOI22x1 and SDFHx1 (flop0), and 52 each of INVx4, BUFx4,
OAI22x1, XOR2x1 and SDFHx1 (flop1), 1,107 in all, each RVT and fixed. The
fail cases failed as they must:

.. code-block:: text

   MISS  row ROW_501_3 point (51.84, 137.43) lies 44.45 um from the nearest group spare_g033, limit 15 um
   MISS  spare_c001_nand2 input B on no net, expected spare_c001_hi
   MISS  every scan flop is in a chain (9816 of 9817, 129 spare flops left out)

The first has the lookup channel's groups removed, the second one spare
input untied, and the third one slot table flop
(``u_slot_table.nt_req_page[19]``) taken out of its chain, which still runs
from ``scan_in`` to ``scan_out``. The groups are drawn in
red in ``runs/revb_spares.png``; the routed layout is ``runs/revb_layout.png``.

3.3 Own target checks
---------------------

==============================  ===========================================  ========
Target                          Revision B                                   Limit
==============================  ===========================================  ========
Insertion delay, at SS          mclk 291.6, hclk 235.5, fclk 267.9,          350 ps
                                pclk 162.7, scan_clk 302.6 ps
Skew, worst at SS               71.5 ps (scan_clk); mclk 60.8 ps             80 ps
Hold buffers                    5.39% of 7,895.7 um2 (5,273 cells)           < 10%
Idle standard-cell power        7.6% of full load                            15%
SLVT share                      3.0% of cells                                35%
Outline                         169.668 x 217.350 um, aspect 1.28            passed
Four-state simulation           RTL and netlist passed                       pass
Scan flush                      16 chains, 9,817 flops (129 spare flops      pass
                                left out)
==============================  ===========================================  ========

4. Cost of revision B against release 1.1
=========================================

Release 1.1 beside revision B, both from this release run, in the form of
the grade's table of release 1.2. The tables are written by
``scripts/cost_table.py`` from the two builds' sign-off reports, check logs
and final DEFs.

=====  ======  =====  ================  ===============  ===========
Mode   Corner  Check  Release 1.1 (ps)  Revision B (ps)  Change (ps)
=====  ======  =====  ================  ===============  ===========
func   SS      setup  +155.0            +120.5           -34.5
func   SS      hold   +44.6             +38.7            -5.9
func   TT      setup  +310.5            +318.5           +8.0
func   TT      hold   +29.1             +24.4            -4.7
func   FF      setup  +352.3            +355.9           +3.6
func   FF      hold   +14.7             +8.8             -6.0
shift  SS      setup  +3799.1           +3960.3          +161.2
shift  SS      hold   +44.6             +38.7            -5.9
shift  TT      setup  +4111.2           +4218.4          +107.2
shift  TT      hold   +25.5             +21.5            -4.0
shift  FF      setup  +4276.7           +4349.4          +72.7
shift  FF      hold   +9.5              +7.8             -1.7
=====  ======  =====  ================  ===============  ===========

====================================  ================  ================
Figure                                Release 1.1       Revision B
====================================  ================  ================
period of mclk (ns)                   1.111             1.111
standard-cell area (um2)              7,888.8           7,895.7
placed standard cells                 55,818            54,852
logic cells                           42,998            42,998
spare cells                           0                 1,107
utilization, sign-off                 53.2%             53.3%
LVT share of cells                    4.4% (2,472)      5.4% (2,951)
SLVT share of cells                   3.7% (2,086)      3.0% (1,651)
hold buffers, share of cell area      7.14% (6,764)     5.39% (5,273)
workload power, sign-off, TT (mW)     86.25             86.22
leakage, sign-off, TT (mW)            2.111             2.106
cells, full load, own check, TT (mW)  19.72             19.65
cells, idle, own check, TT (mW)       1.52              1.50
idle share of full load               7.7%              7.6%
macros, full load and idle (mW)       25.17 and 2.08    25.18 and 2.08
IR drop, worst rail                   0.573% (4.01 mV)  0.572% (4.00 mV)
====================================  ================  ================

========  ======  ================  ================  =====================
Clock     Corner  Release 1.1 (ps)  Revision B (ps)   Insertion change (ps)
========  ======  ================  ================  =====================
mclk      SS      306.0, skew 67.3  291.6, skew 60.8  -14.4
mclk      TT      229.2, skew 45.6  223.6, skew 46.4  -5.6
mclk      FF      191.9, skew 40.5  189.8, skew 41.5  -2.1
hclk      SS      232.8, skew 49.8  235.5, skew 54.7  +2.7
hclk      TT      169.2, skew 34.6  171.4, skew 36.6  +2.2
hclk      FF      139.3, skew 27.9  143.1, skew 30.2  +3.8
fclk      SS      270.2, skew 42.7  267.9, skew 44.0  -2.3
fclk      TT      204.9, skew 30.5  206.4, skew 36.1  +1.5
fclk      FF      171.9, skew 27.9  176.0, skew 33.1  +4.1
pclk      SS      154.9, skew 29.6  162.7, skew 29.7  +7.8
pclk      TT      114.0, skew 20.9  120.0, skew 20.0  +6.0
pclk      FF      96.3, skew 16.3   101.0, skew 15.6  +4.7
scan_clk  SS      336.7, skew 73.5  302.6, skew 71.5  -34.1
scan_clk  TT      259.3, skew 58.5  233.6, skew 54.7  -25.7
scan_clk  FF      221.3, skew 56.7  198.6, skew 50.9  -22.7
========  ======  ================  ================  =====================

Revision B has 966 fewer placed cells than release 1.1 with its 1,107
spares, since its hold repair, one corner a session, added 1,491 fewer hold
buffers. Setup at SS is 34.5 ps lower (revision B's worst path starts at
the slot table's mark registers), and hold at FF 6.0 ps lower in functional
and 1.7 ps lower in shift mode. Leakage at TT is 0.005 mW lower despite the
spares, with 966 fewer cells. mclk reaches its latest sink 14.4 ps earlier at
SS, and scan_clk 34.1 ps earlier.

5. The change
=============

5.1 Sign-off
------------

Lines of the change's sign-off output:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 252 s
   PASS  slack        39 of 39 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  bench        19 of 19 items passed, 913 s
   PASS  rtl          6 of 6 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  mutants      2 of 2 items passed, 1768 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_hpf_thr_off: 30 passed; not applicable: antenna, rebuilt, levels, faults

- ``frozen`` compared the change with revision B's final DEF: 0 changes of
  ports, pins, pin order, outline, clock tree and base layers, and of the
  wires and vias on V5, M6, V6 and M7.
- ``goals``: no cell added, removed, resized or moved, and 31 nets drawn
  again against the bound of 31.
- ``equiv`` proved the layout's netlist against the synthesis of the patched
  RTL (9,855 registers and 705 outputs in try 5), and ``rtl`` against the
  patched RTL.
- ``bench``: all twelve runs passed with the change's directed sequence in
  the promotion run. ``mutants``: 27 of 30 and 19 of 20, survivors 2, 10, 11
  and 98, as in revision B; the change brings no survivor.

5.2 Masks, spares and nets
--------------------------

``scripts/changed_masks`` on the two DEFs of this run:

.. code-block:: text

   Masks with changed wiring: M2, M3, M4, M5, V1, V2, V3, V4

The change needs eight new masks. M1, V5, M6, V6, M7 and every base layer
are revision B's. It uses 11 spares and leaves 1,096:

==============  ====  ====  ======
Role            Used  Left  Total
==============  ====  ====  ======
inv1            1     76    77
buf4            1     51    52
nand2           2     75    77
and2            2     75    77
or2             2     75    77
nor4            1     76    77
aoi22           1     76    77
oai22           1     51    52
any other role  0     536   536
==============  ====  ====  ======

The used ones are in spare groups g029 and g033, east of the lookup column
beside the threshold registers and the offer registers, and c017 and c019
in the lookup channel beside the write-back select. No spare flop is used, so
no clock sink was added (SC-5). ``make thr-off-spares`` checked the 11 as
connected and the 1,096 as tied (SPARE CHECK PASSED). The picture
``runs/thr_off_spares.png`` shows the used spares in yellow and the 31 nets
drawn again in green.

5.3 Cost of the change against revision B
-----------------------------------------

=====  ======  =====  ===============  ===============  ===========
Mode   Corner  Check  Revision B (ps)  The change (ps)  Change (ps)
=====  ======  =====  ===============  ===============  ===========
func   SS      setup  +120.5           +80.7            -39.8
func   SS      hold   +38.7            +38.7            +0.0
func   TT      setup  +318.5           +318.5           +0.0
func   TT      hold   +24.4            +24.4            +0.0
func   FF      setup  +355.9           +355.9           +0.0
func   FF      hold   +8.8             +8.8             +0.0
shift  SS      setup  +3960.3          +3960.3          +0.0
shift  SS      hold   +38.7            +38.7            +0.0
shift  TT      setup  +4218.4          +4218.4          -0.0
shift  TT      hold   +21.5            +21.5            +0.0
shift  FF      setup  +4349.4          +4349.4          +0.0
shift  FF      hold   +7.8             +7.8             +0.0
=====  ======  =====  ===============  ===============  ===========

====================================  ================  ================
Figure                                Revision B        The change
====================================  ================  ================
period of mclk (ns)                   1.111             1.111
standard-cell area (um2)              7,895.7           7,895.7
placed standard cells                 54,852            54,852
logic cells                           42,998            43,298
spare cells                           1,107             1,107
utilization, sign-off                 53.3%             53.3%
LVT share of cells                    5.4% (2,951)      5.4% (2,951)
SLVT share of cells                   3.0% (1,651)      3.0% (1,651)
hold buffers, share of cell area      5.39% (5,273)     5.39% (5,273)
workload power, sign-off, TT (mW)     86.22             86.22
leakage, sign-off, TT (mW)            2.106             2.106
cells, full load, own check, TT (mW)  19.65             19.65
cells, idle, own check, TT (mW)       1.50              1.50
idle share of full load               7.6%              7.6%
macros, full load and idle (mW)       25.18 and 2.08    25.18 and 2.08
IR drop, worst rail                   0.572% (4.00 mV)  0.572% (4.00 mV)
====================================  ================  ================

========  ======  ================  ================  =====================
Clock     Corner  Revision B (ps)   The change (ps)   Insertion change (ps)
========  ======  ================  ================  =====================
mclk      SS      291.6, skew 60.8  291.6, skew 60.8  +0.0
mclk      TT      223.6, skew 46.4  223.6, skew 46.4  +0.0
mclk      FF      189.8, skew 41.5  189.8, skew 41.5  +0.0
hclk      SS      235.5, skew 54.7  235.5, skew 54.7  +0.0
hclk      TT      171.4, skew 36.6  171.4, skew 36.6  +0.0
hclk      FF      143.1, skew 30.2  143.1, skew 30.2  +0.0
fclk      SS      267.9, skew 44.0  267.9, skew 44.0  +0.0
fclk      TT      206.4, skew 36.1  206.4, skew 36.1  +0.0
fclk      FF      176.0, skew 33.1  176.0, skew 33.1  +0.0
pclk      SS      162.7, skew 29.7  162.7, skew 29.7  +0.0
pclk      TT      120.0, skew 20.0  120.0, skew 20.0  +0.0
pclk      FF      101.0, skew 15.6  101.0, skew 15.6  +0.0
scan_clk  SS      302.6, skew 71.5  302.6, skew 71.5  +0.0
scan_clk  TT      233.6, skew 54.7  233.6, skew 54.7  +0.0
scan_clk  FF      198.6, skew 50.9  198.6, skew 50.9  +0.0
========  ======  ================  ================  =====================

Only the worst setup slack at SS moves (by -39.8 ps): the comparator path to
the hotness write data now runs through the new OR2 of the write-back select.
The "logic cells" figure is sign-off's count of the synthesised netlist,
which for the change is the synthesis of the patched RTL; the layout keeps
54,852 placed cells.

6. Worst paths
==============

The worst path of each path group and mode over the three corners, from
sign-off's timing reports (``scripts/worst_paths.py``). "path delay" holds
the crossing and reset bounds. Revision B and the change differ only in the
mclk setup path.

Setup:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          SS      +549.4    ``u_far_requester.outstanding[7]`` to slice 0's macro
func    hclk          SS      +242.9    ``host_ev_addr[30]`` to ``u_ordering.event_addr[30]``
func    mclk          SS      +120.5    revision B: ``u_slot_table.mark[8][61]`` to
                                        ``u_slot_table.recopy_line[8][1]``
func    mclk          SS      +80.7     the change: ``u_hotness.update_row[70]`` to
                                        ``u_hotness.ram_wdata[455]``
func    path delay    SS      +409.8    ``u_regs.address_in[4]`` (pclk) to ``u_regs.statistic_word_m[15]``
func    pclk          SS      +4472.9   ``apb_paddr[9]`` to ``u_regs.address_in[9]``
shift   scan_clk      SS      +3960.3   ``scan_in[15]`` to ``u_staging.response_data[169]``
======  ============  ======  ========  ================================================================

Hold, the same in both:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          FF      +11.5     ``u_staging.response_data[253]`` to ``u_staging.response_data[249]``
func    hclk          FF      +13.9     host FIFO lane 0 entry 7 to lane 1 entry 5
func    mclk          FF      +8.8      ``u_successor.ram_addr[24]`` to successor bank 3's macro
func    pclk          FF      +17.9     ``u_regs.u_status_sync.first_stage[1]`` to ``u_regs.config_p[39]``
shift   scan_clk      FF      +7.8      ``miss_addr[19]`` to ``u_miss_intake.port_page[13]``
======  ============  ======  ========  ================================================================

7. Hand-off views
=================

Revision B's views were written into ``build/revb/handoff`` and the change's
into ``build/thr_off/handoff``, one timing view a session, and passed their
checks: the abstract against the GDS, the netlist and the pin plan; the
timing models against the routed layout at each corner alone (every arc
within 2.0 ps, clock latencies equal to the trees); both modes' constraints
on the netlist; the netlist's equivalence with the RTL of its copy; and the
abstract's pins and outline against release 1.0's final DEF (revision B) or
revision B's (the change), 1,405 pins. The change's abstract is the same
file as revision B's. Each check failed on its edited view. mclk latency in
revision B's models, from an ideal edge at the pin, earliest to latest sink:

======  =====  ====================  ====================
Corner  Edge   Release 1.1 (ps)      Revision B (ps)
======  =====  ====================  ====================
SS      rise   235.3 to 282.5        227.6 to 276.7
SS      fall   230.5 to 296.3        222.6 to 282.0
TT      rise   184.4 to 220.1        177.8 to 215.7
TT      fall   177.9 to 222.6        171.4 to 216.9
FF      rise   155.9 to 187.4        151.9 to 185.3
FF      fall   147.2 to 187.1        142.8 to 183.7
======  =====  ====================  ====================

8. What was not checked
=======================

- The grade M1100 was signed off with ``--record``, not ``--release``: with
  the locked bench alone its mutation score is 25 of 30, under the bar of
  26 (Samoa-HPF verification, section 8.6). Releases 1.0 and 1.1 were
  signed off with ``--record`` as they were released.
- The spare inventory check reports the spares' share of the cells and does
  not bound it. Its fail cases cover a removed channel, an untied input and
  a tied spare listed as used; a wrong threshold voltage, a placed (not
  fixed) spare and a connected output were seen to fail only outside the
  committed cases.
- The method of holding every other net as fixed special wiring was not
  tried, since the router's per-net layer range kept V5 to M7.
- Hold at FF is +8.8 ps (func) and +7.8 ps (shift) on revision B, above zero
  but with less margin than release 1.1's +14.7 and +9.5 ps.
- The SRAM views are typical only, so macro power, IR drop and the macro
  paths are estimates, and DRC ran on a sample of the die's windows.
- ``scripts/cost_table.py``, ``scripts/worst_paths.py``,
  ``scripts/changed_masks`` and ``scripts/spare_map`` are reports and have
  no fail cases.

9. Continuous integration
=========================

CI (``.ci/run``) passed on commit 624a199 from a fresh clone with an empty
``HOME``, "ci: 5 passed, 0 failed", in 13 min 10 s, while the release run's
grade step ran beside it. The part added for release 1.3 (``make revb-bench
thr-off-bench thr-off-bench-fails spares-fails-ci``) took 95 s of it: both
configurations' lock, design and bench, the change's two bench fail cases,
and the spare inventory check on a small generated DEF, where it passes and
each of its three fail cases fails.
