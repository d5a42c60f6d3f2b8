..
   ============================================================================
   lp.rst -- derivative C-LP: trials of the levers
   ============================================================================

######################################
Derivative C-LP: trials of the levers
######################################

Derivative C-LP (``layouts/lp``) is derivative C with its workload power cut
by a tenth: sign-off's ``power_mw`` at most 82.8 mW, against derivative C's
86.28 mW. Each lever was first estimated from the baseline's breakdown
(``layouts/lp/baseline_power.rst``), then its patched sources were run
through the locked bench and the mutation check, and then laid out from
synthesis to GDS with eight threads (about four minutes a layout) and
measured with sign-off's power check. Each trial was built in a folder of
its own. Trial t03, with both patches, is C-LP's layout, and its inputs are
the committed ones.

1. Summary
==========

The trials and their figures are listed below. Power is sign-off's
``power_mw`` on the whole workload run at TT, with the 52 mW of ``macro_mw``;
the Liberty power is that less 52 mW. Idle share, skew and insertion delay
come from the own target checks on the routed layout.

=====================================  ============  ============  ============  ============
Figure                                 derivative C  t01           t02           t03
=====================================  ============  ============  ============  ============
patches                                none          01, shared    01            01 and 02
                                                     arrays
``power_mw``                           86.28         82.40         82.40         80.90
Liberty power (mW)                     34.28         30.40         30.40         28.90
saving against derivative C (mW)       --            3.88          3.89          5.38
sequential power (mW)                  7.37          4.26          4.24          4.25
clock power (mW)                       4.06          3.35          3.34          3.19
macro power, with macro_mw (mW)        71.92         71.93         71.94         70.52
idle share of full load                7.8%          14.3%         14.0%         12.8%
cells, full load and idle (mW)         19.66, 1.54   14.12, 2.02   14.12, 1.98   14.12, 1.81
mclk skew at SS                        70.3 ps       67.9 ps       69.4 ps       76.5 ps
scan_clk skew at SS                    75.3 ps       70.1 ps       73.0 ps       77.3 ps
mclk setup at global route, SS         +113.7 ps     +41.4 ps      +104.4 ps     +53.8 ps
mutants, all and control               27/30, 19/20  25/30, 16/20  27/30, 19/20  27/30, 19/20
=====================================  ============  ============  ============  ============

Derivative C's figures are from the baseline run (``make lp-baseline``) and
from its own target checks, both on its layout rebuilt to its released DEF
(``e01f2206…``). The setup figures are the flow's own timing after global
routing, and the sign-off slack of each trial is in its section.

2. Estimates
============

Patch 01 was estimated register by register from the baseline. A flip-flop
here draws over 94% of its power at the clock pin, so a register whose
clock runs only on its loads keeps about its load share of that power. The
load shares come from the workload's rates: about one line issue, one
staging load and one held-line load in three mclk cycles (3,477 lines in
10,603 cycles). The rates of host hits, re-copies and allocations for a slot
and of offers and completions were not counted; the estimate takes them as
under one cycle in twenty, and each statistics counter's events as one
cycle in six.

==================================  ==========  ================  ============
Register                            Baseline    Clock after the   Estimate
                                    (mW)        patch             (mW)
==================================  ==========  ================  ============
issue log, 16 groups                0.953       a third of the    0.93
                                                cycles, split 16
                                                ways
slot marks and pages                1.045       hits, re-copies,  1.00
                                                allocations
staging read register               0.516       loads, a third    0.35
near-tier held line                 0.542       loads, a third    0.36
statistics counters                 0.362       each its events   0.30
candidate queue pages and history   0.446       offers and        0.43
                                                completions
new gates                                                         -0.21
total                                                             3.2
==================================  ==========  ================  ============

The new gates' own figure is the baseline's 3.7 uW a gate (0.145 mW for
39) times 57, the 58 new gates less the counters' shared one. Patch 02 was estimated from the
access counts: the workload run holds three scrub passes of 1,024 reads and
1,024 write-backs, 1.42 mW of the hotness banks' clocked power, and all
three are skipped, since the run lasts about four epochs.

3. Trial t01: the gates on shared arrays
========================================

The first form of patch 01 kept each gated register as one array, with the
entries of each gate written from its own clock. It laid out cleanly and saved
3.88 mW, but the mutation check caught only 25 of 30 and 16 of 20, under
the bar of 26 for the first. Its prover could not model the design:

.. code-block:: text

   Not mapping memory \u_staging.issue_log in module \proof (write clock 8
   is incompatible with other clocks).
   Not mapping memory \u_slot_table.mark in module \proof (write clock 129
   is incompatible with other clocks).
   Line 229247: Cannot find the model for subcircuit $mem_v2.

so no survivor was tried for equivalence, and mutants that only change a
gate's enable, which change no output, counted as survivors. Each gated
register now sits in storage declared inside its gate's block, one clock a
memory, and the outer arrays are wires. The prover then ran, and the same
patch caught 27 of 30 and 19 of 20 (trial t02).

4. Trial t02: patch 01
======================

The register gates alone saved 3.89 mW against an estimate of 3.2 mW.
Sequential power fell by 3.13 mW and clock power by 0.72 mW: the leaf
buffers below the new gates switch less, which the estimate left out. The
idle share rose from 7.8% to 14.0%, because the gates sit on the ungated
clocks, whose trees and gate clock pins still toggle in the idle window
(idle standard-cell power 1.54 to 1.98 mW), while the full load fell by
5.54 mW. The share is inside the 15% limit. For that reason no further
gate was put on an ungated clock.

An own check of the placed netlist was tried first, as a quicker judge
(the idle power check pointed at the placed stage). With no clock tree the
flip-flops' clock pins see the unbuffered clock nets, and it read 54.5 mW
of sequential power on derivative C's placement against 7.4 mW routed. Its
figures were not used, and each lever was judged on a routed trial layout
instead.

5. Trial t03: both patches
==========================

Both patches gave ``power_mw`` 80.90 mW, 1.90 mW under the goal of 82.8 mW
and 5.38 mW (15.7% of the Liberty power) under derivative C. Patch 02's part,
read as the difference from t02, is 1.49 mW against an estimate of 1.42 mW:
the hotness banks' clocked power fell from 3.194 to 1.811 mW, and the rest
is the difference between the two layouts. The whole change against
derivative C is split below, from ``layouts/lp/lp_power.rst`` (``make
lp-power-breakdown``):

=================================  ===========  ==========  ===========
Kind                               Before (mW)  After (mW)  Change (mW)
=================================  ===========  ==========  ===========
hotness macros, clocked            3.194        1.811       -1.383
staging and successor macros       14.661       14.651      -0.010
flip-flops                         7.366        4.248       -3.118
clock tree buffers                 3.847        2.952       -0.895
clock gates                        0.145        0.178       +0.033
combinational, hold and latches    3.004        3.001       -0.003
leakage of the macros              2.063        2.063       0.000
total Liberty power                34.280       28.903      -5.377
=================================  ===========  ==========  ===========

The estimate of patch 01 took the staging read register and the held line
at 0.35 and 0.36 mW. They gave 0.21 and 0.20 mW, because their data pins
switch on every load, which the gate does not save. The clock tree gave
0.90 mW that the estimate left out.

Trial t03's whole sign-off, run with ``--record``, ended with SIGNOFF PASS
(29 checks, ``frozen`` and the three goals included), and every own target
check passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 307 s
   PASS  slack        39 of 39 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=8017.3 wire_length_um=5.2046e+05 power_mw=80.903
            period_ns=1.111 setup_slack_ns=0.11121 hold_slack_ns=0.00897
   SIGNOFF PASS samoa_hpf_lp: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Its setup slack is +111.2 ps (derivative C +148.1) and its hold slack +42.1,
+24.6 and +9.0 ps at SS, TT and FF in both modes (derivative C +41.0, +25.3
and +9.3). The mclk and scan_clk trees came out with 76.5 and 77.3 ps of
skew at SS, against 69.4 and 73.0 ps on t02 and the limit of 80 ps. Nothing
in the flow differs between the two trials but the hotness unit's netlist,
so the difference is the tree builder's response to a changed placement,
and the margin is small. The idle share fell to 12.8%.

6. What was not run
===================

No layout was made of patch 02 alone, so its saving is read as the
difference between t03 and t02. The levers were not measured over a longer
workload than the locked bench's; over a long run the scrub patch saves about
three quarters of the scrub power, by the analysis in
``layouts/lp/README.rst``.
