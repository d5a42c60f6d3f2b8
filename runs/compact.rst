..
   ============================================================================
   compact.rst -- derivative C: floorplan trials
   ============================================================================

#####################################
Derivative C: trials of the floorplan
#####################################

Derivative C (``layouts/compact``) is release 1.3's function on a die of
2,733 sites by 715 rows, 151.902 x 197.370 um (29,980.9 um2). Each trial ran
from synthesis to GDS with eight threads, and was judged at global placement
and global routing before its routed layout was looked at. Three trials were
run. The third, c03, is the chosen floorplan, and its inputs are the
committed ones. Its final DEF is ``e01f2206…``, and a second build of the
same inputs in ``build/compact/flow`` gave the same file.

The figures come from the flow's own reports at placement and global routing,
from ``scripts/band_crossing`` (the staging band's M6 crossing at each
slice's centre line) and from ``scripts/congestion_map`` (demand over free
tracks per gcell, from the global route's guides). Sign-off's slack and
electrical checks were run on the routed layout of each trial.

1. Summary
==========

The trials differ in the pin file and in the height of the staging row:

======  =====================  ==================  ========================
Trial   Pins                   Staging row         Spares
======  =====================  ==================  ========================
c01     placed by the flow in  on the core's       none
        the plan's regions     lower edge
c02     ``pins.tcl``           on the core's       sites over c01's rows
                               lower edge
c03     ``pins.tcl``           12.96 um above the  sites over c03's rows,
                               core's lower edge   placed first without
                                                   spares
======  =====================  ==================  ========================

Their figures, side by side. The crossing bound is release 1.0's own worst
cut on its global route guides, counted the same way (397 nets at slice 4):

=====================================  =============  =============  =============
Figure                                 c01            c02            c03
=====================================  =============  =============  =============
mclk setup at placement, SS            +13.7 ps       -47.1 ps       -79.7 ps
mclk setup at global route, SS         +33.2 ps       +109.0 ps      +113.7 ps
global route overflow                  0              0              0
worst slice cut on M6 (nets)           406, slice 6   401, slice 6   388, slice 3
worst slice cut, share of free tracks  85.8%          84.8%          81.9%
gcells over 90% on M6                  70             59             377
gcells over 100%                       0              0              0
hold buffers after the tree, FF        n/a            3,851          4,391
sign-off setup slack (slack check)     +41.0 ps       +138.9 ps      see section 4
sign-off hold slack (slack check)      +6.6 ps        +9.0 ps        see section 4
=====================================  =============  =============  =============

c01's build folder was reused, so its crossing and congestion were read from
a copy of its placed DEF and guides.

2. Trial c01: the plan's regions
================================

The lookup column keeps release 1.0's place and pitch in the north-west, on
the same 2.16 um grid from the core's lower edge, and the eight staging
slices stand in one row along the south on an 18 um pitch with a 9.64 um
channel west of each (20 um and 11.64 um in release 1.0). The last slice ends
3.6 um from the core's east edge. Pins were left to the flow's pin placer in
release 1.0's regions, scaled to the new edges. This was a first look at
the floorplan while the pin file was written, and it placed no spares.

Global routing ended without overflow. The worst setup endpoints at global
routing were counters of the statistics registers and the slot table's
re-copy lines (+33.2 ps). The hottest windows of the congestion map were all
on M6: over slices 4, 5 and 6 at 89.8 to 91.1%, and along the top of the
western hotness pair at 90.9%. The staging band's crossing was 406 nets at
slice 6, over the bound. Sign-off's slack check passed, with hold at +6.6 ps.

The pin placer put 350 pins in another order than release 1.0's (152 on the
west edge, 50 east, 113 north and 35 south), so c01 could not keep
``pin_order``. The next trial took the generated pin file.

3. Trial c02: release 1.0's pins, scaled
========================================

c02 took ``pins.tcl`` (section 4 of the folder's README) and spare groups on
sites over c01's rows. Global routing again ended without overflow, with the
worst mclk endpoint at +109.0 ps on the near-tier line address. The map had
59 M6 gcells above 90%, all over the slices and the hotness pair's top
edge.

The band's crossing stayed over the bound: 401 nets at slice 6. Of them, 203
are far-tier data port nets that run from the east pins over slices 7 and 6
to registers further west, 191 are nets between cells, and the rest are
clock and scan-enable nets. The 512 data pins of each bus are packed from
the south up to 49.8 um, and with the row on the core's edge a pin below
35.8 um reaches the west over the slices on M6 unless its wire first climbs
above the row. The line of one slice's 64 bits
crosses every slice east of it on the far-tier side, and every slice west
of it on the near-tier side, so no order of slices changes the count.

The fix was to give the lowest part of both buses a way below the row. c03
raises the row by 12.96 um, six times the macro grid, so that the slices'
M4 pins stay on their tracks.

4. Trial c03: the raised staging row
====================================

The row stands at 15.12 um (the core's lower edge plus 12.96 um), and the
channel below it holds line registers and the wires of the data pins below
14 um on M2, M4 and M6. The strip between the row and the successor banks
narrows from 29.2 to 16.2 um, and the control logic spreads into the channel
below the row and the east side. c03 was first placed and globally routed
without spares, and the spare sites were written from that placement. The
figures are of the second run, with spares. The crossing of each slice's
centre line, in nets:

=====  ======  ======  ======
Slice  c01     c02     c03
=====  ======  ======  ======
0      383     398     378
1      380     381     351
2      379     386     333
3      380     382     388
4      400     371     376
5      397     391     360
6      406     401     365
7      374     386     344
=====  ======  ======  ======

The worst cut fell to 388 nets (81.9% of 474 free tracks), under the bound,
and moved from the eastern slices to slice 3. The congestion map shows the
cost: demand on M6 gathers over the middle slices, and 377 M6 gcells are
above 90% (the hottest window 97.1%, over slice 5), against 59 in c02. None
is above 100%, and global routing ended without overflow. Setup at global
routing improved to +113.7 ps, the worst endpoint being the hotness banks'
write data.

The map of c03 is ``runs/compact_congestion.png`` (horizontal layers,
vertical layers and M6 alone), and the layout ``runs/compact_layout.png``.

5. What was not tried
=====================

A second row of four slices would halve the band's crossing, but the lookup
column (127.2 um tall) and a two-row band (69.2 um) do not fit one above the
other in a 193.05 um core, and side by side they need more than its 147.6 um
width. Routing reserve on M6 and M7, a lower spare share and RTL changes are
not levers for this job and were not used.
