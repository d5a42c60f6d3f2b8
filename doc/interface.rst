..
   ============================================================================
   interface.rst -- ports, protocols and registers of Samoa-HPF
   ============================================================================

###########################
Samoa-HPF interface
###########################

1. Overview
===========

Samoa-HPF counts DRAM cache misses per 4 KB page, picks the pages whose count
reaches a programmed threshold, and copies each picked page from the far tier
to the near tier through a two-clock staging ring. Host writes and
back-invalidate write-backs are checked against every page in flight, and a
line written during its copy is copied again. This document specifies what is
seen at the ports and registers. It is complete enough to verify the block
from.

Every address on the ports is a line address of 34 bits. Bits [33:6] are the
page and bits [5:0] the line within the page (64 lines of 64 bytes).

Every data port is registered directly at the block edge. An input is sampled
by a flip-flop on the rising edge of its clock, and an output is driven by a
flip-flop. The block therefore learns of a handshake one cycle after the edge
at which it happened, which shapes the protocols below.

2. Clocks and resets
====================

The four functional clocks are asynchronous to each other. The following
table lists them.

======== ========= ========== ==========================================
Clock    Frequency Reset      Domain
======== ========= ========== ==========================================
mclk     900 MHz   mrst_n     miss, near-tier, completion and verdict ports
hclk     1.0 GHz   hrst_n     host events
fclk     400 MHz   frst_n     far tier
pclk     100 MHz   presetn    APB configuration and statistics
scan_clk 100 MHz   none       scan shift only (test_mode high)
======== ========= ========== ==========================================

Resets are active low. Assertion is asynchronous and release is
synchronized in each domain. A reset must be held low for at least four
cycles of its own clock. Release takes effect at the third rising edge of the
domain's clock after the pin rises. A port never accepts a transfer while the
logic behind it is in reset: from the first clock edge after assertion until
release, ``miss_ready``, ``nt_wr_valid``, ``nt_req_valid``, ``nt_done_valid``,
``vd_valid``, ``far_req_valid`` and ``apb_pready`` are low. Host events
sampled before release takes effect are ignored and not counted. An APB
transfer whose setup phase falls before then is answered as if its setup
phase were at that edge. ``far_credit`` is the exception (section 3.7).

A reset of one domain alone affects the other domains as follows.

========== ==================================================================
Reset      Effect on the rest of the block
========== ==================================================================
mrst_n     Every slot, the tables, the candidate queue, the configuration copy
           and the statistics are cleared, except HOST_DROPPED, which is
           counted on hclk and kept. The configuration copy returns to
           the register defaults until the APB side sends the whole
           configuration again, which it does by itself once both sides are
           out of reset. Far-tier reads in flight are received and discarded.
           Host events that arrive before the host link rejoins are dropped
           and counted in HOST_DROPPED.
hrst_n     Every slot that has taken a page and not yet sent its notice or
           been refused is aborted. No slot is allocated until the host link
           has rejoined. Host events presented after release but before the
           link rejoins are dropped and counted. Events sampled in the last
           few hclk cycles before the assertion can be lost without a
           verdict. Their pages are aborted with every other page in flight,
           so no page commits with an unchecked write.
frst_n     The command queue and the staging ring are flushed. Every slot
           with an issued line not yet taken on ``nt_wr`` is aborted. Far-tier
           credits restart at zero. The far tier must discard every read
           issued before ``frst_n`` before it returns its first credit after
           release.
presetn    The APB registers return to their defaults, and the defaults are
           copied to mclk once the configuration link rejoins.
========== ==================================================================

A link between two domains rejoins by handshake a few cycles after both
sides are out of reset, about 8 cycles of the slower clock. The far link
rejoins only once every far-tier read issued before the reset has been
answered and 64 fclk cycles have passed without a response (section 3.7).

3. Ports
========

3.1 Miss events (west, mclk)
----------------------------

A miss is transferred at a rising mclk edge where ``miss_valid`` and
``miss_ready`` are both high. ``miss_valid`` must stay high with a stable
address until transferred. The block accepts one miss per two mclk cycles
sustained, and short bursts faster. After ``mrst_n`` is released,
``miss_ready`` stays low until the tables have been cleared. It rises at the
261st rising mclk edge after ``mrst_n`` is released.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
miss_valid      in  1      miss event valid
miss_ready      out 1      block can accept a miss
miss_addr       in  34     missed line address
=============== === ====== =================================================

3.2 Grant channel (west, mclk)
------------------------------

Before the first read of a page the block asks the DRAM cache controller for
a grant. ``nt_req_valid`` is high for one cycle with the page. At most one
request is outstanding. The controller answers with ``nt_gnt_valid`` high for
one cycle, any number of cycles later, and ``nt_gnt_ok`` high to grant or low
to refuse. The controller grants only a page that it does not hold in the near
tier and whose write-backs have all reached the far tier. From the grant until
the page's completion notice the controller must not make the page resident by
any other means. A refused page is dropped without a notice.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
nt_req_valid    out 1      grant request, one cycle
nt_req_page     out 28     page asked for
nt_gnt_valid    in  1      answer to the outstanding request, one cycle
nt_gnt_ok       in  1      1 grant, 0 refuse
=============== === ====== =================================================

3.3 Near-tier line writes (west, mclk)
--------------------------------------

A line is transferred at a rising mclk edge where ``nt_wr_valid`` and
``nt_wr_ready`` are both high. Because ``nt_wr_ready`` is sampled by a
flip-flop, ``nt_wr_valid`` is never high in two consecutive cycles. An offer
that is not taken is normally offered again two cycles later, but it can be
withdrawn when its page is aborted or the far link is flushed. The controller
must therefore treat each cycle of ``nt_wr_valid`` as a separate offer. The
lines of one page are written in the order in which they were read from the
far tier. A line that is copied again is written again, later.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
nt_wr_valid     out 1      line offered
nt_wr_ready     in  1      controller takes the offered line
nt_wr_addr      out 34     line address
nt_wr_data      out 512    line data
=============== === ====== =================================================

3.4 Completion notices (west, mclk)
-----------------------------------

Every granted page ends with exactly one notice, ``nt_done_valid`` high for
one cycle. ``nt_done_abort`` low means that every line of the page has been
written with data that is current for every host write whose verdict left no
later than the notice. ``nt_done_abort`` high means that the copy was
abandoned, and the controller must discard the lines that it took for the
page. No line of a page is offered on ``nt_wr`` after its notice. There is no
ready. The controller drops line writes and notices for a page that it
already holds.

A verdict presented in the same cycle as a notice was decided before the
notice. The controller routes each host write by the residency of its page
when the write's verdict arrives, not when the write itself arrives.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
nt_done_valid   out 1      notice, one cycle
nt_done_page    out 28     page
nt_done_abort   out 1      1 abort, 0 complete
=============== === ====== =================================================

3.5 Host events (north, hclk)
-----------------------------

An event is sampled at every rising hclk edge where ``host_ev_valid`` is high,
one per cycle without limit on burst length. There is no ready. Host writes
(``host_ev_type`` = 0) and back-invalidate write-backs (``host_ev_type`` = 1)
are treated alike.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
host_ev_valid   in  1      event valid
host_ev_type    in  1      0 host write, 1 back-invalidate write-back
host_ev_id      in  8      identifier, returned with the verdict
host_ev_addr    in  34     written line address
=============== === ====== =================================================

3.6 Verdicts (west, mclk)
-------------------------

Every event that is sampled while the host link is up returns exactly one
verdict on lane 0 or lane 1, in the order of arrival, unless a reset of hclk
or mclk intervenes (section 2). When both lanes are
valid in one cycle, lane 0 holds the older event. ``vd_id[7:0]`` belongs to
lane 0 and ``vd_id[15:8]`` to lane 1. The verdict latency, from the hclk edge
that samples the event to the mclk edge that presents its verdict, is at most
10 mclk cycles.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
vd_valid        out 2      verdict valid, one bit per lane
vd_id           out 16     event identifier, 8 bits per lane
vd_hit          out 2      the line belongs to a page in flight and was marked for re-copy
vd_buffered     out 2      with a hit, the line's first read had already been issued
=============== === ====== =================================================

3.7 Far tier (east, fclk)
-------------------------

The block sends a read request, one cycle of ``far_req_valid``, for each
credit that it holds. Credits start at zero after ``frst_n``, and the far tier
returns credits as one-cycle ``far_credit`` pulses. Every pulse sampled from
the first rising fclk edge after ``frst_n`` rises is counted. The far tier
must not have more than 255 credits unused at the block. The far tier returns
read data in request order, one cycle of ``far_rsp_valid`` per request, with
the request's tag. Read data must be current for every host write whose data
reached the far tier before the read did.

A response whose tag differs from the expected one, or that arrives with no
read outstanding, is a tag error. The block then aborts the pages with lines
outstanding and discards every response. It waits for the response that
carries the tag of the last read it issued, which in request order is the
last that can arrive, and then for 64 fclk cycles without a response. Only
then does it restart its tags at zero. If that response has not arrived 4096
fclk cycles after the error, the block stops issuing until ``frst_n`` and
sets STATUS.FAR_STOPPED.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
far_req_valid   out 1      read request
far_req_addr    out 34     line address
far_req_tag     out 7      tag, a sequence number
far_credit      in  1      one credit returned
far_rsp_valid   in  1      read data valid
far_rsp_tag     in  7      tag of the request answered
far_rsp_data    in  512    line data
=============== === ====== =================================================

3.8 APB (north, pclk)
---------------------

The APB4 slave has at least one wait state on every access. ``apb_pready`` is
high for one cycle to end a transfer. ``apb_pprot`` is ignored.

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
apb_psel        in  1      select
apb_penable     in  1      access phase
apb_pwrite      in  1      write
apb_paddr       in  12     byte address, word aligned
apb_pwdata      in  32     write data
apb_pstrb       in  4      write byte strobes
apb_pprot       in  3      protection, ignored
apb_pready      out 1      transfer ends
apb_prdata      out 32     read data
apb_pslverr     out 1      error
=============== === ====== =================================================

3.9 Test (south)
----------------

=============== === ====== =================================================
Port            Dir Width  Description
=============== === ====== =================================================
scan_clk        in  1      scan shift clock, replaces every functional clock when test_mode is high
test_mode       in  1      0 functional, 1 scan
scan_en         in  1      1 shift
scan_in         in  16     chain inputs
scan_out        out 16     chain outputs
=============== === ====== =================================================

4. Registers
============

The register map is listed below. Unused bits read as zero. Byte strobes
apply to the read-write registers. A write to a read-only or unmapped address,
and a read of an unmapped address, end with ``apb_pslverr`` high, change
nothing and return zero.

====== ============== ==== ======= =========================================
Offset Name           Type Reset   Fields
====== ============== ==== ======= =========================================
0x000  CTRL           RW   0x0     [0] ENABLE: allocate new slots
0x004  THRESHOLD      RW   0x10    [7:0] promotion count, 0 turns hot offers off (release 1.3)
0x008  SUCC_THRESHOLD RW   0x8     [3:0] successor confidence for promotion, 0 turns successor offers off (release 1.1)
0x00C  EPOCH_LENGTH   RW   0x400   [15:0] accepted misses per epoch, stored as 256 when lower after the byte strobes are merged
0x010  GUARD          RW   0x40    [11:0] guard time in mclk cycles
0x014  MARK_LIMIT     RW   0x10    [7:0] marks after which a page is aborted
0x018  STATUS         RO   --      [0] MCLK_UP, [1] HOST_UP, [2] FAR_UP, [3] FAR_STOPPED
0x100  MISSES         RO   0       accepted misses
0x104  PROMOTED       RO   0       pages queued
0x108  DROPPED        RO   0       offers dropped as duplicates
0x10C  REFUSED        RO   0       offers refused, queue full
0x110  STARTED        RO   0       grants
0x114  DENIED         RO   0       refusals
0x118  COMPLETED      RO   0       completion notices
0x11C  ABORTED        RO   0       abort notices
0x120  LINES_READ     RO   0       reads issued by the line scheduler, re-copies included, and those that a far link flush discards before they reach ``far_req``
0x124  RECOPIES       RO   0       re-copy reads issued by the line scheduler, including those that a far link flush discards before they reach ``far_req``
0x128  LINES_WRITTEN  RO   0       lines taken on nt_wr
0x12C  HOST_EVENTS    RO   0       host events checked
0x130  HOST_HITS      RO   0       host events with a hit verdict
0x134  FAR_FLUSHES    RO   0       times the far link went down (fclk reset or tag error while it was up)
0x138  HOST_DROPPED   RO   0       [15:0] host events dropped while the host link was down, or on a full lane, counted on hclk and cleared by ``hrst_n`` only
====== ============== ==== ======= =========================================

The configuration registers live on pclk, and the block uses a copy of them
on mclk. A write that changes the configuration sends the whole configuration
to mclk, and the write ends when the copy has been taken. A write that arrives
while a copy is in flight waits for it. A write while mclk is in reset ends at
once, and the configuration is sent when mclk rejoins. Reads of configuration
registers and STATUS end after one wait state.

The statistics counters other than HOST_DROPPED live on mclk and count from
``mrst_n``. They are 32-bit and wrap. While an ``hrst_n`` holds the host link
down, a HOST_DROPPED read returns the count from before the reset. A read
waits until mclk has answered. If mclk is in reset when the read starts, or
enters reset while it waits, or if the configuration link is down, as it is
until it rejoins after a reset of either side, the read ends with
``apb_pslverr`` high and zero data.

5. Operation
============

5.1 Counting and promotion
--------------------------

Each accepted miss is looked up in a table of 1,024 sets of four ways. A page
found in the table has its count raised by one, saturating at 255. A page not
found replaces the lowest-numbered invalid way, or else the way with the
lowest count, with a count of one. Every count decays by halving once per
epoch. An epoch is EPOCH_LENGTH accepted misses, and it can stretch while the
table is being brought up to date. The epoch advances at edge 1 of the lookup
of the miss that completes EPOCH_LENGTH counted misses, so that miss is
decayed and stamped with the new epoch. Misses looked up while the epoch is
held are not counted. A miss that leaves its page's count at THRESHOLD or above
offers the page to the candidate queue. If the queue cannot be sure of an
entry for the page and for a successor behind it, the offer is refused and the
page's count is set to THRESHOLD minus one, so its next miss offers it again.
For each page offered and not refused, a successor page whose confidence
reaches SUCC_THRESHOLD is offered right after it. A page's successor is the
page of the next miss to a different page, and its confidence rises when that
order repeats. A confidence is 1 to 15.

From release 1.1, a SUCC_THRESHOLD of zero turns successor offers off, and
no successor is then offered or refused. In release 1.0 the values 0 and 1
act alike. Each successor is decided against the mclk copy of the
configuration in the cycle of its page's hot offer. A configuration write
ends only after the copy has been taken, so once a write of zero has ended
no further successor is offered, and once a write of a non-zero value has
ended successors are offered again. For a hot offer made while such a write
is in flight the order is free, and its successor may or may not be offered.
A successor already offered stays in the queue.

From release 1.3, a THRESHOLD of zero turns hot offers off, and with them
successor offers. A miss is then neither offered nor refused, REFUSED does
not count it, and its page's count is kept as counted, also while the queue
is full. After THRESHOLD is raised again, a page whose count is at or above
it is offered on its next miss. Releases 1.0 to 1.2 offer every missed page
at zero, and with the queue full refuse it and set its count to zero. Each
miss is decided against the mclk copy of THRESHOLD, so a miss decided while a
write of THRESHOLD is in flight may or may not be offered. Software can set
THRESHOLD to zero to let the slots drain the candidate queue without new
offers. Clearing CTRL.ENABLE instead stops new slots and leaves the pages
queued.

The candidate queue holds eight pages. A page is refused while seven
entries are taken or reserved by offers still in the queue's pipeline, so the
last entry is kept for the successor of the page before it. A queue filled by
hot pages alone therefore holds seven. The queue drops an offered page that is
already queued, held by a slot, or among the last 16 pages that completed or
were refused a grant.

5.2 Migration
-------------

While CTRL.ENABLE is set, the host link is up and no allocated slot is still
waiting to send its request, a free slot takes the head of the candidate queue
and asks for a grant. At most two slots are therefore in REQUEST, one whose
request is outstanding and one waiting to send. From the cycle of allocation
on, host events are checked against the slot's page. The first read waits for
the grant and for one guard time (GUARD) with no mark. The guard time starts
at allocation, and a mark before it has run out starts it again. Once it has
run out, marks hold back only the re-copies. The block then reads lines 0 to
63 in order, at most one read per mclk cycle over all slots, taking turns between
slots. Once all 64 have been issued, it reads again every line that was marked
by a host event, but only after one guard time since the page's last mark.
The guard time must cover the controller's forwarding of a host write to the
far tier: the data of a host write must reach the far tier no later than GUARD
mclk cycles after the edge that presents its verdict.

A page completes when all 64 lines have been read, no line is marked, every
line read has been taken on ``nt_wr``, and one guard time has passed since the
last mark. A page aborts when it has had more than MARK_LIMIT marks (the limit
is compared when a mark is counted, so a lower limit aborts a page at its next
mark), when the far link is flushed while an issued line of the page has not
been taken, or when the host link goes down. An aborted page stops reading,
drops its lines as they return, and sends its abort notice only when none of
its lines can still reach ``nt_wr``. After a far link flush that is at once,
because every read from before the flush is discarded by the block. Clearing
CTRL.ENABLE stops new slots and lets active slots finish.

5.3 Ordering
------------

An event hits when its page equals the page of a slot that is being checked.
A slot is checked from the cycle in which it takes its page until its notice
has been sent. A hit marks the line for re-copy whether or not the line's read
has been issued, counts one mark and restarts the guard time. The verdict and
the notice of a page leave in the order in which they were decided. The
outcomes for requests that meet on one page or line are listed below.

======================================================== ==================================================
Case                                                     Outcome
======================================================== ==================================================
Two events to one line in one cycle                      Both verdicts hit. The line is marked once and two marks are counted.
Two events to different lines of one page in one cycle   Both hit and both lines are marked.
Event to a page in the cycle its slot is allocated       No hit. The first read waits one guard time, so the write reaches the far tier first.
Event checked in the cycle a page's completion is due    Hit. The completion is cancelled, and the line is copied again.
Event whose verdict would leave after the notice         No hit. The page is committed and the controller owns it.
Event to a page whose grant is outstanding               Hit. The mark is applied when the copy runs.
Event to a page that is aborting                         Hit, with no effect on the data.
Miss to a page in flight                                 Counted. An offer is dropped by the candidate queue.
Offer of a page completed among the last 16              Dropped.
APB write during a configuration copy                    The write waits until the copy is taken.
Statistics read during an mclk reset                     Ends with apb_pslverr and zero data.
Host event during an hclk reset                          Ignored. After release, dropped and counted until the link rejoins.
======================================================== ==================================================

6. Performance
==============

The block is specified for the following rates. The testbench measures the
first two on its sustained workload.

=========================== ================================= ==============
Figure                      Value                             Condition
=========================== ================================= ==============
Line throughput             at most 65.0 fclk cycles per page one far-tier credit per fclk cycle, nt_wr_ready high
Verdict latency             at most 10 mclk cycles            host events at one per hclk cycle
Miss intake                 one miss per two mclk cycles      miss_valid held high
Host events                 one per hclk cycle, unbounded     always
=========================== ================================= ==============
