..
   ============================================================================
   release_1_4.rst -- release run of release 1.4, derivative C
   ============================================================================

###########################
Release 1.4: derivative C
###########################

1. Release run
==============

Release 1.4 is releases 1.0 to 1.3 and derivative C, release 1.3's function
laid out anew at 900 MHz on a die of 29,980.9 um2 with revision B's spare
cells (``layouts/compact/README.rst``). The release run was made from a fresh
clone of commit 6cd6f6e with ``build/`` empty, each layout and sign-off on
eight threads, by the script below.

.. code-block:: text

   # release 1.0's layout and revision B's, side by side
   make gds THREADS=8 &
   make revb-layout THREADS=8 &
   wait
   # derivative C's part, beside the other three released layouts
   make compact-release SIGNOFF_ARGS=--release THREADS=8 &
   ( make succ-off-layout THREADS=8
     make thr-off-layout THREADS=8
     make m1100-layout THREADS=8 ) &
   wait

The five released layouts were rebuilt and their DEF checksums compared with
the released ones. Their sign-offs were not repeated: each was signed off in
the release run of release 1.3 ("Release 1.3: layout revision B and the
hot-offers-off change"), and a layout with the same DEF, GDS inputs and
sources gives the same sign-off. Derivative C was signed off with
``--release``, which compares its figures with the rows of
``runs/signoff.csv`` that its trial run c03 wrote (commit 6cd6f6e), and
allows nothing to be open.

The run started at 07:01:12 and ended at 07:38:50 (37 min 38 s). The disk
held 82 GB free at the start and 68 GB at the end. Each step and its result:

=================================  ===========  ===============================================
Step                               Time         Result
=================================  ===========  ===============================================
``make gds`` (release 1.0)         2 min 51 s   exit 0
``make revb-layout``               2 min 49 s   exit 0
``make succ-off-layout``           38 s         exit 0
(release 1.1)
``make thr-off-layout``            31 s         exit 0
``make m1100-layout``              3 min 4 s    exit 0
``make compact-release``           34 min 46 s  exit 0, as below
Derivative C sign-off, whole,                   SIGNOFF PASS, 30 checks passed, goals,
``--release``                                   frozen and record included
Derivative C own target checks                  TARGET CHECKS PASSED, all seven
Pin file and table                              both written again from release 1.0's DEF
                                                equal the committed ones; the pin check
                                                passed, and its eleven faults and short
                                                west edge failed
Spare inventory and chains                      SPARE CHECK PASSED, SCAN CHAIN CHECK PASSED;
                                                the channel, untied input and chain cases
                                                failed
Band cases                                      the floorplan and outline checks passed
                                                inside derivative C's bands and failed on
                                                a 30,203 um2 die, 53% utilization and
                                                settings without a band
Derivative C hand-off                           HANDOFF CHECKS PASSED; each fail case failed
=================================  ===========  ===============================================

After the script, ``make compact-band-crossing`` was run in the same clone on
the global route guides of this build: 388 nets at slice 3, bound 397,
passed. The congestion map written from the same guides is byte for byte
``runs/compact_congestion.png``.

2. Layout checksums
===================

Every rebuilt layout has its released DEF checksum, and derivative C's
equals its trial c03's. The Makefile's new rule that deletes a target whose
recipe fails, the bands in the flow settings and the new make variables of
this release leave the five released layouts unchanged.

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
=====================  ======================================  ======================================================================

3. Derivative C
===============

3.1 Sign-off
------------

The whole ``signoff run signoff/samoa_hpf_compact.toml`` under ``--release``
passed 30 checks, with antenna, rebuilt, levels and faults not applicable:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 194 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: die_area_um2=29981 core_area_um2=28491 cell_area_um2=7969.3
            setup_slack_ns=0.14814 hold_slack_ns=0.009314 power_mw=86.28
   SIGNOFF PASS samoa_hpf_compact: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

``frozen`` kept release 1.0's ports and each pin's edge and order, and
``goals`` held the die to at most 30,000 um2. ``record`` compared the figures
with the rows of trial c03. The mutation score is 27 of 30, with 19 of 20
control mutants. The survivors are 2, 10 and 11, and control mutant 98, the
same as in revision B's release run. The bench ran 12 of 12 runs, with 100% of lines and 99.3% of branches.

3.2 Own checks
--------------

==============================  ===========================================  ========
Check                           Figure                                       Result
==============================  ===========================================  ========
clock tree, both modes, SS,     worst skew 75.3 ps (scan_clk, SS), latest    passed
TT and FF                       clock pin 316.4 ps (mclk, SS)
hold buffers                    6.42% of the cell area (6,333 cells)         passed
idle power                      7.8% of full load                            passed
Vt mix                          SLVT 3.9%, LVT 4.1% of cells                 passed
outline                         29,980.9 um2, aspect 1.299, 66.1% (band      passed
                                66% +- 3, specification 53%)
four-state simulation           RTL and netlist, 94,174 samples              passed
scan flush                      16 chains, 9,817 flops, spares left out      passed
spare inventory                 75 groups, 1,105 cells, 1.97% of cells and   passed
                                1.81% of area, worst row point 13.50 um
scan chains                     16 chains balanced within 0.2%               passed
==============================  ===========================================  ========

The bad channel case removed the 55 spare cells of the lookup column's middle
channel, and the inventory check then found row points 43.1 um from a group.

4. Cost of derivative C against revision B
==========================================

The tables are written by ``scripts/cost_table.py`` from derivative C's
sign-off report, own checks and final DEF in this run, and from revision B's
in the release run of release 1.3, whose layout this run rebuilt to the same
DEF. Sign-off figures are its whole run's; "own check" figures are the
project's target checks on the same build.

.. The three tables below are generated by scripts/cost_table.py.

Worst slack of each mode and corner:

=====  ======  =====  ===============  =================  ===========
Mode   Corner  Check  revision B (ps)  derivative C (ps)  Change (ps)
=====  ======  =====  ===============  =================  ===========
func   SS      setup  +120.5           +148.1             +27.6
func   SS      hold   +38.7            +41.0              +2.3
func   TT      setup  +318.5           +314.0             -4.5
func   TT      hold   +24.4            +25.3              +0.9
func   FF      setup  +355.9           +352.5             -3.4
func   FF      hold   +8.8             +9.3               +0.6
shift  SS      setup  +3960.3          +4025.5            +65.2
shift  SS      hold   +38.7            +41.0              +2.3
shift  TT      setup  +4218.4          +4234.3            +16.0
shift  TT      hold   +21.5            +25.3              +3.8
shift  FF      setup  +4349.4          +4343.5            -5.9
shift  FF      hold   +7.8             +9.3               +1.5
=====  ======  =====  ===============  =================  ===========

Area, cells, power and IR drop:

====================================  ================  ================
Figure                                revision B        derivative C
====================================  ================  ================
period of mclk (ns)                   1.111             1.111
die area (um2)                        36,877            29,981
core area (um2)                       35,224            28,491
standard-cell area (um2)              7,895.7           7,969.3
placed standard cells                 54,852            56,159
logic cells                           42,998            43,298
spare cells                           1,107             1,105
utilization, sign-off                 53.3%             66.1%
wire length (um)                      530,693           515,558
LVT share of cells                    5.4% (2,951)      4.1% (2,293)
SLVT share of cells                   3.0% (1,651)      3.9% (2,196)
hold buffers, share of cell area      5.39% (5,273)     6.42% (6,333)
workload power, sign-off, TT (mW)     86.22             86.28
leakage, sign-off, TT (mW)            2.106             2.110
cells, full load, own check, TT (mW)  19.65             19.66
cells, idle, own check, TT (mW)       1.50              1.54
idle share of full load               7.6%              7.8%
macros, full load and idle (mW)       25.18 and 2.08    25.24 and 2.08
IR drop, worst rail                   0.572% (4.00 mV)  0.566% (3.96 mV)
====================================  ================  ================

Insertion delay (latest clock pin) and skew of each tree, from the project's
clock tree check:

========  ======  ================  =================  =====================
Clock     Corner  revision B (ps)   derivative C (ps)  Insertion change (ps)
========  ======  ================  =================  =====================
mclk      SS      291.6, skew 60.8  316.4, skew 70.3   +24.8
mclk      TT      223.6, skew 46.4  244.9, skew 55.3   +21.3
mclk      FF      189.8, skew 41.5  207.1, skew 48.6   +17.3
hclk      SS      235.5, skew 54.7  214.2, skew 38.4   -21.3
hclk      TT      171.4, skew 36.6  157.1, skew 27.5   -14.3
hclk      FF      143.1, skew 30.2  132.7, skew 23.1   -10.4
fclk      SS      267.9, skew 44.0  260.8, skew 54.8   -7.1
fclk      TT      206.4, skew 36.1  195.0, skew 39.8   -11.4
fclk      FF      176.0, skew 33.1  161.8, skew 35.2   -14.2
pclk      SS      162.7, skew 29.7  157.7, skew 30.9   -5.0
pclk      TT      120.0, skew 20.0  115.4, skew 21.3   -4.6
pclk      FF      101.0, skew 15.6  97.0, skew 15.7    -4.0
scan_clk  SS      302.6, skew 71.5  284.4, skew 75.3   -18.2
scan_clk  TT      233.6, skew 54.7  217.4, skew 58.6   -16.2
scan_clk  FF      198.6, skew 50.9  183.7, skew 54.1   -14.9
========  ======  ================  =================  =====================

The die is 18.7% smaller and the core 19.1% smaller, at 66.1% utilization
against 53.3%. Derivative C has 73.6 um2 (0.9%) more standard-cell area and
1,307 more cells, 1,060 of them hold buffers: hold buffers rise from 5.39% to
6.42% of the cell area. Wire length falls by 2.9%. Setup at SS gains 27.6 ps,
and hold at FF stays within 1.5 ps of revision B's. Power and IR drop are
within 1% of revision B's. The mclk tree is 24.8 ps later at SS, and every
other tree earlier.

5. Worst paths
==============

The worst path of each path group and mode over the three corners, from
derivative C's sign-off timing reports (``scripts/worst_paths.py``). "path
delay" holds the crossing and reset bounds.

Setup:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          SS      +510.2    ``u_far_requester.outstanding[5]`` to slice 0's write gate
func    hclk          SS      +238.7    ``host_ev_id[6]`` to ``u_ordering.event_id[6]``
func    mclk          SS      +148.1    ``u_regs.counter[12][0]`` to ``u_regs.counter[12][31]``
func    path delay    SS      +387.5    ``u_regs.address_in[4]`` (pclk) to ``u_regs.statistic_word_m[13]``
func    pclk          SS      +4463.0   ``apb_pwdata[13]`` to ``u_regs.write_data_in[13]``
shift   scan_clk      SS      +4025.5   ``scan_in[2]`` to ``u_staging.line_data[162]``
======  ============  ======  ========  ================================================================

Hold:

======  ============  ======  ========  ================================================================
Mode    Group         Corner  Slack     Path
======  ============  ======  ========  ================================================================
func    fclk          FF      +13.8     ``u_staging.response_data[362]`` to
                                        ``u_staging.response_data[370]``
func    hclk          FF      +13.8     ``u_ordering.gen_lane[0].u_fifo.storage[6][33]`` to
                                        ``u_ordering.gen_lane[1].u_fifo.storage[4][27]``
func    mclk          FF      +9.3      ``u_successor.ram_wdata[236]`` to successor bank 3's macro
func    pclk          FF      +18.0     ``u_regs.select_last`` to ``u_regs.enable_in``
shift   scan_clk      FF      +9.3      ``u_successor.ram_wdata[236]`` to successor bank 3's macro
======  ============  ======  ========  ================================================================

The layout is ``runs/compact_layout.png``, its spare groups
``runs/compact_spares.png`` and the congestion map of its global route
``runs/compact_congestion.png``.

6. Not run or open
==================

- The five released layouts were rebuilt and compared by checksum, and not
  signed off again. Revision B's figures in the cost table are from release
  1.3's run.
- The design review gives release 1.0's staging-band crossing as 365 bits.
  No count tried here reproduced it: counted at each slice's centre line on
  M6, release 1.0 crosses 397 nets on its global route guides and 402 on its
  routed wires. Derivative C is held to 397 and crosses 388.
- Derivative C's placed utilization, 63.3%, lies 0.3 points inside the
  floorplan check's band, since the band is derived for the final layout
  and placement comes before the tree and the hold buffers.
- Hold at FF is +9.3 ps, in both modes; revision B's is +8.8 and +7.8 ps.
- The SRAM macros have typical-only Liberty, so paths and power that touch
  them are estimates, as in every release. Sign-off's DRC deck ran on 64 of
  the die's 320 windows with 0 violations, and the SRAMs are black boxes
  taken as their LEF pins.
- Mutant 11's formal proof still ends undecided, and the grade M1100 is
  still signed off with ``--record`` (README, status).
