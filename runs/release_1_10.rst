..
   ============================================================================
   release_1_10.rst -- runs of release 1.10, the ECO route of release 1.1
   ============================================================================

##############################################
Release 1.10: the ECO route of release 1.1
##############################################

Release 1.10 carries on from release 1.9 ("Release 1.9: sign-off of the
RTL repair"). It changes one file of the design's inputs, release 1.1's
layout script ``eco/succ_off/layout_eco.tcl`` (commit b00914c), lays out
release 1.1 again on release 1.0's r36, and signs it off. Every other
configuration and its layout is as in release 1.9. The runs were made with
the build folder of release 1.9's second session.

1. Fault
========

Release 1.9's whole run of release 1.1 failed ``goals``: its layout drew 11
nets again against the goal of ten (``nets_rerouted``). Comparing the nets
of the frozen start (r36) with the final DEF, the eleventh, ``_000220_``,
differed only in one metal patch of M2 (36 by 18 nm), which the final DEF
lacked. The ECO script was run again to a scratch output, with a list of
every net's wire shapes, patches included, taken before the change and
compared after routing:

* The router's first pass drew the ten touched nets and left one metal
  spacing violation on M2. The rip-up pass after it cleared the violation,
  and ``_000220_`` lost its patch, which lies 18 nm above a jog of the
  SUCC_THRESHOLD output ``_006598_`` (the shapes place the violation
  between the two; the router's report of the first pass was not kept).
* ``_000220_`` lost its patch the same way in four more trials: with every
  untouched net marked dont_touch; with ``_000220_`` alone, with the 2,798
  untouched nets whose wires lie within 2 um of the touched nets' pins, and
  with all 57,998 untouched nets given to the router as nets that give way
  last; and with the four threshold outputs' old wires kept. The router's
  check of r36 itself (``detailed_route -check_only``) found no violation.
* With the rip-up passes left out (``-droute_end_iter 0``), the mending in
  small windows at the end of the route cleared the violation by moving the
  jog of ``_006598_``, and no untouched net changed.

2. Mend
=======

The ECO's detailed route now runs its first pass and the end-of-route
mending alone (``-droute_end_iter 0``). The script then compares the
wiring of every net outside the ten with what it was before the change, and
stops with an error if one moved. That check was seen to fail: a copy of
the script without the option stopped with "the router moved 1 nets that
the change does not touch" and exit status 1, naming ``_000220_``.

``make succ-off-layout THREADS=3`` made the layout in about a minute. Its
report gives four cells added, 68 fill cells removed, ten nets drawn again
and no untouched net moved, and the offer registers' slacks of release 1.9
(setup 307.2 and 330.4 ps, hold 110.5 and 110.7 ps at SS). Its final DEF
differs from r36's in the NETS section in exactly the ten touched nets.

===================  ========  ==================  ==============================
Configuration        Layout    Final DEF, SHA-256  Change from release 1.9
                               first 8
===================  ========  ==================  ==============================
1.1 (ECO on r36)     --        ``81182832``        ``_000220_`` kept as on r36;
                                                   a jog of ``_006598_`` moved
===================  ========  ==================  ==============================

The whole sums are in ``runs/released_defs.sha256``; the other seven DEFs
are release 1.9's, and ``sha256sum -c`` passed on all eight.

3. Sign-off runs
================

A record run (``signoff run signoff/samoa_hpf_succ_off.toml --record --only
bench,size,placement,routing,power,slack -j 8``, six checks passed) gave
the figures that ``runs/signoff.csv`` holds for the configuration, to the
last digit, so the file is unchanged. The whole run followed, alone on the
machine: ``make succ-off-release SIGNOFF_ARGS=--release THREADS=3``, which
runs the whole sign-off, the own target checks, the hand-off views, their
checks and their fail cases.

The whole run ran from 05:52 to 07:22 (5,391 s to its last check, the
mutants), and the release make ended at 07:30 with no error in its log
(its exit status was not kept). Because the
layout script's comments changed after the layout was made (the run record
is named by its title, commit b00914c), the hand-off step made the layout
again from r36 at three threads after the sign-off had ended; it came out
byte for byte (``81182832``), so the views and their checks are of the DEF
that was signed off.

====================  ====================================  ===========  =============  ==========  ====================
Configuration         Verdict                               Setup, SS    FF hold, func  Power (mW)  Mutants by its own
                                                            (ps)         / shift (ps)               bench, survivors
====================  ====================================  ===========  =============  ==========  ====================
1.1 (ECO on r36)      SIGNOFF PASS, ``--release``, 30       +41.7        +14.5 / +14.5  86.12       28/30, 19/20; 2, 11;
                      passed                                                                        control 98
====================  ====================================  ===========  =============  ==========  ====================

Its hold slack is +36.4, +24.6 and +14.5 ps at SS, TT and FF in both
modes, and its IR drop 0.57% (4.0 mV). Its ``record`` check compared 17
items with ``runs/signoff.csv`` and passed. Excerpts of the console
output:

::

    1.1 (ECO on r36), whole run, --release
    PASS  frozen       6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  slack        39 of 39 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 4996 s
    PASS  mutants      2 of 2 items passed, 5391 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS samoa_hpf_succ_off: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals of the configuration, from its report:

===============  ========  ====
Figure           Measured  Goal
===============  ========  ====
cells_added      4         ≤ 4
cells_removed    0         ≤ 0
cells_resized    0         ≤ 0
cells_moved      0         ≤ 0
nets_rerouted    10        ≤ 10
===============  ========  ====

The own target checks on the layout (``make succ-off-targets``, within the
release make) passed: clock tree in both modes at SS, TT and FF, hold, idle
power, threshold mix, outline, X check (RTL and netlist) and scan flush
(16 chains, 9,850 flops). The hand-off views were written and their
checks passed (LEF, Liberty at SS, TT and FF within 2.0 ps, both SDC files,
equivalence), and each of the five fail cases failed (LEF pin, Liberty arc,
SDC port name, unconstrained endpoints, equivalence of an edited netlist).

4. Speed grade M1100 under ``--release``
=========================================

M1100 had been signed off at the ``--record`` level only, because under
``--release`` sign-off counts its own bench alone, which caught 25 of 30
mutants before the RTL repair. Its m05 run of release 1.9 at the
``--record`` level gave 28 of 30 with the extra bench at 1.111 ns. A whole
run under ``--release`` was made after release 1.1's, alone but for a CI
run: ``make m1100-release SIGNOFF_ARGS=--release THREADS=4``, from 07:46.
The sign-off took 3,316 s to its last check, and the release make ended at
08:49 with no error in its log. It made no layout: m05 is as in release
1.9.

====================  ====================================  ===========  =============  ==========  ====================
Configuration         Verdict                               Setup, SS    FF hold, func  Power (mW)  Mutants by its own
                                                            (ps)         / shift (ps)               bench, survivors
====================  ====================================  ===========  =============  ==========  ====================
M1100 (m05)           SIGNOFF PASS, ``--release``, 30       +23.2        +11.3 / +8.2   90.20       26/30, 19/20; 2, 5,
                      passed                                                                        11, 25; control 98
====================  ====================================  ===========  =============  ==========  ====================

::

    M1100 (m05), whole run, --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3101 s
    PASS  mutants      2 of 2 items passed, 3316 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS samoa_hpf_m1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutation score under ``--release`` is 26 of 30 (86.7%, against the
bar of 85%). Mutants 5 and 25 survive, as the grade's notes say, beside 2
and 11, which survive release 1.0's bench too. The own target checks
(clock tree, hold, idle power, threshold mix, outline, X check and scan
flush), the crossing-bound check, the pin placement, the second-pop count,
the hand-off checks and the footprint passed, and each fail case failed.
``scripts/release_run`` now passes its arguments to M1100's whole run too.

5. W and the hot-offers-off change
==================================

W (w05) and the hot-offers-off change (h01) had passed whole under
``--release`` in release 1.8, and their layouts came out again byte for
byte in release 1.9, but the folders of those runs were gone, and the
integration notes had only the figures that release 1.8's record kept. Both
were run again, side by side at five threads each, by ``signoff run
signoff/samoa_hpf_wide.toml --release`` and ``signoff run
signoff/samoa_hpf_thr_off.toml --release``, from 09:11 to 10:04. The
sign-off command alone was run; their own target and hand-off checks are
release 1.9's, on the same DEFs.

=====================  ====================================  ===========  ======================  ==========  ====================
Configuration          Verdict                               Setup, SS    Hold, SS / TT / FF,     Power (mW)  Mutants by its own
                                                             (ps)         both modes (ps)                     bench, survivors
=====================  ====================================  ===========  ======================  ==========  ====================
hot offers off (h01)   SIGNOFF PASS, ``--release``, 30       +119.3       +37.9 / +24.6 / +9.9    86.01       28/30, 19/20; 2, 11;
                       passed                                                                                 control 98
W (w05)                SIGNOFF PASS, ``--release``, 30       +153.8       +37.0 / +22.8 / +9.7    84.25       27/30, 19/20; 3, 10,
                       passed                                                                                 23; control 108
=====================  ====================================  ===========  ======================  ==========  ====================

::

    hot offers off (h01), whole run, --release
    PASS  drc          3 of 3 items passed, 3021 s
    PASS  mutants      2 of 2 items passed, 3159 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS samoa_hpf_thr_off: 30 passed; not applicable: antenna, rebuilt, levels, faults

    W (w05), whole run, --release
    PASS  drc          3 of 3 items passed, 2776 s
    PASS  mutants      2 of 2 items passed, 3036 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS samoa_hpf_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their IR drop is 0.57% (h01) and 0.46% (W). Setup at SS, hold at FF and
power equal release 1.8's figures.

6. CI
=====

CI (``.ci/run``) passed 9 of 9 on commit 5634a4b in a fresh clone with
``build/`` and HOME empty, in 1,164 s, beside M1100's sign-off run, and
again on commit e783dcb, alone, in 1,054 s. The commits after it change
this record only.

7. Not done
===========

* The release run script, two sign-off runs at a time with the thread
  counts pinned, has not been run whole; each of its layouts was made at its
  count and matched its checksum.
