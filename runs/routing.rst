..
   ============================================================================
   routing.rst -- routing runs r06 to r13
   ============================================================================

######################
Routing runs
######################

1. Setting
==========

The runs below continue from the clock tree of ``runs/clock_tree.rst``
through global routing, its timing repair, detailed routing and fill cells
(``make route``). Signals use M2 to M7. After global routing,
``flow/route.tcl`` writes the slack of every clock at both corners. Overflow
is the global router's final count of congested edges, and faults are the
detailed router's own count.

2. r06: no access to the lookup macros
======================================

Global routing stopped before it began, at pin access: 1,556 pins, every
signal pin of the hotness and successor macros, had no access point, and the
router named their position off the tracks as the cause (the lines are in
``tools/log_excerpts.rst``). Every pin of the eight hotness and successor macros is a 24 nm square on M4,
and M4 tracks run every 0.048 um from 0.012. The macros stood at
y = 123.93 and 81.81 um, on the row grid but 18 nm off the tracks. The rows
(0.27 um) and the M4 tracks meet every 2.16 um, so these macros now stand on
multiples of 2.16 um (123.12 and 79.92 um).

3. r07: faults at the staging slices
====================================

All pins then had access. Global routing left an overflow of 32 edges
(30 on M6, 2 on M4). Detailed routing gave up after five rounds, judging
that the layout would not close, with 1,022 faults. The main kinds are listed
below.

===========================  =======  ======
Fault                        Layer    Count
===========================  =======  ======
Metal spacing                M4       421
Short                        M4       193
End-of-line keep-out         M4       166
End-of-line spacing          M4       73
End-of-line keep-out         M5       50
===========================  =======  ======

Two causes were found. The banks of each back-to-back pair of the lookup
column stood 0.02 um apart, and their M4 obstructions broke the spacing rule
along their whole height. The pairs now stand 0.216 um apart. The other
faults lay at the pin edges of the staging slices, where each signal pin is
24 nm from the M4 supply bars inside the macro. They differed by slice:
slices 3, 4 and 7 had 138 to 435 faults each, slices 0, 5 and 6 almost none.

4. r08: staging slices on the M5 tracks
=======================================

The first attempt put every slice on a multiple of 0.432 um, where sites and
M5 tracks meet. This made it worse: 2,514 faults after six rounds, spread
evenly over all eight slices (about 300 each), and 48 overflowed edges on M6.
The faulty slices of r07 and all slices of r08 have an M3 track through their
pins, on which the router drops a via beside the supply bars. The slices that
routed well in r07 had none. Each slice now keeps the offset of slice 0 of
r07 from the sites and the M3 and M5 tracks (0.378 um on a 0.432 um lattice).

5. r09 to r11: overflow on M6
=============================

With the new slice offset (r09, the first run in the project's own build
folder), detailed routing closed with no fault. Global routing had left
37 to 50 overflowed edges in r07 and r08, all horizontal and all in the
staging band. The macros there block M1 to M4, so the 512-bit buses between
the slices and the east and west edges cross the band on M6 alone, and the
platform keeps 25% of every layer in reserve. The routing settings
(``flow/global_route.tcl``) now keep 25% on M2 to M5 and 10% on M6 and M7.
That left one overflowed edge at the pin edge of slice 0 (r09), so M6 and
M7 keep no reserve (r10). Because these settings are read at the floorplan
and kept in the database, they are a floorplan input of the Makefile.

r10 had one edge on M2 in the die's margin under the core, which the router
reported as over the adjusted capacity but with free tracks. Its DEF was
refused by sign-off's reader, because the soft partial blockages of the
lookup channels (r05) cannot be written to DEF. From r11 on these blockages
are removed after global placement. r11 had no overflow and no fault.

6. r12: netlist names
=====================

Sign-off's netlist reader refused r11's netlist: each buffer of the
``scan_en`` tree had an output net of its own name, which Verilog does not
allow. The nets now take a ``_y`` suffix.

r12 is the layout of the first whole sign-off (``signoff.rst``).

7. r13: hold on the scan ports and resets
=========================================

Sign-off found shift-mode hold misses at ``scan_in`` and removal misses at
``presetn`` in r12. r13 took the functional cut of hold on those ports back
in the flow constraints, and gave the resets a scan_clk input delay. Repair
then also saw the resets' paths through the synchronizers' asynchronous
clears into every register. It added 7,366 hold buffers at the tree (against
3,676), and after global routing mclk missed setup by 216 ps, hclk by 54 ps,
and scan_clk hold by 289 ps (TNS 13,169 ns). The change was reverted, and
r12 stays the layout of record. r13 was stopped at the GDS merge.

The table below compares the routing runs.

=============================  ===========  ===========  ===========  ===========  ===========
Figure                         r07          r08          r09          r10          r11
=============================  ===========  ===========  ===========  ===========  ===========
Global route overflow (edges)  32           48           1            1            0
Hold buffers after the tree    3,332        3,453        3,808        3,808        3,676
Hold buffers at global route   1,869        1,920        414          424          1,603
Setup mclk after GRT (ps)      +76.5        +81.7        +57.9        +57.8        +122.5
Setup hclk after GRT (ps)      +238.7       +157.3       +214.0       +214.0       +164.1
Setup fclk after GRT (ps)      +396.5       +477.1       +357.9       +352.5       +474.7
Hold, worst corner (ps)        +15.1        +15.1        +15.0        +15.0        +15.0
Detailed route faults          1,022        2,514        0            0            0
=============================  ===========  ===========  ===========  ===========  ===========
