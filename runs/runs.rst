..
   ============================================================================
   runs.rst -- table of layout runs of samoa_hpf
   ============================================================================

##################
Samoa-HPF runs
##################

Every layout run that decided something is listed below, with the furthest
stage that it reached. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and the 3% setup uncertainty, from the placement flow's own timing,
which leaves ``scan_en`` and ``test_mode`` free. Overflow is global placement's
final overflow. Area is the placer's design area (cells, taps and macros) and
its share of the core. Cells are placed standard cells without taps. A dash
marks a figure that the stage does not produce.

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
r01      16    placed    +8.2           +241.5       +437.0 0     --     0.0997          --      17,691 (54%)
r02-12   12    placed    +29.6          +298.4       +523.3 0     --     not recorded    --      17,451 (53%)
r02-08   8     placed    -32.7          +261.0       +528.7 --    --     not recorded    --      16,883 (51%)
r03      14    placed    +79.0          +276.3       +491.5 0     --     0.0984          --      17,743 (54%)
r04      14    tree      +71.5          +241.2       +525.4 0     +0.2   --              --      7,954
r05      14    tree      +57.2          +237.3       +355.7 0     +15.0  --              --      7,766
r06      14    tree      +29.4          +249.2       +467.9 0     +15.0  no pin access   --      7,595
r07      14    routed    +76.5          +238.7       +396.5 0     +15.1  32 edges        1,022   7,593
r08      14    routed    +81.7          +157.3       +477.1 0     +15.1  48 edges        2,514   7,620
r09      14    GDS       +57.9          +214.0       +357.9 0     +15.0  1 edge          0       7,642
r10      14    GDS       +57.8          +214.0       +352.5 0     +15.0  1 edge          0       7,642
r11      14    GDS       +122.5         +164.1       +474.7 0     +15.0  0               0       7,650
r12      14    GDS       +122.5         +164.1       +474.7 0     +15.0  0               0       7,650
r13      14    routed    -215.9         -54.3        +601.6 <0    -289.1 0               0       7,943
r14      14    GDS       +79.2          +231.7       +440.9 0     +15.0  2 edges         0       --
r15      14    GDS       +70.8          +210.8       +431.5 0     +15.3  0               0       7,806
r16      14    GDS       +105.2         +201.6       +502.5 0     +15.4  0               0       --
r17      14    tree      +70.8          +252.3       +462.6 0     +15.0  --              --      7,606
r18      14    GDS       +107.0         +160.1       +497.6 0     +15.0  2 edges         0       7,610
r19      14    tree      +70.8          +249.6       +457.7 0     +15.0  --              --      7,636
r20      14    tree      +36.4          +248.5       +472.1 0     +15.0  --              --      7,870
r21      14    tree      +124.4         +161.2       +460.5 0     +15.0  --              --      7,661
r22      14    GDS       +106.8         +160.1       +494.9 0     +15.0  1 edge          0       7,578
r23      14    GDS       +73.5          +248.6       +478.1 0     +15.0  1 edge          0       7,608
r24      14    GDS       +73.5          +248.6       +478.1 0     +15.0  1 edge          0       7,608
r25      14    tree      +56.2          +254.9       +335.5 0     +15.0  --              --      7,613
r26      14    tree      +56.7          +186.7       +332.1 0     +15.0  --              --      7,668
r27      14    tree      +34.1          +236.6       +470.2 0     +15.0  --              --      7,639
r28      14    GDS       +103.1         +253.7       +463.6 0     +15.0  1 edge          0       7,611
r29      14    GDS       +46.3          +253.7       +465.4 0     +15.0  1 edge          0       7,620
r30      14    GDS       +73.0          +240.3       +477.3 0     +15.0  3 edges         0       7,617
r31      14    GDS       +131.8         +238.9       +423.2 0     +15.1  4 edges         0       7,667
r32      14    tree      +84.9          +242.4       +440.7 0     +15.0  --              --      7,642
r33      14    GDS       +114.8         +212.5       +538.3 0     +15.1  1 edge          0       7,727
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

The records of r01 to r03 are in ``sizing.rst``, of r04 to r06 in
``clock_tree.rst`` and of r07 on in ``routing.rst``. From r04 on, slack is
that after the timing repair that follows the clock tree (r04 to r06) or
global routing (r07 on), hold is the worst over the slow and fast corners,
overflow is that of global routing, DRC is the detailed router's fault count,
and area is the standard-cell area without taps after the clock tree's
repair. r14 is the RTL and constraints of commit efb3557 on the flow of
r12; its sign-off is partial (``signoff.rst``, section 4). r15 is r14 on a
core grown by 6.9%, with the shift-mode hold ECO on the routed database
(commits 8053571 and 89c7de7); its area is the final standard-cell area
from sign-off, after the ECO. r15 passed the whole sign-off, and its record
is r15: closure of the block. r16 was r15 with the scan_clk pin moved to the
western end of the south edge, a trial that was not kept (same record,
section 4). r17 to r33 are the insertion delay attempts, recorded in
"r17 to r33: clock insertion delay". Runs marked tree stopped after the
clock tree's repair, from which their figures come. r30 went through a first
release run, recorded in "r30: first release run", and r31 and r32 are
trials made after it on the same code. r33, with a clock mux for each unit's
tree, is the closing layout of release 1.0 ("r33: release 1.0").
The hand-off views of r15 and their checks are recorded in r15: hand-off
views. The own timing sessions were brought to one corner each on the r33
build, as recorded in "Own timing sessions and the kit's Liberty releases". Release 1.1
is r33 with a functional ECO of four gates on its final database, made by
``make succ-off-layout`` and recorded in "Release 1.1: successor offers
off"; it is not a run of its own in the table.

Speed grade M1100
=================

The speed grade's layouts (mclk at 0.909 ns, ``grades/m1100``) are listed
below with the same figures, from the flow's own timing after global routing
at the slow corner alone, and hold at that corner. They are recorded in
"Speed grade M1100: trials and closure". m03 is the grade's layout in
release 1.2 ("Release 1.2: releases 1.0 and 1.1 and speed grade M1100").

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
m01      14    GDS       +32.7          +236.0       +502.7 0     +40.5  not recorded    0       7,440
m02      14    GDS       +20.4          +226.2       +513.4 0     +40.3  not recorded    0       7,478
m03      14    GDS       +23.9          +225.5       +503.2 0     +40.4  2 edges         0       7,451
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========


Layout revision B
=================

Revision B's layout (``layouts/revb``, spare cells, mclk at 1.111 ns) is
listed below with the same figures, from the flow's own timing after global
routing at the slow corner alone. It is recorded in "Layout revision B:
spare cells and the first trial", and b01 is revision B's layout in release
1.3 ("Release 1.3: layout revision B and the hot-offers-off change"). The
metal-only change on it is not a layout of its own; its five tries are in
"Hot offers off: trials of the metal-only draw".

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
b01      14    GDS       +109.2         +223.6       +510.5 0     +39.1  1 edge          0       7,896
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Derivative C
============

Derivative C's layouts (``layouts/compact``, a die of 29,981 um2, mclk at
1.111 ns) are listed below with the same figures, from the flow's own timing
after global routing at the slow corner alone. The overflow column reads the
global router's final congestion report. They are recorded in "Derivative C:
trials of the floorplan", and c03 is derivative C's layout in release 1.4
("Release 1.4: derivative C"). c01's build folder was reused, so its router
faults and cell area were not kept.

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
c01      14    GDS       +33.2          +222.8       +332.2 0     +41.3  none            n/a     n/a
c02      14    GDS       +109.0         +219.6       +552.3 0     +36.5  none            0       7,927
c03      14    GDS       +113.7         +236.9       +481.1 0     +40.6  none            0       7,969
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Derivative C-LP
===============

Derivative C-LP's layouts (``layouts/lp``, derivative C's floorplan and
settings with C-LP's RTL patches) are listed below with the same figures,
from the flow's own timing after global routing at the slow corner alone.
They are recorded in "Derivative C-LP: trials of the levers", and t03 is
C-LP's layout in release 1.5 ("Release 1.5: derivative C-LP"). Each trial
was built in a folder of its own. Area is the standard-cell area without
taps, from ``scripts/area_table`` on the final DEF.

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
t01      14    GDS       +41.4          +147.4       +442.8 0     +41.5  1 edge          0       7,950
t02      14    GDS       +104.4         +242.3       +562.0 0     +43.0  1 edge          0       8,009
t03      14    GDS       +53.8          +231.9       +454.3 0     +42.8  none            0       8,017
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Derivative W
============

Derivative W's layouts (``layouts/wide``, C-LP's outline and pins with the
tables in three 256x256 macros) are listed below with the same figures,
from the flow's own timing after global routing at the slow corner alone.
They are recorded in "Derivative W: trials of the tier", and w04 is W's
layout. w01 and w02 were built in folders of their own with four threads and
stopped at global routing, so they have no router faults or final area. w03
and w04 have w02's floorplan, and w04 has other spare sites and the changed
RTL patch (commit 7a350f5), which the others predate. Area is the
standard-cell area without taps, from ``scripts/area_table`` on the final
DEF (w03's from the spare inventory check, on the same cells).

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
w01      14    glob. rt. +43.2          +238.4       +465.1 0     +35.4  none            --      --
w02      14    glob. rt. +56.3          +210.2       +422.9 0     +33.9  none            --      --
w03      14    GDS       +56.3          +210.2       +422.9 0     +33.9  none            0       8,169
w04      14    GDS       +116.4         +201.3       +481.1 0     +38.9  none            0       8,160
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Release 1.7
===========

Release 1.7 made no new layout. Its release run rebuilt the eight released
layouts, r33, the ECOs of releases 1.1 and 1.3, m03, b01, c03, t03 and w04,
to their DEF checksums, and signed off r33 and w04 whole under
``--release`` with the revised testbench. It is recorded in "Release 1.7:
the testbench's second revision".

Release 1.8
===========

Release 1.8 laid out every configuration anew with the RTL repair, in the
flow and floorplan of each one's release. The figures below come from the
flow's own timing after global routing at the slow corner (hold at the
slow corner alone for m04 to w05, the worst of slow and fast for r34 and
r35), overflow from the global router's final congestion report, DRC from
the detailed router's report, and area from the detailed placer's movable
area after the repair at global routing. r34 let the pin placer order the
pins by the repaired netlist and was replaced by r35, which places r33's
pins. It is recorded in "Release 1.8: the RTL repair".

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
r34      14    GDS       +113.9         +212.6       +439.0 0     +15.0  1 edge          0       7,870
r35      14    GDS       +27.5          +190.6       +506.5 0     +15.1  none            0       7,962
m04      14    GDS       +20.1          +223.5       +460.7 0     +38.6  none            0       7,892
b02      14    GDS       +106.2         +227.1       +547.6 0     +40.6  none            0       7,794
h01      14    GDS       +110.6         +206.7       +492.7 0     +36.3  none            0       7,797
c04      14    GDS       +111.8         +227.6       +541.0 0     +38.5  none            0       7,890
t04      14    GDS       +101.7         +235.2       +490.9 0     +36.5  none            0       7,907
w05      14    GDS       +126.7         +175.2       +528.6 0     +31.7  1 edge          0       8,032
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Release 1.9
===========

Release 1.9 laid out three configurations again, with the flow changes of
its record "Release 1.9: sign-off of the RTL repair": r36 (release 1.0; the
1.1 ECO runs on it), m05 (M1100) and t05 (C-LP). Revision B's layout stays
b02. The figures are taken as for release 1.8. t05 is t04 up to global
routing and differs from it in the clock pass of the ECO after routing, so
its figures at global routing are t04's; m05 differs from m04 from the
clock tree stage on (nt_wr_ready's port buffer), and takes the same clock
pass. r36's hold is the worst of slow and fast, m05's and t05's at the slow
corner alone.

======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
Run      SLOTS Stage     WNS mclk (ps)  WNS hclk     WNS    TNS   Hold   Overflow        DRC     Area (um2)
                                        (ps)         fclk
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========
r36      14    GDS       +27.2          +190.6       +504.3 0     +15.0  2 edges         0       7,961
m05      14    GDS       +19.3          +223.5       +459.7 0     +37.7  none            0       7,897
t05      14    GDS       +101.7         +235.2       +490.9 0     +36.5  none            0       7,907
======== ===== ========= ============== ============ ====== ===== ====== =============== ======= ===========

Release 1.10
============

Release 1.10 laid out no configuration anew. Release 1.1's ECO ran again on
r36 with its detailed route held to the first pass and the end-of-route
mending (record "Release 1.10: the ECO route of release 1.1"): four cells
added, ten nets drawn again, no other net moved, and the offer registers'
slacks and the block's worst slacks as in release 1.9 (setup 32.7 ps and
hold 36.8 ps at SS by the ECO's own timing).
