..
   ============================================================================
   verification.rst -- testbench and test plan of Samoa-HPF
   ============================================================================

###########################
Samoa-HPF verification
###########################

1. Testbench
============

The top-level testbench ``samoa_hpf_tb`` holds one instance of ``samoa_hpf``,
named ``dut``, with the default number of slots. It drives the block only
through its ports and is written from the Samoa-HPF interface specification.
The reference model is the package ``hpf_ref_pkg``, which the scoreboard
calls. No DPI, file output or hierarchical reference into the design is used,
so the same sources run in Verilator (``--binary --timing``) and in the
four-state simulator. The slot number checks of section 3.1 and the staging
checks of section 3.2 are bound into the design, so they run in a second
pass over the same runs and not in the sign-off bench.

The clocks run at their specified periods from staggered start phases. The
mclk period is taken from ``+period_ns`` and defaults to 1.111 ns.

======== ========== ===========================================
Clock    Period     Driven by
======== ========== ===========================================
mclk     1.111 ns   ``+period_ns``
hclk     1.000 ns   fixed
fclk     2.500 ns   fixed
pclk     10.00 ns   fixed
scan_clk held low   ``test_mode``, ``scan_en`` and ``scan_in`` at 0
======== ========== ===========================================

Every model drives its inputs on the falling edge of its clock and reads the
block's outputs there. An output is read half a cycle after the rising edge
that presented it, and a handshake is scored on the rising edge that follows.
This keeps the bench free of races with the block's gated and multiplexed
clocks, in RTL and in netlists alike.

2. Neighbour models
===================

The models of the block's neighbours are listed below. Each has knobs that
the runs set.

================= ====== ============================================================
Model             Clock  Behaviour
================= ====== ============================================================
Miss source       mclk   scripted misses, or a stream over eight hot pages that are
                         replaced by fresh pages after a set number of misses;
                         ``miss_valid`` is held high between misses unless a spacing
                         is set
Grant server      mclk   answers each request after a programmable latency, grants
                         only a page that is not resident, not on its refusal list,
                         and has no host write still being forwarded; optional random
                         refusals
Near-tier sink    mclk   ``nt_wr_ready`` always high, random, bursty or held low;
                         keeps the lines taken for each granted page
Write forwarder   mclk   applies each host write to the far tier at most GUARD mclk
                         cycles after the edge that presents its verdict (at exactly
                         GUARD in the race runs)
Host              hclk   up to one event per cycle; cold pages that no miss names, or
                         pages in flight; scripted events for the races
Far tier          fclk   credit pool returned after ``frst_n``, in-order responses
                         with a latency range, read data taken from the memory model
                         at the edge that samples the request; can drop, duplicate
                         or stall responses, and discards all reads at ``frst_n``
APB master        pclk   APB4 transfers with random ``apb_pprot``
================= ====== ============================================================

Line data is a hash of the line address and a version count, so that a line
stored at the wrong address or in an old version is detected. Two version
counts are kept per line: the far tier's, bumped when a forwarded write
arrives, and the host's, bumped when the write's verdict leaves (or, for an
event that gets no verdict, when it is sampled). A verdict presented in the
same cycle as a notice is scored before the notice.

3. Checks
=========

The scoreboard applies the following rules in every run.

========================= ==========================================================
Check                     Rule
========================= ==========================================================
End-to-end data           at a completion notice every line of the page has been
                          taken, in the order in which the far tier was read, and the
                          last copy of each line equals the host's version at the
                          notice, which counts every write whose verdict left no
                          later than the notice
Notices                   exactly one per granted page, none for a refused or
                          unrequested page, none before the grant reached the block
Lines and reads           no ``nt_wr`` offer and no far read for a page outside its
                          grant, and none after its notice; a line is read again
                          only after a hit on it since its previous read (each hit
                          allows one more read); at a completion every line hit
                          while the page was in flight has had a repeat read
                          issued after the event, whether or not its first read
                          came before the event
Completion and abort      a completed page had at most MARK_LIMIT hits after its
                          request; an abort needs more than MARK_LIMIT hits, a far
                          link flush or a host link loss; an abort notice leaves only
                          when the far tier holds no read of the page, unless the far
                          link went down after the read was issued
Link loss                 a page in flight at ``hrst_n`` must end in an abort, and so
                          must a page with a read in the far tier at ``frst_n``
Verdicts                  one per event sampled with the host link up, in order of
                          arrival, lane 0 first; latency at most 10 mclk cycles from
                          the hclk edge that samples the event to the mclk edge that
                          presents the verdict; an event sampled at one of the last
                          four hclk edges before ``hrst_n`` may go unanswered
Hit rule                  hit when the event follows the page's grant request and its
                          verdict leaves before the notice (or before the refusal
                          reached the block); no hit for a page that no miss named,
                          and no hit after a completion while the page is among the
                          last 16 completed or refused pages; no verdict left clear
                          of ``vd_buffered`` when the line's first read had reached
                          the far tier before the event
Miss intake               ``miss_ready`` high within 320 mclk cycles of the release of
                          ``mrst_n``; then, with ``miss_valid`` held high, at least
                          one miss per two mclk cycles after the first (3 cycles of
                          slack over 24 or more)
Grant channel             at most one request outstanding
Near-tier port            ``nt_wr_valid`` never high in two consecutive cycles
Far tier                  a request only against a credit that the block sampled at an
                          earlier edge; tags in sequence, zero after ``frst_n``, and
                          after a tag error a restart at zero only after 64 fclk
                          cycles without a response
Ports in reset            ``miss_ready``, ``nt_wr_valid``, ``nt_req_valid``,
                          ``nt_done_valid``, ``vd_valid``, ``far_req_valid`` and
                          ``apb_pready`` low from the first edge after a reset's
                          assertion until its release; no unknown control output
                          after reset
APB                       at least one wait state, ``apb_pready`` for one cycle and
                          only in a transfer, zero data with ``apb_pslverr``
Statistics                at the end of a run, after the traffic has drained, every
                          counter that the bench can count exactly
========================= ==========================================================

LINES_READ and RECOPIES are compared only in runs without a far link flush or
an mclk reset, because commands can then be issued that never reach the far
tier. FAR_FLUSHES is compared in every run. The bench counts one flush for
each tag error or ``frst_n`` that finds the far link up, and takes the link as
up again when the tags restart at zero or STATUS.FAR_UP reads 1.

3.1 Slot number checks
----------------------

The block is built with SLOTS = 14 and carries slot numbers in 4 bits, so a
slot number of 14 or 15 would read past the end of a per-slot array. The
equivalence check reads such a read of the RTL as any value, on the argument
that it never happens. The checker ``hpf_slot_number_check`` in
``tb/hpf_slot_checks.sv`` backs that argument. It is bound into every
instance of the near-tier writer and the slot table, and at each rising edge
of the unit's clock, with the unit's synchronized reset released and the read
in use, it asserts that the slot number is below SLOTS. A failure is an
``$error`` that names the instance, the slot number and the read, so the run
ends without BENCH PASS and the simulator exits non-zero. The checks are
listed below.

================ ========================== ================== ================================= ======================
Unit             Check                      Slot number        Read                              Checked while
================ ========================== ================== ================================= ======================
near-tier writer ``u_held_slot_check``      ``held_slot``      ``slot_aborting[held_slot]``      a line is held
near-tier writer ``u_line_slot_check``      ``line_slot``      ``slot_aborting[line_slot]``,     a line is loaded
                                                               ``slot_page[line_slot]``
slot table       ``u_issue_slot_check``     ``issue_slot``     ``state[encode(command_slot)]``   a command is issued
                                                               in ``no_issue_from_abort``
slot table       ``u_line_done_slot_check`` ``line_done_slot`` ``outstanding[line_done_slot]``   a line report is valid
                                                               in ``outstanding_never_negative``
================ ========================== ================== ================================= ======================

These are all the reads of a per-slot array with a computed index. The
ordering unit, the candidate queue and the slot table otherwise index their
per-slot arrays with loop variables below SLOTS, which need no check. Arrays
indexed by other pointers (candidate queue entries, staging issue log,
statistics counters, lookup banks) are not slot arrays and are not checked.

The sign-off bench may not reach inside the design, and its design check fails
on a ``bind`` in the bench's file list. The checks therefore run in
``make bound-checks``, which runs every ``+test`` of the bench list in
``design.json`` with seed 1 in the four-state simulator, with the checkers of
sections 3.1 and 3.2 added, and passes only when every run exits 0 and prints
BENCH PASS and no BENCH FAIL. The checkers print their counts after BENCH
PASS, so the last line is not the test. ``make bench`` and ``make function``
(and so CI) run it after the sign-off bench. Gate-level runs and the sign-off
mutant runs use a netlist without these modules, where the bind has no target
and the checks are absent.

``make slot-check-fails`` shows that the checks fail. It runs the workload
with the wrapper ``tests/cases/slot_number_bad.sv``, which forces the near-tier
writer's ``line_slot`` to 14 once the first line reaches it, and expects the
message of ``u_line_slot_check``. In the four-state simulator the first
message came at 805.0 ns, followed by ``u_held_slot_check`` and
``u_line_done_slot_check`` as the forced number moved on, and the run exited
1. The same wrapper, built by hand in Verilator with the sign-off bench's
options, stopped at 795.0 ns on the first message with exit 1.

3.2 Staging write clock checks
------------------------------

The staging ring's write side runs on ``write_clk``, which is fclk through the
unit's root clock gate, and each slice macro writes on the falling edge of
that clock through a gate of its own (Samoa-HPF specification, sections 2.9
and 4.4). Sections 8.3 and 8.4 show that two surviving mutants of this
clocking cannot change a port. Each argument rests on facts about the RTL,
which the checkers in ``tb/hpf_staging_checks.sv`` assert in every run of
``make bound-checks``. ``hpf_write_gate_check`` is bound into the staging unit
and ``hpf_ring_read_check`` into every slice. Both sample their signals
before the edge updates anything, as the clock gate's latch and the macro
do. The assertions are listed below.

============ ======================= ====================================================
Checker      Assertion               Rule
============ ======================= ====================================================
write gate   ``closed_no_write``     at a rising fclk edge with the root gate's enable
                                     low, ``ring_write`` is low
write gate   ``closed_cleared``      at such an edge, ``write_active_last`` is high or
                                     the write pointer and its Gray copy are zero
write gate   ``write_after_open``    at a falling fclk edge with ``ring_write`` high, the
                                     root gate was open at the rising edge before
ring read    ``same_write``          the rising ``write_clk`` edge that follows a slice
                                     write presents the same enable, address and data
ring read    ``read_after_landing``  no slice read of an entry between its write and
                                     that rising edge, nor at the same instant as it
============ ======================= ====================================================

At the end of a run each checker prints its counts. The ring read checker
also prints the shortest time from the rising edge that follows a write to a
read of the same entry, which is where mutant 11's write would land.

``make staging-check-fails`` shows that the checks fail, with two wrappers of
the workload run. ``tests/cases/write_gate_bad.sv`` forces the staging unit's
``read_in_flight``, ``write_active`` and ``write_active_last`` low once the
write pointer reaches 5, so the root gate stays shut while responses arrive.
``tests/cases/ring_read_bad.sv`` makes slice 5 read at the write pointer and
changes its write data 0.2 ns after each falling fclk edge. The first message
of each assertion in the four-state simulator is listed below. Both runs
exited 1.

================== ======================= ==========
Wrapper            Assertion               First
================== ======================= ==========
``write_gate_bad`` ``closed_no_write``     814.161 ns
``write_gate_bad`` ``closed_cleared``      814.161 ns
``write_gate_bad`` ``write_after_open``    815.411 ns
``ring_read_bad``  ``same_write``          797.911 ns
``ring_read_bad``  ``read_after_landing``  806.080 ns
================== ======================= ==========

4. Runs
=======

``design.json`` lists twelve runs, one for each ``+test`` value. Every run
brings the block out of reset, waits for STATUS to show every link up, and
ends with BENCH PASS or BENCH FAIL. Each has its own watchdog (40 us of
simulated time, 60 us for ``tag_error`` and 100 us for ``promotion``), and ``+seed=N``
changes its random choices. The runs and what they cover are listed below,
where DR-n and case n name the findings of the design review.

============ ================================================================= =================
Run          Content                                                           Covers
============ ================================================================= =================
workload     hot-page misses at one per two mclk cycles, one credit per fclk   throughput,
             cycle, host events every hclk cycle (4% to pages in flight);      latency,
             throughput over a 6 us window; drain, 1,400 mclk cycles of idle,  DR-9
             statistics
reset_mclk   mclk reset in mid-traffic, statistics read during it ends with    DR-12,
             PSLVERR, miss presented through the reset; a page at the          epoch hold
             programmed threshold of 6 migrates afterwards with no register    (section 9)
             write; then the epoch hold's lower bound with one bank starved
reset_hclk   ten hclk resets, each two hclk edges after lane 1 took its first  DR-6,
             event into entry 0, with events every cycle, the start moved by   mutant 1
             one hclk cycle each time to step the hclk to mclk phase through
             a whole beat; then an hclk reset in mid-traffic with events every
             cycle through it; HOST_UP low, pages in flight abort,
             HOST_DROPPED counts the events dropped after release
reset_fclk   fclk reset in mid-traffic under random ``nt_wr_ready``; FAR_UP    reset rule,
             low, tags restart at zero, pages complete afterwards; then two    far credits
             credits returned at the first two rising fclk edges after         (section 10)
             release
reset_pclk   APB reset in mid-traffic; registers read their defaults in the    reset rule
             first cycle after release, no grant request once the defaults
             reach mclk, a page needs the default threshold of 16 when only
             CTRL.ENABLE is written again, traffic after full programming
races        writes to a queued page around its allocation; one write at each  DR-1, DR-2,
             hclk cycle near a completion; two events to one line and to two   DR-5, case 2
             lines in one cycle; steady writes every 150 mclk cycles against   re-copy
             a guard of 200; abort with reads in flight, then the next page;
             a page in each of the 14 slots with all 64 lines marked before
             the first read, each page read exactly 128 times
tag_error    duplicated response; duplicate with the rest 200 cycles late;     DR-8, case 3,
             dropped response; stall past the 4,096-cycle time-out with        stale response
             STATUS.FAR_STOPPED and recovery by ``frst_n``; abort notices at   (section 10)
             once after each flush; FAR_FLUSHES exact; then an extra response
             behind the only read out, at far latencies of 105 and 150
registers    reset values, unmapped and read-only addresses, masks, EPOCH      register map
             clamp, byte strobes; write and statistics read during an mclk
             reset; write while the configuration is sent again
idle         nothing moves with the block enabled and credits available; each  case 4,
             domain reset while idle, then a migration and host events (after  scrub refresh,
             ``presetn``, only once CTRL.ENABLE is written again); then a      epoch hold
             count kept through a refreshing scrub pass of every bank, and     (section 9)
             the epoch hold's lower bound across a page-pair turn
promotion    counting to THRESHOLD; completed page offered again is dropped;   DR-3, DR-4,
             queue filled by hot pages takes seven, the eighth and ninth are   DR-10, case 6
             refused and promoted on their next miss; four pages sharing a
             set and pages in neighbouring rows, in each bank; single-page
             miss stream with the intake rate checked; decay; epoch hold       epoch hold
             under a one-bank stream of 4,150 misses, in each bank; aborted
             hot page offered again; successors of three predecessors in
             each bank, and none below the confidence threshold
grant        refused pages; resident pages never rewritten, also after leaving DR-4, case 1
             the recent list; 300-cycle grant latency with writes while the
             grant is outstanding, and with more marks than MARK_LIMIT
             before the grant; each of the 14 slots reading its page with no
             other slot ready, exactly 64 reads a page; random refusals
             under load
backpressure random and bursty ``nt_wr_ready``; ``nt_wr_ready`` held low,      DR-7, DR-9
             then an fclk reset, every slot with an untaken line aborts and
             the engine goes on; 4 us of host events every hclk cycle
============ ================================================================= =================

5. Figures
==========

The workload run prints the two figures of the specification's performance
table.

=========================== ================================================ =====
Figure                      Measurement                                      Limit
=========================== ================================================ =====
``fclk_cycles_per_page``    fclk cycles per 64 far-tier reads over the       65.0
                            window, re-copies included, one decimal
``verdict_latency_mclk``    worst verdict latency of the run, whole mclk     10
                            cycles
=========================== ================================================ =====

6. Readings of the specification
================================

Where the Samoa-HPF interface specification leaves a point open, the bench
takes the reading below.

- "The last few hclk cycles" before ``hrst_n`` are taken as the last four
  hclk edges. An event sampled earlier and still in flight at ``hrst_n`` must
  get its verdict. An event in flight at ``mrst_n`` may be lost, because the
  verdict port is held low in reset. A lost event is not counted in
  HOST_DROPPED.
- Host writes that get no verdict (events during a reset, or lost before
  ``hrst_n``) are applied to the far tier at once, and a page in flight that
  then completes is stale. This is how the bench checks the hclk reset rule.
- An abort at ``frst_n`` is required for a page with a read still in the far
  tier, or, while ``nt_wr_ready`` is held low, for a page with any read line
  not yet taken. Lines already in the staging ring can still be taken while
  the reset crosses to mclk, so otherwise the abort is allowed, not required.
  A page that has read nothing may complete.
- Until the traffic next drains after ``presetn``, either the old mclk copy of
  the configuration or the defaults may be in use. The mark limit of either is
  accepted, and the forwarder uses the lower GUARD.
- "About 260 mclk cycles" before ``miss_ready`` rises is taken as at most 320.
- After a dropped far response the block may either recover by itself or
  stop at the time-out with STATUS.FAR_STOPPED (section 3.7 does not say
  whether a lost response counts as outstanding). The run accepts both and
  recovers with ``frst_n`` when the block stops. A duplicated response must
  not stop the link. A stopped link is down, so the ``frst_n`` that recovers
  it adds no flush.
- STATUS.HOST_UP and FAR_UP are not checked during an mclk reset, since the
  specification does not say whether they show the far side's reset or the
  link. MCLK_UP and FAR_STOPPED are checked.
- Whether HOST_DROPPED is cleared by ``mrst_n`` is not stated, so after an mclk
  reset it is only bounded from above.
- A single-bank miss stream is made of misses to one page, because the set
  hash is not part of the interface. Some stimulus in ``promotion`` places
  pages with the RTL's set hash, to reach every bank and to share a set or a
  neighbouring row. The checks on those pages hold for any hash, because no
  more than four such pages are live at once.
- After an mclk reset alone the far tags may restart at zero, since the
  specification does not say whether that reset flushes the far link.
- An epoch may stretch, but epochs never go back. When a probe page in a
  bank that a one-bank stream starves has decayed after 1,022 misses, a page
  of the same bank that was left alone for longer must have decayed as well.
  Each probe has one miss at THRESHOLD 2, so its second miss promotes it only
  if no epoch has passed. If the early probe is promoted, the late probes are
  not judged and the run says so.
- The slot count is not part of the interface. The stimulus of ``races`` and
  ``grant`` uses the 14 slots of the block as built to give each slot a page,
  and no check depends on it.
- Events sampled in the first synchronizer cycles after ``hrst_n`` is released
  may be ignored rather than counted, so HOST_DROPPED may fall short of the
  bench's count by up to three.

7. Results
==========

The runs were made in Verilator 5.046 with seed 1 by the sign-off bench
check, on the RTL of commit b112922 with the bench and the slot number checks
of commit f067aed, in the runs made with the commands below.

.. code-block:: sh

   signoff run signoff/samoa_hpf.toml --only lock,design,bench -j 3 --out build/signoff/bench_final
   signoff run signoff/samoa_hpf.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/function_final
   make slot-checks bench-fails

All twelve runs pass in both sign-off runs, and all twelve pass again in the
four-state simulator with the slot number checks, none of which fired. The
run times are listed below. The simulation time is sign-off's sum over the
twelve runs, without the build. The machine was shared with other runs, so
these times vary by about a fifth between runs of the same bench.

================================================ ============= ===========
Run                                              Simulation    Whole step
================================================ ============= ===========
sign-off bench, bench of f6c75bb (no sweep)      21.3 s        42 s
sign-off bench, bench of 537d00f                 16.8 s        35 s
``make slot-checks``, twelve runs with compile   not counted   14.1 s
``make bench-fails``, both cases                 not counted   1.8 s
================================================ ============= ===========

The sweep of ``reset_hclk`` lengthens that run from 12.24 us to 13.52 us of
simulated time. Its Verilator binary took 1.1 to 1.3 s for the run, before
and after, so the change is below the spread. The twelve runs with the slot
number checks, built by hand in Verilator with the sign-off bench's options,
took 23.4 s together against 21.6 s for the sign-off binary in the same
session, so the checks cost at most a tenth. ``reset_hclk`` also passed with
seeds 2 to 5 in the four-state simulator. No other seed has been run on this
bench.

The workload run of ``build/signoff/bench_final`` printed the following
figures.

=========================== ======= =====
Figure                      Value   Limit
=========================== ======= =====
``fclk_cycles_per_page``    64.0    65.0
``verdict_latency_mclk``    8       10
=========================== ======= =====

The status of each run is listed below. Every fault that an earlier bench
reported was either fixed in the RTL (intake stall after ``mrst_n``, APB
access in the first cycle after ``presetn``) or settled by the specification
in favour of the RTL (configuration defaults at ``presetn``, lost verdicts
before ``hrst_n``, abort notices after a far flush, FAR_FLUSHES, the queue of
seven hot pages, and slots with nothing read at ``frst_n``).

============ ====== ==========================================
Run          Result Note
============ ====== ==========================================
workload     pass
reset_mclk   pass
reset_hclk   pass   events at the last two hclk edges before
                    ``hrst_n`` go unanswered
reset_fclk   pass
reset_pclk   pass
races        pass
tag_error    pass   FAR_FLUSHES 4 after four tag errors and two
                    ``frst_n`` while the link was down
registers    pass
idle         pass
promotion    pass   every early probe decayed, so every late
                    probe was judged
grant        pass
backpressure pass
============ ====== ==========================================

``make slot-checks`` has since become ``make bound-checks``, which also runs
the staging checks of section 3.2. The checks for the surviving mutants 2
and 11 (sections 8.3 to 8.5) were added by commit ae6a887, which leaves the
sign-off bench and the RTL as they were. They were run on that commit with
the commands below. The sign-off bench passed all twelve runs again, with
16.4 s of simulation in a step of 30.6 s and no run longer than 3.5 s, and
the mutant check caught 27 of 30 and 19 of 20, with 2, 10, 11 and 98 as the
survivors, as before.

.. code-block:: sh

   signoff run signoff/samoa_hpf.toml --only lock,design,bench -j 3 --out build/bench
   signoff run signoff/samoa_hpf.toml --only lock,design,bench,mutants -j 4 --out build/mutants
   make bound-checks mutant-2-proof mutant-ports
   make bench-fails

The times of the new steps, on the shared machine, are listed below.

============================================== ===========
Step                                           Whole step
============================================== ===========
``make bound-checks``, twelve runs             13.8 s
``make mutant-2-proof``, prove and cover tasks 1 min 34 s
``make mutant-ports``, 36 runs                 59 s
``make bench-fails``, all six cases            1 min 34 s
sign-off mutant check, 50 mutants              5 min 19 s
============================================== ===========

8. Coverage and mutation
========================

Coverage and mutation come from the run ``build/signoff/function_final`` of
section 7, with the mutant draw of the sign-off tool's default seed. The bars
are 90% of lines and of branches, 26 of 30 mutants drawn over all modules and
14 of 20 drawn in control logic. The results are listed below.

======================= ========== =====
Figure                  Value      Bar
======================= ========== =====
Line coverage           100%       90%
Branch coverage         99.3%      90%
Mutants, all modules    28 of 30   26
Mutants, control logic  20 of 20   14
======================= ========== =====

Line coverage is 1,032 of 1,032 lines and branch coverage 412 of 415
branches. The synchronized resets have had no branch in scan mode since
commit b112922, which is why the counts differ from earlier runs. The
branches that no run reaches are listed below.

============================ =========================================================
Place                        Reason
============================ =========================================================
``hpf_clock_mux`` line 13    scan clock selected; ``test_mode`` is held low in every
                             run, and scan is checked by the layout flow
``hpf_hotness`` line 50      a row untouched for eight epochs; the epoch hold keeps
                             every stamp within eight epochs, and no run drives a
                             scrubber to that limit
``hpf_async_fifo`` line 63   write clock running with no write and no clear; the
                             storage clock gate opens only for a write request or a
                             clear, so only a write request on a full FIFO reaches it,
                             and no run fills any of the FIFOs
============================ =========================================================

Of the survivors of earlier runs, the seven below now fail, each through a
check at the ports.

====== ============================================== ============= ==============================================
Number Change                                         Caught by     Behaviour at the ports
====== ============================================== ============= ==============================================
1      write enable of host event lane 1 FIFO stuck   reset_hclk    a valid verdict carries the id of an event
       at 1 (``wr_en && wr_active`` in ``wr_fire``)                 sampled while ``hrst_n`` was low (section 8.1)
14     write enable of successor bank 1 inverted      promotion     with three predecessors in one bank no
                                                                    successor reaches its confidence threshold
100    re-copy of slot 2 clears the mark of line 35   races         line 35 is not read again after its hit
       unless it re-reads that line
101    first-pass last-line flag of slot 12 stuck low grant         a slot reading alone reads line 0 a 65th time
105    first-pass last-line flag of slot 2 stuck low  grant         as 101
107    epoch hold ignores the scrub lag of bank 0     promotion     16 epochs after its first miss a bank 0 page
                                                                    is promoted by its second, although an earlier
                                                                    probe had decayed
109    slot 11 clears the mark of line 19 at the      reset_pclk,   a line hit before its first read is not read
       first read, not at the re-read                 races         again
====== ============================================== ============= ==============================================

The sign-off run ``rtl_signoff``, made after commit d0424db on the RTL with
the unit clock multiplexers and the bench of commit f067aed, drew its mutants
anew with the same bars. It caught 27 of 30 over all modules and 19 of 20 in
control logic. Its survivors are 2 and 11, as before, and two new ones, 10
and 98, which section 8.2 shows to be unable to change a port from reset.
Sections 8.3 and 8.4 show the same for 2 and 11. Mutant 2 is proved equal to
the RTL at the boundary of the staging unit by a formal check, and 11 is
shown from the RTL, with the facts that the argument needs asserted in every
run. Neither can be killed by a test at the ports, so both stay survivors of
the draw.

The mutants that survive are listed below.

====== ============================================== ==================================================
Number Change                                         Reason
====== ============================================== ==================================================
2      staging write root gate held open, its fclk    extra clock pulses on the write side only, which
       reset term read as asserted                    load nothing that a ring write or the mclk side
                                                      uses. Proved equal at the staging unit's
                                                      boundary from reset (section 8.3)
10     bit 3 of the reset value of the first stage    HOST_DROPPED decodes as 15 for the one mclk cycle
       of the dropped count synchronizer set          after each mclk reset, while the configuration
                                                      link is still down, so no statistic read can take
                                                      it (section 8.2)
11     write clock of staging RAM slice 5 inverted    the write lands half an fclk cycle later with the
                                                      same address and data, at the edge that advances
                                                      the write pointer, and the mclk side reads the
                                                      entry three mclk periods after that at the
                                                      earliest (section 8.4). Timing analysis covers
                                                      the edge
98     every successor bank takes the lookup          the other banks take the address while they are
       address at a lookup, not only the lookup's     disabled, because a lookup and a write-back never
       own bank                                       come at one edge (section 8.2)
====== ============================================== ==================================================

8.1 Surviving mutant 1
----------------------

The mutant holds the term ``wr_en && wr_active`` of the lane 1 host FIFO's
write enable at 1, so the FIFO writes at every edge of its gated storage
clock unless it is full. That clock runs only for a write request or a
clear, so the extra writes happen only during a clear, while ``hrst_n`` is
low or the host link is down. Each one stores the event in the port flops,
which are loaded in every hclk cycle and not reset. The first edge of a clear
writes the old write entry, which no reader can reach, and every later edge
writes entry 0.

The earlier version of this section named an equivalence check by hand that
ended not equal with a 41-frame trace in which ``miss_ready`` and
``apb_pready`` also differ. The records kept from that check (job files,
logs and reports of two jobs) do not match that account. Both jobs checked
a change that removes only ``wr_active`` from the write enable, one in lane 1
and one in both lanes, and both ended equal, with no difference and no
trace. That change is equivalent, because a lane write request already
requires the host link. No 41-frame trace was found, so it could not be
replayed. The drawn mutant was then added to a copy of the RTL by
``tests/mutants/mutant_1.patch``, and the three steps below were run on it.

1. Equivalence check. The patched RTL was synthesized as the flow does and
   compared with the RTL by the job that CI uses for the placed netlist, with
   a waveform of the difference added. The check ended not equal at ``vd_id[14]``, with a
   counterexample of 165 frames that the checker marks incomplete. In it the
   five clocks rise together in every even frame and fall together in every
   odd frame, the resets change from frame to frame as free inputs
   (``mrst_n`` is high for two frames only, for example), and both designs
   start in a free state rather than from reset. The specification makes the
   clocks independent with fixed periods and requires a reset to be held for
   four cycles of its own clock (Samoa-HPF interface specification,
   section 2), so no legal sequence from reset produces this counterexample.
2. Replay. The counterexample's inputs were applied one frame a nanosecond
   to the RTL and to the mutant side by side in the four-state simulator,
   from unknown state. The ports first differ in frame 164, where
   ``vd_id[15:8]`` is 75 in the RTL and 5e in the mutant (bits 8, 9, 11
   and 13) with ``vd_valid`` at 00. The checker named bit 14 in the same
   field; its designs start from its own free state, which the replay does
   not copy. Every other port, ``miss_ready`` and ``apb_pready`` included,
   agrees in every frame. The C0 registers of the verdict pipeline take the
   head entry of each lane at every edge of their gated clock, valid or not,
   so the entry written during a clear reaches ``vd_id`` with ``vd_valid``
   low. The interface specification gives ``vd_id`` a meaning only with
   ``vd_valid``, so no check can fail on this difference.
3. Search with legal clocks. The RTL and the mutant, in one four-state
   simulation with the bench's clock periods and phases, took back-to-back
   host events after the host link was up, and ``hrst_n`` fell after 2 to 9
   events, at ten start offsets each (80 resets, each held for at least eight
   hclk cycles). ``vd_id`` differed with ``vd_valid`` low after most of them.
   With ``hrst_n`` falling between the fourth and fifth sampling edges, 6 of
   the 10 offsets also gave a valid verdict with the wrong id, and with
   ``hrst_n`` one edge later, 3 of 10.

In the failing case lane 1 takes its first event into entry 0, and
``hrst_n`` falls two hclk edges later. At the first edge of the clear the
write pointer returns to 0, and at the second the mutant writes entry 0 with
the port flops, which now hold the event sampled at the first edge after
``hrst_n`` fell. The reader sees entry 0 three mclk edges after its write,
through the pointer synchronizer and the aligning stage, while
``host_active`` falls at the second mclk edge after the clear begins. When
the first mclk edge after the write comes no later than 0.889 ns after it,
these are the same edge, and the reader pops entry 0 as the link falls. The
verdict then carries the id of an event that the block must ignore, in place
of the event sampled at the third hclk edge before ``hrst_n``, which the RTL
answers.

The difference therefore reaches the ports from reset under the
specification's rules, and the mutant is killed. ``reset_hclk`` now starts
with ten such resets (section 4). On the mutant it fails with eight verdicts
for ids that no waiting event has, with seeds 1 to 3 in the four-state
simulator (``make mutant-1-fails`` runs seed 1), and the sign-off mutant
check of section 7 reports mutant 1 caught by ``reset_hclk``. The RTL passes
the run as listed in section 7.

The side-by-side simulations of steps 2 and 3 used scratch harnesses that
are not kept in the repository, and the equivalence check of step 1 was run
once by hand. Neither is part of CI. No wrong state of the unmutated design
was found. At the first edge of a clear the RTL can still write the next
free entry while its pointer returns to 0, but no reader reaches that
entry, because the pointer jump arrives one mclk edge after ``host_active``
has fallen.

8.2 Surviving mutants 10 and 98
-------------------------------

Neither mutant can change a port from reset under the rules of the interface
specification. This was shown from the RTL and by probes in the four-state
simulator. The equivalence checker, run once by hand on each, proved
nothing either way. No test was added for them. The patches
``tests/mutants/mutant_10.patch`` and ``tests/mutants/mutant_98.patch`` apply
the two mutants to a copy of the RTL, in the way of mutant 1.

Mutant 10 resets bit 3 of ``first_stage`` in ``u_ordering.u_dropped_sync``,
the synchronizer that brings the Gray count of dropped host events from hclk
into mclk. Its output ``q`` still resets to zero. At the first mclk edge
after the synchronized mclk reset is released, ``q`` takes the wrong first
stage, so for one mclk cycle HOST_DROPPED decodes as 15 where the RTL gives
0, and at the next edge ``q`` follows the count again. The count has one
reader, the HOST_DROPPED answer register of a statistic read, which is loaded
on mclk only while the synchronized statistic request differs from its
acknowledge. Both are held at zero while the mclk side of the configuration
link is down. That side is put into WAIT_DOWN by the same synchronized
reset, and its echo synchronizer keeps it there for at least two edges after
the release. At the edge that ends the wrong cycle the request and the
acknowledge are therefore both zero, and nothing is loaded. An APB read of
HOST_DROPPED during the mclk reset or before the link is up ends with
PSLVERR in the RTL and the mutant alike.

Mutant 98 makes every successor bank load the lookup's row address at a
lookup edge, where the RTL loads it into the lookup's own bank only. The
drawn mutant changes the logic of ``ram_addr`` alone, so the patch adds a
second assignment to the address and leaves the enables and the write data
as they are. At a lookup edge every other bank loads its enable from a
write-back of the previous page, and a write-back needs ``current_valid``,
which is set by a lookup at the edge before. The hotness unit accepts a
lookup only in a read slot, and its root clock gate is enabled by
``lookup_valid``, so ``read_slot`` falls at every edge that takes a lookup.
Two lookups are therefore at least two edges apart, and a lookup never meets
a write-back. The successor unit asserts this itself. The banks whose
address the mutant changes are disabled at the next edge, and every bank
loads its address again at each edge that enables it, in the RTL and the
mutant alike. A bank's macro is clocked through a gate that its enable
opens, so it never sees the changed address, and every bank keeps the same
contents and read data. The clearing after reset takes priority over the
lookup in both.

The probes were bound into the mutated RTL and run over all twelve runs of
the bench with seed 1 in the four-state simulator. Every run passed on both
mutants. Their counts are listed below.

======= ============================================ =====================================
Mutant  Counted                                      Result
======= ============================================ =====================================
10      mclk reset releases, HOST_DROPPED loads, and 15 releases, 4 loads (in
        fewest mclk edges from a release to a load   ``reset_mclk``, ``reset_hclk`` and
                                                     ``registers``), 1,228 edges at least
98      lookups, write-backs, and lookups made while 74,911 lookups, 56,488 write-backs,
        ``current_valid`` is high                    none together
======= ============================================ =====================================

The bench therefore reads HOST_DROPPED long after every release, and the
argument above shows that no stimulus can read it within two edges. The
assertion in the successor unit ran in the same runs and in ``make
slot-checks``, and did not fire.

The equivalence checker compared the RTL with each mutant's netlist,
synthesized as the flow does, once with the job that CI uses for the placed
netlist and once with the four resets named and held for four cycles. The
results are listed below.

======= ======================== =================================================
Mutant  Job                      Result
======= ======================== =================================================
10      as in CI                 no answer, budget of 600 s spent (504 s), no
                                 relation between the registers found
10      resets named             no answer, budget spent (494 s), no relation found
98      as in CI                 not equal at address bit 5 of the macro of
                                 successor bank 0, after 145 s, with no trace
                                 because its replays changed no port
98      resets named             no answer, budget spent (594 s)
======= ======================== =================================================

The checker compares a macro's pins as outputs, so for mutant 98 it counts
an address change while the bank is disabled, which the macro ignores. Neither mutant
was proved equivalent, so both stay survivors of the draw. The probes and the
equivalence jobs used scratch files that are not kept, and none of them is
part of CI.

8.3 Surviving mutant 2
----------------------

The mutant reads the synchronized fclk reset as 0 in the term ``!frst_n`` of
the staging unit's ``write_root_enable``. The write side's root gate is then
always open, and ``write_clk`` runs at every fclk edge.
``tests/mutants/mutant_2.patch`` applies it to a copy of the RTL. The mutant
cannot change a port from reset. The argument comes first, then the proof
and the runs that back it.

The mutant differs from the RTL only at a rising fclk edge at which the RTL's
gate is closed. There ``read_in_flight`` is low, ``write_active`` equals
``write_active_last``, and the synchronized reset is released. The state that
takes such an edge in the mutant alone is listed below.

1. ``write_active_last`` loads ``write_active``, which it already holds.
2. The write pointer and its Gray copy hold, because ``ring_write`` needs a
   read outstanding and is low. With the link down they load zero, and the
   RTL's are already zero, because the edge that cleared
   ``write_active_last``, or the reset edge, cleared them as well.
3. The port register loads ``far_rsp_data``. It is read only as the write
   data of a ring write, on the falling edge after a rising edge that leaves
   a read outstanding. A read outstanding after an edge needs
   ``read_in_flight`` before it, so the RTL's gate is open at that edge too,
   and both sides write the same response.
4. The slice gates see ``write_clk`` fall after such an edge, but
   ``ring_write`` stays low through the high phase before it, because no read
   is outstanding, so no slice writes. Where a slice does write, the RTL's
   ``write_clk`` falls at the same edge by step 3.

The Gray pointer, which crosses to mclk, and every ring write (edge, address
and data) are therefore the same in both designs. The mclk side and the rest
of the block see the same ring, and the extra pulses change power only.

``make mutant-2-proof`` proves this at the boundary of the staging unit with
SymbiYosys and the SystemVerilog frontend of Yosys (read_slang). The miter
``tests/formal/hpf_mutant_2_miter.sv`` holds the far requester once and the
staging unit twice, as in the RTL and as in the mutant, on one fclk. Every
input is free at every step: both clocks, the synchronized resets, the far
tier's ports, the link state and the mclk-side inputs. This admits more than
the interface allows. The clock gate is modelled by its cell's function (a
latch that is open while the clock is low, then an AND gate), and each
staging macro by its pins alone, in ``tests/formal/hpf_formal_cells.sv``. The
RTL's own assertions in these units are removed for the proof. From the
first rising fclk edge in reset on, the miter asserts the following at every
step.

======================= ===========================================================
Assertion               Rule
======================= ===========================================================
``write_gray_equal``    the Gray write pointers are equal
``write_pointer_equal`` the write pointers are equal
``active_last_equal``   the ``write_active_last`` flops are equal
``pointer_cleared``     in the RTL, ``write_active_last`` is high or the write pointer
                        and its Gray copy are zero
``response_equal``      with a read outstanding, the port registers are equal
``gated_idle``          with fclk high and the RTL's ``write_clk`` low, no read is
                        outstanding
``mutant_clock_free``   the mutant's ``write_clk`` equals fclk
``clock_equal``         each slice's write clock pin is the same in both
``clock_gated``         with fclk high and the RTL's ``write_clk`` low, the RTL's
                        slice write clock is low
``clock_pending``       with fclk low and the RTL's slice write clock high, a read
                        is outstanding
``write_equal``         each side keeps a bit that turns at every write of a slice,
                        and the bits are equal
``address_equal``       the address of each slice's last write is the same in both
``data_equal``          the data of each slice's last write is the same in both
======================= ===========================================================

Equal write clock pins and equal last writes at every step mean the same
writes at the same edges. The other lines are the steps of the argument,
which let the proof close by induction. The prove task ended PASS by
k-induction at depth 12 with Yices in 1 min 34 s. The cover task reached a
slice write, then a high phase of fclk with the RTL's root gate closed, then
a further write, at steps 8, 12 and 14, so the assertions are not vacuous. An
earlier form of the miter, with the port assertions and without the steps,
was also proved by the PDR engine of ABC in about 7.5 min, by hand and not
in CI.

``make mutant-2-proof-fails`` runs the prove task on the mutant with its
write pointer no longer cleared when the link drops
(``tests/cases/mutant_2_proof_bad.sed``). The base case failed at step 11,
at ``write_gray_equal`` and ``write_pointer_equal``.

Since the clocks are free in the proof, it holds for any periods and phases,
and for an fclk reset at any point of a copy. In the bench,
``hpf_write_gate_check`` (section 3.2) asserts steps 2 to 4 at every edge of
every run of ``make bound-checks``, and none fired. The counts of section 8.5
show how often the gate was closed, which is where the mutant's clock runs
alone. ``reset_fclk`` and ``backpressure`` assert ``frst_n`` in mid-copy with
the mclk side still reading, and ``tag_error`` flushes the far link four
times after tag errors. The outputs of these runs, as of all others, were
the same on the RTL and the mutant (section 8.5).

The proof relies on the gate cell's function as modelled, which was read
against the kit's cell model but is not itself proved. Each step of the proof
is one value of every signal, so clock glitches are not modelled.

8.4 Surviving mutant 11
-----------------------

The mutant inverts the write clock of slice 5 at the macro's ``wclk`` pin.
``tests/mutants/mutant_11.patch`` applies it to a copy of the RTL. The
slice's gate clocks the inverse of ``write_clk`` with ``ring_write`` as its
enable, so in the RTL the macro writes at each falling edge of ``write_clk``
with ``ring_write`` high. In the mutant the pin rises when the gate's output
falls. That happens at the next rising edge of ``write_clk``, with the latch
still holding the ``ring_write`` of the write, and at no other time. The
mutant therefore makes every write of slice 5, exactly half an fclk period
(1.25 ns) late. A probe bound by hand to the slice 5 macro in the workload
run, and not kept, saw the first write at 797.911 ns in the RTL and at
799.161 ns in the mutant, with the same address and data. The mutant cannot
change a port from reset, for the reasons below.

1. The late write takes the same address and data. ``ring_write``, the write
   pointer and the port register change only at rising fclk edges, and the
   macro samples its pins before the edge updates them.
2. The rising edge always comes. ``ring_write`` needs a read outstanding,
   which keeps the root gate open for the next edge, and an fclk reset forces
   the gate open.
3. That edge advances the write pointer past the entry. The mclk side learns
   of an entry only from the Gray pointer, through two synchronizer flops and
   the aligning flop, and fetches it at the edge after. Both sides clear
   their pointers when the far link drops, and the join lets neither resume
   until the other has seen it down (Samoa-HPF specification, section 4.2),
   so the pointer that mclk sees counts the writes of the current link. The
   read therefore comes more than three mclk periods (3.333 ns) after the
   mutant's write, and 4.583 ns after the RTL's, whatever the phase.
4. The entry's previous line is read before its place is reserved again. A
   line is written only in answer to a read issued after its reservation,
   which has passed the command FIFO to fclk and the far tier, so the
   previous read comes long before the next write of the entry.

Every read of slice 5 returns the same data in both designs, and no port can
differ. In silicon the change would cost the macro's write pins their half
period of hold, which timing analysis checks, not simulation.

In the bench, ``hpf_ring_read_check`` (section 3.2) asserts steps 1 and 2,
and the consequence of steps 3 and 4 that no read of an entry comes between
its write and the next rising edge, in every slice, at every edge of every
run of ``make bound-checks``. None fired. The periods of mclk and fclk, 1,111
ps and 2,500 ps, have no common factor, so the rising edges of mclk take
every offset from those of fclk, to the bench's 1 ps resolution, within
every 2.78 us. Each run is longer than that, so the clock phases that make
the window smallest are met without a sweep. The closest read in nine of the
twelve runs came 3.334 ns after the edge at which the mutant writes, three
mclk periods and 1 ps (section 8.5).

A formal proof of steps 3 and 4 needs the far link as a whole, which is the
reset synchronizers, the link join, the command FIFO, the requester and both
sides of the ring. ``tests/formal/hpf_ring_read_proof.sv`` wires them as the
top level does, with both clocks and every other input free after both
resets have been held over two edges of each clock, and asserts at slice 5
that no read comes between a write and the next rising edge. Its cover task
reaches a read of two ring lines at step 41, so the harness can read. Its
prove task (``make ring-read-proof``, outside CI) ran the PDR engine of ABC
for its limit of 40 minutes twice, once by hand and once through the target,
on the machine shared with other runs. Both ended undecided, the second with
``DONE (TIMEOUT, rc=8)``. An undecided proof counts for nothing, so the
target fails as it stands. The argument for 11 therefore rests on the reasoning above and
the assertions in the bench, not on a proof.

8.5 Runs behind sections 8.3 and 8.4
------------------------------------

The counts below come from ``make bound-checks`` and ``make mutant-ports``
with seed 1, on commit ae6a887. Closed edges are rising fclk edges with the
RTL's write root gate closed, the edges at which only mutant 2's clock runs.
Reads are those of slice 5, and the closest read is the shortest time from the
rising edge that follows a write to a read of the same entry. Output changes
are the changes of the output vector that
``tests/mutants/hpf_port_trace.sv`` saw in the RTL's run.

============ ======= ======= ======= ======== ======= ======== =========
Run          Closed  Ring    Slice 5 Closest  Output  Mutant 2 Mutant 11
             edges   writes  reads   read     changes ports    ports
============ ======= ======= ======= ======== ======= ======== =========
workload     1,187   3,477   3,477   3.334 ns 11,665  equal    equal
reset_mclk   1,109   3,682   3,679   3.334 ns 12,369  equal    equal
reset_hclk   1,198   4,066   4,066   3.334 ns 13,431  equal    equal
reset_fclk   814     3,062   2,959   3.402 ns 12,532  equal    equal
reset_pclk   1,705   3,901   3,901   3.334 ns 14,080  equal    equal
races        3,842   3,305   3,305   3.334 ns 12,048  equal    equal
tag_error    756     11,803  11,803  3.334 ns 59,594  equal    equal
registers    3,634   128     128     3.374 ns 719     equal    equal
idle         4,181   268     268     3.411 ns 1,038   equal    equal
promotion    24,236  3,904   3,904   3.334 ns 50,905  equal    equal
grant        3,090   4,690   4,690   3.334 ns 15,043  equal    equal
backpressure 2,659   7,003   6,875   3.334 ns 34,924  equal    equal
============ ======= ======= ======= ======== ======= ======== =========

``make mutant-ports`` runs every run of the bench list on the RTL and on each
mutant in the four-state simulator, with the wrapper
``tests/mutants/hpf_port_trace.sv``, which folds the time and value of every
output change into a signature and prints it every 500 changes. A mutant
passes a run when every signature equals the RTL's. Both mutants passed all
twelve runs with seed 1, and again with seeds 2 and 3, which were run by hand
(``make mutant-ports PORTS_SEEDS="2 3"``, 48 comparisons). ``make
mutant-ports-fails`` runs the same comparison for mutant 1 on ``reset_hclk``
and sees it differ, first in the checkpoint at 1,921.524 ns.

The signatures compare every output in every cycle, valid or not, so they
are stricter than the scoreboard. They cover only the stimulus of the bench,
and they are no proof for other stimulus.

8.6 Speed grade M1100: mutants 5 and 25
---------------------------------------

Speed grade M1100 runs the same RTL as release 1.1 with mclk at 0.909 ns,
faster than hclk. Its sign-off draws the same mutants, and the locked bench
at 0.909 ns caught 25 of the 30: mutants 2, 10 and 11 survive as in release
1.0 (sections 8.2 to 8.4), and mutants 5 and 25 survive as well, which the
workload run catches at 1.111 ns.

============  ==========================================================
Mutant        Change
============  ==========================================================
5             ``u_ordering.hit_slot[15]`` stuck at 0: a host event in the
              second position of its mclk cycle never hits slot 1
25            ``hit_line[1] == LINE_WIDTH'(l)`` stuck at 1 in
              ``u_slot_table``: a hit in the second position marks every
              line of its slot for a new copy
============  ==========================================================

Both act only on the second of two host events popped in one mclk cycle.
The ordering unit pops a second event when both FIFO lanes show one at the
same edge. The lanes are written alternately, one event per hclk edge at
most, so their events are at least 1.000 ns apart. With mclk at 0.909 ns
every such pair is seen at two different mclk edges, unless the older lane's
pointer synchronizer resolves a cycle late, which the simulator does not
model. At 1.111 ns, where mclk is the slower clock, two events often fall
into one mclk cycle.

``make m1100-second-pops`` counts these cycles with a probe bound into the
ordering unit (``tests/mutants/hpf_second_pop_probe.sv``), in the four-state
simulator on the grade's copy of the sources. In all twelve runs of the bench
list at 0.909 ns the count is 0, of 7,500 host events in the workload run
alone; in the workload run at 1.111 ns it is 749, so the probe sees second
pops where they occur. The target fails if any run at 0.909 ns has one, or
if the run at 1.111 ns has none. It runs in CI.

The second position is reached in silicon, through the synchronizer's
resolution, and the grade also works with mclk slower than 0.909 ns, so the
logic is tested where a bench can reach it. The grade's sign-off
configuration adds the locked bench's workload run with mclk at 1.111 ns as
an ``[[extra_bench]]``, which sign-off counts for coverage and mutants. Its
files are the locked bench and the grade's copy of release 1.1's patches;
the design and the draw are unchanged. Sign-off counts an extra bench only
outside a ``--release`` run. With the locked bench alone the grade's draw on
m05 is 26 of 30 (survivors 2, 5, 11 and 25), over the release bar of 85%,
and 28 of 30 with the extra bench (run records "Release 1.10: the ECO route
of release 1.1" and "Release 1.9: sign-off of the RTL repair").

8.7 Revision B and the hot-offers-off change
--------------------------------------------

Revision B's bench, coverage and mutants are release 1.1's, since the spare
cells are not in the RTL: 28 of 30 and 19 of 20 on b02, survivors 2 and 11
and control 98 (run record "Release 1.9: sign-off of the RTL repair"; before
the RTL repair 27 of 30, with mutant 10, which is proved equivalent since).
The change's bench adds a directed sequence to the promotion run
(``eco/thr_off/README.rst``, section 2.1). Its draw holds the same 50
mutants with the same verdicts, and the new ``threshold != 0`` term is not
drawn, so its removal is caught only by the two fail cases of ``make
thr-off-bench-fails``: the unpatched RTL and a gate on the offer register
alone (SC-3). Both scores were measured again in the release run of release
1.3.

8.8 Derivative C-LP
-------------------

C-LP's bench is derivative C's, unchanged, and its RTL is derivative C's with
two patches (``layouts/lp/README.rst``). The mutation check was run with the
locked bench alone on each patched source before its layout, and again in
the whole sign-off of the release run of release 1.5. The scores are listed
below.

=========================  ==========  ==========  ==========================
Sources                    All         Control     Survivors
=========================  ==========  ==========  ==========================
patch 01, register gates   27 of 30    19 of 20    2, 9, 10 and control 97
patch 02, scrub passes     27 of 30    19 of 20    3, 10, 11 and control 98
both (release 1.5)         27 of 30    19 of 20    3, 9, 10 and control 97
=========================  ==========  ==========  ==========================

The numbers move with the draw, which each new expression changes, but the
survivors are derivative C's 2, 10, 11 and 98 in every run (its whole
sign-off under C-LP's limits drew the same four): the staging write gate's
reset term, a reset constant of the dropped-event synchronizer, slice 5's
write clock inverted, and the successor's bank select stuck at one
(sections 8.2 to 8.4). No new expression of either patch survives. In the first form of
patch 01, whose gated registers were arrays written from several clocks, the
prover could not model the design, no survivor was tried for equivalence,
and the score was 25 of 30 (run record "Derivative C-LP: trials of the
levers", section 3).

Coverage in the release run is 100% of 1,046 lines and 98.1% of 419
branches. The branch of ``hpf_hotness`` line 50 (a stamp eight or more
epochs old) is now reached, because C-LP's skipped scrub passes let stamps
grow older. The branches that no run reaches are listed below.

================================  =========================================================
Place                             Reason
================================  =========================================================
``hpf_clock_mux`` line 13         scan clock selected, as before
``hpf_async_fifo`` line 63        as before
``hpf_staging`` lines 188 and     the load condition false at an edge of its own gated
242, ``hpf_near_writer`` line     clock; each register's gate opens only for its load, so
143, ``hpf_regs`` line 419,       in the functional mode the condition is true at every
``hpf_candidate_queue`` lines     edge, and it is false only in scan mode, where
173 and 232                       ``test_mode`` holds every gate open
================================  =========================================================

The scrub patch is also checked by ``make lp-scrub-test`` against derivative
C's hotness unit, cycle for cycle, with its three fail cases (design review,
LP-2 and LP-6).

8.9 Derivative W
----------------

W's bench is C-LP's, unchanged, and its RTL is C-LP's with one more patch
(``layouts/wide/README.rst``). The mutation check was run on W's sources
before the layout and in the whole sign-off of run w04, whose configuration
names the scrub-stream bench as an extra bench. The scores are listed below.
"Locked bench" counts that bench alone, as a release does.

=================================  ============  ============  ================================
Sources and benches                All           Control       Survivors
=================================  ============  ============  ================================
first patch, locked bench          25 of 30      19 of 20      0, 3, 9, 10, 25 and control 105
patch with W-4's gate, locked      24 of 30      19 of 20      0, 3, 9, 10, 23, 26 and control
bench                                                          105
the same, with the scrub-stream    27 of 30      20 of 20      3, 9 and 10
bench (w04's sign-off)
=================================  ============  ============  ================================

Survivors 3, 9 and 10 are derivative C's (section 8.8). The others are new
and lie in the hotness unit. Mutants 0 and 105 change the write data of a
refreshing scrub pass, and no run of the locked bench reaches one, because
C-LP's skip rule defers the first refreshing pass to epoch four. Mutant 23
stops a bank scrubber counter of the root gate (W-4), which moves only the
read-slot phase after an idle stretch, and mutant 26 keeps a macro scrubber
asking for slots, which moves only the epoch hold. The locked bench times
neither. Each has a directed test in ``make wide-survivor-tests``, and the
scrub-stream bench (``tests/wide/hpf_scrub_stream_tb.sv``) catches all four
through the ports. Mutant 26 is caught only after W's first hold, where the
golden trace rests on W's RTL alone. The survivors of the first patch's draw
(0 and 25) are the second draw's 0 and 26.

The revised bench of release 1.7 (section 9) catches mutants 0, 26 and
control 105 through the ports with W's own bench, so W's score by that bench
alone is 26 of 30 and 20 of 20 in the release 1.7 run. Mutant 23 stays a
survivor of it.

Coverage in w04's sign-off is 100% of 1,074 lines and 98.1% of 429
branches. The branches that no run reaches are C-LP's, listed in section
8.8.

9. The testbench's second revision
==================================

The released bench (commit 3906355, release 1.6) reaches no refreshing scrub
pass whose effect on a count it can judge, because C-LP's skip rule defers
the first refreshing pass to epoch four, and it notes how soon the epoch is
held without judging it. Release 1.7 adds two sequences to it. Each follows
the released stimulus of its run, which is unchanged and comes first. The
other ten runs are as released, so ``power_mw``, the own power and idle
checks and the bench figures, all of which come from the workload run, are
unchanged.

9.1 Sequences
-------------

Both sequences start with an mclk reset and EPOCH_LENGTH at 256. The tables
are then clear and the epoch is zero, so the bench knows the epoch of every
miss from its count of accepted misses for as long as no scrubber is
starved, in every configuration. Pages are placed with the set hash of the
specification (section 2.2). The probes stand in rows 1 to 3, and every
other page in rows 8 to 255, so no other page shares a probe's set.
Spaced misses come one every four mclk cycles, which leaves every scrubber
free read slots. The sequences are listed below.

============ ================================================================ ======
Run          Sequence after the released stimulus                             Misses
============ ================================================================ ======
idle         32 misses to one page of each bank in epoch 0; spaced misses to  2,690
             miss 1,400 (epoch 5); one miss to each probe and then a second
             at THRESHOLD 3; 24 misses to a page of bank 0 and 48 to a page
             of bank 1, still in epoch 5; spaced misses to miss 1,552 (epoch
             6); 1,136 misses with no gap in page pairs on set[1] = 1; one
             miss to each of the two pages at THRESHOLD 2
reset_mclk   spaced misses to miss 1,296 (epoch 5); the same two pages of     2,690
             24 and 48 misses; spaced misses to miss 1,552; 1,136 misses with
             no gap to bank 2; one miss to each of the two pages at
             THRESHOLD 2
============ ================================================================ ======

The idle run now ends at 27.6 us of simulated time (11.6 us before) and the
mclk reset run at 26.9 us (12.3 us before), on release 1.0's RTL, against
their watchdog of 40 us. No watchdog was changed. A probe's miss is never
closer than 16 misses to an epoch boundary, and the bench checks the count
of accepted misses before each probe.

9.2 Checks
----------

The checks judge offers through the grant requests at the ports, and each
rule follows from the specification, sections 2.2 and 2.3. What the
specification leaves to the implementation, the cycle at which a scrubber
takes a slot and the read-slot phase, is not asserted. The checks are listed
below.

============================ ================================================= ==============================
Check                        Rule                                              Reason
============================ ================================================= ==============================
Scrub refresh, banks 0 to 3  the page with 32 misses in epoch 0 is not         decay is a shift, and a shift
                             offered by its first miss in epoch 5 and is       by a and then by b equals one
                             offered by its second, at THRESHOLD 3             by a + b, so a refreshing pass
                                                                               keeps 32 >> 5 = 1 whenever it
                                                                               ran; C-LP and W refresh at
                                                                               epoch 4, release 1.0 at every
                                                                               epoch
Epoch hold, page pairs       after the stream, the page with 24 misses in      every scrubber starts a pass
                             epoch 5 is not offered by one more miss, at       at epoch 6, and the stream
                             THRESHOLD 2                                       starves at most one, so no
                                                                               hold comes before epoch 10 and
                                                                               24 >> 5 = 0
Epoch hold, page pairs       after the stream, the page with 48 misses in      with no hold the epoch is 10 at
                             epoch 5 is offered by one more miss               miss 2,689, and a W hold comes
                                                                               at 10 exactly, so 48 >> 5 = 1
Epoch hold, one-bank stream  the same two rules after a stream to one bank     as above
============================ ================================================= ==============================

The page-pair stream keeps one W macro busy in every read slot and no bank
of release 1.0 or C-LP, which alternate two banks under it and hold nothing
(specification, section 2.3). The one-bank stream starves a bank in every
configuration, so the lower bound is also judged where release 1.0 and C-LP
hold. A refreshing pass that writes wrong data loses the page from its row,
and the page then needs three misses. A hold that engages before a pass has
lasted four epochs leaves the 24-miss page at a count of 1, and one more miss
offers it.

The faults below were each seen to fail the design's own bench, with the
message of the check named (``make bench-revision-fails``, in CI). Survivor
patches are those of W's mutation draw (section 8.9).

================================== =============================================== ============ ===========================
Sources                            Fault                                           Run          Check that fails
================================== =============================================== ============ ===========================
W, survivor 0                      macro 0's scrub write takes the lookup's data   idle         scrub refresh, banks 0, 1
W, survivor 105                    macro 1's scrub write data load inverted        idle         scrub refresh, banks 2, 3
W, survivor 26                     macro 1's scrubber always wants a slot          idle         epoch hold, page pairs
W, survivor 26                     (the same)                                      reset_mclk   epoch hold, one-bank stream
release 1.0, planted               bank 2's scrub write takes the lookup's data    idle         scrub refresh, bank 2
release 1.0, planted               hold after three epochs of a pass               reset_mclk   epoch hold, one-bank stream
================================== =============================================== ============ ===========================

On release 1.0 the page-pair check does not catch a hold after three epochs
or after two, because no pass of release 1.0 lasts more than about two
epochs under page pairs. It catches a hold after one epoch. The one-bank
check catches all three.

9.3 Port traces against the released bench
------------------------------------------

``make bench-trace-all`` runs every run of both benches on each
configuration's RTL, each bench with the configuration's own bench and model
patches, and compares every output change, with its time, up to the last
cycle of the released run (``tests/bench_trace/README.rst``). The released
pair is kept as a generated reverse patch and checked against its sums. The
patches of releases 1.1 and 1.3 apply to the revised bench with offsets and
no fuzz, as every source rule now requires. A changed released stimulus
(``tests/cases/bench_trace_stimulus_bad.patch``) must fail the comparison
(``make bench-trace-fails``). CI traces release 1.0 and W, and the release
run traces all eight. On release 1.0 the comparison covers between 719
changes (registers) and 59,594 (tag_error) a run, and the revised idle and
mclk reset runs go on for 6,392 and 5,615 more changes after the released
end.

The trace of W against C-LP's RTL (``make wide-port-trace``, section 8.9)
still passes with the revised bench. Both designs hold at mclk cycle 22,690
of the mclk reset run and are equal to the end. In the idle run W holds at
cycle 23,300 and C-LP never does, and the outputs are still equal to the end.

9.4 Scores
----------

The scores below are by each configuration's own bench alone, with the
released bench (from the release that released the configuration) and with
the revised bench, from the release 1.7 run (run record "Release 1.7: the
testbench's second revision", section 3). Release 1.0 and W were signed off
whole under ``--release``, and the other six were judged on their function
checks, their scores read from the mutation check's note and
``mutants.csv``. Each configuration's draw is unchanged.

==================  ============  ============  ===============================  ================
Configuration       Released      Revised       Survivors, revised               Newly caught
==================  ============  ============  ===============================  ================
1.0, 1.1, revision  27/30, 19/20  27/30, 19/20  2, 10, 11; control 98            none
B, hot offers off,
C
M1100               25/30, 19/20  25/30, 19/20  2, 5, 10, 11, 25; control 98     none
C-LP                27/30, 19/20  27/30, 19/20  3, 9, 10; control 97             none
W                   24/30, 19/20  26/30, 20/20  3, 9, 10, 23                     0, 26; control
                                                                                 105
==================  ============  ============  ===============================  ================

No mutant that a released bench caught survives the revised one. W now
meets both bars with its own bench. M1100's extra bench, the workload run at
1.111 ns, still catches its mutants 5 and 25 (27 of 30 with it), and W's
scrub-stream bench catches mutant 23 (27 of 30 with it, section 8.9). The
survivors of the other configurations lie in the staging write gate's reset
term, a reset constant of the dropped-event synchronizer, a slice's write
clock and the successor's bank select (sections 8.2 and 8.8), which the new
sequences do not reach.

9.5 Limits
----------

Mutant 23 of W's draw stops a bank scrubber counter of the root gate, which
moves only the read-slot phase after an idle stretch. The specification
leaves that phase open, so the bench does not time it, and 23 stays a
survivor of the design's own bench. The scrub-stream bench catches it
against W's golden trace. M1100's mutants 5 and 25 need two host events
popped in one mclk cycle, which the specification's clocks never give in
zero-delay simulation, so they stay survivors of M1100's own bench. The
hold checks bound the hold from below in both streams, and from above only
through the 48-miss page. Only seed 1 is traced against the released bench.
On an idle machine the twelve runs of the sign-off bench take 23.1 s on W,
23.6 s on release 1.0 and 29.8 s on the slowest configuration, the
hot-offers-off change (release 1.7's run, section 5 of its record).


10. Tests of the release 1.8 repair
===================================

Release 1.8 repairs four faults of the RTL that every configuration shares.
Each has a test that fails on release 1.7's RTL and passes on the repaired
one. Release 1.7's RTL is made from the checkout by a generated reverse patch
of the three repaired files (``tests/repair/released_rtl.patch``, from
``make repair-rtl-patch``). The tests are listed below.

====================== ======================================= ===========================================
Fault                  Test                                    Message on release 1.7's RTL
====================== ======================================= ===========================================
``far_credit`` pulses  bench, end of ``reset_fclk``            far credits after fclk reset: 0 of 2 reads
at the first two edges                                         sent on the credits sampled at the first
after ``frst_n``                                               two fclk edges after release
Stale far response     bench, end of ``tag_error``, at far     stale far response: page 010406a completed
after a tag error      latencies of 105 and 150 fclk cycles    holding line 0 of page 010406f as its line 7
Statistics read in an  ``hpf_crossing_tb``,                    statistics read in mclk reset: pslverr 0,
mclk reset             ``+test=statistic_reset``               data 37
HOST_DROPPED after     ``hpf_crossing_tb``,                    HOST_DROPPED after hclk reset: read 23
``hrst_n``             ``+test=dropped_reset``
====================== ======================================= ===========================================

``make repair-bench-fails`` runs the two bench runs on release 1.7's RTL,
and ``make crossing-tests-fails`` the two directed tests. Both are in CI,
with ``make crossing-tests`` on the checkout's RTL.

10.1 Bench sequences
--------------------

Both sequences follow the released stimulus of their run and its final
statistics check, so the port traces against the released bench stay
equal (section 9.3). The far tier gains three controls, each off in the
released stimulus: a credit driven together with the release of ``frst_n``,
one credit at a time with the next only after the block has used it, and
one extra response with a chosen tag, at a set cycle or one fclk cycle
behind the next read.

* Far credits (``reset_fclk``). With a far tier of two request buffers,
  ``frst_n`` is held low for six fclk cycles and released between two edges.
  The buffers' credits are sampled at the first and second rising edges
  after the release. Reads take 80 fclk cycles, so no credit can come back
  before both reads have left, and exactly two must leave before the first
  response. The far tier then frees more buffers and the page must complete.
* Stale response (``tag_error``). An fclk reset clears the block's credits,
  and the far tier then hands out one credit at a time. Page Y reads its 64
  lines, and a host write to its line 7 makes it wait for the guard (GUARD
  500). An extra response with nothing outstanding is a first tag error.
  Page X's first read then leaves alone with tag 0, and an extra response
  with tag 5 follows it by one fclk cycle. X's read returns after the fixed
  latency. Y may complete with its own line 7 or abort, and must not
  complete holding X's line 0. The case runs at latencies of 105 and 150 fclk
  cycles. A precondition check fails the run if the extra response did not
  meet X's read alone.

The twelve runs take 316.8 us of simulated time in place of 309.5 us. The
repaired RTL completes Y in both cases.

10.2 Directed crossing tests
----------------------------

A late resolution of a synchronizer cannot be shown by the sign-off bench,
which drives ports alone. ``hpf_crossing_tb`` (``tests/crossings``)
instantiates the block and holds one first-stage flop at its old value for
one edge. Each test runs every resolution in turn from a reset of all four
domains, and judges the APB read's ``apb_pslverr`` and ``apb_prdata`` alone.

* ``statistic_reset``: MISSES is read as 37, then a PROMOTED read flips the
  request toggle and ``mrst_n`` alone is asserted before mclk has taken it.
  The read must end with ``apb_pslverr`` high and zero data with the two
  synchronizers in step, with the configuration link's drop one pclk edge
  late, and with the acknowledge one pclk edge late.
* ``dropped_reset``: 1,000 host events are dropped (Gray count 0x21C), a
  HOST_DROPPED read is started and ``hrst_n`` alone is asserted so that the
  read's mclk copy falls where the count's jump arrives. The read must return
  1,000 or the count after the reset, with the synchronizer in step, with
  bits 4 to 2 one mclk edge late (the mix 0x01C, which decodes to 23), and
  with that mix and the host link's drop one mclk edge late.

10.3 Limits
-----------

* The stale-response check accepts an abort of Y, and judges Y's line 7
  alone. Other wrong data is caught by the bench's end-to-end data check.
* Every fclk reset of the released stimulus returns its first credit at the
  second edge after release. On release 1.7's RTL each of them lost that
  credit unseen, and the new sequence is the only check of a lost credit.
* Each hold in the crossing tests lasts one edge. A first stage that
  resolves two edges late, other mixes of the 0x21C jump, and both
  synchronizers of the statistics path held together are not run.
* The crossing tests run on RTL alone, in the simulator, not on a netlist.

