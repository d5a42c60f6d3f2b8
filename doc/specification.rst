..
   ============================================================================
   specification.rst -- block specification of Samoa-HPF
   ============================================================================

###########################
Samoa-HPF specification
###########################

1. Design
=========

Samoa-HPF is the page hotness prefetcher of a CXL tiered-memory expander. It
counts DRAM cache misses per 4 KB page, picks the pages whose count reaches a
programmed threshold, and copies each picked page from the far tier (DDR4
controller, fclk) to the near tier (DDR5 DRAM cache, mclk) through a two-clock
staging ring. Host writes and back-invalidate write-backs arriving on hclk are
checked against the pages in flight, and a line written during its copy is
copied again. Configuration and statistics are on APB4 (pclk).

The block is one flat level, ``samoa_hpf``, in ASAP7 at 900 MHz. It is planned
at about 48,000 placed standard cells and 16 SRAM macros. The number of
migration slots, parameter ``SLOTS``, sets the size most. It was planned at
16 and may lie between 8 and 24. After the first synthesis it was fixed at 14,
the count that brings the placed cells nearest 48,000 (runs, sizing record).

What is seen at the ports and registers is specified in Samoa-HPF interface.
This document specifies how the block is built.

1.1 Data flow
-------------

The main data flow is shown below. Misses enter on the west edge, host events
on the north edge, and far-tier data on the east edge.

::

   west, mclk                                                                  east, fclk

   miss_*    --> intake --> hotness lookup --> candidate queue --> slot table --> line scheduler
                        \-> successor table -/                      |    ^               |
   nt_req_*  <-- grant channel <------------------------------------+    |               v
   nt_gnt_*  --> grant channel ----------------------------------------->+         command FIFO
   nt_done_* <-- notices  <---+                                                          |
   vd_*      <-- verdicts <---+-- C2 <-- C1 <-- C0 <-- host FIFO lanes <-- host_*   far requester --> far_req_*
                                                                      (north, hclk)

   nt_wr_*   <-- near-tier writer <-- staging ring, mclk read, fclk write <---------------- far_rsp_*

A page goes through the block as follows:

1. Each accepted miss counts its page in the hotness table. A miss that leaves
   the count at or above THRESHOLD offers the page to the candidate queue.
2. A free slot takes the head of the queue, asks the DRAM cache controller for
   a grant, and from then on is checked against host events.
3. Once granted, and once the guard time from allocation has run out with no
   mark, the line scheduler reads the page's 64 lines through the command
   FIFO and the far requester.
4. Read data is written into the staging ring on fclk, read on mclk, and
   offered to the near tier with its address.
5. Lines marked by host events are read again. The slot then sends its
   completion notice and is freed.

1.2 Units
---------

The units and their first cell estimates are listed below. The estimates are
planning figures made before synthesis. They add up to about 41,000 cells,
and placement, the clock trees and repair are expected to bring the block to
about 48,000.

====================== ========== ============================================= ======================= ======
Unit                   Clock      Function                                      Storage                 Cells
====================== ========== ============================================= ======================= ======
hpf_slot_table         mclk       slots, grant channel, line scheduler, notices flops                   12,000
hpf_ordering           hclk, mclk event capture, host FIFO lanes, checkers      flops                   4,000
hpf_hotness            mclk       lookup pipeline, lazy decay, scrubber         4 x fakeram_256x128     5,000
hpf_successor          mclk       next-page table and confidence                4 x fakeram_256x64      2,500
hpf_candidate_queue    mclk       eight pages, duplicate filter                 flops                   3,000
hpf_far_requester      fclk       command FIFO read, credits, tags, flush       flops                   2,000
hpf_staging            fclk, mclk ring of 128 lines, pointers, issue log        8 x fakeregfile_128x64  5,000
hpf_near_writer        mclk       near-tier line writes                         flops                   3,000
hpf_regs               pclk, mclk APB registers, configuration copy, counters   flops                   4,000
hpf_clock_reset        all        clock muxes, reset synchronizers              flops                   300
hpf_miss_intake        mclk       miss port and intake queue                    flops                   200
====================== ========== ============================================= ======================= ======

SRAMs, clock gates, clock multiplexers and synchronizers are used through
wrappers (``hpf_sram_256x128``, ``hpf_sram_256x64``, ``hpf_stage_ram``,
``hpf_clock_gate``, ``hpf_clock_mux``, ``hpf_sync``, ``hpf_reset_sync``).
The FIFO-like crossings use ``hpf_async_fifo`` and ``hpf_cdc_join``.

Addresses in the block are 34-bit line addresses. The page is bits
[33:6] (28 bits) and the line within the page is bits [5:0].

2. Units and pipelines
======================

2.1 Miss intake
---------------

The miss port registers ``miss_valid`` and ``miss_addr`` directly at the
edge. Accepted misses wait in a two-entry intake queue ahead of the lookup.
``miss_ready`` is driven from a flop, and the block learns of a transfer one
cycle after it happens. The flop is therefore set only while the queue has
room for every transfer that can still be in flight behind it. The lookup
takes one miss every two mclk cycles, so the queue lets short bursts in
faster and then holds the rate at one miss per two cycles.

2.2 Hotness lookup
------------------

The hotness table has 1,024 sets of four ways in four single-port banks of
256 rows. The set is a hash of the page, and the tag is the upper 18 bits of
the page.

* set = page[9:0] ^ page[19:10] ^ {page[27:20], 2'b00}
* bank = set[1:0], row = set[9:2]
* tag = page[27:10]

Because the tag holds page[27:10], the page can be recovered from the tag and
the set. The hash loses no information and spreads the low page bits over
the banks.

A row holds four 32-bit ways, way w in bits [32w+31:32w]. The way format is
listed below.

====== ======= =================================================
Bits   Field   Meaning
====== ======= =================================================
31     valid   way in use
30:13  tag     page[27:10]
12:5   count   saturating miss count, 0 to 255
4:1    stamp   epoch of the way's last update, modulo 16
0      spare   written as zero
====== ======= =================================================

Decay is lazy. A global 4-bit epoch advances every EPOCH_LENGTH accepted
misses, and EPOCH_LENGTH is at least 256. The epoch advances at edge 1 of the
lookup of the miss that completes EPOCH_LENGTH counted misses, so that miss is
decayed and stamped with the new epoch. Misses looked up while the epoch is
held are not counted. Before a way is used, its count is shifted right by the
number of epochs since its stamp, (epoch - stamp) modulo 16, limited to 8 so
that a count older than eight epochs clears.

After a reset both tables are cleared, one row of each bank per cycle, and
the lookup takes no miss for the 256 cycles that this takes. Every macro
input comes from a flop. The lookup pipeline is listed below by clock edge,
counted from the edge at which the lookup takes a miss in a read slot.

==== =======================================================================
Edge Action
==== =======================================================================
0    Miss taken. Bank address and enable registered, for the hotness and the
     successor bank of the set.
1    Bank reads.
2    Row, from the bank or from the write data register (bypass), decayed
     and compared with the tag. Result registered.
3    Way chosen, count updated and compared with THRESHOLD. Write data, with
     all stamps set to the epoch, and the offer or refusal registered.
4    Write-back of the whole row.
==== =======================================================================

Read slots come every other cycle. Reads fall on one parity of edge and
write-backs on the other, three edges after their read, so the single port of
a bank is asked at most once per edge whatever the bank sequence of the
misses. The next lookup reads at edge 3 of the previous one, before that
lookup's write-back. When the two reads fall on the same row of a bank, the
second takes the row from the write data register in place of the stale row
from the bank.

A page found in the row has its decayed count raised by one, saturating at
255. A page not found replaces the lowest-numbered invalid way, or else the
way with the lowest decayed count (the lowest way number on a tie), with a
count of one.

A miss that leaves its page's count at or above THRESHOLD offers the page to
the candidate queue. This happens on every such miss, not only on the
crossing, so a page whose earlier migration aborted is offered again while it
stays hot. The queue's full signal is sampled before edge 3. If the queue is
full, the offer is refused and the row is written back with the page's count
set to THRESHOLD minus one, so that the next miss offers the page again.

From release 1.3's change (configuration ``samoa_hpf_thr_off``), a THRESHOLD
of zero turns hot offers off, and with them successor offers, which follow a
hot offer only. The promote decision also requires a non-zero THRESHOLD, and
the offer register, the refusal register and the count write-back all take
that one decision. At zero a miss is neither offered nor refused, REFUSED
does not count it, and its count is written back as counted, also while the
queue is full. A page whose count is at or above THRESHOLD when it is raised
again is offered on its next miss. Each miss is decided against the mclk
copy of THRESHOLD at edge 3, so a miss decided while a configuration write
is in flight may or may not be offered. Releases 1.0 to 1.2 give zero no
special meaning. They offer every missed page, and with the queue full they
refuse it, count it in REFUSED and write its count to zero (section 10).

In derivative W (release 1.6) the table stands in two 256x256 macros, H0
and H1. Set s is in macro H[s[1]], row s[9:2], half s[0] (bits 127:0 for an
even set, bits 255:128 for an odd one), so derivative C-LP's bank k is half
k[0] of macro k[1] and every row index is unchanged. Two sets share each row,
for example sets 4 and 5, and a lookup reads and writes the whole row:

* At edge 2 the lookup decays and compares its own half, and registers the
  other half as read.
* At edge 3 the write data is the updated half beside the other half as
  read. The other set's counts and stamps are left as they were, which lazy
  decay allows.
* The bypass compares macro and row, not set. A read that falls on a row
  whose write-back is pending takes the whole 256-bit row from the write data
  register, the other set's half included.

The lookup order and edges are C-LP's, so the unit's outputs equal C-LP's
cycle for cycle as long as the epoch hold engages in neither (section 2.3).

2.3 Scrubber and epoch hold
---------------------------

Each bank has a scrubber that walks its 256 rows in order. It uses the read
slots that the lookup leaves free on its bank. It reads a row, decays its
four ways and writes the row back three edges later with current stamps, in
the same read and write slots as a lookup. A pass starts whenever the epoch
has moved since the last pass began. The bypass covers two consecutive reads
of one row of a bank, lookup or scrub, in either order.

A scrubber pass must finish within four epochs. The epoch is held, and does
not advance, while any bank's scrubber has been in its current pass for four
epochs. Decay then stretches, but the intake keeps its full rate. Together
with the pass limit, this keeps all stamps at most eight epochs old. The
4-bit stamp is then unambiguous, and a shift of eight clears any count.

With no misses the epoch does not advance. Once all banks have caught up, the
scrubbers stop and the lookup's root clock gate can close.

In derivative C-LP (release 1.5) a pass reads and writes its rows only if
the bank's last pass that did so began four or more epochs earlier. The
reset initialization counts as such a pass at epoch zero. Every other pass
keeps its read and write slots, its row pointer and its part in the epoch
hold, with the bank left idle, and the next read of a row that it leaves
alone decays the row by all the epochs since its stamp. A read that follows
a skipped scrub of the same row takes the bank, not the bypass, because the
skipped scrub loads no write data. A skipped pass begins at most three
epochs after the last refreshing pass and, being held, lets the epoch reach
at most seven epochs after it before the next pass begins. That pass
refreshes, and is held in turn at most eleven epochs after the last refresh.
The bound on a valid stamp's age is therefore eleven epochs in C-LP, and the
hotness unit asserts it. The 4-bit stamp is still unambiguous, and a shift of
eight or more still clears any count, so decay in two steps equals decay in
one and the unit's outputs are derivative C's cycle for cycle.

In derivative W each hotness macro has one scrubber. It walks the macro's
256 rows in a pass and refreshes both sets of a row, writing both halves back
decayed and restamped. It uses the read slots that the lookup leaves free on
its macro. C-LP's skip rule, pass limit, lag and epoch hold apply to each
macro, so a valid stamp is at most eleven epochs old, and the unit asserts
this for both halves of every row it reads. A read that follows a skipped
scrub of its row takes the macro, as in C-LP.

A W scrubber finishes its pass later than C-LP's scrubbers of the same two
banks. The read slots alternate only while the unit's root gate is open, so a
gate held open for a W pass would leave the slots at another phase after an
idle stretch, and the next miss would be taken one cycle off C-LP's. W's
root gate therefore keeps C-LP's enable. The unit keeps C-LP's four bank
scrubbers as counters (row pointer and pass start, stepped on C-LP's read
slots, with no macro access) and the bank operations in flight, 51 flops in
all, and the gate reads these in place of the macro scrubbers. A macro
scrubber that still has rows left when the gate closes stops with the rest
of the unit. The epoch does not advance while the gate is closed, so no
stamp ages meanwhile.

A W scrubber shares its macro's read slots with lookups to two of C-LP's
banks. With set[1] = page[1] ^ page[11], streams of consecutive pages and of
every other page alternate between the macros, and a stride of four pages
starves one bank in C-LP as well. Page pairs every four pages (p, p+1, p+4,
p+5 and so on) are the one pattern that keeps a W macro busy in every read
slot while no C-LP bank is. Its scrubber then gets no slot, and the epoch is
held four epochs after its pass began. The hold therefore engages at other
times than in C-LP, and decay, counts and offers differ from C-LP's. That
behaviour is within this specification.

2.4 Successor table
-------------------

The successor table holds, for each set of the hotness hash, one page's next
missed page and a confidence. It uses four 256x64 banks addressed by the same
bank and row as the hotness table. The entry format is listed below.

====== ============= ===================================================
Bits   Field         Meaning
====== ============= ===================================================
63:51  spare         written as zero
50     valid         entry in use
49:32  owner         page[27:10] of the page that owns the entry
31:4   successor     page of the owner's next miss to a different page
3:0    confidence    1 to 15
====== ============= ===================================================

The entry of the current page is read at the same edge as its hotness row and
held until the next lookup. When the next miss is to a different page, the
held entry is updated and written back one edge after that miss's read. The
update is as follows:

* If the previous page owns the entry and names the current page, the
  confidence rises by one, saturating at 15.
* If the previous page owns the entry with another successor and a
  confidence above one, the confidence falls by one.
* Otherwise the entry is replaced by the previous page as owner, the current
  page as successor and a confidence of one.

A read of a set whose update is still pending takes the entry from the write
data register. When the hotness table offers a page and the queue does not
refuse it, the held entry is checked. If the page owns it, the successor
differs from the page, and the confidence is at or above SUCC_THRESHOLD, the
successor page is offered in the next cycle. Lookups are two cycles apart, so
the queue sees at most one offer per mclk cycle. A refused successor offer is
counted in REFUSED and changes no count. In release 1.1 the check also
requires a non-zero SUCC_THRESHOLD, so a threshold of zero offers and
refuses no successor (section 10). From release 1.3's change a THRESHOLD of
zero makes no hot offer, so no successor is offered or refused either
(section 2.2).

In derivative W the table stands in one 256x256 macro, S0. Set s is in row
s[9:2], quarter s[1:0] (bits 64q+63:64q), so four sets share each row. The
row of the current page is read at the same edge as before and held whole,
256 bits, until the next lookup. The write-back, one edge after the next
miss's read, writes the held row with the previous page's quarter updated
and the other three as held. A read of a row whose write-back is pending
takes the whole row from the write data register, so forwarding is by row.
That write-back is performed at the edge at which the new row is captured,
and it is the only write to S0 between a read and the held row's own
write-back. The held row therefore takes every write made to its row after
it was read, and no entry is written back stale. Reads fall on one parity of
edge and writes on the other, so the single port of S0 is asked at most once
per edge at one miss every two cycles. After a reset every row of H0, H1 and
S0 is cleared, one row per macro a cycle, in the same 256 cycles as before.

2.5 Candidate queue
-------------------

The candidate queue is an eight-entry FIFO of pages. An offer is registered
and then filtered. The queue drops an offered page (accepts it without
queuing) when the page is already queued, is held by a checked slot, or is
among the last 16 pages that completed or were refused a grant. This
recent-pages list is a 16-entry history written by the slot table. A page
popped in the cycle of the compare is still in the queue, and a page reported
to the history in that cycle is compared directly, so neither is missed.
Aborted pages do not enter the history, so a page that stays hot after an
abort is taken again.

The full signal is registered and must already cover the offers that can
arrive before it is seen. It is raised when the queued pages, the offer being
filtered, the offer at the input and a successor offer that can follow a hot
offer would leave fewer than two entries free. The queue can therefore refuse
an offer with fewer than eight pages queued, but it never loses one.

2.6 Slot table
--------------

The slot table holds ``SLOTS`` slots. Each slot holds its page, state, issue
pointer (0 to 64), 64-bit mark bitmap, mark count, outstanding-line count and
guard timer. A slot is in one of four states, which are listed below.

======= ======================================= ==================================================
State   Entered                                 Left
======= ======================================= ==================================================
FREE    reset, notice sent, or refusal          CTRL.ENABLE set, host link up, queue not empty, and no allocated slot still waiting to send its request
REQUEST allocation from the queue head          grant (COPY), refusal (FREE), abort cause (ABORT)
COPY    grant                                   completion (FREE), abort cause (ABORT)
ABORT   abort cause in REQUEST or COPY          notice, or release of a page never granted (FREE)
======= ======================================= ==================================================

At most one slot is allocated per cycle. A slot is checked by the ordering
checkers from the cycle of its allocation until the cycle after its notice
decision, or until it is freed without a notice. Slots in REQUEST, COPY and
ABORT are all checked.

**Grant.** The block has a single grant channel with at most one request
outstanding. Slots in REQUEST take their turn in allocation order, and a slot
is allocated only while no other allocated slot is still waiting to send its
request, so at most two slots are in REQUEST.
``nt_req_valid`` is high for one cycle with the page, and the slot waits for
``nt_gnt_valid``. A grant moves the slot to COPY. A refusal frees the slot
without a notice and puts the page in the recent-pages list.

A slot that meets an abort cause before its grant goes to ABORT. If its
request has not been sent, it is freed at once without a notice. If its
request is outstanding, it waits for the answer. It then sends an abort
notice after a grant, or is freed without a notice after a refusal. A
granted page therefore always ends with one notice.

**Guard.** The guard timer is loaded with GUARD at allocation and again at
each mark, and counts down by one per mclk cycle. The first read of a page
waits until the slot is granted and the timer has run out once, so a mark
before then restarts the wait. Once the timer has run out, marks no longer
hold back the first pass. A write whose verdict left before allocation has
then reached the far tier before the page's first read. Re-copy reads wait
until the guard time since the slot's last mark has passed.

**Line scheduler.** The scheduler issues at most one line per mclk cycle,
taking turns over the eligible slots. A slot in COPY is eligible when its
guard condition holds and it has a line to read. That line is the one at its
issue pointer (0 to 63, in order), or, once the pointer is 64, the lowest
marked line. An issue needs a free command FIFO entry, fewer than 128 ring
entries reserved and the far link joined. Issuing writes {page, line} into
the command FIFO and {slot, line} into the issue log at the ring's reserve
pointer, and raises the slot's outstanding count. A re-copy issue clears the
line's mark bit. The outstanding count falls when the near-tier writer
reports the line taken on ``nt_wr`` or drained.

**Completion.** A slot in COPY is ready to complete when its issue pointer is
64, no mark bit is set, no line is outstanding, and the guard time since its
last mark has passed. The completion is decided in the C2 stage of the
ordering pipeline, and a hit on the slot in that cycle cancels it (section
2.7). On completion the slot sends ``nt_done_valid`` with ``nt_done_abort``
low, puts its page in the recent-pages list and is freed. At most one notice
is decided per cycle, and other ready slots wait and stay checked.

**Abort.** A slot in REQUEST or COPY aborts for one of the following causes:

* Its mark count, counted from allocation, passes MARK_LIMIT.
* The far link goes down (fclk reset or tag-error flush) while the slot has an
  issued line not yet taken on ``nt_wr``. Lines not yet issued do not count,
  because the flush loses only lines in flight.
* The host link goes down (hclk reset).

An aborting slot keeps its slot and stops issuing. Its lines that come back
through the ring are dropped by the near-tier writer and counted as drained.
The abort notice (``nt_done_abort`` high) is decided, and the slot freed, only
when no line is outstanding, either because all issued lines have drained or
because a far-link flush has cleared them. Lines of a freed slot therefore
cannot be counted for its next page.

While the host link is down, no slot is allocated. While the far link is
down, no line is issued. Clearing CTRL.ENABLE stops allocation and lets active
slots finish.

2.7 Ordering
------------

Host events cross from hclk to mclk through two host FIFO lanes of eight
entries each. Each entry holds the event's id, page and line. The hclk side
writes the lanes alternately, and each lane has separate Gray-coded write
and read pointers. The mclk side reads the lanes in the same alternation, at
most once per lane per mclk cycle. Each pointer then moves by at most one per
edge of the clock that drives it, and the older of two events popped together
is known. A single FIFO read twice in one mclk cycle would move its Gray read
pointer by two, and hclk could sample a value that was never written. A lane
cannot overflow at the specified event rate (section 8.2). If one did, the
event would be dropped and counted in HOST_DROPPED.

The mclk side checks events in the three-stage pipeline listed below. The
pipeline has no stall.

===== =======================================================================
Stage Action
===== =======================================================================
C0    Up to two events are popped into ev0 (older) and ev1 (younger).
C1    Each event's page is compared with the pages of all checked slots, from
      registered slot state, and the line's mark and buffered bits are
      selected. Hit (one-hot per event), buffered and id are registered.
C2    Marks are applied to the slots and notices are decided. The verdict
      registers and the notice registers are loaded at the same edge.
===== =======================================================================

Because verdicts and notices are loaded at the same edge, they leave in the
order in which they were decided. Lane 0 carries ev0 and lane 1 carries ev1.
The buffered bit is set when the line's first read has been issued (issue
pointer above the line) and is zero without a hit.

A hit marks the line whether or not its read has been issued, because a read
issued after the check can still pass the write on its way to the far tier.
The hit counts one mark and restarts the slot's guard time. Two events on the
same line in one cycle both hit. The line is marked once and the mark count
rises by two.

Two rules apply at the decision stage:

* **Same-cycle cancel.** A hit in C2 on a slot whose completion is decided in
  the same cycle cancels the completion. The line is marked instead and the
  slot stays in COPY.
* **Masking.** The events compared in C1 during the cycle of a slot's notice
  decision reach C2 one cycle after the notice has left. Their hits on that
  slot are masked. The verdict reports no hit and no mark is applied, because
  the page is already committed and the controller owns it.

2.8 Far requester
-----------------

The far requester on fclk reads commands from the command FIFO and sends one
request per fclk cycle while it holds a credit and the far link is joined.
The request carries the line address and a 7-bit tag, which is a sequence
number. Each ``far_credit`` pulse adds a credit. Credits start at zero after
``frst_n``, are kept through a flush, and return to zero only with
``frst_n``. The port flop of ``far_credit`` has no reset, and the count is
loaded from it while the synchronized reset still holds, so a pulse sampled at
the first two rising edges after ``frst_n`` rises is counted.

Responses return in request order. Each response's tag is compared with the
expected tag. A match writes the line into the staging ring. A mismatch, or a
response with none outstanding, is a tag error and starts a far flush. The
loss of the far link from the mclk side while reads are outstanding starts
the same flush. The flush works as follows:

1. Issue stops and the far link goes down. The mclk side aborts the slots with
   lines outstanding and clears the ring reservations and the issue log.
2. All responses are discarded. The flush waits for the response that
   carries the last tag sent, which in request order is the last that can
   arrive, and then for 64 fclk cycles without a response. A response in
   those 64 cycles starts the count again. An extra response therefore cannot
   end the wait early. The response that caused a tag error is not counted,
   and other responses in the flush count the outstanding reads down to one
   at most.
3. Tags, the ring write pointer and the command FIFO pointers restart at zero,
   and the far link rejoins.

If the last response has not arrived 4096 fclk cycles after the error, the
far requester times out. It then stays stopped, with the far link down, until
``frst_n``, and STATUS.FAR_STOPPED is set. Responses that arrive late after a
time-out therefore cannot match restarted tags. The far tier must discard
all reads issued before ``frst_n`` before it returns its first credit after
``frst_n``.

2.9 Staging ring
----------------

The staging ring holds 128 lines in eight fakeregfile_128x64 macros. Slice k
holds bits [64k+63:64k] of each line. A line is written on the falling edge
of fclk from the ``far_rsp_data`` port register, at the ring write pointer.
The write bus from the rising-edge port flops then has half an fclk period
(1.25 ns) both for setup and for hold, and needs no hold buffers. The write
pointer advances at the rising edge after the write, so an entry is complete
before mclk can see it, and crosses to mclk in Gray code.

The mclk side reads the ring in order into a 512-bit read register, together
with the issue-log entry {slot, line} of the same index. Ring space is
reserved on the mclk side when a line is issued, and the count of reserved
entries is issued lines less lines read. The fclk side writes only responses
to issued lines. It cannot find the ring full and has no full flag.

2.10 Near-tier writer
---------------------

The near-tier writer takes {slot, line, data} from the ring read register and
the page from the slot table, and offers the line on ``nt_wr`` with address
{page, line}. ``nt_wr_ready`` is sampled by a flop, so the writer learns of a
transfer one cycle later. It therefore does not offer in two consecutive
cycles. An offer that is not taken is repeated two cycles later, or withdrawn
if its slot aborts or the far link flushes. No skid buffer is needed,
because at one line per two cycles the ring's read register holds the next
line while an offer waits.

Each line taken is reported to the slot table, which lowers the slot's
outstanding count. Lines of an aborting slot are dropped and reported as
drained. On a far-link flush all held lines are dropped.

2.11 Registers and configuration copy
-------------------------------------

The register map is specified in Samoa-HPF interface, section 4. The APB
registers live on pclk, on the ungated branch. The block uses a copy of the
configuration on mclk (CTRL.ENABLE, THRESHOLD, SUCC_THRESHOLD, EPOCH_LENGTH,
GUARD and MARK_LIMIT, 49 bits in all).

A write that changes the configuration raises a request to mclk with the
whole configuration held stable. mclk takes the copy and acknowledges. A
write that arrives during a copy waits, with ``apb_pready`` low, until the
copy is acknowledged. After an mclk reset, the pclk side sends the whole
configuration again once the configuration link has rejoined.

The statistics counters live on mclk. A read raises a request that mclk
answers with the counter's value, and ``apb_pready`` stays low until then.
The read ends with ``apb_pslverr`` if the configuration link is down when it
starts or goes down while it waits, as an mclk reset takes it. The statistics acknowledge crosses to pclk
through one stage more than the configuration link's state (section 4.2).
HOST_DROPPED is counted on hclk in Gray code and crosses to mclk through
three stages into a copy that is loaded only while the host link is up on
mclk. STATUS bits are synchronized to pclk.

3. Memories
===========

The block uses 16 ASAP7 platform macros, each behind a wrapper, with
behavioural models written by the project. They are listed below with the
macro power that the statement of work gives for the IR-drop target
(``macro_mw``).

================== ===== =============== ======================== ========================== ================ ========
Macro              Count Size (um)       Use                      Clock                      Wrapper          macro_mw
================== ===== =============== ======================== ========================== ================ ========
fakeram_256x128    4     16.72 x 84.0    hotness banks            mclk, gated                hpf_sram_256x128 5 mW
fakeram_256x64     4     16.72 x 42.0    successor banks          mclk, gated                hpf_sram_256x64  3 mW
fakeregfile_128x64 8     8.36 x 33.6     staging ring slices      write fclk (falling), read hpf_stage_ram    2.5 mW
                                                                  mclk, both gated
================== ===== =============== ======================== ========================== ================ ========

Each macro has a clock gate beside its clock pin, enabled by its access. The
single-port banks read and write in one cycle each, with a synchronous read.
The staging macros have a write port on inverted fclk and a read port on
mclk, each with a separate gate.

Every sign-off limits file carries these figures as ``[power] macro_mw``,
52 mW for the 16 macros. Sign-off adds each macro's figure to the power that
its Liberty view gives on the testbench's workload run, and uses the sum both
in the IR-drop analysis (section 6) and in its workload power figure
(``power_mw``). The macro power of a sign-off run is therefore not the
macros' Liberty power. In the release run of release 1.0 the macros came to
71.9 mW, which is the 52 mW of ``macro_mw`` and about 19.9 mW of Liberty
power. The Liberty part includes a fixed leakage of 128.9 uW per macro,
2.06 mW for the 16.

The macro Liberty views are typical only (0.7 V, 25 C). Their arcs carry a
10% derate in both modes, and every figure that rests on them (macro setup,
hold and access times, the timing of paths to and from the macros, and the
macros' Liberty power) is an estimate.

Derivative W (release 1.6) holds the hotness and successor tables in three
256x256 macros (sections 2.2 to 2.4), which brings the count to 11. The
memory test and repair of the expander give each instance its own collar and
fuses, so the count is what matters. The macro has the 256x128's access time
(218 ps), access energy and leakage, and no power figure of its own in the
statement of work. Its ``macro_mw`` is the larger rate by bit of the two
tables that it replaces, four 256x64 macros at 3 mW, so W's 11 macros carry
56 mW. Its model is written from the 256x128 model by ``scripts/wide_model``,
which changes the name and the width only. W's macros are listed below.

================== ===== =============== ========================== ================ ========
Macro              Count Size (um)       Use                        Wrapper          macro_mw
================== ===== =============== ========================== ================ ========
fakeram7_256x256   2     33.25 x 84.0    hotness, H0 and H1         hpf_sram_256x256 12 mW
fakeram7_256x256   1     33.25 x 84.0    successor, S0              hpf_sram_256x256 12 mW
fakeregfile_128x64 8     8.36 x 33.6     staging ring slices        hpf_stage_ram    2.5 mW
================== ===== =============== ========================== ================ ========

The three wide macros are clocked by mclk through a gate each, enabled by
their access. All 525 pins of the wide macro are on its west edge on M4.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The four functional clocks (mclk, hclk, fclk, pclk) come from independent
PLLs and are asynchronous to each other. Each unit takes each of its clocks
through a clock multiplexer of its own that selects ``scan_clk`` when
``test_mode`` is high, 13 in all, and the clock and reset unit has one more
for each clock, which serves the reset synchronizers, the far-link join and
the command FIFO. Each multiplexer output is the root of that unit's tree,
and the layout places the multiplexer where the tree begins, so that
``scan_clk`` reaches every tree as directly as the functional clock does.
``test_mode`` is static within a mode, and the multiplexers do not switch
under a running clock.

The block has two timed modes:

* ``func``, with ``test_mode`` and ``scan_en`` low and the four functional
  clocks running.
* ``shift``, with ``test_mode`` and ``scan_en`` high and ``scan_clk`` at
  100 MHz driving all four trees.

Capture is not a timed mode, because the statement of work names only the
functional and shift modes.

Full scan uses 16 chains, balanced to within 2% in length and stitched after
placement. Chains are ordered by domain, with a lockup latch wherever a chain
passes from one tree to another. Negative-edge flops, if any, lead their
chain. No chain ends on the first stage of a synchronizer. The reset
synchronizers hold every synchronized reset released while ``test_mode`` is
high, so the raw resets reach nothing past their synchronizers in any mode,
and the resets play no part in shift.

4.2 Crossings
-------------

The crossings and their schemes are listed below.

====================================== ============== ==========================================
Crossing                               Clocks         Scheme
====================================== ============== ==========================================
Host FIFO lanes                        hclk to mclk   two lanes, Gray write and read pointers
Command FIFO                           mclk to fclk   Gray write and read pointers
Staging ring                           fclk to mclk   Gray write pointer, reservation on mclk
Configuration copy                     pclk to mclk   request and acknowledge, data held
Statistics read                        pclk to mclk   request and acknowledge, data held, three-flop acknowledge
Link state of the three links          both ways      two-flop synchronizers, join handshake
STATUS bits                            to pclk        two-flop synchronizers
HOST_DROPPED                           hclk to mclk   Gray-coded counter, three flops, copy held while the host link is down, then read as a statistic
====================================== ============== ==========================================

Where a FIFO or ring write pointer enters the reading side, a third flop
follows the two-flop synchronizer. A reset of the writing side moves its
pointer to zero in several bits at once, and the extra stage keeps that jump
from reaching the reader before its link has dropped. HOST_DROPPED's Gray
count has the same third flop, and its mclk copy is loaded only while the
host link is up. The statistics acknowledge also has a third flop on pclk,
because an mclk reset moves it while the previous read's word still waits on
mclk.

In the constraints, each pair of clocks is bounded by one period of the
faster clock, so that the bits of a Gray pointer arrive within one cycle of
each other and held data settles before its request is seen. Hold is not
checked across asynchronous clocks.

The block has three links, the host link (hclk and mclk), the far link (fclk
and mclk, covering the command FIFO and the staging ring together) and the
configuration link (pclk and mclk). Each link is joined by ``hpf_cdc_join``
as follows:

1. Each side has a ready flop and sees the other side's ready through a
   synchronizer.
2. A side that sees the other side's ready fall flushes its pointers to zero
   and waits, keeping its own ready high.
3. A side leaving reset or a flush waits until the other side has seen it
   down, and then raises its ready.
4. Both sides are active when each sees the other ready. A side uses the
   crossing only while it is active.

The worst-case join time is given in Samoa-HPF interface, section 2.

4.3 Resets
----------

Each domain has an active-low reset (``mrst_n``, ``hrst_n``, ``frst_n``,
``presetn``), synchronized in that domain by ``hpf_reset_sync`` with
asynchronous assertion and synchronous release. Functional logic uses the
synchronized reset synchronously. The minimum reset length is given in
Samoa-HPF interface, section 2.

The effects of a reset of one domain alone, as seen at the ports, are listed
in Samoa-HPF interface, section 2. Inside the block they come about as
follows.

* ``mrst_n`` clears all slots, both tables, the candidate queue, the
  configuration copy and the statistics other than HOST_DROPPED. All three links go down. With reads
  outstanding, the fclk side starts a far flush (section 2.8) and rejoins
  only after the responses have drained, so that no old response enters the
  new ring. The pclk side sends the configuration again once the
  configuration link rejoins.
* ``hrst_n`` takes the host link down. The mclk side aborts every slot in
  REQUEST or COPY and allocates none until the link has rejoined, because host
  writes during that time go unchecked.
* ``frst_n`` takes the far link down. The mclk side aborts every slot with an
  issued line not yet taken, clears the ring reservations and the issue log,
  and drops the lines held by the near-tier writer. Credits restart at zero.
* ``presetn`` returns the APB registers to their defaults and takes the
  configuration link down. The defaults are copied to mclk once the
  configuration link rejoins.

4.4 Clock gating
----------------

Clock gating is used throughout, to meet the idle power target. Each unit
has a root clock gate (``hpf_clock_gate``, an ASAP7 ICG with its test enable
on ``test_mode``). A root gate is enabled while its unit holds work or has a
request at its input. Each macro has a gate beside its clock pin.
Synthesis infers no clock gates of its own (its report names none), so every
gate in the netlist is one of the RTL's 39 instances, and a register with a
load enable is otherwise clocked by its unit's root-gated clock and holds
its value through a multiplexer.

Derivative C-LP (release 1.5) adds 58 register gates and removes the
statistics counters' shared gate, 96 gates in all. Each new gate takes its
unit's ungated clock and is enabled exactly when its register can load, so
every register stays one gate deep. They are listed below.

============================= ============= ======================================
Registers                     Gates         Enabled by
============================= ============= ======================================
Issue log, 128 entries        16, one for   an issue into the group of eight
                              eight entries entries that the reservation points at
Staging read register         1             a load from the fetch stage
Near-tier held line           1             a load from the staging ring
Slot marks and page           14, one a     a reset, a host hit, a re-copy read of
                              slot          the slot or its allocation
Statistics counters           14, one a     its increment or a reset
                              counter
Candidate queue pages         8, one an     an offer written at the tail
                              entry
Completed page history        4, one for    a recent page written into the group
                              four entries
============================= ============= ======================================

The following stay on the ungated branch of their tree: reset synchronizers,
synchronizers, join handshakes, the APB registers, and the port flops of
signals that can arrive at any time (``miss_valid``, ``nt_gnt_valid``,
``nt_wr_ready``, the host event port, ``far_credit`` and ``far_rsp_valid``).

A root gate is forced open while its domain's synchronized reset is
asserted. A unit whose gate was closed when the reset arrived would otherwise
not see its synchronous reset. The synchronized reset stays asserted for at
least two edges of the gated clock. This follows from the minimum reset length
of four cycles, since the gate opens at most one edge after the reset is
asserted.

In the idle state (links up, no misses, no migrations) only the clock trees
up to the root gates, the ungated branch and the pclk registers toggle.

5. Floorplan
============

The core is a portrait rectangle, because the two 512-bit interfaces are on
the west and east edges. The areas that set its size are listed below.

======================= ======================= ===========
Item                    Calculation             Area (um2)
======================= ======================= ===========
Hotness banks           4 x 16.72 x 84.0        5,618
Successor banks         4 x 16.72 x 42.0        2,809
Staging slices          8 x 8.36 x 33.6         2,247
Macros                                          10,674
Standard cells          about 48,000 cells      about 7,000
Total                                           about 17,700
======================= ======================= ===========

At 53% utilization the core needs about 33,400 um2. The trial core is about
160 x 206 um (32,960 um2, aspect 1.29), which gives 53.6%. The standard-cell
area is an estimate until synthesis. The clock tree, hold buffers and repair
added more than planned, so the core of the routed layout is 165.3 x 213.0 um
(35,224 um2), at 53.5% on release 1.0's delivered layout (r36).

The staging ring is a row of eight macros along the south edge, bit-sliced,
each with a channel on its west side for its fclk write registers and mclk
read registers. The lookup is a column about 100 um wide and 130 um tall in
the north-west corner, with the hotness banks in two back-to-back pairs along
the north edge and the successor pairs directly under them. The slot table,
checkers, candidate queue and line scheduler fill the east of the centre. The
hclk side of the ordering unit and the APB registers sit under their pins in
the eastern 60 um of the north edge.

Macro positions, halos, pin regions and the channels between macros are
given in Samoa-HPF floorplan.

6. Power grid and IR drop
=========================

The grid uses M1 and M2 rails and M5 and M6 straps. M7 to M9 carry a mesh over
the macros if the drop needs it. The macro power pins (M4) are joined to the
M5 straps. Signals route on M1 to M7 only.

The IR-drop limit is 3% of the supply on each rail, VDD and VSS, as set in
the statement of work, section 4. For this target the statement of work
gives the macros' power as 5 mW per 256x128 macro, 3 mW per 256x64 macro and
2.5 mW per staging macro, 52 mW for the 16 macros (``macro_mw``, section 3).
Sign-off's analysis adds these figures to each macro's own Liberty power on
the testbench's workload run at TT, and takes the standard cells' power from
the same run. In the release run of release 1.0 the macros came to 71.9 mW
(52 mW of ``macro_mw`` and about 19.9 mW of Liberty power), and the drop was
0.573%.

Sign-off's workload power figure, ``power_mw``, is the sum of the same
per-instance power, averaged over the whole workload run. It therefore holds
the 52 mW of ``macro_mw`` on top of the block's Liberty power. On release
1.0's layout r36 it is 86.12 mW, of which 34.12 mW is Liberty power.

7. Clock trees and physical budgets
===================================

The budgets below come from the statement of work, section 4.

========================================= ======================================
Budget                                    Limit
========================================= ======================================
Skew per domain                           80 ps
Insertion delay, root gates included      350 ps
Hold buffers                              under 10% of standard-cell area
Idle standard-cell power                  at most 15% of the workload's
SLVT cells                                at most 35% of cells
Setup                                     SS, 0.63 V, 100 C, 5% OCV
Hold                                      SS, TT and FF, both modes
Clock uncertainty                         setup 3% of each period, hold 10 ps
========================================= ======================================

The root gates put the gated branches later than the ungated synchronizers
and APB registers beside them. The tree must balance the two, because skew
is counted over the whole domain. The largest hold risks are the 512-bit
paths between the staging macros and their fclk and mclk flops, and the shift
paths that cross from one tree to another. The falling-edge write removes
the first of these on the write side. Lockup latches cover the second.

At 7,000 um2 of standard cells, the hold-buffer limit is about 700 um2.

8. Sizes and margins
====================

The main sizes are derived below. No figure in this section has been
measured. The testbench's workload run prints the measured throughput and
verdict latency as ``fclk_cycles_per_page`` and ``verdict_latency_mclk``.

8.1 Staging ring depth
----------------------

At one line per fclk cycle, a ring entry must stay reserved for the whole
time from issue to the mclk read of its data. 128 entries therefore cover 128
fclk cycles (320 ns) of that time. The part of it that is not far-tier latency
is listed below.

================================================== ==================
Step                                               fclk cycles
================================================== ==================
Issue and command FIFO write (1 mclk)              0.4
Write pointer, three stages and phase on fclk      4
FIFO read and request register                     1
Response register and falling-edge write           1
Write pointer, three stages and phase on mclk      1.8 (4 mclk)
Ring read and reservation release (2 mclk)         0.9
Total                                              about 9
================================================== ==================

This leaves about 119 fclk cycles. The ring is rated for a far-tier latency,
from request port to response port, of up to about 110 fclk cycles (275 ns).
The remaining 9 cycles cover the near-tier writer's turn-around and the
credit return. A longer latency lowers the throughput but loses no data.

8.2 Host FIFO lanes
-------------------

The round trip of a lane's pointers at one event per hclk cycle is listed
below.

================================================== ==================
Step                                               Time (ns)
================================================== ==================
Entry and write pointer written (1 hclk)           1.0
Three stages and phase on mclk (4 mclk)            4.4
Pop in C0 (1 mclk)                                 1.1
Two stages and phase on hclk (3 hclk)              3.0
Total                                              about 9.5
================================================== ==================

At 1 G events/s, about 9.5 events are in flight over a round trip, about 4.8
in each lane. Each lane has eight entries, which leaves about 3 entries per
lane. The checkers have no stall, so this margin only has to cover phase
variation.

8.3 Verdict latency
-------------------

The verdict latency runs from the hclk edge that samples an event into its
port register to the mclk edge that presents the verdict. Its budget is
listed below.

================================================== ==================
Step                                               Time (ns)
================================================== ==================
Capture at the sampling edge                       0
Lane entry and write pointer written (1 hclk)      1.0
Three stages and phase on mclk (4 mclk)            4.4
Pop into ev0 or ev1 (C0)                           1.1
Compare (C1)                                       1.1
Decision and verdict register (C2)                 1.1
Total                                              8.8 (7.9 mclk)
================================================== ==================

The budget is 8 mclk cycles against the limit of 10. The third synchronizer
stage of section 4.2 costs one of these cycles, and without it the figure is
6.9 cycles. The lane entry and its Gray write pointer must be written at the
same edge. Each further hclk stage costs 0.9 mclk cycles of the margin.

8.4 Rates
---------

The rates that set the throughput are listed below.

=============================== ====================== =======================
Path                            Rate                   Against
=============================== ====================== =======================
Ordering checkers               2 x 900 M = 1.8 G/s    1.0 G events/s arriving
Each host FIFO lane, read       900 M/s                500 M/s written
Miss intake                     1 per 2 mclk, 450 M/s  fixed bank schedule
Line scheduler                  1 per mclk, 900 M/s    400 M lines/s
Far requester                   1 per fclk, 400 M/s    sets the throughput
Near-tier writer                1 per 2 mclk, 450 M/s  400 M lines/s
=============================== ====================== =======================

At one line per fclk cycle a page takes 64 fclk cycles (160 ns). This needs
one credit per fclk cycle from the far tier and ``nt_wr_ready`` high. The
near-tier writer has 12% of rate margin. The 16-entry command FIFO is far
deeper than its pointer round trip of about seven fclk cycles. A slot lives
for about the guard time, 64 fclk cycles of issue and the ring latency, about
220 fclk cycles at the reset GUARD and a 110-cycle far latency. About four
slots therefore keep the line rate. The other slots hold pages delayed by
grants and re-copies.

8.5 Port budgets
----------------

The time left inside the block for each port path is the clock period less
the external delay of the statement of work, section 4, and the setup
uncertainty. It is listed below.

================= ===== ============= ============== =========== =============
Ports             Clock Period (ps)   External (ps)  Uncertainty Inside (ps)
================= ===== ============= ============== =========== =============
West, inputs      mclk  1,111         400            33          about 680
West, outputs     mclk  1,111         450            33          about 630
North, host       hclk  1,000         500            30          470
East, inputs      fclk  2,500         1,250          75          1,175
East, outputs     fclk  2,500         1,100          75          1,325
North, APB        pclk  10,000        5,000          300         4,700
================= ===== ============= ============== =========== =============

The external delays are referred to the mean clock arrival at the port
registers, so the insertion delay does not enter these figures. The skew
between port registers and the 5% OCV come out of them. Each port is
registered at the edge with no logic before or after its flop, so each figure
holds one flop and the wire to its pin.

9. Protocol models
==================

The re-copy protocol (host writes, copies, grants, guard time, completion and
abort) is model-checked with two models, one of the messages and one of the
slot-table pipeline cycle by cycle. Their scope, what they leave out, their
findings and the decisions that they forced are given in Samoa-HPF protocol
models.

10. RTL freeze
==============

The RTL is frozen from the commit that gated the staging ring, the FIFO
storage and the configuration copy for idle power, the last change that the
first routed layout called for. After the freeze an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

Two changes were made after the freeze. The top level gives each unit its own
clock multiplexers (section 4.1), in place of one multiplexer a clock at the
clock pins, because the scan_clk insertion delay missed its 350 ps limit
with every placement of pins and multiplexers that was tried (run record
"r17 to r33: clock insertion delay"). The functional logic is unchanged, and
the placed netlist is proved equal to the RTL in the functional mode.
Release 1.8 mends four faults that tests showed in the far requester, the
statistics acknowledge and the HOST_DROPPED crossing: credits after
``frst_n``, the restart after a tag error, a statistics read while mclk
enters reset, and HOST_DROPPED after ``hrst_n`` alone (Samoa-HPF
verification, section 10).

Release 1.1 changes the design without changing the frozen RTL. A
SUCC_THRESHOLD of zero turns successor offers off (section 2.4), which gates
the next state of the successor's two offer registers. The change is kept as
a patch, with the bench and model patches that test it, and was made on
release 1.0's routed layout by a functional ECO of four gates. Its request,
patches and sign-off are described in the ECO's own notes under
``eco/succ_off``.

Release 1.3 makes a second change in the same way. A THRESHOLD of zero turns
hot offers off (section 2.2), which gates the hotness unit's promote
decision, and so the next state of its offer and refusal registers and the
refusal select of the count write-back. The change is kept as a patch applied
after release 1.1's, with the bench and model patches that test it, and is
laid out on its own in revision B's floorplan and footprint. It is signed
off as the configuration ``samoa_hpf_thr_off``. Its request, patches and bench
sequence are described in the change's notes, "Hot offers off (release 1.3)".

Release 1.5 changes the design for power alone, without changing the
frozen RTL. Derivative C-LP adds register clock gates (section 4.4) and scrub
passes that leave a bank idle when no stamp needs them (section 2.3), as two
patches applied after release 1.1's and release 1.3's, each with its reason
from the power breakdown of derivative C. Neither changes the behaviour at
the ports, so the bench is not patched. They are described in
"Derivative C-LP: derivative C at less workload power" and signed off as
the configuration ``samoa_hpf_lp``.

Release 1.6 changes the memories. Derivative W holds the hotness and
successor tables in three 256x256 macros (sections 2.2 to 2.4 and 3), by one
patch applied after C-LP's two. Its reason is the expander's limit of 11
SRAM instances for this block. The bench is not patched. The change is
described in "Derivative W: the tables in 256x256 macros" and signed off as
the configuration ``samoa_hpf_wide``.
