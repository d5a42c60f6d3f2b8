..
   ============================================================================
   release_1_5.rst -- release run of release 1.5, derivative C-LP
   ============================================================================

##############################
Release 1.5: derivative C-LP
##############################

1. Release run
==============

Release 1.5 is releases 1.0 to 1.4 and derivative C-LP, derivative C with
its workload power cut by a tenth in derivative C's slot
(``layouts/lp/README.rst``). The release run was made from a fresh clone of
commit 2e4cf63 with ``build/`` empty, each layout and sign-off on eight
threads (the baseline on four), by the script below.

.. code-block:: text

   # release 1.0's layout and revision B's, side by side
   make gds THREADS=8 &
   make revb-layout THREADS=8 &
   wait
   # derivative C, beside the other three released layouts
   make compact-layout THREADS=8 &
   ( make succ-off-layout THREADS=8
     make thr-off-layout THREADS=8
     make m1100-layout THREADS=8 ) &
   wait
   # C-LP's part, beside the baseline and derivative C's own checks
   make lp-release SIGNOFF_ARGS=--release THREADS=8 &
   ( make lp-baseline THREADS=4
     make compact-targets ) &
   wait
   make lp-power-breakdown lp-cost-table lp-picture

``make lp-baseline`` stopped at once, because it wrote its log into
``build/lp`` before C-LP's layout had made that folder. Commit e8d52eb makes
the folder first and changes nothing else. It was pulled into the same
clone, and ``make lp-baseline THREADS=4`` was run again beside the rest of
``lp-release``, and passed. No input of any other step differs between the
two commits, so release 1.5 is commit e8d52eb.

The six released layouts were rebuilt and their DEF checksums compared with
the released ones. Their sign-offs were not repeated: each was signed off in
the release run of its own release, and a layout with the same DEF, GDS
inputs and sources gives the same sign-off. C-LP was signed off with
``--release``, which compares its figures with the rows of
``runs/signoff.csv`` that its trial run t03 wrote (commit aac5169), and
allows nothing to be open.

The run started at 13:29:49 and ended at 14:23:08 (53 min 19 s). The disk
held 101 GB free at the start and 83 GB at the end. Each step and its
result:

=================================  ===========  ===============================================
Step                               Time         Result
=================================  ===========  ===============================================
``make gds`` (release 1.0)         4 min 54 s   exit 0
``make revb-layout``               4 min 42 s   exit 0
``make compact-layout``            3 min 5 s    exit 0
``make succ-off-layout``           46 s         exit 0
(release 1.1)
``make thr-off-layout``            33 s         exit 0
``make m1100-layout``              4 min 3 s    exit 0
``make lp-release``                42 min 36 s  exit 0, as below
C-LP sign-off, whole,                           SIGNOFF PASS, 30 checks passed, goals,
``--release``                                   frozen and record included
C-LP own target checks                          TARGET CHECKS PASSED, all seven
Spare inventory and chains                      SPARE CHECK PASSED, SCAN CHAIN CHECK PASSED;
                                                the channel, untied input and chain cases
                                                failed
C-LP hand-off                                   HANDOFF CHECKS PASSED; each fail case failed
``make lp-baseline``               1 s, then    stopped at once (above), then exit 0:
                                   19 min 50 s  derivative C's layout misses the power goal
                                                alone, at 86.28 mW
``make compact-targets``           2 min 20 s   exit 0, derivative C's own checks
``make lp-power-breakdown``        24 s         exit 0
``lp-cost-table lp-picture``
=================================  ===========  ===============================================

2. Layout checksums
===================

Every rebuilt layout has its released DEF checksum, and C-LP's equals its
trial t03's.

=====================  ======================================  ======================================================================
Release                Final DEF                               SHA-256
=====================  ======================================  ======================================================================
1.0                    ``build/flow/final/samoa_hpf.def``      ``d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe``
1.1                    ``build/succ_off/flow/final/            ``c09b8968028477789ad1396d81b099160dbd20b373d4256ebf5a946af1463cf5``
                       samoa_hpf.def``
1.2 (M1100)            ``build/m1100/flow/final/               ``2d376f2e83d37aef281d0e1c8b4d17caf12a1687e19a357fe6b33abf8b84ab4d``
                       samoa_hpf.def``
1.3 (revision B)       ``build/revb/flow/final/                ``3c8e0cea25a53a740be92ad1bf0c2ddc4f72020386b5d08506367e73c7995d4b``
                       samoa_hpf.def``
1.3 (hot offers off)   ``build/thr_off/flow/final/             ``83f3d78e2e21ad9bb663039ab2f48711885c918096f163dc0cad2951d70b22ff``
                       samoa_hpf.def``
1.4 (derivative C)     ``build/compact/flow/final/             ``e01f2206eb45f620f2ad1e11be759c4cbae4db83487445278f8c9c30d04652fe``
                       samoa_hpf.def``
1.5 (derivative C-LP)  ``build/lp/flow/final/                  ``86c9efdb08a6da2c692e6d2d33c047855f500499e395af0825628fa2f4dd2902``
                       samoa_hpf.def``
=====================  ======================================  ======================================================================

3. Derivative C-LP
==================

3.1 Sign-off
------------

The whole ``signoff run signoff/samoa_hpf_lp.toml`` under ``--release``
passed 30 checks, with antenna, rebuilt, levels and faults not applicable:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 292 s
   PASS  slack        39 of 39 items passed, 324 s
   PASS  power        6 of 6 items passed, 1085 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8017.3 wire_length_um=5.2046e+05 power_mw=80.903
            period_ns=1.111 setup_slack_ns=0.11121 hold_slack_ns=0.00897
   SIGNOFF PASS samoa_hpf_lp: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

``frozen`` kept derivative C's ports, pins, pin order and outline with 0
changes. ``goals`` held ``power_mw`` to at most 82.8 mW (80.903), the die to
at most 30,000 um2 and the bench figures to 64 fclk cycles a page and 8
mclk cycles of verdict latency. ``record`` compared the figures with the rows
of trial t03. The mutation score is 27 of 30, with 19 of 20 control mutants,
by the locked bench alone. The survivors are derivative C's: the staging
write gate's reset term, a reset constant of the dropped-event synchronizer,
slice 5's write clock inverted, and control mutant 97 in the successor's
bank select. The bench ran 12 of 12 runs, with 100% of lines and 98.1% of
branches. The DRC deck ran on 64 of the die's 320 windows.

3.2 Own checks
--------------

==============================  ===========================================  ========
Check                           Figure                                       Result
==============================  ===========================================  ========
clock tree, both modes, SS,     worst skew 77.3 ps (scan_clk, SS), latest    passed
TT and FF                       clock pin 302.6 ps (mclk, SS)
hold buffers                    6.56% of the cell area (6,572 cells)         passed
idle power                      12.8% of full load (1.81 of 14.12 mW)        passed
Vt mix                          SLVT 4.1%, LVT 4.0% of cells                 passed
outline                         29,980.9 um2, aspect 1.299, 66.2% (band      passed
                                66% +- 3, specification 53%)
four-state simulation           RTL and netlist                              passed
scan flush                      16 chains, 9,849 flops, spares left out      passed
spare inventory                 75 groups, 1,105 cells, 1.97% of cells and   passed
                                1.80% of area, worst row point 13.88 um
scan chains                     16 chains balanced within 0.2%               passed
==============================  ===========================================  ========

The bad channel case removed the spare groups of the lookup column's middle
channel, and the inventory check then found row points 43.3 um from a group.

3.3 Baseline
------------

``make lp-baseline`` ran sign-off's design, bench, size, placement, routing,
slack, power, IR-drop and goals checks on derivative C's layout, rebuilt in
this run to its released DEF, under C-LP's limits. All passed but the goal:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 86.28 (at most 82.8)
   SIGNOFF FAIL samoa_hpf_lp_baseline (not signed off): 8 passed; failed: goals

Its power split, written again by ``make lp-baseline-power`` in the clone,
equals the committed ``layouts/lp/baseline_power.rst``.

4. Cost of C-LP against derivative C
====================================

The tables are written by ``scripts/cost_table.py`` (``make
lp-cost-table``) from C-LP's sign-off report, own checks and final DEF in
this run, and from the baseline report, derivative C's own checks and its
final DEF in the same run. Sign-off figures are the whole run's for C-LP and
the baseline checks' for derivative C. "Own check" figures are the project's
target checks on the same builds. The power by kind, unit, register and
macro access, before and after, is ``layouts/lp/lp_power.rst`` (``make
lp-power-breakdown``); ``power_mw`` is each Liberty figure plus the 52 mW of
``macro_mw``, 86.28 before and 80.90 after.

.. The three tables below are generated by scripts/cost_table.py.

=====  ======  =====  =================  =========  ===========
Mode   Corner  Check  derivative C (ps)  C-LP (ps)  Change (ps)
=====  ======  =====  =================  =========  ===========
func   SS      setup  +148.1             +111.2     -36.9
func   SS      hold   +41.0              +42.1      +1.1
func   TT      setup  +314.0             +321.0     +7.1
func   TT      hold   +25.3              +24.6      -0.7
func   FF      setup  +352.5             +357.1     +4.5
func   FF      hold   +9.3               +9.0       -0.3
shift  SS      setup  +4025.5            +4006.3    -19.2
shift  SS      hold   +41.0              +42.1      +1.1
shift  TT      setup  +4234.3            +4240.1    +5.8
shift  TT      hold   +25.3              +24.6      -0.7
shift  FF      setup  +4343.5            +4356.6    +13.0
shift  FF      hold   +9.3               +9.0       -0.3
=====  ======  =====  =================  =========  ===========

====================================  ================  ================
Figure                                derivative C      C-LP
====================================  ================  ================
period of mclk (ns)                   1.111             1.111
die area (um2)                        29,981            29,981
core area (um2)                       28,491            28,491
standard-cell area (um2)              7,969.3           8,017.3
placed standard cells                 56,159            56,072
logic cells                           43,298            42,970
spare cells                           1,105             1,105
utilization, sign-off                 66.1%             66.2%
wire length (um)                      515,558           520,459
LVT share of cells                    4.1% (2,293)      4.0% (2,237)
SLVT share of cells                   3.9% (2,196)      4.1% (2,285)
hold buffers, share of cell area      6.42% (6,333)     6.56% (6,572)
workload power, sign-off, TT (mW)     86.28             80.90
leakage, sign-off, TT (mW)            2.110             2.121
cells, full load, own check, TT (mW)  19.66             14.12
cells, idle, own check, TT (mW)       1.54              1.81
idle share of full load               7.8%              12.8%
macros, full load and idle (mW)       25.24 and 2.08    24.62 and 2.08
IR drop, worst rail                   0.566% (3.96 mV)  0.458% (3.21 mV)
====================================  ================  ================

========  ======  =================  ================  =====================
Clock     Corner  derivative C (ps)  C-LP (ps)         Insertion change (ps)
========  ======  =================  ================  =====================
mclk      SS      316.4, skew 70.3   302.6, skew 76.5  -13.8
mclk      TT      244.9, skew 55.3   236.1, skew 65.0  -8.8
mclk      FF      207.1, skew 48.6   201.8, skew 63.0  -5.3
hclk      SS      214.2, skew 38.4   214.3, skew 40.7  +0.1
hclk      TT      157.1, skew 27.5   156.6, skew 29.2  -0.5
hclk      FF      132.7, skew 23.1   130.6, skew 23.5  -2.1
fclk      SS      260.8, skew 54.8   272.9, skew 46.3  +12.1
fclk      TT      195.0, skew 39.8   203.4, skew 31.1  +8.4
fclk      FF      161.8, skew 35.2   169.4, skew 27.0  +7.6
pclk      SS      157.7, skew 30.9   156.2, skew 28.4  -1.5
pclk      TT      115.4, skew 21.3   115.4, skew 20.9  +0.0
pclk      FF      97.0, skew 15.7    97.6, skew 17.0   +0.6
scan_clk  SS      284.4, skew 75.3   301.3, skew 77.3  +16.9
scan_clk  TT      217.4, skew 58.6   231.9, skew 60.6  +14.5
scan_clk  FF      183.7, skew 54.1   195.9, skew 57.0  +12.2
========  ======  =================  ================  =====================

The block draws 5.38 mW less Liberty power (15.7%): 3.12 mW in the
flip-flops, 0.90 mW in the clock tree and 1.38 mW in the hotness banks,
against 0.03 mW more in the 57 new clock gates. Setup slack at SS fell by
36.9 ps, to +111.2 ps, and the worst mclk path now runs from a slot's marks
to its re-copy line register. Hold slack moved by 1.1 ps at most. The full
load of the standard cells in the own check fell by 5.54 mW while the idle
power rose by 0.27 mW, so the idle share went from 7.8% to 12.8%.

5. Worst paths
==============

The worst path of each path group and mode over the three corners, from
C-LP's sign-off timing reports (``scripts/worst_paths.py``). "path delay"
holds the crossing and reset bounds.

Setup:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          SS      +497.1    ``u_far_requester.expected_tag[1]`` to slice 7's write gate
func    hclk          SS      +249.4    ``host_ev_valid`` to ``u_ordering.event_valid``
func    mclk          SS      +111.2    slot 6's ``lines_mark[62]`` to ``u_slot_table.recopy_line[6][0]``
func    path delay    SS      +400.5    ``u_regs.address_in[2]`` (pclk) to ``u_regs.statistic_word_m[13]``
func    pclk          SS      +4478.3   ``apb_pwdata[2]`` to ``u_regs.write_data_in[2]``
shift   scan_clk      SS      +4006.3   ``scan_in[15]`` to ``u_staging.response_data[248]``
======  ============  ======  ========  ================================================================

Hold:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          FF      +15.7     ``u_staging.response_data[480]`` to
                                        ``u_staging.response_data[485]``
func    hclk          FF      +13.0     ``u_ordering.gen_lane[0].u_fifo.storage[6][38]`` to
                                        ``u_ordering.gen_lane[1].u_fifo.wr_binary[1]``
func    mclk          FF      +9.0      ``u_staging.fetch_entry[8]`` to ``u_staging.line_slot[2]``
func    pclk          FF      +16.4     ``u_regs.enable_in`` to ``u_regs.select_in``
shift   scan_clk      FF      +9.0      ``u_staging.fetch_entry[8]`` to ``u_staging.line_slot[2]``
======  ============  ======  ========  ================================================================

The worst mclk hold path ends on the staging read register, which the new
line gate clocks. The layout is ``runs/lp_layout.png``.

6. Not run or open
==================

- The six released layouts were rebuilt and compared by checksum, and not
  signed off again. Derivative C's sign-off figures in the cost table are
  from the baseline checks of this run, its whole sign-off from release
  1.4's run.
- The mutation runs of each patch were made with ``--only``, which a release
  run does not allow. They count the locked bench alone, as a release does,
  because C-LP's configuration names no extra bench.
- The mclk and scan_clk skew at SS are 76.5 and 77.3 ps, within 3.5 ps of the
  80 ps limit, and the FF hold slack is +9.0 ps.
- The workload run lasts about four epochs, so C-LP skips all three of its
  scrub passes. No longer run was measured.
- The SRAM macros have typical-only Liberty, so paths and power that touch
  them are estimates, as in every release. Sign-off's DRC deck ran on 64 of
  the die's 320 windows with 0 violations, and the SRAMs are black boxes
  taken as their LEF pins.
- Mutant 11's formal proof still ends undecided, and the grade M1100 is
  still signed off with ``--record`` (README, open items).
