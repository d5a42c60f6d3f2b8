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
four-state simulator. The slot number checks of section 3.1 are bound into
the design, so they run in a second pass over the same runs and not in the
sign-off bench.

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

The sign-off bench may not reach inside the design, and its design check
fails on a ``bind`` in the bench's file list. The checks therefore run in
``make slot-checks``, which runs every ``+test`` of the bench list in
``design.json`` with seed 1 in the four-state simulator, with the checker
added, and passes only when every run exits 0 and ends with BENCH PASS.
``make bench`` and ``make function`` (and so CI) run it after the sign-off
bench. Gate-level runs and the sign-off mutant runs use a netlist without
these modules, where the bind has no target and the checks are absent.

``make slot-check-fails`` shows that the checks fail. It runs the workload
with the wrapper ``tests/cases/slot_number_bad.sv``, which forces the near-tier
writer's ``line_slot`` to 14 once the first line reaches it, and expects the
message of ``u_line_slot_check``. In the four-state simulator the first
message came at 805.0 ns, followed by ``u_held_slot_check`` and
``u_line_done_slot_check`` as the forced number moved on, and the run exited
1. The same wrapper, built by hand in Verilator with the sign-off bench's
options, stopped at 795.0 ns on the first message with exit 1.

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
reset_mclk   mclk reset in mid-traffic, statistics read during it ends with    DR-12
             PSLVERR, miss presented through the reset; a page at the
             programmed threshold of 6 migrates afterwards with no register
             write
reset_hclk   ten hclk resets, each two hclk edges after lane 1 took its first  DR-6,
             event into entry 0, with events every cycle, the start moved by   mutant 1
             one hclk cycle each time to step the hclk to mclk phase through
             a whole beat; then an hclk reset in mid-traffic with events every
             cycle through it; HOST_UP low, pages in flight abort,
             HOST_DROPPED counts the events dropped after release
reset_fclk   fclk reset in mid-traffic under random ``nt_wr_ready``; FAR_UP    reset rule
             low, tags restart at zero, pages complete afterwards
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
tag_error    duplicated response; duplicate with the rest 200 cycles late;     DR-8, case 3
             dropped response; stall past the 4,096-cycle time-out with
             STATUS.FAR_STOPPED and recovery by ``frst_n``; abort notices at
             once after each flush; FAR_FLUSHES exact
registers    reset values, unmapped and read-only addresses, masks, EPOCH      register map
             clamp, byte strobes; write and statistics read during an mclk
             reset; write while the configuration is sent again
idle         nothing moves with the block enabled and credits available; each  case 4
             domain reset while idle, then a migration and host events (after
             ``presetn``, only once CTRL.ENABLE is written again)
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

The mutants that survive are listed below.

====== ============================================== ==================================================
Number Change                                         Reason
====== ============================================== ==================================================
2      staging write clock gate held open during      extra clock pulses on the write side only, a
       ``frst_n``                                     power change that no run shows at the ports. An
                                                      equivalence check of the change finds a difference
                                                      at the write data pins of a staging macro, which it
                                                      compares as a box, so it cannot show the change
                                                      to be invisible at the ports
10     bit 3 of the reset value of the first stage    HOST_DROPPED decodes as 15 for the one mclk cycle
       of the dropped count synchronizer set          after each mclk reset, while the configuration
                                                      link is still down, so no statistic read can take
                                                      it (section 8.2)
11     write clock of staging RAM slice 5 inverted    the write lands half an fclk cycle later with the
                                                      same address and data, long before the read side
                                                      learns of the entry through the pointer
                                                      synchronizer, so zero-delay simulation cannot see
                                                      it. Timing analysis covers the edge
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

