..
   ============================================================================
   release_1_1.rst -- release run of release 1.1, successor offers off
   ============================================================================

##########################################
Release 1.1: successor offers off
##########################################

1. Release run
==============

Release 1.1 makes a SUCC_THRESHOLD of zero turn successor offers off. It is
release 1.0 (commit 4965534, layout r33) with a functional ECO of four gates
on its routed database, described in the ECO's notes under ``eco/succ_off``.
The release run was made from a fresh clone of commit 4cee38a with
``build/`` empty, on eight threads, by the commands below.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8
   make succ-off-release SIGNOFF_ARGS=--record THREADS=8

``make signoff`` rebuilt release 1.0 from its frozen sources, ran its whole
``signoff run`` and its own target checks. ``make succ-off-release`` then
made the patched copy of the RTL and the bench, synthesized it as the
reference of the equivalence checks, patched release 1.0's final database,
ran the whole ``signoff run`` of the configuration ``samoa_hpf_succ_off``,
the own target checks on the patched layout, the hand-off views and their
checks, and the checks' fail cases. The steps and their results are listed
below.

=================================  ===========  ===============================================
Step                               Time         Result
=================================  ===========  ===============================================
``make signoff`` (release 1.0)     38 min 4 s   SIGNOFF PASS, 28 checks passed; TARGET
                                                CHECKS PASSED; exit 0
``make succ-off-release``          32 min 34 s  exit 0, as below
ECO sign-off, whole                             SIGNOFF PASS, 29 checks passed, frozen and
                                                goals included
ECO own target checks                           TARGET CHECKS PASSED, all seven
ECO hand-off views and checks                   HANDOFF CHECKS PASSED; each fail case failed
=================================  ===========  ===============================================

Lines of the ECO's sign-off output:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  bench        19 of 19 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 1635 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS samoa_hpf_succ_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run started at 18:51:17 and ended at 20:01:55 (1 h 10 min 38 s). The
figures that sign-off recorded for both configurations are in
``runs/signoff.csv``. The ``record`` check had nothing to compare in either
run, because both were run with ``--record``.

2. Layout checksums
===================

Every release from 1.0 on is given by the SHA-256 of its final DEF, so that
a rebuild can be compared with it. The checksums of the release run are
listed below.

===========  ==================================  ======================================================================
Release      DEF                                 SHA-256
===========  ==================================  ======================================================================
1.0          ``build/flow/final/samoa_hpf.def``  ``d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe``
1.1          ``build/succ_off/flow/final/        ``c09b8968028477789ad1396d81b099160dbd20b373d4256ebf5a946af1463cf5``
             samoa_hpf.def``
===========  ==================================  ======================================================================

Release 1.0's DEF is the one of its own release run, so the commits of the
ECO left its build unchanged. The trial build of the ECO, made before the
ECO script timed one corner to a session, gave the same release 1.1 DEF.

3. The ECO
==========

The script found the two offer registers of ``u_successor`` and the four
mclk configuration bits of SUCC_THRESHOLD by name, added the four gates
beside them, removed 64 fill cells around the new gates and routed the ten
nets that it touched. From its report:

.. code-block:: text

   ECO cells added: 4
     succ_off_zero_gate AND4x1_ASAP7_75t_R at 107622 148500
     succ_off_enable_gate INVx2_ASAP7_75t_R at 107406 148500
     succ_off_offer_gate AND2x2_ASAP7_75t_R at 99360 109350
     succ_off_refused_gate AND2x2_ASAP7_75t_R at 104868 104490
   ECO fill cells removed: 64
   ECO nets rerouted: 10

The ``frozen`` check compared the final layout with release 1.0's final DEF
and passed on ports, pins, pin order, outline, clock tree and placement. Its
figures met the goals, which come from the gate count, as listed below.
The cell goals were set before the first run. The net goal was first 20,
allowing ten neighbours to be redrawn, and became 10 after the first trial
redrew none.

===============  ========  ====
Figure           Measured  Goal
===============  ========  ====
cells_added      4         ≤ 4
cells_removed    0         ≤ 0
cells_resized    0         ≤ 0
cells_moved      0         ≤ 0
nets_rerouted    10        ≤ 10
===============  ========  ====

The router left every other net as it was. The ``equiv`` check proved the
patched netlist equal to the synthesis of the patched RTL, and ``rtl`` proved
it equal to the patched RTL, both in functional mode.

4. Slack
========

The worst slack of each mode and corner at sign-off is compared below with
release 1.0's, from the two runs' reports (generated by
``scripts/slack_table.py``).

===== ====== ===== =========== ========== ===========
Mode  Corner Check Before (ps) After (ps) Change (ps)
===== ====== ===== =========== ========== ===========
func  SS     setup +155.0      +155.0     +0.0
func  SS     hold  +44.6       +44.6      +0.0
func  TT     setup +310.5      +310.5     +0.0
func  TT     hold  +29.1       +29.1      +0.0
func  FF     setup +352.3      +352.3     +0.0
func  FF     hold  +14.7       +14.7      +0.0
shift SS     setup +3799.1     +3799.1    +0.0
shift SS     hold  +44.6       +44.6      +0.0
shift TT     setup +4111.2     +4111.2    +0.0
shift TT     hold  +25.5       +25.5      +0.0
shift FF     setup +4276.8     +4276.7    -0.0
shift FF     hold  +9.5        +9.5       +0.0
===== ====== ===== =========== ========== ===========

No worst path passes the new gates. The slack that did change is that of the
two offer registers, which the ECO script reports at SS in functional mode
before and after the patch.

===========================  ============  ===========  ===========  ==========
Register                     Setup before  Setup after  Hold before  Hold after
===========================  ============  ===========  ===========  ==========
``u_successor.offer_valid``  +345.7 ps     +307.6 ps    +146.2 ps    +142.8 ps
``u_successor.refused``      +341.0 ps     +300.4 ps    +130.6 ps    +143.1 ps
===========================  ============  ===========  ===========  ==========

5. Own target checks
====================

The own target checks gave the same figures on the patched layout as on
release 1.0 in this run, listed below.

============================  ===========================  ===========================
Figure                        Release 1.0                  Release 1.1
============================  ===========================  ===========================
Insertion delay at SS         mclk 306.0, fclk 270.2,      the same
                              hclk 232.8, pclk 154.9,
                              scan_clk 336.7 ps
Skew at SS, worst             73.5 ps (scan_clk)           the same
Hold buffers                  7.14% of 7,888.5 um2         7.14% of 7,888.8 um2
Idle standard-cell power      7.7%                         7.7%
SLVT share                    3.7%                         3.7%
Outline                       passed                       passed
Four-state simulation         RTL and netlist passed       patched RTL and its
                                                           synthesis passed
Scan flush                    16 chains, 9,817 flops       16 chains, 9,817 flops
============================  ===========================  ===========================

6. Differences from the trial runs
==================================

The trial build and its whole sign-off run gave the same DEF and passed
every check but ``record``, which had no row for the new configuration yet.
Its own target checks and hand-off checks also passed. The ECO script was
then changed to time one corner to a session, which changed its report's
hold figures (they are now at SS) but not the layout.

7. What was not checked
=======================

The macros' Liberty views are typical only, so macro power, IR drop and the
timing of macro paths remain estimates, as in release 1.0. DRC was drawn on
the sample of windows that sign-off takes.

8. Hand-off views
=================

The hand-off views of release 1.1 passed their four checks in the release
run, and each check failed on its edited view. The equivalence case now
finds its gate by query: in both netlists the cell in front of the
``u_regs.apb_prdata[3]`` register is the hold buffer ``hold9851``, which the
case makes an inverter, and the check then ended not equal. The views of
release 1.0 were written again from this run's build with ``make
handoff-views``, and passed ``make check-handoff`` and ``make
check-handoff-fails``, the equivalence case included.

The two releases' views are compared below.

==============  ==============================================================
View            Release 1.1 against release 1.0
==============  ==============================================================
LEF             identical
SDC, both       identical
Liberty         area 18,345.982 against 18,345.646 um2; 1,480, 1,665 and
                1,549 table lines (SS, TT, FF) differ, by 0.43, 0.27 and
                0.17 ps at most, on 109 pins (``nt_req_page[3]`` the
                largest); the cause was not traced net by net
Netlist         four gates and four nets added, two register inputs moved
                to the new nets
==============  ==============================================================
