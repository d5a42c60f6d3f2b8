..
   ============================================================================
   m1100.rst -- speed grade M1100: trials, closure and cost
   ============================================================================

############################################
Speed grade M1100: trials and closure
############################################

The grade's sources, settings and commands are described in
``grades/m1100/README.rst``. Its layouts are runs m01 to m03, each made by
``make m1100-layout THREADS=8`` (synthesis to GDS, about six minutes), and
listed in ``runs.rst``.

======  =========  ==============================================  ==========================
Run     Commit     Change                                          Result
======  =========  ==============================================  ==========================
m01     0c47836    the grade's first layout: release 1.0's         all timing met; sign-off's
                   scripts with the grade's clock, one corner a    ``frozen`` failed: 300
                   session                                         pins moved, 283 out of
                                                                   order
m02     (trial)    release 1.0's pins placed from its final DEF,   ``frozen`` failed again:
                   marked as placed                                the flow's second pin
                                                                   placement moved 295 pins
m03     7d2011e    release 1.0's pins, fixed                       ``frozen`` passed; the
                                                                   whole sign-off passed but
                                                                   for ``mutants`` (section 4)
======  =========  ==============================================  ==========================

The pin placers of the floorplan and of the placement stage order the pins
inside their regions by the netlist, so a new netlist moves them. m03 places
every signal pin where release 1.0's final DEF has it
(``grades/m1100/pins.tcl``, written by ``scripts/pins_from_def`` and compared
by ``make m1100-pins``), as fixed pins, which the later pin placement leaves.
m03's final DEF has the SHA-256 2d376f2e...8b84ab4d.

1. First trial through placement (m01)
======================================

Synthesis works to the grade's constraints, so its netlist is not release
1.0's: 42,927 cells, 9,825 of them registers, area 16,578 um2 (release 1.0's
synthesis at 1,111 ps: 43,501 cells, area 16,564 um2). Its own estimate of
the layout missed 909 ps by 45 ps, on ``u_regs.events[1]`` to
``u_regs.counter[12][31]``, a statistics counter; release 1.0's synthesis
missed 1,111 ps by 42 ps, on a counter as well.

The failing endpoints at SS were listed from the placed database
(``3_3_place_gp``, after global placement and before the flow's repairs) by
``scripts/failing_endpoints.tcl``, in a session of the slow corner alone,
with the grade's functional constraints, wires estimated from placement and
ideal clocks, as the flow times before the tree. ``scripts/endpoint_classes.py``
sorts them into the plan's classes. The plan's estimate is that of the
architecture plan, section 10, for release 1.0's netlist at 0.909 ns.

==========================  ===========================  =========  ============  =========================================
Class                       Plan's estimate (release     Failing    Worst (ps)    Worst endpoint, from
                            1.0's netlist)               endpoints
==========================  ===========================  =========  ============  =========================================
statistics counters         about -41 ps (the worst      0          +40.5         ``u_regs.counter[1][25]`` from
                            mclk path, ``events[3]``                              ``u_regs.counter[1][6]``
                            to ``counter[11][31]``)
slot check (slot table      each mclk path 196 ps less   16         -103.6        ``u_candidate_queue.count[3]`` from
pages into the candidate    than in release 1.0                                   ``u_slot_table.page[0][15]``
queue's duplicate check)
lookup and macro paths      each mclk path 196 ps less   4          -31.6         ``u_hotness.update_row[70]`` from
                                                                                  ``u_hotness.bypass[2]``
west-edge ports             196 ps less; how many fail   0          +21.4         ``nt_done_page[2]``
                            is first read here
crossing bounds (909 ps)    about +247 ps at worst       0          +227.2        ``u_regs.statistic_word_m[13]`` from
                                                                                  ``u_regs.address_in[3]`` (pclk)
clock-gate enables          not estimated                0          +125.7        ``u_hotness.u_root_gate`` enable
other mclk paths            each 196 ps less             0          +23.9         ``u_slot_table.outstanding[2][2]``
all                                                      20
==========================  ===========================  =========  ============  =========================================

The 20 failing endpoints are all of one kind: a register of the placed,
unrepaired netlist drives many loads through small cells. On the worst, the
slot page register (``SDFHx1``, RVT) drives 11 loads in 180 ps and the next
inverter (``INVx1``) 7 loads in 160 ps, before the candidate queue's
duplicate compare and count adder.

2. The levers (m03)
===================

The plan's levers are, in order: threshold voltage; re-timing of the
statistics counters; placement. Useful skew and pipelining are not levers.
The tables below are from m03, the layout that is signed off. Its placement
differs from m01's, since its pins do: 17 endpoints fail at placement, in
two classes.

Lever 1, threshold voltage, with the sizing and buffering of the flow's own
repairs (``repair_design`` after placement and ``repair_timing`` after the
tree, both at the slow corner alone), cleared both failing classes. On
m03's worst placed path, the output register ``u_ordering.vd_valid[1]``
(``SDFHx1``, RVT) drives 31.8 fF in 271 ps before the port buffer; and the
hotness epoch counter ``u_hotness.epoch[0]`` reaches its own input through
a chain of RVT adder and AND cells. Before and after, by class (worst slack
in ps at SS; failing endpoints in brackets where there are any). "After the
tree" is ``4_cts`` with propagated clocks and placement wires; "routed" is
the final layout with the project's own extraction, one corner a session.

==========================  =================  ===============  ===========
Class                       Placed (before)    After the tree   Routed
==========================  =================  ===============  ===========
statistics counters         +76.8              +68.8            +69.8
slot check                  +229.9             +204.0           +91.0
lookup and macro paths      -86.7 (14)         +57.5            +58.0
west-edge ports             -110.7 (3)         +85.3            +102.7
crossing bounds             +217.9             +219.1           +214.3
clock-gate enables          +209.4             +127.8           +124.5
other mclk paths            +41.8              +33.4            +41.4
==========================  =================  ===============  ===========

Threshold voltage shares of the standard cells:

==============================  =========  ========  ========
Stage (m03)                     RVT        LVT       SLVT
==============================  =========  ========  ========
placed (before repair)          90.1%      6.6%      3.3%
routed                          89.9%      6.3%      3.8%
==============================  =========  ========  ========

Through the repairs the SLVT cells grew by 286 (net), and some LVT cells
that had slack went back to RVT. SLVT stays far under its cap of 35%.

Lever 2, re-timing of the statistics counters, was not used: no counter
endpoint failed at any stage of m01 or m03 (worst +37.4 ps, m01 after the
tree), because synthesis at 909 ps built faster counter adders than at
1,111 ps. The grade has no RTL patch; its RTL is release 1.1's. Lever 3,
placement, was not used either. The grade met timing at the first attempt;
the two further layouts changed only the pins.

3. Hold at one corner a session
===============================

With the flow's stages at the slow corner alone, the fast corner's hold is
first seen in the session after the tree (``flow/hold_fast.tcl``). On m03 it
was -20.6 ps before and +15.0 ps after, with 3,937 hold buffers added to the
1,543 of the slow corner's repair. On the routed layout the two ECO passes
at the fast corner added 28 buffers (flow constraints, worst +5.3 ps before)
and 39 (shift mode, -3.0 ps before), each ending at +10.0 ps. Hold buffers
are 5.95% of the standard-cell area (5,676 cells), against 7.14% in release
1.0.

4. Mutants
==========

m03's whole sign-off run passed every check but ``mutants`` (25 of 30
caught, under the bar of 26) and ``record`` (no row yet for the new
configuration). Mutants 5 and 25 survived besides release 1.0's three. Both
break the ordering unit's second event position, which no run reaches with
mclk at 0.909 ns: ``make m1100-second-pops`` counts no such cycle in any of
the twelve runs, and 749 in the workload run at 1.111 ns. The grade's
configuration therefore adds the workload run at 1.111 ns as an extra bench
(Samoa-HPF verification, section 8.6).

5. Sign-off
===========

The grade was signed off in the release run of release 1.2 (commit 44c24f9,
recorded in "Release 1.2: releases 1.0 and 1.1 and speed grade M1100"): its
whole ``signoff run`` ended with SIGNOFF PASS (29 checks, ``frozen`` and the
goals included, mutants 27 of 30 and 19 of 20 with the extra bench), its own
target checks passed, and it rebuilt m03's final DEF (SHA-256
2d376f2e...8b84ab4d). The cost against release 1.1 is in that record,
section 5.
