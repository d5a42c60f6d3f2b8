..
   ============================================================================
   README.rst -- release 1.3 change: hot offers off
   ============================================================================

Hot offers off (release 1.3)
============================

1. Request
----------

Software must be able to drain the candidate queue without new offers while
the slots keep working. Clearing CTRL.ENABLE does not serve, because it stops
new slots and leaves the queued pages where they are. The change adds no
register, flop, scan cell or clock sink, and is laid out on its own in
revision B's floorplan, with revision B's ports, pins, pin order and outline
(section 3).

A THRESHOLD of zero turns hot offers off, and with them successor offers,
which follow a hot offer only. At THRESHOLD zero a miss is neither offered nor
refused, REFUSED does not count it, and its page's count is written back as
counted, also while the candidate queue is full. Counting, decay, the queue,
migration, ordering and the reset value of THRESHOLD (16) are unchanged.

Each miss is decided against the mclk copy of the configuration in its
cycle, so an offer made while a configuration write is in flight may or may
not be made, as for SUCC_THRESHOLD in release 1.1. After THRESHOLD is raised
again, a page whose count is at or above it is offered on its next miss.

Releases 1.0 to 1.2 give zero no special meaning. Every count is at or above
zero, so every missed page is offered. With the queue full the miss is
refused, counted in REFUSED, and its count is written back as THRESHOLD minus
one, which the refusal branch limits to zero:

::

   assign final_count = (promote & queue_full) ? threshold - {7'd0, threshold != 8'd0} : new_count;

2. Change
---------

The patches below are applied by make, after release 1.1's three patches, to
a copy of the RTL, the bench and design.json in ``build/thr_off/source``. The
frozen sources are not edited.

============== ================================================================
Patch          Change
============== ================================================================
rtl.patch      ``promote`` in ``u_hotness`` also requires a non-zero
               THRESHOLD, so the next state of the offer register, the next
               state of the refusal register and the refusal select of the
               count write-back all see the same gated decision
model.patch    the reference model's rule for whether a count offers its page
               (``hot_offered`` of the register model, and the hotness
               model's ``miss``)
bench.patch    a directed sequence at the end of the promotion run, after
               release 1.1's, and the run name ``thr_off`` that runs it alone
============== ================================================================

The gate is placed on ``promote`` and not on the offer register alone,
because the refusal register and the count write-back are loads of the same
decision. Gating only the offer would leave a miss at zero refused with the
queue full and its count written to zero (section 2.2).

The subtraction in the refusal branch keeps its ``threshold != 8'd0`` term.
``promote`` now implies a non-zero threshold, so the term is always one where
it is selected, and it is left in place to keep the metal change small.

2.1 Directed sequence
^^^^^^^^^^^^^^^^^^^^^

The sequence is part of the promotion run, because the sign-off bench takes
at most twelve runs and release 1.0 has twelve, and because that run already
checks counting, refusals and release 1.1's successor offers. It adds about
9 us of simulated time, and the promotion run's watchdog is raised from 100
to 120 us. Its steps are listed below. SUCC_THRESHOLD is 3, EPOCH_LENGTH is
0xFFFF so that no count decays, and each successor pair is a hot page with 16
misses whose successor follows it seven times (release 1.1's pairs).

==== ============================================================ ==========================================
Step Stimulus                                                     Checks
==== ============================================================ ==========================================
1    CTRL.ENABLE cleared, eight pages of 16 misses at THRESHOLD   PROMOTED rises by 7, REFUSED by 1, so the
     16                                                           queue is full
2    THRESHOLD written to zero with the queue full, 40 misses to  REFUSED and PROMOTED unchanged
     one new page and one to the refused page
3    CTRL.ENABLE set                                              the seven queued pages complete, neither
                                                                  page of step 2 is requested
4    four pairs in host traffic at THRESHOLD zero                 no hot page or successor requested,
                                                                  PROMOTED unchanged
5    six pairs in traffic, THRESHOLD written to 16 after the      each pair decided before or after the
     second pair's last miss                                      write, by the rule in force
6    one more miss to each page of step 2                         both requested and completed (counts 41
                                                                  and 17 at THRESHOLD 16)
7    six pairs in traffic, THRESHOLD written to zero after the    each pair decided before or after the
     second hot page's request                                    write, by the rule in force
==== ============================================================ ==========================================

A pair is judged under the value in force at its hot page's last miss, the
only miss that can offer it. It is decided under the old value if its hot
page was requested before the write started, or if its last miss came more
than 16 mclk cycles before the write started, which is more than the nine or
so cycles that a miss takes from the port to its decision. It is decided
under the new value if its last miss came after the write ended. Any other pair may have met the write in
flight and is left unchecked, since its outcome is free. Each judged write
must have at least one pair decided on each side (steps 5 and 7), and step 4
at least one after.

While THRESHOLD is zero, from the end of step 2 to the write of step 5 and
after step 7, a watcher fails any grant request for a page when the miss
before the page's first miss came after the zero write ended. The page's own
first miss is not enough, because a hot offer decided during the write may
still name the page as its successor.

The sequence does not see offers into the queue, only grant requests and the
PROMOTED and REFUSED counts. An offer at zero that the queue drops as a
duplicate is therefore not seen, because DROPPED is not read. It uses the thresholds 0 and 16 only. It does
not check the count of a page offered or refused at zero while the write is
in flight. The count kept at zero is seen only through the next offer after
THRESHOLD is raised, so a count written back too high is not seen.

2.2 Fail cases
^^^^^^^^^^^^^^

``make thr-off-bench-fails`` runs the promotion run in the simulator on two
wrong RTLs, each with release 1.1's patches and this change's model and bench
patches. Each run must fail, and with the message listed below.

============ ========================================== ===================================
Case         RTL                                        Message
============ ========================================== ===================================
unpatched    release 1.1's, as releases 1.0 to 1.2      ``offered while THRESHOLD was
             behave at zero                             zero``
offer only   ``tests/cases/thr_off_offer_only.patch``,  ``count not kept at THRESHOLD
             the gate on the offer register alone       zero``
============ ========================================== ===================================

3. Layout
---------

From release 1.8 the change is laid out anew with the RTL repair, in
revision B's floorplan and flow and with spares of its own
(``make thr-off-layout``). The repair adds about 50 registers, which the
spares cannot give, and the draw below follows revision B's released
netlist, whose cells a new layout changes.

In releases 1.3 to 1.7 the change was drawn on the final layout of revision B
(``layouts/revb``) from its spare cells, in metal and vias alone, and the
rest of this section describes that draw. ``layout_eco.tcl`` works on
revision B's final database, and the flow's fill, final report and GDS merge
then run in a flow variant of their own. No cell is added, removed, resized
or moved. The script and ``spares_used.txt`` stay here and are not part of
the build. They run at commit ea4d51d with ``make thr-off-layout``.

3.1 Mapping
^^^^^^^^^^^

The script finds the points of the change by the registers' names and the
netlist around them, and stops if any is not found as expected:

* For each THRESHOLD bit (bits 47 to 40 of the mclk configuration copy), a
  net of the register's buffer and inverter tree that has QN's polarity,
  which is high when the bit is zero. Only a net whose wiring stays below V5
  is taken, so that it can be drawn again without the upper masks.
* The promote decision with the update valid: the input that the next-state
  gates of the hotness unit's offer and refusal registers share, of two
  loads.
* The write-back select: each gate that takes the inverted full flag of the
  candidate queue and whose cone reaches the hotness write data registers.
  In revision B these are an AO21 (the full flag alone in an OR term) and
  an AO32 (with the comparator's first stage in the same term).

The spares used are those nearest to each point, in the roles below. The
design keeps its gates, and the new gates take over their loads:

==================  ======================  ==========================================
Function            Spares                  Connection
==================  ======================  ==========================================
threshold zero      two NAND2s, an OAI22    a NAND of each pair of bit nets (the OAI22
                    and an AOI22, NOR4      and AOI22 with each net on both halves),
                                            and the NOR4 of the four pairs, high
                                            exactly when THRESHOLD is zero
enable              INVx1                   the inverted zero
far zero            BUFx4                   drives the zero net across the successor
                                            macros to the lookup channel (45 um)
offer and refusal   AND2                    the promote net ANDed with the enable,
                                            into both next-state gates
write-back select   OR2 (AO21), AND2 and    the gate's output ORed with zero, or with
                    OR2 (AO32)              zero ANDed with the term's other input
==================  ======================  ==========================================

``make thr-off-used`` compares the list of used spares that the script
writes with ``spares_used.txt``, which is that list as committed (generated,
not edited).

3.2 Routing
^^^^^^^^^^^

Every net that gained or lost a pin is drawn again, the used spares' tie
nets included, and nothing else is rerouted on purpose. The nets drawn again
are held to M2 to M5 by the router's own per-net layer range, through the
hook named ``ECO_NET_LAYERS_TCL`` in the make include, since the flow's
commands did not keep them there (run record "Hot offers off: trials of the
metal-only draw"). The script stops if a net to be drawn again has wiring
on V5 or above, and reports every net whose wiring on V5 to M7 changed and
every other net that the router moved.

Sign-off's ``[frozen]`` table starts from revision B's final DEF and keeps
ports, pins, pin order, outline, clock tree and base layers, with the wires
and vias on V5, M6, V6 and M7. Its goals are no cell added, removed,
resized or moved, and at most 31 nets drawn again, a bound set after try 5
of the run record "Hot offers off: trials of the metal-only draw". No timing fix may add a cell, so the long zero net is driven by a spare
buffer.

``scripts/changed_masks`` compares the wiring of two DEFs mask by mask. On
revision B's layout and the change's, only M2 to M5 and V1 to V4 differ (the
cells' own M1 is base layers), so the change needs eight new masks.

4. Build and checks
-------------------

The make targets of the change are listed below. None of them changes the
build folders of releases 1.0 and 1.1 or of revision B.

========================== ====================================================
Target                     Result
========================== ====================================================
``thr-off-source``         patched copy of the RTL, bench and design.json in
                           ``build/thr_off/source``
``thr-off-synth``          synthesis of the patched RTL into
                           ``build/thr_off/flow``
``thr-off-bench``          lock, design and bench of ``samoa_hpf_thr_off`` on
                           the patched copy
``thr-off-bench-fails``    the promotion run on the two wrong RTLs of
                           section 2.2, each of which must fail
``thr-off-layout``         the change laid out in revision B's floorplan
                           and flow
``thr-off-signoff``        the whole sign-off, then the own target checks
``thr-off-spares``         the spare inventory, with revision B's fail cases
``thr-off-handoff``        hand-off views, with ``thr-off-check-handoff``
                           and its fail cases; the abstract's pins and
                           outline against revision B's
``thr-off-release``        all of the above, after revision B's part
========================== ====================================================

5. Function sign-off
--------------------

The functional checks of ``samoa_hpf_thr_off`` were run on the patches of
commit fe07ff3 with ``signoff run signoff/samoa_hpf_thr_off.toml --only
lock,design,bench,coverage,mutants -j 4``, and those of release 1.1 in the
same way on its configuration ``samoa_hpf_succ_off``. The results are
listed below.

========================= ======================= =======================
Check                     ``samoa_hpf_thr_off``   ``samoa_hpf_succ_off``
========================= ======================= =======================
Bench                     12 of 12 runs pass      12 of 12 runs pass
Coverage, lines           100% (1,032 of 1,032)   100% (1,032 of 1,032)
Coverage, branches        99.3% (412 of 415)      99.3% (412 of 415)
Mutants, all              27 of 30                27 of 30
Mutants, control logic    19 of 20                19 of 20
========================= ======================= =======================

Both draws hold the same 50 mutants with the same verdicts. The edit moves
only the line of one mutant, a bit of ``new_count`` inverted in the promote
compare (number 3 here, 24 in release 1.1), which the promotion run catches
in both. The new ``threshold != 8'd0`` term is not drawn, so the change
brings no mutant of its own, and its removal is seen only by the fail cases
of section 2.2. The survivors are 2, 10 and 11 of the first draw and 98 of
the control draw. They are release 1.0's survivors, which Samoa-HPF
verification, sections 8.2 to 8.5, shows unable to change a port from reset
(mutant 11 by an argument, its formal proof being still undecided). No
survivor comes from the change.

The promotion run now ends at 88 us of simulated time, against 80 us in
release 1.1. The twelve runs took 26.4 s of wall time together in the run
above, under the 40 s of the bench's limit, but the machine was shared with
other jobs at the time and release 1.1's runs took 18.1 s there, so the wall
times are not a fair comparison.

5.1 What was not seen to fail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The checks of the sequence that neither fail case nor any other run was
seen to fail are listed below.

* PROMOTED unchanged while THRESHOLD is zero with the queue full (releases
  1.0 to 1.2 refuse these misses and do not queue them).
* Neither page of step 2 requested before THRESHOLD is raised.
* At least one pair decided on each side of a judged write.
* The reference model's own checks at zero and after the raise, and the
  PROMOTED and REFUSED counts of step 1.

6. Sign-off
-----------

The configuration is ``signoff/samoa_hpf_thr_off.toml``. It includes the
locked limits of release 1.0. From release 1.8 its ``[frozen]`` table keeps
revision B's ports, pins, pin order and outline. Until release 1.7 it held
the metal-only draw to the goals of section 3.2. In the release run of
release 1.3 its whole sign-off ended
with SIGNOFF PASS under ``--release``, and its own target checks, the spare
inventory with the used spares, the bench's fail cases and the hand-off
checks passed (run record "Release 1.3: layout revision B and the
hot-offers-off change").
