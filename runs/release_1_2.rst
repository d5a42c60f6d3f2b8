..
   ============================================================================
   release_1_2.rst -- release run of release 1.2, with speed grade M1100
   ============================================================================

############################################################
Release 1.2: releases 1.0 and 1.1 and speed grade M1100
############################################################

1. Release run
==============

Release 1.2 is release 1.0, release 1.1 and speed grade M1100, the block
with mclk at 1.1 GHz for a DDR5-8800 near tier (``grades/m1100/README.rst``).
The release run was made from a fresh clone of commit 44c24f9 with ``build/``
empty, on eight threads, by the commands below.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8
   make succ-off-release SIGNOFF_ARGS=--record THREADS=8
   make m1100-release SIGNOFF_ARGS=--record THREADS=8

``make signoff`` built release 1.0 from its frozen sources and ran its whole
``signoff run`` and own target checks. ``make succ-off-release`` built
release 1.1, its whole sign-off, own target checks, hand-off views and their
checks. ``make m1100-release`` built the grade's copy of the sources, its
synthesis and layout, ran its whole ``signoff run`` (configuration
``samoa_hpf_m1100``) and own target checks, the crossing-bound check and its
fail case, the pin placement check, the second-pop counts, and the grade's
hand-off views, their checks, the footprint check, and each check's fail
case.

=================================  ===========  ===============================================
Step                               Time         Result
=================================  ===========  ===============================================
``make signoff`` (release 1.0)     29 min 25 s  SIGNOFF PASS, 28 checks passed; TARGET
                                                CHECKS PASSED; exit 0
``make succ-off-release``          27 min 7 s   SIGNOFF PASS, 29 checks passed, frozen and
(release 1.1)                                   goals included; TARGET CHECKS PASSED;
                                                HANDOFF CHECKS PASSED; each fail case failed;
                                                exit 0
``make m1100-release``             36 min 59 s  exit 0, as below
Grade sign-off, whole                           SIGNOFF PASS, 29 checks passed, frozen and
                                                goals included
Grade own target checks                         TARGET CHECKS PASSED, all seven
Crossing bounds                                 CROSSING BOUNDS PASSED; the 1,000 ps case
                                                failed
Pin placement                                   the pins written again from release 1.0's
                                                DEF equal ``grades/m1100/pins.tcl``
Second pops                                     none in the twelve runs at 0.909 ns; 749 in
                                                the workload run at 1.111 ns
Grade hand-off views and checks                 HANDOFF CHECKS PASSED, FOOTPRINT PASSED;
                                                each fail case failed
=================================  ===========  ===============================================

The run started at 22:41:54 and ended at 00:15:25 (1 h 33 min 31 s). The
figures that sign-off recorded for the three configurations are in
``runs/signoff.csv``; ``record`` had nothing to compare, because every run
wrote with ``--record``.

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
=====================  ======================================  ======================================================================

Releases 1.0 and 1.1 rebuilt to their released checksums ("Release 1.1:
successor offers off", section 2) from the sources and settings of this
commit, which route the grade's settings through the same Makefile and flow
hooks. The grade's DEF equals that of trial m03 ("Speed grade M1100: trials
and closure").

3. The grade's sign-off
=======================

Lines of the grade's sign-off output:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        39 of 39 items passed, 208 s
   PASS  bench        19 of 19 items passed, 771 s
   PASS  rtl          6 of 6 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1548 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS samoa_hpf_m1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``frozen`` compared the grade with release 1.0's final DEF: 0 changes of
  ports, pins, pin order and outline.
- ``bench``: all twelve runs passed with mclk at 0.909 ns ("period_ns is
  0.909; the runs applied 0.909 ns"); the workload run gave 64 fclk cycles a
  page and a verdict latency of 8 mclk cycles, within the goals of 65 and 10.
- ``mutants``: 27 of 30 caught over all modules and 19 of 20 in control
  logic, as in release 1.0. Mutants 5 and 25 were caught by the extra bench,
  the workload run at 1.111 ns; with the locked bench alone the score is 25
  of 30 (Samoa-HPF verification, section 8.6). The survivors are 2, 10, 11
  and 98, as in release 1.0.
- ``power``: the workload ran mclk at 0.909 ns, as the functional mode signs
  it off.

4. The grade's own target checks
================================

==============================  ===========================================  ========
Target                          M1100                                        Limit
==============================  ===========================================  ========
Insertion delay, at SS          mclk 304.9, hclk 232.9, fclk 270.1,          350 ps
                                pclk 155.2, scan_clk 296.4 ps
Skew, worst at SS               74.7 ps (mclk); scan_clk 73.3 ps             80 ps
Hold buffers                    5.95% of 7,792.5 um2 (5,676 cells)           < 10%
Idle standard-cell power        8.3% of full load                            15%
SLVT share                      3.8% of cells                                35%
Outline                         169.668 x 217.350 um, aspect 1.28            passed
Four-state simulation           RTL and netlist passed                       pass
Scan flush                      16 chains, 9,817 flops                       pass
==============================  ===========================================  ========

5. Cost of the grade against release 1.1
========================================

Release 1.1 at 900 MHz beside the grade at 1.1 GHz, both from this release
run. Slack and power are sign-off's; threshold voltage shares, hold buffers,
the own power split and the clock trees are the own target checks'. The
tables are written by ``scripts/cost_table.py`` from the two builds' sign-off
reports, check logs and final DEFs.

=====  ======  =====  ================  ==========  ===========
Mode   Corner  Check  Release 1.1 (ps)  M1100 (ps)  Change (ps)
=====  ======  =====  ================  ==========  ===========
func   SS      setup  +155.0            +48.9       -106.1
func   SS      hold   +44.6             +39.3       -5.3
func   TT      setup  +310.5            +236.3      -74.2
func   TT      hold   +29.1             +23.9       -5.2
func   FF      setup  +352.3            +281.9      -70.4
func   FF      hold   +14.7             +9.1        -5.6
shift  SS      setup  +3799.1           +3966.5     +167.5
shift  SS      hold   +44.6             +39.3       -5.3
shift  TT      setup  +4111.2           +4222.4     +111.2
shift  TT      hold   +25.5             +23.9       -1.6
shift  FF      setup  +4276.7           +4357.2     +80.4
shift  FF      hold   +9.5              +9.1        -0.3
=====  ======  =====  ================  ==========  ===========

====================================  ================  ================
Figure                                Release 1.1       M1100
====================================  ================  ================
period of mclk (ns)                   1.111             0.909
standard-cell area (um2)              7,888.8           7,792.5
placed standard cells                 55,818            53,939
logic cells                           42,998            42,833
LVT share of cells                    4.4% (2,472)      6.3% (3,424)
SLVT share of cells                   3.7% (2,086)      3.8% (2,048)
hold buffers, share of cell area      7.14% (6,764)     5.95% (5,676)
workload power, sign-off, TT (mW)     86.25             90.58
leakage, sign-off, TT (mW)            2.111             2.110
cells, full load, own check, TT (mW)  19.72             20.03
cells, idle, own check, TT (mW)       1.52              1.66
idle share of full load               7.7%              8.3%
macros, full load and idle (mW)       25.17 and 2.08    25.18 and 2.08
IR drop, worst rail                   0.573% (4.01 mV)  0.581% (4.06 mV)
====================================  ================  ================

========  ======  ================  ================  =====================
Clock     Corner  Release 1.1 (ps)  M1100 (ps)        Insertion change (ps)
========  ======  ================  ================  =====================
mclk      SS      306.0, skew 67.3  304.9, skew 74.7  -1.1
mclk      TT      229.2, skew 45.6  233.0, skew 52.2  +3.8
mclk      FF      191.9, skew 40.5  200.1, skew 48.8  +8.2
hclk      SS      232.8, skew 49.8  232.9, skew 49.2  +0.1
hclk      TT      169.2, skew 34.6  169.8, skew 34.1  +0.6
hclk      FF      139.3, skew 27.9  142.2, skew 27.9  +2.9
fclk      SS      270.2, skew 42.7  270.1, skew 38.9  -0.1
fclk      TT      204.9, skew 30.5  204.1, skew 27.8  -0.8
fclk      FF      171.9, skew 27.9  171.0, skew 24.6  -0.9
pclk      SS      154.9, skew 29.6  155.2, skew 26.7  +0.3
pclk      TT      114.0, skew 20.9  115.2, skew 20.1  +1.2
pclk      FF      96.3, skew 16.3   96.2, skew 16.0   -0.1
scan_clk  SS      336.7, skew 73.5  296.4, skew 73.3  -40.3
scan_clk  TT      259.3, skew 58.5  228.1, skew 54.7  -31.2
scan_clk  FF      221.3, skew 56.7  191.4, skew 50.7  -29.9
========  ======  ================  ================  =====================

Release 1.1's shift-mode setup slack is scan_clk's and depends on the tree
alone. The grade's mclk paths lost 106 ps of setup slack at SS against the
196 ps of the plan's estimate for release 1.0's netlist, because synthesis and
repair worked to 909 ps. The grade has 1,879 fewer placed cells than release
1.1, mostly hold buffers (1,088 fewer), and 1.9 points more LVT cells. The
workload power rose by 4.3 mW: 1.6 mW in registers, 1.0 mW in the clock
trees and 1.4 mW in the macros, as mclk switches 22% faster. The scan_clk
tree is 40 ps shorter at SS in the new layout.

Which levers moved which paths, with a table before and after for each, is
in "Speed grade M1100: trials and closure", section 2: the flow's own
repairs, which swap threshold voltage, size and buffer, cleared the two
classes that failed at placement (west-edge ports and lookup paths). The
counters needed no re-timing and placement no change.

6. Worst paths of the grade
===========================

The worst path of each path group and mode over the three corners, from
sign-off's timing reports (``scripts/worst_paths.py``). "path delay" holds
the crossing and reset bounds.

Setup:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          SS      +533.4    ``u_far_requester.outstanding[5]`` to slice 4's write gate
func    hclk          SS      +239.9    ``host_ev_addr[10]`` to ``u_ordering.event_addr[10]``
func    mclk          SS      +48.9     ``u_slot_table.mark[10][61]`` to ``u_slot_table.recopy_line[10][1]``
func    path delay    SS      +227.2    ``u_regs.address_in[4]`` (pclk) to ``u_regs.statistic_word_m[14]``
func    pclk          SS      +4454.4   ``apb_pwrite`` to ``u_regs.write_in``
shift   scan_clk      SS      +3966.5   ``scan_in[15]`` to ``u_staging.response_data[90]``
======  ============  ======  ========  ================================================================

Hold:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          FF      +15.0     ``u_staging.response_data[259]`` to ``u_staging.response_data[261]``
func    hclk          FF      +14.8     host FIFO lane 0 entry 7 to lane 1 entry 2
func    mclk          FF      +9.1      ``u_hotness.ram_wdata[295]`` to hotness bank 2's macro
func    pclk          FF      +16.1     ``u_regs.config_p[33]`` to ``u_regs.config_p[34]``
shift   scan_clk      FF      +9.1      ``u_hotness.ram_wdata[295]`` to hotness bank 2's macro
======  ============  ======  ========  ================================================================

The grade's layout is pictured in ``runs/m1100_layout.png``.

7. The grade's hand-off views
=============================

The views were written into ``build/m1100/handoff`` by ``make m1100-handoff``,
one timing view a session, and passed their checks: the abstract against the
GDS, the netlist and the pin plan; the timing models against the routed
layout at each corner alone (5,396 port arcs within 0.86, 0.69 and 0.43 ps at
SS, TT and FF, clock latencies equal to the trees); both modes' constraints
on the netlist; the netlist's equivalence with the grade's RTL; and the
abstract's pins and outline against release 1.0's final DEF (1,405 pins).
Each check failed on its edited view: the abstract with mclk on M5, the SS
model with one clock-to-output entry 10 ps late, the functional constraints
naming a port that does not exist and the shift-mode constraints without
output delays, the netlist with the cell in front of
``u_regs.apb_prdata[3]`` (``hold10378``) made an inverter, and the abstract
with the mclk pin moved.

mclk latency in the timing models, from an ideal edge at the pin, earliest
to latest sink, from the hand-off checks of this run. Release 1.1 has
release 1.0's clock trees.

======  =====  ====================  ====================
Corner  Edge   Release 1.1 (ps)      M1100 (ps)
======  =====  ====================  ====================
SS      rise   235.3 to 282.5        228.6 to 284.0
SS      fall   230.5 to 296.3        221.7 to 295.0
TT      rise   184.4 to 220.1        179.7 to 224.9
TT      fall   177.9 to 222.6        174.9 to 226.2
FF      rise   155.9 to 187.4        154.0 to 195.5
FF      fall   147.2 to 187.1        145.2 to 193.3
======  =====  ====================  ====================

Sign-off's mean mclk arrival at the port registers, from which the port
budgets count, is 265.5 ps at SS in the grade and 269.6 ps in release 1.0
(207.2 and 209.9 ps at TT, 177.1 and 178.6 ps at FF).

8. What was not checked
=======================

The macros' Liberty views are typical only, so macro power, IR drop and the
timing of macro paths remain estimates, as in release 1.0. DRC was drawn on
the sample of windows that sign-off takes. Mutant 11 still has no formal
proof. With mclk faster than hclk the second event position of the ordering
unit is reached only through the synchronizers' resolution, which no
simulation here models; the logic is tested at 1.111 ns instead.

9. Continuous integration
=========================

CI runs the grade's lock, design and bench (``make m1100-bench``), the
crossing-bound check with its fail case and the second-pop counts. On a clean
clone of commit 13e1b4f, with an empty HOME, ``bash .ci/run`` ended with "ci:
4 passed, 0 failed" in 10 min 11 s, of which the grade's part took 66 s and
release 1.1's bench 47 s.
