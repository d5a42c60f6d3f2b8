..
   ============================================================================
   release_history.rst -- releases of samoa_hpf and their sign-off
   ============================================================================

###########################
Samoa-HPF release history
###########################

Samoa-HPF is released as one flat block, ``samoa_hpf``, in ASAP7. A release
is given by its commit and by the SHA-256 checksum of each of its final DEF
files, so that a rebuild can be compared with it. Each configuration in a
release is signed off by its whole ``signoff run`` and the project's own
target checks, in a release run from a fresh clone with ``build/`` empty.
Every figure below is from the release run named with it, and the runs are
recorded under ``runs/``.

The releases are listed below, oldest first, with their run records.

=======  =======  ========================================  ========================================
Release  Commit   Contents                                  Run record
=======  =======  ========================================  ========================================
1.0      4965534  layout r33                                "r33: release 1.0"
1.1      4cee38a  release 1.0 with successor offers off, a  "Release 1.1: successor offers off"
                  functional ECO of four gates
1.2      44c24f9  releases 1.0 and 1.1 and speed grade      "Release 1.2: releases 1.0 and 1.1 and
                  M1100 (layout m03)                        speed grade M1100"
1.3      624a199  releases 1.0 to 1.2, layout revision B    "Release 1.3: layout revision B and the
                  (b01) and the hot-offers-off change on    hot-offers-off change"
                  it
1.4      6cd6f6e  releases 1.0 to 1.3 and derivative C      "Release 1.4: derivative C"
                  (c03)
1.5      e8d52eb  releases 1.0 to 1.4 and derivative C-LP   "Release 1.5: derivative C-LP"
                  (t03)
1.6      3906355  releases 1.0 to 1.5 and derivative W      "Release 1.6: derivative W"
                  (w04)
1.7      ea4d51d  releases 1.0 to 1.6 with the testbench's  "Release 1.7: the testbench's second
                  second revision                           revision"
1.8      9cecf75  releases 1.0 to 1.7 with the RTL repair,  "Release 1.8: the RTL repair"
                  each laid out anew; sign-off incomplete
1.9      226c438  release 1.8 with the port buffers kept,   "Release 1.9: sign-off of the RTL
                  a clock pass for M1100 and C-LP, and      repair"
                  sign-off of the repair; incomplete
1.10     b00914c  release 1.9 with release 1.1's ECO        "Release 1.10: the ECO route of release
                  route kept to its touched nets; 1.1 and   1.1"
                  M1100 signed off under ``--release``
=======  =======  ========================================  ========================================

1. Release 1.0
==============

1.1 Release run
---------------

Release 1.0 is commit 4965534, layout r33. Its release run was made from a
fresh clone with ``build/`` empty by ``make signoff SIGNOFF_ARGS=--record``,
then ``make handoff`` and ``make check-handoff``. It is recorded in the run
record "r33: release 1.0" under ``runs/``, and its sign-off figures are in
``runs/signoff.csv``.

The whole ``signoff run``, in both modes and at SS, TT and FF, ended with
SIGNOFF PASS (the die-area goal included), and every target check of the
project's own passes, so no row is pending (``signoff/pending`` was
removed). The hand-off views pass their four checks (abstract, timing
models, constraints and equivalence), each of which was seen to fail on an
edited view.

The scan_clk insertion delay, which missed its 350 ps limit on every layout
with one clock mux a clock at the pins, meets it on r33 (336.7 ps at SS),
where each unit takes its clocks through a mux of its own placed where its
tree begins. That is an RTL change after the freeze (Samoa-HPF
specification, section 10), and its trials are in the run record "r17 to
r33: clock insertion delay". An earlier release run of r30 is kept as "r30:
first release run".

In CI the placed netlist is proved equal to the RTL. The equivalence job
reads an x of the RTL as any value, because slot numbers 14 and 15 never
index the 14-entry slot arrays. The bench asserts that at every such read
(Samoa-HPF verification, section 3.1, and Tools, section 3, in ``tools/``).

.. figure:: ../runs/layout.png

   ``samoa_hpf``, routed (run r33, release 1.0). The staging ring runs along
   the south edge, the lookup column of hotness and successor banks stands
   in the north-west, and the slot table and ordering logic fill the middle.

1.2 Targets and results
-----------------------

The table below gives each target of the statement of work with the figure
measured in the release run (r33, commit 4965534). "Sign-off" figures are
from its whole ``signoff run``, "own check" figures from ``make
check-targets`` on the same build, and "bench" figures from the workload run
of the testbench.

===============================================  ====================  ====================================  ============  ===
Target                                           Limit                 Measured                              Source        Met
===============================================  ====================  ====================================  ============  ===
Setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty   ≥ 0                   +155.0 ps (mclk, func)                sign-off      yes
Hold, SS / TT / FF, functional mode              ≥ 0                   +44.6 / +29.1 / +14.7 ps              sign-off      yes
Hold, SS / TT / FF, shift mode                   ≥ 0                   +44.6 / +25.5 / +9.5 ps               sign-off      yes
Port budgets (west, east, north, APB)            statement of work,    sdc, constrained and clocks pass;     sign-off      yes
                                                 section 4             port skew 17.8 ps worst
Skew per domain                                  ≤ 80 ps               73.5 ps worst (scan_clk, SS); mclk    own check     yes
                                                                       67.3 ps
Insertion delay, root gates included             ≤ 350 ps              mclk 306.0, fclk 270.2, hclk 232.8,   own check     yes
                                                                       pclk 154.9, scan_clk 336.7 ps, at SS
Hold buffers                                     < 10% of cell area    7.14% (6,721 cells and 43 ECO         own check     yes
                                                                       buffers)
Idle standard-cell power                         ≤ 15% of full load    7.7%                                  own check     yes
SLVT share                                       ≤ 35% of cells        3.7%                                  own check     yes
Outline                                          rectangle, aspect     169.668 x 217.350 um, aspect 1.28,    sign-off and  yes
                                                 1.2 to 1.4; die       36,877 um2                            own check
                                                 36,200 to 37,550 um2
Utilization                                      53%                   53.2% routed (51.3% placed)           own check     yes
Signal layers                                    M1 to M7              no wire on M8 or M9; routing passes   sign-off      yes
Static IR drop                                   ≤ 3% per rail         0.573% (4.0 mV)                       sign-off      yes
DRC, LVS                                         clean                 0 router faults, drc and lvs pass     sign-off      yes
Line throughput                                  ≤ 65.0 fclk cycles    64                                    bench,        yes
                                                 per page                                                    workload
Verdict latency                                  ≤ 10 mclk cycles      8                                     bench,        yes
                                                                                                             workload
Miss intake                                      one per two mclk      asserted in every run                 bench         yes
                                                 cycles
Size                                             about 48,000 placed   54,785 cells after global placement   flow and      yes
                                                 cells                 (flow); 55,814 placed cells and       sign-off
                                                                       43,433 logic cells in the routed
                                                                       layout (sign-off)
Bench, coverage, mutants                         pass, 90%, 26/30 and  12 of 12 runs; 100% lines, 99.3%      sign-off      yes
                                                 14/20                 branches; 27/30 and 19/20
===============================================  ====================  ====================================  ============  ===

Figures that rest on the SRAM macros' typical-only Liberty (the macros'
Liberty power, the IR drop and the 10% derate on their arcs) are estimates.

1.3 Open items
--------------

Mutants 2, 10, 11 and 98 survive, and none of them can change a port from
reset. 10 and 98 were shown so from the RTL and by probes, 2 by a formal
proof at the staging unit's boundary, and 11 from the RTL with its premises
asserted in every bench run (Samoa-HPF verification, sections 8.2 to 8.5).
DRC was drawn on a sample of the die's windows, and figures that rest on the
SRAMs' typical-only Liberty are estimates.

2. Release 1.1
==============

2.1 Release run
---------------

Release 1.1 is commit 4cee38a. It makes a SUCC_THRESHOLD of zero turn
successor offers off (Samoa-HPF interface, section 5.1), by a functional ECO
of four gates on release 1.0's routed database. The RTL, bench and model
changes are patches described in "Successor offers off (release 1.1)", which
make applies to a copy in the build folder, so the frozen sources still
build release 1.0.

Its release run, from a fresh clone with ``build/`` empty, was ``make
signoff SIGNOFF_ARGS=--record THREADS=8``, which rebuilt release 1.0 with
its released DEF checksum, then ``make succ-off-release
SIGNOFF_ARGS=--record THREADS=8``. The ECO's whole ``signoff run``
(configuration ``samoa_hpf_succ_off``) ended with SIGNOFF PASS, its
``[frozen]`` table and goals included (4 cells added, none moved, 10 nets
routed again). Its own target checks and hand-off checks passed, and the
slack of every mode and corner equals release 1.0's. The run is recorded in
"Release 1.1: successor offers off" under ``runs/``, with both releases' DEF
checksums.

In CI, ``make succ-off-bench`` runs lock, design and bench of release 1.1 on
the patched copy, with ``make succ-off-bench-fails``, which sees the
unpatched RTL fail the new directed sequence. The two took 46 s of a 9 min
CI run.

2.2 Targets and results
-----------------------

The targets table of release 1.0 (section 1.2) holds for both releases. The
release run of release 1.1 (commit 4cee38a) measured the same figures again
on release 1.0 and on the patched layout, whose only differences are 4 more
cells (55,818 placed) and 0.34 um2 more cell area.

2.3 Open items
--------------

Release 1.1 opened no item of its own. Those of release 1.0 stay open (run
record "Release 1.1: successor offers off", section 7).

3. Release 1.2: speed grade M1100
=================================

3.1 Release run
---------------

Release 1.2 is commit 44c24f9: releases 1.0 and 1.1 and speed grade M1100,
the block for a DDR5-8800 near tier with mclk at 1.1 GHz (0.909 ns). The
grade is a new layout of release 1.1's function, closed at 1.1 GHz, with the
pins, pin order and outline of release 1.0, so that it drops into the same
place (Samoa-HPF integration, section 12). Its ``design.json``, functional
constraints, flow settings and pin placement are described in "Speed grade
M1100: mclk at 1.1 GHz", and apply to a copy of the sources in the build
folder, as release 1.1's patches do.

Its release run, from a fresh clone with ``build/`` empty on eight threads,
built release 1.0 (``make signoff``) and release 1.1 (``make
succ-off-release``) to their released DEF checksums, then the grade (``make
m1100-release``). The grade's whole ``signoff run`` (configuration
``samoa_hpf_m1100``) ended with SIGNOFF PASS, its ``[frozen]`` footprint and
goals included, and its own target checks, hand-off views and checks,
crossing-bound check and pin check passed. The run is recorded in "Release
1.2: releases 1.0 and 1.1 and speed grade M1100" under ``runs/``, with the
three DEF checksums and the grade's cost against release 1.1. The grade's
trials and closure are in "Speed grade M1100: trials and closure".

The grade met 1.1 GHz at the first attempt, with the flow's own repairs
(threshold voltage, sizing and buffering) and no RTL change. Its worst setup
slack is +48.9 ps, and its hold +9.1 ps at FF. Two further layouts only
placed release 1.0's pins. Its mutation score with the locked bench alone is
25 of 30, under the bar of 26. Mutants 5 and 25 break the ordering unit's
second event position, which no run reaches with mclk faster than hclk
(``make m1100-second-pops`` counts none at 0.909 ns). The configuration adds
the workload run at 1.111 ns as an extra bench, which catches both
(Samoa-HPF verification, section 8.6). Sign-off counts an extra bench only
outside ``--release`` runs, which this project does not use.

In CI, ``make m1100-bench`` runs lock, design and bench of the grade on its
copy with mclk at 0.909 ns, with ``make m1100-bounds m1100-bounds-fails
m1100-second-pops``. They took 66 s of a 10 min 11 s CI run on commit
13e1b4f.

3.2 Targets and results
-----------------------

The targets of the grade, with mclk at 0.909 ns, were measured in the
release run of release 1.2 (commit 44c24f9, layout m03) in the same way as
release 1.0's, and are listed below. Every target that the table does not
list is release 1.0's and is met as in section 1.2. The cost against release
1.1 is in the run record "Release 1.2: releases 1.0 and 1.1 and speed grade
M1100", section 5.

.. figure:: ../runs/m1100_layout.png

   ``samoa_hpf`` speed grade M1100, routed (run m03, release 1.2).

====================================================  ====================  ====================================  ==============  ===
Target                                                Limit                 Measured                              Source          Met
====================================================  ====================  ====================================  ==============  ===
Setup, SS, 5% OCV, 3% uncertainty (27.3 ps on mclk)   ≥ 0                   +48.9 ps (mclk, func)                 sign-off        yes
Hold, SS / TT / FF, functional mode                   ≥ 0                   +39.3 / +23.9 / +9.1 ps               sign-off        yes
Hold, SS / TT / FF, shift mode                        ≥ 0                   +39.3 / +23.9 / +9.1 ps               sign-off        yes
Crossing bounds into and out of mclk, and mrst_n      one period of the     909 ps each; worst bounded path       own check and   yes
                                                      faster clock, 909 ps  +227.2 ps                             sign-off
Pins, pin order, outline                              release 1.0's         0 changes against release 1.0's       sign-off        yes
                                                                            final DEF                             (frozen) and
                                                                                                                  own check
Skew per domain                                       ≤ 80 ps               74.7 ps worst (mclk, SS); scan_clk    own check       yes
                                                                            73.3 ps
Insertion delay                                       ≤ 350 ps              mclk 304.9, fclk 270.1, hclk 232.9,   own check       yes
                                                                            pclk 155.2, scan_clk 296.4 ps, at SS
Hold buffers                                          < 10% of cell area    5.95% (5,676 cells)                   own check       yes
Idle standard-cell power                              ≤ 15% of full load    8.3%                                  own check       yes
SLVT share                                            ≤ 35% of cells        3.8% (LVT 6.3%)                       own check       yes
Static IR drop                                        ≤ 3% per rail         0.581% (4.06 mV)                      sign-off        yes
Line throughput, verdict latency                      ≤ 65.0 fclk cycles    64, 8                                 bench,          yes
                                                      per page, ≤ 10 mclk                                         workload at
                                                      cycles                                                      0.909 ns
Bench, coverage, mutants                              pass, 90%, 26/30 and  12 of 12 runs at 0.909 ns; 99.3%      sign-off        yes
                                                      14/20                 lines, 99.0% branches; 27/30 and
                                                                            19/20 with the extra run at 1.111 ns
                                                                            (25/30 without)
====================================================  ====================  ====================================  ==============  ===

3.3 Open items
--------------

Mutant 11 is shown unable to change a port by an argument whose premises are
asserted in every bench run, but its formal proof (``make
ring-read-proof``, outside CI) ends undecided and so fails. Release 1.0's
layout still times two corners in one session in the flow's own stages, in
which the fast corner loses the unconditional XOR and XNOR arcs of its
SIMPLE RVT file. It is left so, so that release 1.0 builds as released. The
grade times one corner a session throughout (run record "Own timing
sessions and the kit's Liberty releases", and "Speed grade M1100: mclk at
1.1 GHz", section 3).

4. Release 1.3: layout revision B and the hot-offers-off change
===============================================================

4.1 Release run
---------------

Release 1.3 is commit 624a199: releases 1.0, 1.1 and 1.2, layout revision B
and the hot-offers-off change on it. Revision B is a new 900 MHz layout of
release 1.1's function with 1,107 spare cells in 77 groups designed in (2.0%
of the standard cells), on release 1.0's pins, pin order and outline, so
that a functional change found later costs metal masks and not a new base
("Layout revision B: release 1.1 with spare cells", and Samoa-HPF
integration, section 13).

The change makes a THRESHOLD of zero turn hot offers off, and with them
successor offers (Samoa-HPF interface, sections 4 and 5.1). It is drawn on
revision B's final database from 11 of its spares, in metal and vias alone
("Hot offers off (release 1.3)"). No cell is added, removed, resized or
moved. The clock tree and every base layer are revision B's, and so are the
wires and vias of V5, M6, V6 and M7, so the change needs eight new masks, M2
to M5 and V1 to V4.

Its release run, from a fresh clone with ``build/`` empty on eight threads a
run, rebuilt releases 1.0, 1.1 and M1100 to their released DEF checksums
with their sign-offs as release 1.2 did, and then signed off revision B and
the change with ``--release``. Both whole sign-off runs ended with SIGNOFF
PASS (configurations ``samoa_hpf_revb`` and ``samoa_hpf_thr_off``), their
``[frozen]`` tables, goals and record included, and their own target checks,
spare inventory checks, hand-off views and checks passed, with each fail
case failing. The run is recorded in "Release 1.3: layout revision B and the
hot-offers-off change" under ``runs/``, with the five DEF checksums and both
cost tables. Revision B's first trial and the change's tries are in "Layout
revision B: spare cells and the first trial" and "Hot offers off: trials of
the metal-only draw".

Configurations signed off under ``--release``: ``samoa_hpf_revb`` and
``samoa_hpf_thr_off``. Releases 1.0 and 1.1 were signed off with
``--record``, as they were released, and the grade M1100 also with
``--record``, because under ``--release`` its mutation score with the locked
bench alone is 25 of 30, under the bar of 26 (section 3.1).

In CI, ``make revb-bench thr-off-bench`` runs lock, design and bench of
revision B and of the change on their copies, with ``make
thr-off-bench-fails spares-fails-ci``, the bench's two fail cases and the
inventory check on a small generated DEF with its three fail cases. They
took 95 s of a 13 min 10 s CI run on commit 624a199, made beside the release
run.

4.2 Targets and results
-----------------------

The targets of revision B and of the change were measured in the release run
of release 1.3 (commit 624a199) in the same way, and are listed below. Every
target that the table does not list is met as in release 1.0. The cost
tables against release 1.1 and against revision B are in the run record
"Release 1.3: layout revision B and the hot-offers-off change", sections 4
and 6.

.. figure:: ../runs/revb_spares.png

   ``samoa_hpf`` revision B with its spare groups in red (run b01, release
   1.3).

===================================  ====================  ==========================  ==========================  ==============  ===
Target                               Limit                 Revision B                  The change                  Source          Met
===================================  ====================  ==========================  ==========================  ==============  ===
Setup, SS, 5% OCV, 3% uncertainty    ≥ 0                   +120.5 ps (mclk, func)      +80.7 ps (mclk, func)       sign-off        yes
Hold, SS / TT / FF, functional mode  ≥ 0                   +38.7 / +24.4 / +8.8 ps     +38.7 / +24.4 / +8.8 ps     sign-off        yes
Hold, SS / TT / FF, shift mode       ≥ 0                   +38.7 / +21.5 / +7.8 ps     +38.7 / +21.5 / +7.8 ps     sign-off        yes
Pins, pin order, outline             release 1.0's         0 changes                   0 changes against revision  sign-off        yes
                                                                                       B; abstract equal           (frozen) and
                                                                                                                   own check
Clock tree, base layers, V5 to M7    revision B's (the                                 0 changes; no cell added,   sign-off        yes
                                     change)                                           removed, resized or moved;  (frozen,
                                                                                       31 nets drawn again (bound  goals)
                                                                                       31)
Skew per domain                      ≤ 80 ps               71.5 ps worst (scan_clk,    as revision B               own check       yes
                                                           SS); mclk 60.8 ps
Insertion delay                      ≤ 350 ps              mclk 291.6, fclk 267.9,     as revision B               own check       yes
                                                           hclk 235.5, pclk 162.7,
                                                           scan_clk 302.6 ps, at SS
Hold buffers                         < 10% of cell area    5.39% (5,273 cells)         5.39%                       own check       yes
Idle standard-cell power             ≤ 15% of full load    7.6%                        7.6%                        own check       yes
SLVT share                           ≤ 35% of cells        3.0% (LVT 5.4%)             3.0%                        own check       yes
Spare cells                          about 1.5 to 2% of    1,107 (2.02% of cells,      11 used, connected; 1,096   own check       yes
                                     the cells, every row  1.81% of area), 13.7 um at  as revision B's
                                     within 15 um of a     worst
                                     group
Scan                                 16 chains, every      9,817 flops in 16 chains,   as revision B               own check       yes
                                     flop but the spares   129 spare flops left out
Static IR drop                       ≤ 3% per rail         0.572% (4.0 mV)             as revision B               sign-off        yes
Bench, coverage, mutants             pass, 90%, 26/30 and  12 of 12 runs; 100% lines,  12 of 12 runs with the      sign-off        yes
                                     14/20                 99.3% branches; 27/30 and   change's sequence; 27/30
                                                           19/20                       and 19/20
===================================  ====================  ==========================  ==========================  ==============  ===

4.3 Open items
--------------

The grade's locked-bench mutation score under ``--release`` (section 3.1)
stays open, and so do mutant 11's formal proof, which ends undecided, and
release 1.0's layout timing two corners in one session, kept so that it
builds as released (section 3.3). Revision B's hold at FF is +8.8 ps
(functional) and +7.8 ps (shift), above zero but with less margin than
release 1.1's. The spare inventory check reports the spares' share without
bounding it, and some of its fail modes were seen to fail only outside its
committed cases. In the release run the disk filled once, and the three
steps that it stopped were run again in the same clone (run record
"Release 1.3: layout revision B and the hot-offers-off change", section 1).

5. Release 1.4: derivative C
============================

5.1 Release run
---------------

Release 1.4 is commit 6cd6f6e: releases 1.0 to 1.3 and derivative C. This is
release 1.3's function (release 1.1's and the hot-offers-off change's
patches) laid out anew at 900 MHz on a die of 151.902 x 197.370 um
(29,981 um2), 18.7% smaller than release 1.0's, with revision B's spare
cells designed in ("Derivative C: release 1.3 on a small die", and Samoa-HPF
integration, section 14). The chip re-plans the block's slot. Each pin keeps
its port, its edge and its order along that edge, at new positions written
from release 1.0's final DEF. For this derivative alone the die-area goal of
at most 30,000 um2 takes the place of the specification's 53% utilization,
which no die inside the goal can hold. It is at 66.1%.

Its release run, from a fresh clone with ``build/`` empty on eight threads a
run, rebuilt the five released layouts (releases 1.0 and 1.1, M1100,
revision B and the hot-offers-off change) to their released DEF checksums,
without repeating their sign-offs, which release 1.3's run made. It then
laid out derivative C, whose whole ``signoff run`` (configuration
``samoa_hpf_compact``) ended with SIGNOFF PASS under ``--release``, its
die-area goal, ``[frozen]`` ports and pin order, and record included. Its
own target checks, spare inventory and chain checks, pin file check,
hand-off views and checks passed, with each fail case failing. The run is
recorded in "Release 1.4: derivative C" under ``runs/``, with the six DEF
checksums, the cost table against revision B and the worst paths. The
floorplan's three trials are in "Derivative C: trials of the floorplan".

Configurations signed off under ``--release``: ``samoa_hpf_compact``,
``samoa_hpf_revb`` and ``samoa_hpf_thr_off``. Releases 1.0 and 1.1 were
signed off with ``--record``, as they were released, and the grade M1100
also with ``--record`` (section 3.1).

In CI, derivative C is taken through global placement with its floorplan
check and early sign-off (``make compact-layout-ci``), beside the benches.
This took 197 s of an 11 min 38 s CI run on commit 6cd6f6e.

5.2 Targets and results
-----------------------

The targets of derivative C were measured in the release run of release 1.4
(commit 6cd6f6e) in the same way, and are listed below. Every target that
the table does not list is met as in release 1.0. The cost against revision
B is in the run record "Release 1.4: derivative C", section 4.

.. figure:: ../runs/compact_spares.png

   ``samoa_hpf`` derivative C with its spare groups in red (run c03, release
   1.4).

====================================  ========================  ====================================  ================  ===
Target                                Limit                     Measured                              Source            Met
====================================  ========================  ====================================  ================  ===
Die area                              ≤ 30,000 um2              29,980.9 um2 (151.902 x 197.370 um,   sign-off (goals)  yes
                                                                aspect 1.30)                          and own check
Utilization                           replaced by the die area  66.1% routed (63.3% placed)           own check         yes
                                      for this derivative;
                                      band 66% +- 3
Setup, SS, 5% OCV, 3% uncertainty     ≥ 0                       +148.1 ps (mclk, func)                sign-off          yes
Hold, SS / TT / FF, functional mode   ≥ 0                       +41.0 / +25.3 / +9.3 ps               sign-off          yes
Hold, SS / TT / FF, shift mode        ≥ 0                       +41.0 / +25.3 / +9.3 ps               sign-off          yes
Ports, pin order                      release 1.0's             0 changes against release 1.0's       sign-off          yes
                                                                final DEF                             (frozen)
Skew per domain                       ≤ 80 ps                   75.3 ps worst (scan_clk, SS); mclk    own check         yes
                                                                70.3 ps
Insertion delay                       ≤ 350 ps                  mclk 316.4, fclk 260.8, hclk 214.2,   own check         yes
                                                                pclk 157.7, scan_clk 284.4 ps, at SS
Hold buffers                          < 10% of cell area        6.42% (6,333 cells)                   own check         yes
Idle standard-cell power              ≤ 15% of full load        7.8%                                  own check         yes
SLVT share                            ≤ 35% of cells            3.9% (LVT 4.1%)                       own check         yes
Spare cells                           revision B's mix and      1,105 (1.97% of cells, 1.81% of       own check         yes
                                      share, every row within   area), 13.5 um at worst
                                      15 um of a group
Scan                                  16 chains, every flop     9,817 flops in 16 chains              own check         yes
                                      but the spares
Staging band crossing on M6           ≤ release 1.0's, 397      388 nets (slice 3) at global routing  own check         yes
                                      nets
Static IR drop                        ≤ 3% per rail             0.566% (3.96 mV)                      sign-off          yes
Bench, coverage, mutants              pass, 90%, 26/30 and      12 of 12 runs; 100% lines, 99.3%      sign-off          yes
                                      14/20                     branches; 27/30 and 19/20
====================================  ========================  ====================================  ================  ===

5.3 Open items
--------------

The design review's 365 bits for release 1.0's staging-band crossing could
not be reproduced. The project counts release 1.0 at 397 nets at its worst
slice (402 on its routed wires) and holds derivative C to that (388).
Derivative C's placed utilization, 63.3%, lies 0.3 points inside the
floorplan check's band of 66 +- 3%, and its FF hold slack is +9.3 ps. The
items still open after release 1.3 (section 4.3) stay open.

6. Release 1.5: derivative C-LP
===============================

6.1 Release run
---------------

Release 1.5 is commit e8d52eb: releases 1.0 to 1.4 and derivative C-LP.
This is derivative C with its workload power cut by a tenth, in derivative
C's slot: the same function at the ports, 900 MHz, outline, ports, pins, pin
order and floorplan ("Derivative C-LP: derivative C at less workload power",
and Samoa-HPF integration, section 15). The saving comes from two RTL
patches that change nothing at the ports: clock gates on the registers that
load in few of their clocked cycles, and scrub passes that leave the
hotness banks idle when no stamp needs them. Sign-off's ``power_mw`` fell from 86.28 to 80.90 mW
against the goal of 82.8 mW, and the block's Liberty power from 34.28 to
28.90 mW (15.7%).

Its release run, from a fresh clone with ``build/`` empty on eight threads a
run, rebuilt the six released layouts (releases 1.0 and 1.1, M1100,
revision B, the hot-offers-off change and derivative C) to their released
DEF checksums, without repeating their sign-offs. It then laid out C-LP,
whose whole ``signoff run`` (configuration ``samoa_hpf_lp``) ended with
SIGNOFF PASS under ``--release``, its power, die-area and bench goals,
``[frozen]`` ports, pins, pin order and outline against derivative C's
final DEF, and record included. Its own target checks, spare inventory and
chain checks, hand-off views and checks passed, with each fail case
failing. The baseline, derivative C's layout under C-LP's limits, gave
86.28 mW and missed the goal, as it must. The run is recorded in "Release
1.5: derivative C-LP" under ``runs/``, with the seven DEF checksums, the
cost table and power breakdown against derivative C and the worst paths.
The trials of the levers are in "Derivative C-LP: trials of the levers".

Configurations signed off under ``--release``: ``samoa_hpf_lp``,
``samoa_hpf_compact``, ``samoa_hpf_revb`` and ``samoa_hpf_thr_off``.
Releases 1.0 and 1.1 were signed off with ``--record``, as they were
released, and the grade M1100 also with ``--record`` (section 3.1).

In CI, C-LP's bench, the scrub trace comparison with its fail cases and the
power breakdown's fail case run in the foreground, and C-LP is taken
through global placement with its floorplan check and early sign-off
(``make lp-layout-ci``) after derivative C's, beside the benches. The
benches now run beside the bench, coverage and mutant job. On commit
0a4f872, with C-LP's port trace comparison and its fail case, CI passed 7 of
7 in 14 min 15 s, of which C-LP's part took 212 s in the foreground and
264 s in the background. With the benches after that job and without the
port trace, the same checks took 19 min 8 s on commit d59bc90.

6.2 Targets and results
-----------------------

The targets of C-LP were measured in the release run of release 1.5 (commit
e8d52eb) in the same way, and are listed in the README. Every target that
the README's table does not list is met as in release 1.0. The cost against
derivative C is in the run record "Release 1.5: derivative C-LP", section 4.

.. figure:: ../runs/lp_layout.png

   ``samoa_hpf`` derivative C-LP, routed (run t03, release 1.5).

6.3 Open items
--------------

- The mclk and scan_clk skew at SS are 76.5 and 77.3 ps, within 3.5 ps of the
  80 ps limit, and the FF hold slack is +9.0 ps in both modes.
- The idle share rose from derivative C's 7.8% to 12.8%, inside the 15%
  limit, because the register gates sit on the ungated clocks.
- The workload run lasts about four epochs, so C-LP skips all three of its
  scrub passes. Over a long run one pass in four still refreshes, and a bank
  that lookups starve refreshes on every pass.
- The statement of work's macro power (52 mW) is part of ``power_mw``, and
  the macros' own Liberty power rests on typical-only views, so the power
  figures are estimates, as in every release.


7. Release 1.6: derivative W
============================

7.1 Release run
---------------

Release 1.6 is commit 3906355: releases 1.0 to 1.5 and derivative W.
This is derivative C-LP with its hotness and successor tables in three
256x256 macros, 11 SRAM instances in place of 16, in C-LP's slot: the same
function at the ports, 900 MHz, outline, ports, pins and pin order
("Derivative W: the tables in 256x256 macros", and Samoa-HPF integration,
section 16). One RTL patch after C-LP's two maps each pair of hotness sets
and each four successor entries onto one wide row, with the bypass and
forwarding by row. The macros stand in one tier along the north edge.

Its release run, from a fresh clone with ``build/`` empty, rebuilt the
seven released layouts (releases 1.0 and 1.1, M1100, revision B, the
hot-offers-off change, derivative C and C-LP) to their released DEF
checksums, without repeating their sign-offs. It then laid out W, whose
whole ``signoff run`` (configuration ``samoa_hpf_wide``) under
``--release`` passed every check but the mutation check, its power,
die-area and bench goals, ``[frozen]`` ports, pins, pin order and outline
against C-LP's final DEF, and record included. The locked bench alone
catches 24 of 30 mutants, under the bar of 26, and a release counts nothing
else. The lock check was not applicable there, because the clone stood
outside the folder that holds the locked files, and it passes in the
project's own checkout. The run took 67 min 41 s. W's own target checks, spare inventory and chain checks, hand-off
views and checks passed, with each fail case failing, and the mutation
check with the scrub-stream bench passed with 27 of 30 and 20 of 20. The run
is recorded in "Release 1.6: derivative W" under ``runs/``, with the eight
DEF checksums, the cost table against C-LP and the worst paths. The tier
trials are in "Derivative W: trials of the tier".

Configurations signed off under ``--release``: ``samoa_hpf_lp``,
``samoa_hpf_compact``, ``samoa_hpf_revb`` and ``samoa_hpf_thr_off``.
Derivative W is signed off with ``--record`` (its trial run w04, with the
scrub-stream bench), as are releases 1.0 and 1.1 and the grade M1100, which
also misses the release's mutation bar with the locked bench alone
(section 3.1).

In CI, W's model comparison, bench, unit and port traces, survivor tests,
the scrub-stream bench's golden trace and their fail cases run in the
foreground, and W is taken through global placement with its floorplan
check, its fail case and early sign-off (``make wide-layout-ci``) after
C-LP's, beside the benches. On commit be62253 CI passed 8 of 8 in 17 min
29 s, of which W's part took 197 s in the foreground and 303 s in the
background. The background layouts (derivatives C, C-LP and W, 808 s after
release 1.0's) now end last, so a further layout there would pass the
20-minute budget.

7.2 Targets and results
-----------------------

The targets of W were measured in the release run of release 1.6 (commit
3906355) in the same way, and are listed in the README. Every target
that the README's table does not list is met as in release 1.0. The cost
against C-LP is in the run record "Release 1.6: derivative W", section 4.

.. figure:: ../runs/wide_layout.png

   ``samoa_hpf`` derivative W, routed (run w05, release 1.8, drawn in release 1.9).

7.3 Open items
--------------

- W's mutation score with the locked bench alone is 24 of 30, under the bar
  of 26 (19 of 20 in control logic). Of the six survivors, 3, 9 and 10 are
  C-LP's and derivative C's. 0 and 105 corrupt a refreshing scrub's write
  data, which no run of the locked bench reaches, since C-LP's skip rule
  defers the first refreshing pass to epoch four. 23 and 26 move the
  read-slot phase and the epoch hold, which the locked bench does not time.
  Each has a directed test (``make wide-survivor-tests``), and the
  scrub-stream bench catches all four.
- scan_clk's skew at SS is 77.1 ps, 2.9 ps inside the limit, and mclk's
  72.1 ps, 1.8 ps over derivative C's margin, which the issue aimed at. The
  worst branch is the slot table's line group 3 behind its register gate,
  whose last leaf drives 37 sinks over about 60 um.
- W's idle share is 14.1% against the 15% limit, and its FF hold slack
  +9.9 ps in both modes.
- hclk and pclk moved by 53.9 and 34.2 ps at SS, and the chip must
  re-balance them to W's timing models.
- The tier arrangements were compared on the first form of the RTL patch,
  before W-4's gate.

8. Release 1.7: the testbench's second revision
===============================================

8.1 Release run
---------------

Release 1.7 is commit ea4d51d: releases 1.0 to 1.6 with the testbench's
second revision (Samoa-HPF verification, section 9). No RTL, layout,
constraint or limit changed. The idle run now counts through a refreshing
scrub pass of every bank and macro, and it and the mclk reset run bound from
below how soon the epoch is held, across a page-pair turn and with one bank
starved. Every released run's stimulus comes first and unchanged, which the
port traces against the released bench show on all eight configurations.

Its release run, from a fresh clone placed beside the locked files with
``build/`` empty, rebuilt the eight released layouts to their DEF checksums,
W's included (design review, BR-4). The whole ``signoff run`` of release 1.0
(r33, DEF d2e4e88b…) and of derivative W (DEF 16acafb1…) under
``--release`` ended with SIGNOFF PASS, the lock check applied. This is
release 1.0's first sign-off under the release bars. By the design's own
bench alone, release 1.0 catches 27 of 30 mutants and 19 of 20, and W 26 of
30 and 20 of 20, where release 1.6's bench caught 24 of 30 and 19 of 20.
The other six configurations were judged again on their function checks
alone (lock, design, bench, gatesim, coverage, mutants), which ends with
SIGNOFF PARTIAL, because the sign-off command refuses ``--release`` with
``--only`` (BR-1). Each passed them, and none lost a mutant that its
released bench caught. The port traces of all eight and the own checks
that read bench runs passed, each fail case failing, and the own target
checks of the six, run in the same clone right after the script, passed.
The run took 98 min 7 s and is recorded in "Release 1.7: the testbench's second revision" under
``runs/``.

Configurations signed off under ``--release``: ``samoa_hpf`` (release
1.0) and ``samoa_hpf_wide`` (W) in this release's run, and
``samoa_hpf_lp``, ``samoa_hpf_compact``, ``samoa_hpf_revb`` and
``samoa_hpf_thr_off`` in their own releases' runs, whose function checks
were judged again here. Release 1.1 is signed off with ``--record`` and was
judged again here on its function checks. The grade M1100 stays signed off
with ``--record``, because its own bench still catches 25 of 30 (section
3.1).

CI now runs the port traces of release 1.0 and W after the mutation check,
derivative C's bench and the revised bench's fault cases. The release run
traces all eight configurations. On commit ea4d51d CI passed 9 of 9 in
18 min 40 s.

8.2 Targets and results
-----------------------

Every target is met as in the release that released each layout. The
scores by each configuration's own bench, before and after the revision,
are in Samoa-HPF verification, section 9.4.

8.3 Open items
--------------

- W's mutant 23 survives its own bench, because it moves only the read-slot
  phase, which the specification leaves open. The scrub-stream bench
  catches it.
- On release 1.0 the page-pair hold check catches a hold after one epoch of
  a pass, but not after two or three. The one-bank check catches all three.
- The bench is traced against the released one with seed 1 alone. Its
  twelve runs take 29.8 s of sign-off's 40 s on the slowest configuration,
  measured on the idle machine after the run.
- Every open item of release 1.6 but W's mutation score stays open.

9. Release 1.8: the RTL repair
==============================

9.1 Release run
---------------

Release 1.8 repairs four faults of the RTL that every configuration shares:
a ``far_credit`` pulse at the first two fclk edges after ``frst_n`` was
lost; after a tag error a stale far response could be taken for the first
read after the restart; a statistics read that waited while mclk entered
reset could end OKAY with the previous read's word; and ``hrst_n`` alone
could give HOST_DROPPED a value it never held. Each has a test that fails on
release 1.7's RTL (Samoa-HPF verification, section 10). Every configuration
carries the repair in a new layout: r35 (release 1.0, with r33's pins), the
1.1 ECO on r35, m04, b02, h01 (the hot-offers-off change, now laid out in
revision B's floorplan in place of the metal-only draw), c04, t04 and w05.
Their DEF checksums are in ``runs/released_defs.sha256``.

The release run and the runs after it are recorded in "Release 1.8: the RTL
repair". Eight sign-off runs side by side ran out of memory, and release
1.0's first layout moved 818 pins, which was fixed by placing r33's pins
(commit 9cecf75). In the end:

* W, C-LP and the hot-offers-off change passed their whole sign-off under
  ``--release``.
* Release 1.0 (r35) failed one check, ``electrical`` (``port_buffers``:
  hrst_n and presetn meet logic with no buffer), and passed the other 28.
* Releases 1.1, M1100, revision B and C were not signed off whole in this
  release.

CI passed 9 of 9 on commit 9cecf75 in 787 s.

9.2 Targets and results
-----------------------

The sign-off figures of each configuration signed off are in the README's
table and in the run record. The own target checks of W, release 1.0 and
the hot-offers-off change passed. C-LP misses scan_clk's skew at SS (85.8
ps) and M1100 misses mclk's and scan_clk's (100.2 and 89.0 ps), against the
80 ps limit.

9.3 Open items
--------------

- The incomplete sign-off above, release 1.0's ``port_buffers`` failure,
  and the skew misses of C-LP and M1100.
- Release 1.0's setup slack at SS is +40.5 ps on r35, against +155.0 ps on
  r33.
- The limits of the repair's tests (Samoa-HPF verification, section 10.3).
- Every open item of release 1.7 stays open.

10. Release 1.9: sign-off of the RTL repair
===========================================

10.1 Release run
----------------

Release 1.9 signs off the RTL repair of release 1.8 and mends the layout
faults that release 1.8 left open. The clock tree stage puts back an
input's buffer or inverter that timing repair removed: release 1.0's
``electrical`` miss (``port_buffers``: ``hrst_n`` and ``presetn``) had
that cause, and so had M1100's (``nt_wr_ready``). A clock pass on the
routed database moves each clock mux's sink groups by whole buffer stages
until every mode, clock and edge spreads within 70 ps (M1100 and C-LP,
whose own skew checks missed). Release 1.0 (r36), M1100 (m05) and C-LP
(t05) are new layouts; revision B (b02), C (c04), the hot-offers-off change
(h01) and W (w05) came out as in release 1.8, and the 1.1 ECO runs on r36.

The runs are recorded in "Release 1.9: sign-off of the RTL repair". The
sign-off runs of this release:

* Release 1.0 (r36): SIGNOFF PASS under ``--release``, 29 passed, with its
  own target checks, hand-off views and their checks. An earlier whole run
  ended drc and lvs in error, since the GDS was read while a second make
  wrote it again.
* Revision B (b02): SIGNOFF PASS under ``--release``, 30 passed, with its
  own target, pin, spare, chain and hand-off checks.
* Derivative C (c04): SIGNOFF PASS under ``--release``, 30 passed.
* Derivative C-LP (t05): SIGNOFF PASS under ``--release``, 30 passed.
* Release 1.1 (the ECO on r36): not signed off. Its whole run under
  ``--release`` failed ``goals`` (11 nets drawn again, at most ten: the
  incremental route drew a net that no new gate touches) and ``record``
  (its recorded figures are of the ECO on r33), and passed the other 28; its
  own target and hand-off checks passed.
* Speed grade M1100 (m05): SIGNOFF PASS at the ``--record`` level (no
  ``--release``, as before), 30 passed, with its own target checks. Its
  first whole run, on the m05 built before the inverter mend, failed
  ``port_buffers`` (``nt_wr_ready``).
* W and the hot-offers-off change keep release 1.8's passing runs: their
  layouts, made again from the committed flow, came out byte for byte.

10.2 Targets and results
------------------------

The own clock tree check passes on every new layout: at SS, m05's mclk and
scan_clk skew are 72.6 and 66.6 ps (100.2 and 89.0 on m04), t05's 68.0 and
74.2 ps (scan_clk 85.8 on t04), r36's 69.8 and 73.7 ps, against 80 ps.
Derivative C's own target checks, spare, chain and hand-off checks passed.
The header of its pin file, which C-LP and W read too, now names r36's DEF,
and its pin check passes; the three layouts made again from it came out
byte for byte.

10.3 Open items
---------------

- Release 1.1 is not signed off (10.1): the ECO's route must keep to the
  touched nets. Its figures on r36 are now recorded; no whole run under
  ``--release`` followed.
- W's and the hot-offers-off change's sign-off figures by corner are those
  that release 1.8's record kept (setup at SS, hold at FF, power); the
  folders of those runs are gone, and the integration notes give only these.
- Layouts depend on the thread count of timing repair (revision B at three
  threads lost a port buffer that it keeps at six); the release run pins
  each count, and has not been run whole in this form.
- Release 1.0's setup slack at SS is +41.7 ps on r36, against +155.0 ps on
  r33.
- The limits of the repair's tests (Samoa-HPF verification, section 10.3).
- Every other open item of release 1.8 stays open.

11. Release 1.10: the ECO route of release 1.1
==============================================

11.1 Release run
----------------

Release 1.10 mends the fault that left release 1.1 unsigned in release 1.9:
its ECO's detailed route, in a rip-up pass after the first, took a metal
patch off ``_000220_``, a net that no new gate touches, so that 11 nets
were drawn again against the goal of ten. The route now runs the first pass
and the end-of-route mending alone, and the ECO script compares every other
net's wiring before and after and stops if one moved; that check was seen to
stop on the old route. The ECO on r36 (DEF 81182832) changes exactly the ten
touched nets. The runs are recorded in "Release 1.10: the ECO route of
release 1.1".

* Release 1.1 (the ECO on r36): SIGNOFF PASS under ``--release``, 30
  passed, ``goals`` and ``record`` included, with its own target checks,
  hand-off views and their checks. Setup slack +41.7 ps at SS, hold
  +14.5 ps at FF in both modes, 86.12 mW, as in release 1.9's run.
* Speed grade M1100 (m05, as in release 1.9): SIGNOFF PASS under
  ``--release``, 30 passed, with its own target, bound, pin, second-pop,
  footprint and hand-off checks. Its own bench catches 26 of 30 mutants
  there (the bar is 85%; it caught 25 before the RTL repair), so the
  release run script now signs it off under ``--release`` like the others.
  Setup slack +23.2 ps at SS, hold +11.3 and +8.2 ps at FF, 90.20 mW.
* W (w05) and the hot-offers-off change (h01), layouts of release 1.8:
  SIGNOFF PASS under ``--release``, 30 passed each, run again for their
  figures by corner, which release 1.8's record had not kept. W: setup
  +153.8 ps at SS, hold +37.0, +22.8 and +9.7 ps at SS, TT and FF, 84.25 mW.
  The change: setup +119.3 ps, hold +37.9, +24.6 and +9.9 ps, 86.01 mW.
* Every other configuration and layout is as in release 1.9. Every
  configuration's delivered layout now has a passing whole run under
  ``--release``: 1.0, revision B, C and C-LP from release 1.9, the others
  from this release.

11.2 Open items
---------------

- The release run script has not been run whole in this form.
- Release 1.0's setup slack at SS is +41.7 ps on r36, against +155.0 ps on
  r33.
- The limits of the repair's tests (Samoa-HPF verification, section 10.3).
- Every other open item of release 1.9 stays open.
