..
   ============================================================================
   closure.rst -- r15, outline, hold ECO and whole sign-off
   ============================================================================

##########################
r15: closure of the block
##########################

1. Starting point
=================

r14 (Sign-off of r12, section 4) left two misses against the targets and the
sign-off limits. The routed layout of r12 had a utilization of 56.6% against
the 53% of the statement of work, and shift-mode hold missed at one APB end
at FF. Laid out again on a new machine from commit 3cf7f63, the same netlist
and flow gave the same layout, with the same sign-off slack:

.. code-block:: text

   fail hold/shift/FF: -0.000736 ns (at least 0), apb_paddr[6] to
        u_regs.address_in[6]$_DFF_P_/D; 1 of 21168 endpoints miss

2. Outline
==========

The core had been sized from the planned cell area. The clock trees, the
hold buffers and the timing repair after placement add about 2.7 points of
utilization, which the 53% of the plan did not allow for. The core was grown
by 6.9% at the same aspect (commit 8053571), from 2,963 sites by 763 rows to
3,062 sites by 789 rows. The floorplan script places every macro and pin
from the core's size, so nothing else changed. The hotness and successor
banks moved 6.48 um north with the core's top edge.

====================================  ==============  ==============
Figure                                r14             r15
====================================  ==============  ==============
Core (um)                             160.0 x 206.0   165.3 x 213.0
Utilization after global placement    53.9%           51.3%
Utilization, routed                   56.6% (r12)     53.0%
mclk setup after global routing       +118.4 ps       +70.8 ps
Global route overflow                 0               0
Detailed route faults                 0               0
====================================  ==============  ==============

The mclk setup slack fell by 48 ps after global routing and by 75 ps at
sign-off (+149.8 to +75.0 ps), because the longer wires of the larger core
reach the 32-bit statistics counters and the lookup column. It is still
positive at every corner.

3. Hold ECO in shift mode
=========================

The flow repairs hold against its own constraints, in which the APB inputs
and the other held inputs are timed on their functional clocks only. Their
shift-mode paths on scan_clk appear in the shift constraints alone, so they
are repaired by a scripted ECO on the routed database (``flow/eco_hold.tcl``,
``make eco``). The script extracts the routed wires, times shift mode at the
slow and fast corners, puts a delay buffer in front of each end under a
10 ps margin, legalizes the new cells with all others locked, and routes the
touched nets again. The flow's own fill, final report and GDS steps follow
in a flow variant of their own.

Before the ECO the script's own extraction gave six ends with negative hold
slack at FF, down to -4.05 ps, and 33 ends under 10 ps, 31 of them APB registers
and two registers of the far-tier read data. Sign-off's extraction had seen only one
miss, so the two differ by a few ps on these paths. A first version that
padded only the ends that missed left four ends at -1.9 ps in sign-off,
which set the 10 ps margin. The resizer's own hold repair at that margin
resized 1,383 of the flow's hold buffers to mend 33 ends, so the script
inserts its own delay buffers instead.

=====================================  ================  ================
Figure                                 Before the ECO    After the ECO
=====================================  ================  ================
Shift hold at FF, own extraction       -4.05 ps          +10.80 ps
Ends under 10 ps                       33                0
Buffers added (BUFx2)                  --                39, in two rounds
Detailed route faults                  0                 0
=====================================  ================  ================

4. Whole sign-off
=================

The routed layout after the ECO (commit 89c7de7, ``make gds``) was taken
through the whole sign-off with ``signoff run signoff/samoa_hpf.toml -j 8
--record``, in both modes and at SS, TT and FF. It ended with ``SIGNOFF PASS``:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record because ``--record`` wrote ``runs/signoff.csv``).
The run took 36 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 658 s
   PASS  clocks       19 of 19 items passed, 2143 s
   PASS  drc          3 of 3 items passed, 1318 s
           note: the deck ran on 75 of the die's 374 windows; --seed draws others
           note: 33313 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS samoa_hpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below.

=======================================  ====================================
Figure                                   Value
=======================================  ====================================
Setup slack, worst mode and corner       +75.0 ps (mclk, func, SS)
Hold slack, functional, SS / TT / FF     +34.7 / +27.2 / +14.0 ps
Hold slack, shift, SS / TT / FF          +34.7 / +27.1 / +9.3 ps
Port skew, mclk / fclk / hclk, SS        7.6 / 7.4 / 13.9 ps
Clock slew, worst                        43.8 ps (limit 60)
Power on the workload, TT                86.1 mW (macros from their Liberty)
Static IR drop                           0.57% (4.0 mV), limit 3%
Standard-cell area                       7,805.6 um2
Wire length                              535,136 um
=======================================  ====================================

The project's own target checks (``make check-targets``) were run on the same
layout. All passed except the scan_clk insertion delay.

==============================  =====================================  =======
Check                           Result                                 Met
==============================  =====================================  =======
Skew per domain, SS             mclk 50.8, fclk 33.2, hclk 40.3,       yes
                                pclk 23.3, scan_clk 54.5 ps
Insertion delay, SS             mclk 342.7, fclk 302.8, hclk 226.3,    no
                                pclk 154.7 ps; scan_clk 409.5 ps
Hold buffers                    6.23% of standard-cell area            yes
Hold per mode and corner        worst +11.2 ps (shift, FF)             yes
Idle standard-cell power        6.0% of full load                      yes
SLVT share                      3.8% of cells                          yes
Outline                         aspect 1.281, utilization 53.0%        yes
Four-state run                  no control output unknown              yes
Scan flush                      16 chains, 9,817 flops                 yes
==============================  =====================================  =======

scan_clk enters at the south edge, as the plan places it, and reaches the
clock multiplexer of each functional tree beside that tree's own clock pin on
the west, east and north edges. Its branches to the shorter trees carry more
buffers (nine levels to a pclk multiplexer), so that the four trees end
within 54.5 ps of each other in shift mode. Its insertion is therefore that
of the mclk tree plus the walk to the mclk multiplexer, 409.5 - 342.7 =
66.8 ps at SS. Meeting 350 ps would take functional trees under about
280 ps, or multiplexers nearer the middle of the die. Neither was tried, and
the miss stays in ``signoff/pending``.

One trial (r16) moved the scan_clk pin to the western end of the south edge,
about 108 um below the mclk multiplexer, with nothing else changed. The
insertion grew instead of shrinking, and r16 was not kept. Its scan_clk
paths were not traced, so the tree builder's topology for the eight
multiplexer inputs is the likely cause, not a found one.

=========================  ===========  ===========
scan_clk at SS             r15          r16
=========================  ===========  ===========
Insertion delay            409.5 ps     429.1 ps
Skew                       54.5 ps      72.0 ps
=========================  ===========  ===========

5. Not checked
==============

The DRC deck ran on 75 of the 374 windows, as sign-off draws them. Two more
runs of the drc check alone, with ``--seed 2`` and ``--seed 3``, drew 75
windows each and also passed, so at most 225 windows have been checked (the
draws may overlap). The SRAM
timing views are typical only, so paths through the macros and the macro
power are estimates. Hold at FF in shift mode rests on a 9.3 ps margin in
sign-off's extraction, which is the narrowest in the design.
