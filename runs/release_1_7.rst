..
   ============================================================================
   release_1_7.rst -- release run of release 1.7, the revised testbench
   ============================================================================

##############################################
Release 1.7: the testbench's second revision
##############################################

1. Release run
==============

Release 1.7 is releases 1.0 to 1.6 with the testbench's second revision
(Samoa-HPF verification, section 9). No RTL, layout, constraint or limit
changed. The release run was made from a fresh clone of commit ea4d51d,
placed beside the locked files so that the lock check applies, with
``build/`` empty, by ``scripts/release_run --release``. The script runs the
steps below and logs each one's time and exit status.

.. code-block:: text

   # layouts
   make gds THREADS=8 &
   make revb-layout THREADS=6 &
   wait
   make compact-layout THREADS=4 &
   make lp-layout THREADS=4 &
   make wide-layout THREADS=4 &
   ( make succ-off-layout THREADS=3
     make thr-off-layout THREADS=3
     make m1100-layout THREADS=3 ) &
   wait
   sha256sum -c runs/released_defs.sha256
   # release 1.0 and W whole, under --release, beside the rest
   make signoff SIGNOFF_ARGS=--release THREADS=4 &
   make wide-release SIGNOFF_ARGS=--release THREADS=4 &
   make succ-off-synth thr-off-synth THREADS=2
   # the function checks of the other six, two at a time
   signoff run signoff/NAME.toml --only lock,design,bench,gatesim,coverage,mutants -j 3 \
       --out build/signoff/NAME_function
   make bench-trace-all bench-trace-fails BENCH_TRACE_JOBS=2
   make bound-checks mutant-ports bench-fails bench-revision-fails m1100-bounds \
       m1100-second-pops succ-off-bench-fails thr-off-bench-fails lp-port-trace \
       wide-port-trace wide-survivor-tests wide-golden-check
   wait
   make wide-picture

The sign-off command refuses ``--release`` together with ``--only`` (design
review, BR-1). Release 1.0 and W were therefore signed off whole under
``--release``, which counts the design's own bench alone for the mutation
bars, allows nothing to be open and compares the figures with
``runs/signoff.csv``. The other six configurations were judged again on
their function checks alone, which ends with SIGNOFF PARTIAL. Their layouts
and other checks are those of their own releases, since each layout was
rebuilt to its released DEF.

The run started at 21:39:01 and ended at 23:17:08 (98 min 7 s). Each step
and its result are listed below.

==================================  ===========  ==============================================
Step                                Time         Result
==================================  ===========  ==============================================
``make gds`` (release 1.0)          3 min 52 s   exit 0
``make revb-layout``                3 min 50 s   exit 0
``make compact-layout``             5 min 1 s    exit 0
``make lp-layout``                  5 min 5 s    exit 0
``make wide-layout``                5 min 4 s    exit 0
``make succ-off-layout``            1 min 5 s    exit 0
``make thr-off-layout``             51 s         exit 0
``make m1100-layout``               6 min 13 s   exit 0
``sha256sum -c``                    2 s          exit 0, eight layouts OK
ECO syntheses (1.1 and 1.3)         54 s         exit 0
``make signoff`` (1.0)              75 min 36 s  exit 0: SIGNOFF PASS under ``--release``, 29
                                                 passed; own target checks passed
``make wide-release`` (W)           79 min 38 s  exit 0: SIGNOFF PASS under ``--release``, 30
                                                 passed; own target, spare, chain and hand-off
                                                 checks passed, and each fail case failed
``samoa_hpf_succ_off`` functions    27 min 48 s  SIGNOFF PARTIAL, 6 passed
``samoa_hpf_m1100`` functions       28 min 45 s  SIGNOFF PARTIAL, 6 passed
``samoa_hpf_revb`` functions        21 min 11 s  SIGNOFF PARTIAL, 6 passed
``samoa_hpf_thr_off`` functions     22 min 24 s  SIGNOFF PARTIAL, 6 passed
``samoa_hpf_compact`` functions     21 min 7 s   SIGNOFF PARTIAL, 6 passed
``samoa_hpf_lp`` functions          23 min 46 s  SIGNOFF PARTIAL, 6 passed
port traces                         3 min 59 s   exit 0: BENCH TRACES EQUAL on all eight; the
                                                 changed stimulus and the four input cases
                                                 failed
own checks that read bench runs     6 min 3 s    exit 0, every check and fail case as below
``make wide-picture``               11 s         exit 0, equal to the committed picture
==================================  ===========  ==============================================

2. Layout checksums
===================

Every rebuilt layout has its released DEF checksum, W's included, which
joined ``runs/released_defs.sha256`` for this release (design review,
BR-4).

=====================  ==============================================  ==================
Release                Final DEF                                       SHA-256, first 8
=====================  ==============================================  ==================
1.0                    ``build/flow/final/samoa_hpf.def``              ``d2e4e88b``
1.1                    ``build/succ_off/flow/final/samoa_hpf.def``     ``c09b8968``
1.2 (M1100)            ``build/m1100/flow/final/samoa_hpf.def``        ``2d376f2e``
1.3 (revision B)       ``build/revb/flow/final/samoa_hpf.def``         ``3c8e0cea``
1.3 (hot offers off)   ``build/thr_off/flow/final/samoa_hpf.def``      ``83f3d78e``
1.4 (derivative C)     ``build/compact/flow/final/samoa_hpf.def``      ``e01f2206``
1.5 (derivative C-LP)  ``build/lp/flow/final/samoa_hpf.def``           ``86c9efdb``
1.6 (derivative W)     ``build/wide/flow/final/samoa_hpf.def``         ``16acafb1``
=====================  ==============================================  ==================

The whole sums are in ``runs/released_defs.sha256``, and the run's log
printed each of them again.

3. Sign-off
===========

3.1 Release 1.0 and W under ``--release``
-----------------------------------------

Both whole sign-offs passed, with the lock check applied: "0 of 12 locked
files are missing or changed". The last lines of release 1.0's run and of
W's are below.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3926 s
   PASS  mutants      2 of 2 items passed, 4341 s
           note: survivor 2 (all): rtl/hpf_staging.sv:46: u_clock_reset.u_frst_sync.rst_n_out stuck at 0 ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_hpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 4349 s
           note: survivor 3 (all): .../wide/source/rtl/hpf_staging.sv:46: u_clock_reset.u_frst_sync.rst_n_out ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_hpf_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of the layouts' own releases, and ``record`` compared
them with the rows of ``runs/signoff.csv``.

======================================  ==========================  ==========================
Figure                                  Release 1.0 (r33)           W (w04)
======================================  ==========================  ==========================
``power_mw``                            86.25 mW                    84.46 mW
Setup slack, SS                         +155.0 ps                   +136.0 ps
Hold slack, FF, functional / shift      +14.7 / +9.5 ps             +9.9 / +9.9 ps
Die area                                36,877 um2                  29,981 um2
Lines, branches                         100%, 99.5% (413 of 415)    100%, 98.1% (421 of 429)
Mutants, all modules                    27 of 30                    26 of 30
Mutants, control logic                  19 of 20                    20 of 20
Bench simulation (12 runs)              26.1 s                      32.1 s
DRC windows                             75 of 374                   64 of 320
======================================  ==========================  ==========================

Release 1.0's branch coverage rose from 412 to 413 of 415, because the
mclk reset sequence reaches a branch that no released run did. The bench
simulation is sign-off's ``rtl_simulation_s``, the sum of the twelve runs on
a machine that was running three other sign-offs at the same time.

3.2 Scores by the design's own bench
------------------------------------

The scores below are by each configuration's own bench alone, before (the
released bench, from the release that released the configuration) and after
(the revised bench, this run). Extra benches are given beside them (design
review, BR-5). The draw of each configuration is unchanged, since it comes
from the RTL alone.

==================  ==================  ==================  ==========================  =================  ==================
Configuration       Released bench      Revised bench       Survivors, revised          Newly caught       With extra bench
==================  ==================  ==================  ==========================  =================  ==================
1.0                 27/30, 19/20        27/30, 19/20        2, 10, 11; control 98       none               no extra bench
1.1                 27/30, 19/20        27/30, 19/20        2, 10, 11; control 98       none               no extra bench
M1100               25/30, 19/20        25/30, 19/20        2, 5, 10, 11, 25; control   none               27/30, 19/20 (5
                                                            98                                             and 25, workload
                                                                                                           at 1.111 ns)
revision B          27/30, 19/20        27/30, 19/20        2, 10, 11; control 98       none               no extra bench
hot offers off      27/30, 19/20        27/30, 19/20        2, 10, 11; control 98       none               no extra bench
C                   27/30, 19/20        27/30, 19/20        2, 10, 11; control 98       none               no extra bench
C-LP                27/30, 19/20        27/30, 19/20        3, 9, 10; control 97        none               no extra bench
W                   24/30, 19/20        26/30, 20/20        3, 9, 10, 23                0, 26; control     27/30, 20/20 (23,
                                                                                        105                scrub-stream
                                                                                                           bench, before)
==================  ==================  ==================  ==========================  =================  ==================

Every mutant that a released bench caught is caught by the revised one. The
survivors of the seven other configurations are the released ones. They lie
in the staging write gate's reset term, a reset constant of the dropped-event
synchronizer, a slice's write clock and the successor's bank select, none of
which the new sequences reach. W's score comes from its whole sign-off; the
scores of the six are read from the mutation check's note ("by the design's
own bench alone") and its ``mutants.csv``. M1100's mutants 5 and 25 need
two host events popped in one mclk cycle, which the specification's clocks
never give in zero-delay simulation. M1100 therefore stays under the
release bar and is signed off with ``--record``, as released.

3.3 The new checks and what they catch
---------------------------------------

The revised bench's checks are described in Samoa-HPF verification, section
9.2. In W's mutation check of this run, the idle run caught mutants 0, 26
and control 105 (``mutants.csv``, column ``run``). ``make
bench-revision-fails`` (in the run's own checks and in CI) showed each check
failing on the faults below, with the design's own bench alone.

==============================  =============  ===========================================
Check                           Run            Caught
==============================  =============  ===========================================
Scrub refresh, banks 0 to 3     idle           W's mutants 0 (banks 0 and 1) and 105
                                               (banks 2 and 3); release 1.0 with bank 2's
                                               refreshing scrub writing the lookup's data
Epoch hold, page pairs          idle           W's mutant 26
Epoch hold, one-bank stream     reset_mclk     W's mutant 26; release 1.0 with the hold
                                               after three epochs of a pass
==============================  =============  ===========================================

No other mutant of any configuration's draw was newly caught.

3.4 The six judged on their function checks
-------------------------------------------

Each of the six ended with, for example:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        19 of 19 items passed, 683 s
   PASS  coverage     3 of 3 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, ...
   PASS  mutants      2 of 2 items passed, 1664 s
   SIGNOFF PARTIAL samoa_hpf_succ_off (not signed off): 6 passed; not run: size, equiv, ...

The bench passed every run on the RTL, and ``gatesim`` every run on the
synthesized and the final netlist from three random starts and from all
ones, in all eight configurations.

4. Port traces and own checks
=============================

``make bench-trace-all`` traced every run of the revised bench against the
released bench of commit 3906355, on each configuration's RTL with its own
patches on both. Every run was equal up to the released run's last cycle.
Only the idle and mclk reset runs go on after it. On release 1.0 these are
the counts:

============ ========= ================== ======================================
Run          Changes   Released end (ps)  After the released end
============ ========= ================== ======================================
workload     11,665    11,820,773         none
reset_mclk   12,369    12,340,773         5,615 changes to 26,890,773 ps
reset_hclk   13,431    13,390,773         none
reset_fclk   12,532    11,510,773         none
reset_pclk   14,080    14,330,773         none
races        12,048    21,580,773         none
tag_error    59,594    54,600,773         none
registers    719       9,640,773          none
idle         1,038     11,570,773         6,392 changes to 27,570,773 ps
promotion    50,905    71,880,773         none
grant        15,043    20,460,773         none
backpressure 34,924    31,970,773         none
============ ========= ================== ======================================

The workload run, which gives ``power_mw``, the own power and idle checks
and the bench figures, is equal over its whole length in every
configuration, and the revised bench adds nothing to it. The fail case, the
registers run with 20 byte-strobe writes in place of 24, was reported as
differing at 6,315,773 ps.

The own checks that read bench runs all passed, each with its fail cases:
``BOUND CHECKS PASSED``, ``MUTANT PORTS EQUAL``, the bench checks that must
fail, ``BENCH REVISION FAULTS: 6 of 6 runs failed with their check``,
M1100's crossing bounds and second pops (none at 0.909 ns, 749 in the
workload run at 1.111 ns), the fail cases of releases 1.1 and 1.3, C-LP's
port trace against derivative C (``PORT TRACES EQUAL``), W's against C-LP
(``TRACES EQUAL: 12 runs``), W's survivor tests and the scrub-stream golden
trace. W's port trace now holds in the mclk reset run in both designs at
mclk cycle 22,690, and in the idle run in W alone at cycle 23,300, and
both runs are equal to their end.

5. Steps after the run
======================

The own target checks of the six configurations judged on their function
checks are not in the script. They were run right after it in the same
clone, on the same build, three at a time, with ``make succ-off-targets
m1100-targets revb-targets`` and then ``make thr-off-targets
compact-targets lp-targets`` (``THREADS=4``). Each took 154 to 166 s and
printed ``TARGET CHECKS PASSED``: clock tree, hold buffers, idle power, VT
mix, outline, X checks and scan flush. The idle-power check simulates the
workload run, and gave the released idle shares again.

==================  ==========
Configuration       Idle share
==================  ==========
1.1                 7.7%
M1100               8.3%
revision B          7.6%
hot offers off      7.6%
C                   7.8%
C-LP                12.8%
==================  ==========

Sign-off's bench simulation times in section 3.1 were taken under load.
On the idle machine afterwards, each sign-off bench binary of the run ran
its twelve runs one after another, all passing, in the times below. The
slowest configuration needs 29.8 s of the 40 s.

==================  ===========
Configuration       Twelve runs
==================  ===========
1.0                 23.6 s
1.1                 26.4 s
M1100               20.9 s
revision B          26.9 s
hot offers off      29.8 s
C                   29.1 s
C-LP                25.5 s
W                   23.1 s
==================  ===========

CI (``.ci/run``) passed 9 of 9 on commit ea4d51d in 18 min 40 s, from a
fresh clone with an empty ``build/`` and ``HOME``. The port traces of
release 1.0 and W took 60 s after the mutation check, which ended 1,048 s
after the start, and the revised bench's fault cases took 10 s. The
background layouts of derivatives C, C-LP and W ended last.

6. Not done
===========

- The bench is traced against the released one with seed 1 alone.
