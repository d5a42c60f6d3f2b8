..
   ============================================================================
   README.rst -- release 1.1 change: successor offers off
   ============================================================================

Successor offers off (release 1.1)
==================================

1. Request
----------

Some workloads miss in an order that does not repeat, and their successor
offers take candidate queue entries and far-tier bandwidth for pages that are
never used. Software must be able to turn successor offers off without a new
register, so the change adds no flop, no scan cell and no clock sink, and is
made on the signed-off layout of release 1.0.

A SUCC_THRESHOLD of zero turns successor offers off. Values 1 to 15 keep
their meaning. A successor's confidence is 1 to 15, so in release 1.0 the
values 0 and 1 behaved alike, and no setting is lost. Hot offers, counting,
decay, promotion, the candidate queue's reservation of its last entry,
migration and ordering are unchanged.

2. Change
---------

The patches below are applied by make to a copy of the RTL, the bench and
design.json in ``build/succ_off/source``. The frozen sources are not edited, so
``make signoff`` still builds release 1.0.

============== ================================================================
Patch          Change
============== ================================================================
rtl.patch      the successor's offer condition also requires a non-zero
               SUCC_THRESHOLD, which gates the next state of the offer and
               refusal registers of ``u_successor``
model.patch    the reference model's rule for whether a successor of a given
               confidence is offered
bench.patch    a directed sequence at the end of the promotion run: successor
               pairs in traffic while SUCC_THRESHOLD goes from 3 to 0 and to 1
============== ================================================================

The directed sequence is part of the promotion run because the sign-off
bench takes at most twelve runs, and release 1.0 has twelve. It checks that
no successor is requested while the threshold is zero, that hot pages are
still promoted and migrated, and that successors are requested again after
the write of 1. It fails on the unpatched RTL (section 5).

The sequence sees grant requests, not offers into the queue, so a successor
offer that the queue drops as a duplicate is seen only through the PROMOTED
count. It uses the thresholds 0, 1 and 3 alone, and the pair that may meet
each write in flight is left unchecked, since its outcome is free. The check
that a successor is offered at a non-zero threshold was seen to fail only
against a wrong model, not a wrong RTL, and the check that none is offered
where a non-zero threshold forbids it was never seen to fail.

3. Layout
---------

``layout_eco.tcl`` works on release 1.0's final database. It finds by name
the two offer registers and the four mclk configuration bits of
SUCC_THRESHOLD (bits 39 to 36 of ``u_regs.config_m``), adds four gates, and
routes only the nets it touched:

============================ ========== ==========================================
Gate                         Cell       Function
============================ ========== ==========================================
``succ_off_zero_gate``       AND4x1     threshold is zero, from the four QN pins
``succ_off_enable_gate``     INVx2      successor offers enabled
``succ_off_offer_gate``      AND2x2     next state of ``u_successor.offer_valid``
``succ_off_refused_gate``    AND2x2     next state of ``u_successor.refused``
============================ ========== ==========================================

Fill cells around each new gate are removed, every other cell is locked
while the legalizer places the gates, and the ten touched nets are routed
incrementally. The detailed route runs its first pass and the mending of
the violations that it leaves in small windows at the end of the route,
without the rip-up passes between them, which rework whole regions. The
script compares every other net's wiring, patches included, with what it
was before the change, and stops with an error if one moved. On release
1.0's r36 a rip-up pass took a patch off the untouched net ``_000220_``
beside a threshold output; the check stops on that route (run record
"Release 1.10: the ECO route of release 1.1"). The flow's fill step, final
report and GDS merge then run in a flow variant of their own.

4. Build and sign-off
---------------------

The make targets are listed below. None of them changes release 1.0's build
folder. The shift-mode hold repair of release 1.0 is the unrelated ``eco``
stage.

============================== ================================================
Target                         Result
============================== ================================================
``succ-off-source``            patched copy of the RTL, bench and design.json
``succ-off-synth``             synthesis of the patched RTL, the reference of
                               the equivalence checks
``succ-off-layout``            the patched layout, its GDS and netlist
``succ-off-signoff``           whole sign-off of the configuration
                               ``samoa_hpf_succ_off``, then the own target
                               checks on the patched layout
``succ-off-targets``           the own target checks alone
``succ-off-bench``             lock, design and bench on the patched copy
``succ-off-handoff``           hand-off views of the patched layout
``succ-off-check-handoff``     hand-off checks, and their fail cases with
                               ``succ-off-check-handoff-fails``
============================== ================================================

The sign-off configuration includes the same locked limits as release 1.0.
Its ``[frozen]`` table starts from release 1.0's final DEF and keeps ports,
pins and their order, outline, clock tree and placement. Its goals come
from the gate count: four cells added, none removed, resized or moved, and
at most ten nets routed again. The cell goals were set before the first
run. The net goal was first twenty, which let the router redraw up to ten
neighbours, and was set to the ten touched nets after the first trial
redrew no other net.

5. Sign-off
-----------

The ECO runs on release 1.0's r36 (final DEF 81182832). Its last release
run (run record "Release 1.10: the ECO route of release 1.1", ``make
succ-off-release SIGNOFF_ARGS=--release THREADS=3``) ended as listed below.

===============================  ==============================================
Check                            Result
===============================  ==============================================
Whole ``signoff run``            SIGNOFF PASS under ``--release``, 30 checks,
                                 ``frozen``, the goals and the record included
Goals                            4 cells added; none removed, resized or
                                 moved; 10 nets routed again
Slack                            setup +41.7 ps (functional, SS), hold +14.5 ps
                                 (FF, both modes), as release 1.0's r36
Own target checks                all passed
Hand-off views                   all checks passed, and each fail case failed
===============================  ==============================================

The bench on the patched copy also runs in CI (``make succ-off-bench``),
with ``make succ-off-bench-fails``, which sees the unpatched RTL fail the
directed sequence. The two took 46 s of a CI run of 9 min 0 s on a clean
clone of commit b5e3acb. They run after the other CI jobs, so the 46 s add
to the total.
