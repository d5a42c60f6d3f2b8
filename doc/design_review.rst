..
   ============================================================================
   design_review.rst -- review findings on the Samoa-HPF plan
   ============================================================================

###########################
Samoa-HPF design review
###########################

1. Findings
===========

The architecture plan was reviewed before design work by working concrete
cases through it, and DR-1 to DR-12 are the faults found. A second review of
the plan, with the fixes for DR-1 to DR-12 in place, found SR-1 to SR-6. Every
finding below was fixed in the plan, and Samoa-HPF specification describes
the design with the fixes. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A host write to a page still in the candidate queue misses, a slot
       takes the page one cycle later and reads the line before the write
       has reached the far tier, and the page completes stale.
     - A slot is checked from the cycle of its allocation, and its first read
       waits until the guard time from allocation has run out with no mark.
     - ``races``, message model
   * - DR-2
     - serious
     - While a completion notice waits for a ready, a host write to its page
       can only miss, mark a line under a notice that cannot be withdrawn, or
       wait past the verdict limit.
     - The notice has no ready. Notices and verdicts leave from one pipeline
       stage in decision order, a slot stays checked until its notice has
       left, and a hit in the decision cycle cancels the completion.
     - ``races``, pipeline model
   * - DR-3
     - serious
     - A page refused at its threshold crossing because the queue was full
       stays above the threshold and never crosses again.
     - A refused page's count is written back as THRESHOLD minus one.
     - ``promotion``
   * - DR-4
     - serious
     - A page that was migrated and then written in the near tier is queued
       again as a successor, and the far tier's older copy overwrites the
       newer lines.
     - The controller owns residency and drops line writes and notices for a
       page that it holds. The queue also drops any of the last 16 pages
       completed or refused.
     - ``promotion``, ``grant``
   * - DR-5
     - serious
     - A page written more often than its guard time restarts the guard with
       each write, does not re-copy, and neither completes nor aborts, and 16
       such pages stop migration.
     - The abort limit counts marks, not re-copies.
     - ``races``
   * - DR-6
     - serious
     - During an hclk reset with a page in flight, host events go unchecked
       and a write to a buffered line lets the page complete stale.
     - An hclk reset aborts every slot in REQUEST or COPY, and no slot is
       allocated until the host link has rejoined. Dropped events are
       counted.
     - ``reset_hclk``
   * - DR-7
     - serious
     - An fclk reset under near-tier backpressure flushes a slot's lines from
       the ring without aborting the slot, which then never completes.
     - An fclk reset aborts every slot with an issued line not yet taken on
       ``nt_wr``, and the ring reservations and the issue log are cleared
       with the ring.
     - ``backpressure``
   * - DR-8
     - serious
     - After one lost far-tier response all later responses are off by one,
       all later slots abort, and one ring reservation is not returned.
     - A tag error flushes the far side as a reset would, waits for the
       outstanding responses and 64 quiet fclk cycles, and restarts tags and
       pointers. A response that never comes ends in the time-out of SR-3,
       which stops the far side until ``frst_n``.
     - ``tag_error``
   * - DR-9
     - serious
     - An eight-entry host FIFO at one event per hclk cycle overruns after a
       few cycles of delay, because its pointer round trip is about 8 ns, and
       a verdict is lost.
     - The host FIFO holds 16 entries, now as two lanes of eight (SR-5).
     - ``backpressure``
   * - DR-10
     - serious
     - With every miss in one bank and an epoch of 64 misses, the scrubber
       takes intake slots and the intake falls to one miss per three cycles.
     - A lagging scrubber holds the epoch instead of taking intake slots, and
       the epoch is at least 256 misses.
     - ``promotion``
   * - DR-11
     - minor
     - The lookup macros need about 100 x 130 um, more than the north-west
       quadrant of the core.
     - The lookup is a column in the north-west corner with the successor
       pairs under the hotness pairs, and the host and APB pins are in the
       eastern 60 um of the north edge.
     - floorplan run, floorplan check in CI
   * - DR-12
     - minor
     - After an mclk reset alone, the mclk copy of the configuration is back
       at its defaults while the APB registers read back the programmed
       values.
     - On rejoining after an mclk reset, the pclk side sends the whole
       configuration again.
     - ``reset_mclk``
   * - SR-1
     - serious
     - A page that the controller already holds is migrated again. The
       controller drops the first half of the lines, evicts the page and
       writes back its dirty lines, which are not host events, and then takes
       the second half and the notice, leaving the page corrupt.
     - Before its first read a slot asks for a grant on the ``nt_req`` and
       ``nt_gnt`` ports. The controller grants only a page that it does not
       hold and whose write-backs have reached the far tier, and a refusal
       frees the slot.
     - ``grant``, message model
   * - SR-2
     - serious
     - A slot aborted on its mark limit is freed while its lines are still
       in flight, and those lines are counted for the next page in the slot.
     - An aborting slot keeps its slot, stops issuing and drops its returning
       lines. It sends its abort notice and is freed only when all issued
       lines have drained or been cleared by a far-link flush.
     - ``races``, pipeline model
   * - SR-3
     - serious
     - After a far-tier time-out, late responses match the restarted tags
       and are stored as lines of another page.
     - After a time-out the far side stays stopped until ``frst_n`` and sets
       STATUS.FAR_STOPPED. The far tier must discard all earlier reads
       before it returns its first credit after ``frst_n``.
     - ``tag_error``
   * - SR-4
     - serious
     - A unit whose root clock gate is closed when its domain's reset is
       asserted never sees the synchronous reset.
     - Each root gate is forced open while its domain's synchronized reset
       is asserted, and resets are held for at least two gated clock edges.
     - ``idle``
   * - SR-5
     - serious
     - When both checkers take an event in one mclk cycle, the host FIFO's
       Gray read pointer moves by two and hclk can sample a false value.
     - The host FIFO is two lanes of eight entries, written alternately, each
       with its own Gray pointers and read at most once per mclk cycle.
     - ``workload``, ``backpressure``
   * - SR-6
     - serious
     - A hot page whose migration aborted is not offered again while it stays
       hot, because only a crossing of the threshold offers a page.
     - A page is offered on every miss that leaves its count at or above
       THRESHOLD, and the candidate queue's filter drops duplicates.
     - ``promotion``

2. Coverage
===========

Names in the last column are testbench runs, selected with ``+test=``. The
message model and the pipeline model are described in Samoa-HPF protocol
models. Every serious finding has a named test, and the results of those
runs are recorded in the verification document.

The ``workload`` and ``backpressure`` runs show for SR-5 that verdicts keep
within the latency limit and that no event is lost at one event per hclk
cycle. A simulation has no synchronizer skew, so it cannot show the original
fault. SR-5 is covered by the structure of the fix, in which no Gray pointer
moves by more than one per edge of its clock.

3. Review of the speed grade M1100 plan
=======================================

The plan for speed grade M1100 (mclk at 1.1 GHz; architecture plan, section
10) was reviewed with the same method, and SG-1 to SG-4 are the faults found.
The grade is built with each fix in place (``grades/m1100/README.rst``). The
last column names the check or run that covers each finding; the results are
in the run record "Speed grade M1100" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - serious
     - The crossing bounds are fixed numbers (1,000 ps for hclk and mclk,
       1,111 ps for fclk and pclk with mclk). At 1.1 GHz mclk is the faster
       clock, so a Gray pointer launched on mclk can step twice within the
       bound and hclk can sample a code that never existed.
     - The grade's functional constraints compute every crossing bound as one
       period of the faster clock of the pair, and the ``mrst_n`` bound as
       one mclk period: 909 ps for every crossing into or out of mclk.
     - ``make m1100-bounds`` (in CI), which evaluates the constraints and
       compares each mclk crossing bound and the ``mrst_n`` bound with the
       faster period; ``make m1100-bounds-fails`` sees it fail on a 1,000 ps
       bound
   * - SG-2
     - serious
     - A copy of release 1.0's design.json runs the bench, the gate-level
       runs, the mutants and the power activity with mclk at 1.111 ns while
       the constraints time 0.909 ns.
     - The grade's design.json gives mclk a ``period_ns`` and ``target_ns``
       of 0.909.
     - sign-off's ``bench`` item ``clock/mclk`` ("the runs applied 0.909
       ns") in ``make m1100-bench`` (in CI) and in the grade's whole sign-off
       run, and the workload run's figures (64 fclk cycles per page, verdict
       latency 8 mclk cycles)
   * - SG-3
     - serious
     - Useful skew on a late mclk capture register breaks the 80 ps scan_clk
       skew limit and the shift-mode hold at FF, since every mclk leaf is a
       scan_clk leaf.
     - Useful skew is not a lever. The grade's tree is built as release
       1.0's, with the same skew bound.
     - the own clock tree check on scan_clk (``make m1100-targets``) and
       sign-off's shift-mode hold at FF, both on the grade's layout
   * - SG-4
     - minor
     - Port budgets count from the mean clock arrival, which a new layout
       moves, and the chip balances its tree to it.
     - The integration notes give the grade's insertion delay per clock and
       corner beside release 1.0's, and the grade's timing models carry it.
     - Samoa-HPF integration, section 12, and the hand-off timing-model check
       (``make m1100-check-handoff``)

4. Review of the release 1.3 plan
=================================

The plan for layout revision B with spare cells and the metal-only change on
it (architecture plan, section 11) was reviewed with the same method, and
SC-1 to SC-5 are the faults found. Revision B and the change are built with
each fix in place (``layouts/revb/README.rst``, ``eco/thr_off/README.rst``).
The last column names the check or run that covers each finding. The results
are in the run records "Layout revision B: spare cells and the first trial",
"Hot offers off: trials of the metal-only draw" and "Release 1.3: layout
revision B and the hot-offers-off change" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-1
     - serious
     - The scan flush counts every scan flop of the final netlist and the
       chain check wants every scan flop in a chain, so the 129 tied spare
       flops fail both.
     - Both leave out the instances named ``spare_``. The spare inventory
       check counts the spare flops.
     - the scan flush in ``make revb-targets`` and ``make
       thr-off-targets`` (it failed on trial b01 before the fix), ``make
       revb-chains`` on revision B's final DEF, and ``make
       revb-chains-fails``, which sees the chain check fail on a non-spare
       scan flop taken out of its chain
   * - SC-2
     - serious
     - With no group in the lookup channels, a point of a channel's rows lies
       about 50 um from any group.
     - The 15 um bound holds over every standard-cell row. Channel groups sit
       on the channels' centre lines.
     - the distance bound of ``make revb-spares`` on revision B's final DEF,
       and ``make revb-spares-fails``, which sees it fail with the lookup
       channel's groups removed
   * - SC-3
     - serious
     - Gating only the offer register leaves the refusal branch, which writes
       a count of zero for every miss at THRESHOLD zero with the queue full.
     - At THRESHOLD zero a miss is neither offered nor refused and keeps its
       count. The layout change gates every load of the promote decision,
       the write-back select included.
     - the directed sequence in the promotion run (queue held full at zero,
       then a page above the raised threshold offered on its next miss),
       which ``make thr-off-bench-fails`` sees fail on the offer-register
       gate alone; sign-off's ``equiv`` on the change's layout
   * - SC-4
     - minor
     - The inventory check wants every spare input tied, so it fails on the
       change's layout.
     - The check reads the change's list of used spares and checks those as
       connected, the rest as on revision B.
     - ``make thr-off-spares`` on the change's layout, and ``make
       thr-off-spares-fails`` with a tied spare on the list
   * - SC-5
     - minor
     - A spare flop joined to a leaf net adds a clock sink, which fails
       ``[frozen]`` clock_tree.
     - A change that uses a spare flop lists the sink under ``except`` with
       its reason. This change uses none.
     - the change's used-spares list (``eco/thr_off/spares_used.txt``, no
       flop) and sign-off's ``frozen`` clock_tree item on the change, with
       no ``except``

5. Review of the release 1.4 plan
=================================

The plan for derivative C, release 1.3's function on a die of at most
30,000 um2 (architecture plan, section 12), was reviewed with the same
method, and CO-1 to CO-5 are the faults found. Derivative C is built with
each fix in place (``layouts/compact/README.rst``). The results are in the
run records "Derivative C: trials of the floorplan" and "Release 1.4:
derivative C" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CO-1
     - serious
     - No die inside the goal can hold 53% utilization: the largest core it
       allows is 28,516 um2, which revision B's 18,774 um2 of macros, cells
       and taps fill to 65.8%. The floorplan and outline checks hard-code
       53 +- 3% and 36,200 to 37,550 um2, so every compact layout fails
       them.
     - The die-area goal replaces the 53% for derivative C alone. Both
       checks read the die and utilization bands from each layout's
       settings (derivative C: 28,500 to 30,000 um2 and 66% +- 3, derived
       in its README) and print the utilization beside 53%.
     - the floorplan check on derivative C's placement
       (``make compact-check-floorplan``, in CI) and the outline check on
       its final layout; ``make band-fails-ci`` (in CI), where both pass on a
       small layout inside derivative C's bands and fail on a die of 30,203
       um2, on 53% utilization and on settings without a band; release 1.0's
       verdicts and figures unchanged
   * - CO-2
     - serious
     - Scaled by 0.908, 655 of the 669 west pins fall off the M4 tracks, and
       snapped, 115 west pairs end one track apart. Left to the pin placer,
       the 381 pins outside the data buses take a new order, and
       ``pin_order`` fails.
     - ``scripts/pins_scaled`` writes the pin file from release 1.0's final
       DEF: each edge's order kept, every pin on a track of its layer inside
       its scaled edge part, two tracks from its neighbours, and the data
       buses packed from the south at 0.096 um.
     - sign-off's ``frozen`` ``ports`` and ``pin_order`` against release
       1.0's DEF; ``make compact-pins`` writes the file again and compares
       it in the release run, and ``make compact-pins-fails`` sees the
       script's check fail on eleven faults and on a short west edge. Trial
       c01, with pins left to the pin placer, had 350 pins out of order.
   * - CO-3
     - serious
     - M7 runs north-south, so east-west wires cross a slice on M6 alone.
       Release 1.0 crossed 365 bits at one cut, and scaled pins raise it to
       about 403. M6 and M7 keep no reserve.
     - The crossing is counted on M6 alone at each slice's centre line
       (``scripts/band_crossing``) and kept at or below release 1.0's count
       by the same method, 397 nets. The data pins keep release 1.0's
       packing. M6 and M7 are no lever. The 365 of the review could not be
       reproduced.
     - ``make compact-band-crossing`` at global routing (trial c02 at 401
       nets failed it; c03, raised 12.96 um, passed at 388), the global route
       with no overflow and the congestion map ``runs/compact_congestion.png``
       in "Derivative C: trials of the floorplan"; ``make
       band-crossing-fails-ci`` (in CI) and ``make band-crossing-fails``
   * - CO-4
     - minor
     - The plan's example die of 151.9 x 197.5 um is 30,000.25 um2, over the
       goal, and its core is not a whole number of rows.
     - The die is 2,733 sites by 715 rows: 151.902 x 197.370 um, 29,980.9
       um2, aspect 1.299.
     - sign-off's die-area goal (``goals``) and the outline check
   * - CO-5
     - minor
     - Every macro pin is on M4 at 0.060 + 0.048k um above the macro's lower
       edge, so a macro in MX or R180 on the 2.16 um grid has all its pins
       half a track off M4.
     - Every macro stands in R0 or MY on a multiple of 2.16 um from the
       core's lower edge. The slices keep the 0.378 um offset, which holds
       for R0.
     - the floorplan's global and detailed routes with no pin-access fault,
       and sign-off's ``routing`` and ``drc`` checks on derivative C

6. Review of the release 1.5 plan
=================================

The plan for derivative C-LP, derivative C with its workload power cut by a
tenth in derivative C's slot (architecture plan, section 13), was reviewed
with the same method, and LP-1 to LP-7 are the faults found. C-LP is built
with each fix in place (``layouts/lp/README.rst``). The results are in the
run records "Derivative C-LP: trials of the levers" and "Release 1.5:
derivative C-LP" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LP-1
     - serious
     - Draft limits without ``macro_mw`` would judge C-LP's IR drop at about
       31 mW of power where the statement of work's target takes 86 mW, a
       relaxed target.
     - ``macro_mw`` stays in C-LP's locked limits, and the goal is
       ``power_mw`` at most 82.8 mW: 52 mW of IR budget plus 30.8 mW of
       Liberty power, 10% under derivative C's 34.28 mW.
     - sign-off's ``ir`` and ``goals`` checks on C-LP's layout in the
       release run of release 1.5; ``make lp-baseline``, derivative C's
       layout under the same limits (86.28 mW, which misses the goal)
   * - LP-2
     - serious
     - The epoch advances only as the scrubbers progress. With a pass every
       fourth epoch, a page at 40 in a starved bank sees one elapsed epoch
       instead of four and is offered where derivative C leaves it, and a
       hold moved to eight epochs reverses the case for a page at 255.
     - The scrubber's row pointer, pass start, lag, hold and read slots stay
       derivative C's. Only the bank access of a pass that no stamp needs
       is skipped, and the stamp bound becomes eleven epochs in the
       specification (section 2.3) and in the hotness unit's assertion.
     - ``make lp-scrub-test`` (in CI): the hotness unit's trace against
       derivative C's in seven cases, the starved bank at 40 and 255 among
       them; ``make lp-scrub-test-fails`` (in CI) sees a spacing of nine
       epochs, a bypass from a skipped scrub and a pass that ends early
       each fail it
   * - LP-3
     - serious
     - The plan put 2.1 mW of leakage in the standard cells and listed
       leakage as a lever. The macros leak 2.06 mW and the standard cells
       about 0.05 mW, so at least 1.7 mW must come from registers, gates
       and the clock tree.
     - Leakage is no lever. Each lever was estimated from the baseline's
       breakdown before any layout.
     - ``layouts/lp/baseline_power.rst`` (``make lp-baseline-power``) and
       the estimate-against-measured table of "Derivative C-LP: trials of
       the levers"
   * - LP-4
     - serious
     - Under a release only the locked bench counts for mutants. A skipped
       write leaves a mutant that behaves like derivative C, which no port
       test can catch, and two such mutants take 27 of 30 to 25.
     - The mutation check runs with the locked bench alone on each patched
       source before its layout (``make lp-mutants``), and a lever enters
       only with both bars met.
     - the mutation runs of "Derivative C-LP: trials of the levers" (patch
       01, patch 02 and both: 27 of 30 and 19 of 20 each); sign-off's
       ``mutants`` check in C-LP's release sign-off
   * - LP-5
     - serious
     - C-LP is a new layout in derivative C's slot, and the chip balances
       its tree to the block's insertion delay, which the ``[frozen]``
       footprint does not see.
     - The integration notes give C-LP's insertion delay and skew per clock
       and corner beside derivative C's, and name each clock that moved by
       more than 10 ps at any corner as one that the chip must re-balance.
     - the own clock tree check on C-LP's final layout, in Samoa-HPF
       integration, section 15
   * - LP-6
     - minor
     - A skipped write-back that does not load the write-data register
       breaks the next read's bypass.
     - No write-back of a lookup is skipped. A skipped scrub loads no write
       data, so the read after it takes the bank, never the bypass.
     - the locked bench; ``make lp-scrub-test``, whose chase case runs
       lookups right behind skipped scrubs of their row, and its bypass fail
       case
   * - LP-7
     - minor
     - ``power_mw`` is the whole run's average, and the own check's full
       load the steady window's, so the two are not the same quantity.
     - The power correction says so wherever both appear.
     - Samoa-HPF specification, sections 3 and 6; Samoa-HPF integration,
       section 7; the README

7. Review of the release 1.6 plan
=================================

The plan for derivative W, derivative C-LP with its hotness and successor
tables in three 256x256 macros in C-LP's slot (architecture plan, section
14), was reviewed with the same method, and W-1 to W-4 are the faults found.
W-4 was found by W's own unit tests after the first patch. W is built with
each fix in place (``layouts/wide/README.rst``). The results are in the run
records "Derivative W: tier arrangements and layout" and "Release 1.6:
derivative W" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W-1
     - serious
     - Misses to sets 4 and 5 (two halves of one hotness row) or to sets 8
       and 9 (two quarters of one successor row) in consecutive read slots.
       A bypass or forwarding that matches the set, not the row, writes
       back the stale half or quarter and loses the first update. The
       locked bench never makes this collision, since its fresh pages step
       by five, and a port comparison that drops every run in which the
       hold engages would call a broken W equal.
     - Bypass and forwarding compare macro and row (specification,
       sections 2.2 and 2.4). The unit tests compare W's hotness and
       successor units with C-LP's in the shared-row cases, and the port
       trace requires equality up to the first cycle at which the hold
       engages in either design.
     - ``make wide-unit-test`` (in CI): ``pair_direct``, ``pair_scrub``,
       ``row_sets`` and the random runs; ``make wide-unit-test-fails`` (in
       CI) sees a set-matching hotness bypass, a set-matching successor
       forwarding and a write-back that copies its own half over the other
       fail them; ``make wide-port-trace`` and ``wide-port-trace-fails``
       (in CI)
   * - W-2
     - serious
     - With the macro chosen by set[0], a full-rate stream of every other
       page keeps one macro busy for 512 pages. Its scrubber gets no read
       slot, the epoch is held after four epochs and no page decays for as
       long as the stream lasts. C-LP spreads the same stream over two
       banks.
     - Set s goes to macro H[s[1]], half s[0]. Strides of one and two pages
       are spread over both macros. Page pairs every four pages are named
       as the one pattern that starves a W macro and no C-LP bank
       (specification, section 2.3).
     - the ``pairs`` case of ``make wide-unit-test``, equal to C-LP's up to
       W's hold at cycle 2309, where C-LP never holds; the port trace
   * - W-3
     - minor
     - The plan counted about 200 more flops for the successor's held row
       and left out the other half of each hotness row carried to its
       write-back.
     - The budget counts both, about 330 flops, and W-4 adds 51.
     - W's area table and the cost table against C-LP in "Release 1.6:
       derivative W"
   * - W-4
     - serious
     - The hotness unit's read slots alternate only while its root gate is
       open. A W scrubber finishes its pass later than C-LP's scrubbers of
       the same two banks, so a gate held open for it leaves the slots at
       another phase after an idle stretch, and the next miss is taken one
       cycle off C-LP's before any hold. The plan names the hold as the only
       difference.
     - W's root gate keeps C-LP's enable, from counters of C-LP's four bank
       scrubbers that never reach a macro. A macro scrubber stops with the
       gate, which closes only while the epoch stands still (specification,
       section 2.3).
     - the ``slot_phase`` and ``random`` cases of ``make wide-unit-test``,
       which failed on the first patch and pass on the second

8. Review of the release 1.7 plan
=================================

The plan for the testbench's second revision, by which derivative W and
release 1.0 are to pass their whole sign-off under the release bars
(architecture plan, section 15), was reviewed with the same method, and
BR-1 to BR-5 are the faults found. Each fix is in the release 1.7 run
(``scripts/release_run``) or in the revised bench. The results are in the
run record "Release 1.7: the testbench's second revision" under ``runs/``
and in Samoa-HPF verification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BR-1
     - serious
     - The plan ran the function checks of six configurations with
       ``--release --only``. The sign-off command refuses that pair before
       any check starts, so those runs could not be made.
     - The six are judged with ``--only lock,design,bench,gatesim,coverage,mutants``
       and without ``--release`` (SIGNOFF PARTIAL), and their scores by the
       design's own bench alone are read from the mutation check's note.
       Release 1.0 and W get whole ``--release`` runs. The README says which
       configuration was judged which way.
     - the release 1.7 run's steps ``signoff``, ``wide-release`` and the six
       ``*-function`` steps
   * - BR-2
     - serious
     - W's locked-bench survivors are 0, 3, 9, 10, 23 and 26. Only 0 and 26
       can be reached through the ports without a golden trace of W's RTL,
       so both must be caught, and 26 needs a bound on the hold that holds in
       every configuration.
     - The idle run counts through a refreshing pass of every bank and macro
       with spaced misses, and judges a lower bound on the hold across a
       page-pair turn. The mclk reset run judges the same bound with one bank
       starved, which every configuration holds on. Mutant 23 stays a
       survivor.
     - ``make bench-revision-fails`` (in CI): W with the survivor patches of
       mutants 0, 105 and 26, and release 1.0 with a refreshing scrub that
       writes the lookup's data and with a hold after three epochs of a pass;
       W's sign-off under ``--release`` in the release 1.7 run
   * - BR-3
     - serious
     - The locked patches of releases 1.1 and 1.3 fix the end of the
       promotion run and its watchdogs. New stimulus there would run before
       their sequences on seven configurations, from a state that the
       released bench never made.
     - The new stimulus follows the released stimulus of the idle and mclk
       reset runs, whose endings no patch touches. No watchdog had to grow.
       Every patch applies with no fuzz. The port trace against the released
       bench runs on each configuration with its own patches.
     - ``make bench-trace-all`` (release 1.0's and W's in CI) and ``make
       bench-trace-fails`` (in CI)
   * - BR-4
     - minor
     - The checksum file lists seven released layouts, not W's.
     - W's DEF checksum (16acafb1…) joins ``runs/released_defs.sha256``.
     - the release 1.7 run's ``checksums`` step
   * - BR-5
     - minor
     - M1100's released score counted its extra bench at 1.111 ns, so "no
       mutant that the released bench caught survives" could never hold for
       M1100 under the release bars.
     - The before-and-after comparison is between the design's own benches,
       with the extra benches' scores beside them.
     - the score table of the release 1.7 run record, section 3
