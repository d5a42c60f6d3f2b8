.. ============================================================================
.. model_findings.rst -- re-copy protocol model results
.. ============================================================================

Samoa-HPF protocol models
=========================

1. Models
---------

The re-copy protocol of the slot table is checked with two Murphi models before
the slot table RTL is written. The models are checked with rumur, which
generates a C verifier that is built with ``cc -O2 -mcx16`` and run with four
threads. Both models are run, together with their broken variants, by
``model/run_models.sh``. Build output and logs are placed in ``build/model``.

The message model (``model/recopy_messages.m``) treats each message as one
atomic step in any order: host write, verdict, grant request, grant or refusal,
slot allocation, guard time, line read (sent, in flight, captured from the far
tier when it reaches it), near-tier line write, re-copy, completion and abort
notices, and eviction with write-back of a resident page. The controller holds
each host write until its verdict and then routes it (section 5.1). A forwarded
write reaches the far tier within the guard time that starts after its
decision, which is modelled by letting the guard expire only once every write
forwarded or decided before its last restart has landed. A far link flush drops
the ring and the reads in flight.

The pipeline model (``model/slot_pipeline.m``) is cycle accurate. One rule
firing is one mclk edge and its parameters are the inputs of that cycle: up to
two host events, the grant answer, a far tier read, ``nt_wr_ready`` and the
candidate queue head. It holds the ordering stages C0, C1 and C2 with two
lanes, the line scheduler (one read per cycle, round robin), the completion
decision with the same-cycle cancel and the mask, allocation, the guard timer,
the mark limit abort, the abort drain, the staging ring and the near-tier
writer with its registered ready. A forwarded write lands at the end of cycle
*p* + ``FORWARD_MAX``, where *p* is the cycle in which its verdict is
presented. The longest delay is always taken, because a later landing only
makes far tier reads staler.

2. Properties
-------------

The four properties below are checked in both models. A message that is not
expected in the receiver's state (for example a grant answer with no request
outstanding) is an error of its own, reported as ``unexpected``.

.. table:: Properties

   ==========  ============================================================  ======================
   Property    Rule                                                          Checked as
   ==========  ============================================================  ======================
   data        once a completion notice is taken, every line of the page in  invariant
               the near tier holds the latest write applied by the
               controller
   ownership   no line is written to the near tier after its slot has sent   assertions at the ring
               its notice or been freed, and no line of one page is taken    read and at ``nt_wr``
               as another page's
   order       verdicts reach the controller in decision order, and no hit   assertions in the
               verdict of an allocation follows its notice                   controller
   deadlock    from every reachable state every slot can still complete or   rumur ``liveness``
               abort, and some rule is always enabled                        and stuck detection
   ==========  ============================================================  ======================

The liveness check is reachability (from every state a state with every slot
free can be reached), not a fairness argument. Host writes and allocations are
bounded in number, so every path ends with the host stopped.

3. Sizes and Runs
-----------------

The sizes are the smallest at which requests collide. Every figure below comes
from ``model/run_models.sh`` (four threads, 15-core machine), whose results are
written to ``build/model/summary-all.txt``. Times include generation and the C
build, about six seconds each.

.. table:: Model sizes and results

   ==================  =====  =====  =====  ======  =====  ===========================  ===========  =====
   Run                 Pages  Lines  Slots  Writes  Ring   Other                        States       Time
   ==================  =====  =====  =====  ======  =====  ===========================  ===========  =====
   messages            2      2      1      3       2      mark limit 1, no flush       5,961,580    84 s
   messages_flush      2      2      1      2       2      mark limit 1, one flush      1,782,288    30 s
   pipeline            2      2      2      2       2      guard 2, forwarding 2,       277,530      98 s
                                                           mark limit 1, 2 allocations
   ==================  =====  =====  =====  ======  =====  ===========================  ===========  =====

All three runs end with ``No error found``. The whole script, with the 18
broken variants of section 4, took 9 min 11 s and ended with ``21 passed,
0 failed``.

The message model was also run with three host writes, one flush and an output
queue of three entries (``model/run_models.sh large``). It ended with ``No error
found`` after 21,523,860 states in 361 s. This is above the five-minute limit,
so the run is kept out of the default set. The pipeline model with three host writes, a guard of
3, a forwarding delay of 1 and no allocation budget did not finish within
15 minutes (8.5 million states explored), and was cut down to the size
above.

4. Findings
-----------

No counterexample was found on the design as stated in the Samoa-HPF
Micro-architecture Decisions, items A to C and H, once the decisions of
section 5 were taken. The first run of the message model failed because the
guard restarted by a hit did not cover the forwarding of the write that made the
hit. This was an error of the model, but it fixes the rule that the guard time
is counted from the decision (C2) of the marking write, so that this write is
covered too.

Every property was seen to fail on a broken variant, selected by the
``MUTANT`` constant or by a smaller constant. The variants and the first lines
of their traces are listed below, ``P`` being a page and ``L`` a line.

.. table:: Broken variants of the message model

   ==========================  =========  ================================================================
   Variant                     Failed     Trace
   ==========================  =========  ================================================================
   no_first_guard (DR-1)       data       write P1 L0 checked with no slot on P1 (miss) and forwarded;
                                          P1 allocated and granted; both lines read before the write
                                          lands; completion commits the old L0
   mark_buffered               data       write P0 L0 hits while P0 waits for its grant; L0 not yet read,
                                          so not marked; first pass reads L0 before the write lands;
                                          completion commits the old L0
   mark_no_restart             data       hit on P1 L0 after the guard has run; mark set but guard not
                                          restarted; re-copy of L0 reads the far tier before the write
                                          lands; completion commits the old L0
   abort_undrained             ownership  two hits on P1 pass the mark limit with the L0 read in flight;
                                          abort notice sent at once; L0 then reaches the writer
   grant_writeback             data       P0 committed and written in the near tier; P0 evicted; grant
                                          given before the write-back lands; copy reads the old far data
   flush_no_abort              data       P1 reads L0 and L1; far link flush drops both; slot not
                                          aborted; completion commits lines never written
   abort_unanswered            unexpect.  two hits on P1 while its request is outstanding; slot freed
                                          at once; grant answer arrives with no request
   done_unaccepted             ownership  completion decided with the L1 read still in the ring; L1
                                          reaches the writer after the slot is freed
   done_marked                 data       hit on P0 L0 after its first read; completion decided with
                                          the mark set; old L0 committed
   notice_ahead                order      abort notice of P1 placed ahead of an earlier hit verdict;
                                          controller takes the hit verdict after the notice
   abort_stuck                 deadlock   two hits abort P1 with L0 in the ring; aborting lines are
                                          never drained; outstanding count never reaches zero
   ==========================  =========  ================================================================

The pipeline variants below are numbered by cycle (edge) from reset.

.. table:: Broken variants of the pipeline model

   ==========================  =========  ================================================================
   Variant                     Failed     Trace
   ==========================  =========  ================================================================
   guard_short (guard 1,       data       P0 allocated at edge 1, granted at edge 4, first pass done;
   forwarding 2)                          write 2 to P0 L0 marks L0 at edge 7 (guard 1); verdict
                                          presented in cycle 8; re-copy sent at edge 9 and captured in
                                          cycle 10; write lands at the end of cycle 10; old L0 committed
   no_cancel                   data       completion of P0 decided in the cycle that a hit on P0 L0 is in
                                          C2; notice and hit verdict leave together; the write is
                                          forwarded to the far tier only and is missing from the copy
   no_mask                     order      write to P0 L0 compared in C1 in the cycle P0's notice is
                                          decided; the hit is applied in C2 one cycle later; hit verdict
                                          follows the notice
   mark_no_restart             data       write to P0 L0 marks L0 without restarting the guard; re-copy
                                          sent before the write lands; old L0 committed
   clear_wins (mark limit 2)   data       re-copy of P0 L1 sent at the same edge as a new mark on L1;
                                          the clear wins; the re-copy reads the old data and no mark is
                                          left; old L1 committed
   abort_stuck                 deadlock   two writes to P0 L0 in one cycle raise the mark count by two
                                          and abort P0 with reads in the ring; the ring read never drains
                                          them, so the slot never frees
   abort_undrained             ownership  same abort; notice sent with reads outstanding; the next ring
                                          read finds a line of a free slot
   ==========================  =========  ================================================================

5. Decisions
------------

The models had to fix the rules below, which the architecture plan and the
micro-architecture decisions leave open. They must be carried into the
specification and the slot table RTL.

5.1 Controller verdict rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller routes each host write by the page's residency at the write's
verdict, not at the write's arrival. A write whose verdict comes after the
page's completion notice goes to the near tier, and any other is forwarded to
the far tier. Verdicts presented in the same cycle as a notice are older than
the notice. Routing at arrival loses a write that is still in the host FIFO
when the notice is decided (Samoa-HPF Design Review, DR-2).

5.2 Guard time
~~~~~~~~~~~~~~

The guard restarts at the edge that applies the mark (C2) and covers the
forwarding of every write decided up to that edge, the marking write included.
Let *F* be the number of mclk cycles from the cycle in which a verdict is
presented to the end of the cycle in which its write is in the far tier. The
pipeline model passes with ``cfg_guard`` = *F* and fails with *F* - 1
(``pipeline_guard_short``), so ``cfg_guard`` must be at least *F*. The one-cycle
path of a read to the far tier is already counted in this bound.

For the allocation case (DR-1), an event compared in C1 in the allocation cycle
sees the slot as free and misses, so its verdict leaves two cycles after
allocation. Its write is covered only if the first read waits ``cfg_guard`` + 1
cycles after allocation. In the model the grant round trip (at least three
cycles) hides this cycle. The RTL must not rely on it, so the first-pass wait
is ``cfg_guard`` + 1 cycles from the allocation edge, or ``cfg_guard`` is
specified as at least *F* + 1.

5.3 Hits, marks and notices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the ordering pipeline that the models fixed are listed below.

.. table:: Pipeline rules

   ===  =======================================================================
   #    Rule
   ===  =======================================================================
   1    A hit held in C2 on slot S cancels a completion of S decided in the same
        cycle, and the hit marks the line.
   2    A C2 hit is applied only if the slot's registered state is still
        checked. This masks hits computed in the cycle of a notice, and also
        hits on a slot freed by a refusal or by an abort with no grant.
   3    A hit on an aborting slot does not hold back its abort notice. The hit
        verdict and the notice may leave in the same cycle.
   4    A mark applied at the same edge as the re-copy of that line survives,
        and the line is read again after the restarted guard.
   5    A refusal at the same edge as a mark frees the slot and drops the mark.
   6    A line read chosen from the registered state is sent even if its slot
        aborts at that edge, and is drained later.
   7    There is one notice port, so when two slots decide a notice in one
        cycle the lower slot goes first and the other waits a cycle.
   8    A hit marks a line that has not been read yet. A mark before the guard
        time from allocation has run out restarts the wait for the first read.
        Once it has run out, the first pass does not wait for a restarted
        guard.
   ===  =======================================================================

5.4 Abort before the grant
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mark limit also applies in REQUEST and WAIT. A slot that aborts with its
grant request outstanding waits for the answer (``abort_unanswered`` shows the
hazard). If the page was granted, the slot sends an abort notice once its reads
are drained. If it was refused, or the request was never sent, the slot is
freed with no notice, because the controller treats a notice for a page it did
not grant as an error.

6. Bench Scenarios
------------------

Each broken variant becomes a bench test. The scenarios below list the
stimulus and the expected outcome on the correct design.

.. table:: Bench scenarios from the model failures

   ==========================  ================================================  ================================================
   Variant                     Stimulus                                          Expected outcome
   ==========================  ================================================  ================================================
   no_first_guard              write to a queued page in the cycle before its    first read of the line waits for the guard; the
                               allocation, controller forwarding at its longest  committed line holds the write
   mark_buffered               write to a line of a page whose grant is pending  verdict hit with buffered low; the line is read
                                                                                 again after the guard; committed line is new
   mark_no_restart             write to a read line after the guard has run      re-copy read starts ``cfg_guard`` cycles after
                                                                                 the mark, not earlier
   abort_undrained             writes past ``cfg_mark_limit`` with reads in the  abort notice only after every read of the slot
                               ring and ``nt_wr_ready`` low                      is drained; no ``nt_wr`` of the page after it
   grant_writeback             evict a committed page and request it again       controller model refuses until the write-back
                               before its write-back lands                       has landed; no stale line committed
   flush_no_abort              far tag error with reads of a slot in flight      slot aborts (``nt_done_abort`` high), never
                                                                                 completes with lines missing
   abort_unanswered            writes past the mark limit while the grant        abort waits for the answer; abort notice only if
                               request is outstanding, answer delayed            granted; no notice after a refusal
   done_unaccepted             hold ``nt_wr_ready`` low on the last line         completion notice only after the last line's
                                                                                 transfer is seen
   done_marked                 write to a read line just before completion       completion waits for the re-copy and the guard
   notice_ahead                writes to a page in the cycles before its abort   every hit verdict leaves before or with the
                                                                                 notice
   abort_stuck                 abort with reads in the ring, ``nt_wr_ready``     abort notice within the drain time; slot reused
                               low
   guard_short                 guard set to the forwarding delay, write to a     committed line holds the write (assert the guard
                               line in its re-copy window                        bound in the bench configuration)
   no_cancel                   write to a page in the cycle of its completion    completion cancelled, line re-copied, notice
                               decision                                          later
   no_mask                     write to a page one cycle after its completion    verdict reports miss; no hit verdict after the
                               decision                                          notice; the controller model writes the near
                                                                                 tier
   clear_wins                  second write to a line at the edge its re-copy    line read once more after the guard; committed
                               is sent                                           line holds the second write
   pipeline abort_stuck        two writes to one line in one cycle with the      mark count rises by two, slot aborts, drains and
                               mark limit at one and reads in the ring           frees
   pipeline abort_undrained    same as above with ``nt_wr_ready`` low            abort notice only after the ring holds no line
                                                                                 of the slot
   ==========================  ================================================  ================================================

7. Limits
---------

The items below are not covered by the models, or are covered only at the
sizes of section 3.

* Host link reset (DR-6) and the abort of every slot on ``hrst_n`` are not
  modelled. Dropped host events would leave the controller waiting for a
  verdict, and the model's controller has no rule for that.
* Far link flush is in the message model only (one flush, one slot). The
  pipeline model has the far link always joined, with no tag errors and no
  time-out.
* The pipeline model has no eviction or write-back. Write-backs racing a grant
  are covered by the message model only.
* The candidate queue is reduced to any page not held by a slot. The filter of
  the last 16 completed or refused pages is not modelled, which only allows
  more behaviour.
* The host FIFO, its two lanes and its synchronizer latency are abstracted. Up
  to two events enter C0 per cycle, and the controller holds each write until
  its verdict, so the FIFO latency does not change which data are read.
* The grant answer comes exactly one cycle after the controller sees the
  request, and a refusal is always allowed. A slower grant is not explored,
  which is why the allocation guard case of section 5.2 is argued rather than
  shown by a trace.
* A forwarded write always takes the longest delay. This leaves reads as stale
  as possible, but an earlier landing is not explored.
* Liveness is checked as reachability, not under fairness, and the host write
  and allocation budgets keep every run finite.
* The sizes are two pages, two lines, one or two slots and two or three host
  writes. Races needing more lines, a third slot or a full 16-entry host FIFO
  are not explored.
* The output queue of the message model and its far write queue are bounded.
  When they are full the block or the controller waits, which stretches
  delays but removes no ordering.
