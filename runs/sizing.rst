..
   ============================================================================
   sizing.rst -- slot count against the planned cell count
   ============================================================================

###########################
Sizing the slot table
###########################

1. Question
===========

The statement of work plans about 48,000 placed standard cells and lets the
number of migration slots lie between 8 and 24. The slot table, the ordering
checkers and the candidate queue's filter grow with ``SLOTS``. The first
synthesis was made at the planned 16 slots, and ``SLOTS`` was then chosen so
that the placed cell count comes nearest 48,000. No logic was added or
removed to reach the size.

2. Runs
=======

Each run below is ``make place`` (synthesis, floorplan, scan insertion and
global placement on the floorplan of the Samoa-HPF floorplan document) at the
given ``SLOTS``. The trial sizes were set through the synthesis script's
trial parameter, with the RTL unchanged. Placed cells exclude the 6,185 tap
cells.

===== ================= ============ =============== ============ ==============
SLOTS Synthesized cells Registers    Placed cells    Design area  mclk WNS (ps)
===== ================= ============ =============== ============ ==============
8     37,485            8,911        41,828          16,883       -32.7
12    41,377            9,519        45,980          17,451       +29.6
14    43,403            9,823        48,263          17,743       +79.0
16    45,313            10,125       50,410          17,691       +8.2
===== ================= ============ =============== ============ ==============

Each slot costs about 1,100 placed cells. Fourteen slots give 48,263 placed
cells, 263 above the plan, against 910 below it at 13 slots by the same rate.
``SLOTS`` is therefore 14. Fourteen slots also cover the far tier's latency
with margin, because a page takes 64 fclk cycles and about 110 fclk cycles of
read latency are in flight at once (Samoa-HPF specification, section 8).

3. Notes
========

The mclk slack moves by tens of picoseconds between runs with no trend in
``SLOTS``. The critical paths at every size were the 32-bit statistics counters
in the register unit and the hotness write-back path, not the slot table, so
the spread is placement noise and not a cost of the slot count. The slack at
8 slots was not analysed further because that size was not taken.

Global placement overflow was recorded only for the 14 and 16 slot runs.
Routing, clock trees and timing repair were not run at any trial size.
