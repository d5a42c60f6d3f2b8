..
   ============================================================================
   thr_off.rst -- hot offers off: trials of the metal-only draw
   ============================================================================

################################################
Hot offers off: trials of the metal-only draw
################################################

The change of ``eco/thr_off`` is drawn on revision B's final layout, trial
b01 (DEF ``3c8e0cea…``). Its mapping and routing are described in
``eco/thr_off/README.rst``, section 3. Five tries of the draw were run on
that database, tries 1 to 3 in a scratch folder with four threads, tries 4
and 5 by ``make thr-off-layout`` with eight (try 4 also once in the scratch
folder first). They differ in how
the nets drawn again are held below V5, and in one spare buffer.

1. Attempts
===========

Every net that gains or loses a pin is drawn again: 28 nets with the first
mapping, 29 once the buffer was added. The script compares the wiring on V5
to M7 of every net before and after.

====  ===============================================  ================  =========================
Try   How the nets drawn again are held below V5       Nets changed on   Result
                                                       V5 to M7
====  ===============================================  ================  =========================
1     global routing adjustment of 1.0 on M6 and M7,   10                all ten are nets drawn
      set after the incremental session began                            again; the threshold
                                                                         tree then took a NAND2
                                                                         from each of four groups
2     ``set_routing_layers -signal M2-M5`` ahead of    4                 ``_006751_``,
      the incremental session, and the threshold                         ``_036368_``,
      tree from the group nearest the registers                          ``thr_off_zero`` and the
                                                                         AO21's new select net
3     as 2, with the detailed router's top layer at    stopped           107,437 violations in the
      M5                                               (no result)       first pass: the router
                                                                         routes anew every net
                                                                         with wire above its top
                                                                         layer
4     as 2, with the router's own per-net layer range  0                 sign-off: ``frozen`` and
      (M2 to M5) on the nets drawn again, through the                    ``equiv`` passed;
      hook ``tools/eco_net_layers.tcl``                                  ``electrical`` failed
                                                                         (below)
5     as 4, with a spare BUFx4 on the long zero net    0                 sign-off passed (below)
====  ===============================================  ================  =========================

In try 2 the global routes kept to M2 to M5, so the detailed router took
four of the nets onto M6 on its own. The zero net runs 45 um from the threshold registers (x 94 to 101 um)
across the successor macros to the write-back select in the lookup channel
(x 55 um), and the select's own nets lie in the crowded channel. Try 3 was
stopped after its first pass. The method of holding every other net as fixed
special wiring in a scratch session from the DEF was not needed, since try 4
kept every wire on V5 to M7 in place.

2. The long zero net
====================

Try 4 passed ``frozen`` (ports, pins, pin order, outline, clock tree, base
layers and the four upper layers, 0 changes each) and ``equiv`` (9,855 of
9,855 registers, 705 of 705 outputs), but not the slew limit at SS:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst spare_c019_or2/B 0.3321 ns (at most 0.32),
        spare_c017_and2/B 0.3319 ns (at most 0.32)

The NOR4xp75 of the threshold tree drove the 45 um net alone. Try 5 takes
the BUFx4 of the same group, spare ``g029``, to drive the far part of the
net, and keeps the NOR4 on the inverter beside it. No cell is added. With
``--only frozen,equiv,slack,corners,electrical`` it passed every item: the
worst slew at SS is 0.2509 ns (``_044874_/Y``, not a net of the change), and
the worst setup slack at SS is +80.7 ps, on the comparator path through the
new OR2 of the AO21's select (``u_hotness.update_row[70]`` to
``u_hotness.ram_wdata[455]``), against +120.5 ps on revision B. Hold is
+8.8 ps at FF, as on revision B.

Sign-off counted 31 nets drawn again in try 5: the 29 that the script draws,
and ``_035638_`` and ``net107``, which the router moved. The goal of at most
31 nets drawn again was set from this figure. A second run of try 5 by
``make thr-off-layout`` gave the same DEF (``83f3d78e…``).

3. Masks
========

``scripts/changed_masks`` on the DEFs of revision B and try 5 counts the
routing statements that differ on each mask:

====  ========  =======
Mask  Changed   Masks
====  ========  =======
M2    214       changed
M3    144       changed
M4    45        changed
M5    14        changed
M6    0         kept
M7    0         kept
V1    145       changed
V2    169       changed
V3    56        changed
V4    28        changed
V5    0         kept
V6    0         kept
====  ========  =======

The nets have no wiring on M1, and the cells' M1 is kept by ``base_layers``.
The change therefore needs eight new masks, M2 to M5 and V1 to V4.

4. Not checked here
===================

Tries 1 to 5 were judged on a subset of sign-off. The whole sign-off, the
own target checks, the spare inventory with the used spares, and the
hand-off views of the change are in the release record "Release 1.3: layout
revision B and the hot-offers-off change".
