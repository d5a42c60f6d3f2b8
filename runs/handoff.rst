..
   ============================================================================
   handoff.rst -- r15, hand-off views and their checks
   ============================================================================

#####################
r15: hand-off views
#####################

1. Views
========

The hand-off views of r15 were written by ``make handoff-views`` from the
signed-off build of r15 alone (``build/flow/final``), with the constraints of
commit efb3557 and the hand-off script of commit 4d63500. ``make handoff``
runs the same recipe after the layout stages, so a clean build gives the
same views.

The views are listed below with their sizes on r15.

==========================  ========  ==============================================
View                        Size      Contents
==========================  ========  ==============================================
``samoa_hpf.gds``           82 MB     routed block, 169.668 x 217.350 um
``samoa_hpf.lef``           227 kB    abstract: outline, 1,405 signal pins, VDD and
                                      VSS on M6, obstructions on M1 to M7
``samoa_hpf.v``             7.2 MB    netlist with scan, lockup latches and hold
                                      buffers
``samoa_hpf_SS.lib``        3.7 MB    functional-mode model at SS, 0.63 V, 100 C
``samoa_hpf_TT.lib``        3.7 MB    functional-mode model at TT
``samoa_hpf_FF.lib``        3.7 MB    functional-mode model at FF
``samoa_hpf_CORNER.spef``   80 MB     parasitics at SS, TT and FF, three copies of
                            each      one extraction
``samoa_hpf_func.sdc``      9.8 kB    functional-mode constraints, as signed off
``samoa_hpf_shift.sdc``     3.4 kB    shift-mode constraints, as signed off
==========================  ========  ==============================================

Each model is written in a session that holds its own corner's libraries
alone, from the functional constraints without their driving cells. The
libraries are pinned to the releases that sign-off reads.

The kit gives one set of extraction rules, and sign-off gives every corner
the same extraction (the sign-off command's help on timing). The routed
wires are therefore extracted once, in the SS session, and the three SPEF
files are copies of that extraction (one checksum). Each model is timed on
the file that is handed off with it.

2. Fault in the first views
===========================

The views of r15 that the integration guide first listed (commit 4cd4034)
had been timed without wires. The script extracted the layout, but the timer of that
session reaches an extraction only through a SPEF that it reads back (Tool
log excerpts, section 9), so the models held cell delays and pin loads
alone. The FF session also read a later SIMPLE release of the kit over the
first, and took its delays. Commit 4d63500 writes the SPEF, reads it back
before the model is written, and pins each library group to one release.

The Liberty check of section 3.2 was run on both sets of models, against the
same routed database and parasitics. Its figures are given below.

=====================================  ===============  ===============
Figure at SS                           First views      r15 views
=====================================  ===============  ===============
Arcs beyond 2 ps, of 5,396             5,359            0
Largest arc difference                 300.7 ps         0.74 ps
``miss_valid`` hold, data falling      52.9 ps          136.0 ps
                                       (layout 136.0)
``nt_wr_valid`` clock-to-output,       333.1 ps         501.8 ps
early, first entry
mclk latency, min to max               200.7 to 250.6   283.9 to 331.8
                                       ps (tree 283.9   ps
                                       to 331.8)
=====================================  ===============  ===============

At FF the first views missed on 5,378 arcs, by up to 162.5 ps. The first
models asked the chip for 83 ps less hold time at ``miss_valid`` than the
layout needs, so they would have hidden hold misses at the top.

3. Checks
=========

``make check-handoff`` runs the four checks below on ``build/handoff`` and
fails if any fails. ``make check-handoff-fails`` runs each check once on a
view edited by a small script under ``tests/cases``, and passes only if the
check fails for the expected reason. The verdicts on r15 are summarized in
the table below.

============  =====================================  ==========  ==========================================
Check         Against                                r15         Bad input, result
============  =====================================  ==========  ==========================================
abstract      GDS, netlist ports, pin plan           pass        mclk moved from M4 to M5: fails
models        routed database timed at each corner   pass        one clock-to-output entry 10 ps late:
              alone, within 2 ps                                 fails
constraints   hand-off netlist with its SPEF         pass        a misspelt port: fails; shift mode
                                                                 without output delays: fails
equivalence   RTL, functional mode                   proved      one OAI22 made an AOI22: not equivalent
============  =====================================  ==========  ==========================================

3.1 Abstract
------------

``scripts/check_handoff_lef`` reads the LEF, the GDS (with the klayout
module and the platform's layer map) and the netlist. It holds the outline to
the GDS cell, the signal pins to the netlist's ports and directions, every
pin shape to a pin shape of the GDS on the same layer that carries the pin's
label, and every signal pin to the edge, part of the edge and layer of the
pin plan (Samoa-HPF floorplan, section 3): M4 on the west and east edges, M5
on the north and south edges, mclk and fclk within 4 um above the middle of
their edges, and the two 512-bit buses in bit order from the south. On each
metal layer that holds shapes in the GDS, the obstructions must cover the
bounding box of those shapes, so that no track over the block's wires is
left open. All coordinates are compared to 0.5 nm.

.. code-block:: text

   ok    every netlist port is a pin (1405 ports)
   ok    every pin label of the GDS is a pin of the abstract (1407 labels)
   ok    every signal pin on its planned edge, part and layer
   ok    M7 obstructed over all the block's shapes, (0.064, 0.053) to (169.504, 217.259)
   LEF CHECK PASSED

The edited abstract failed on the plan and on the GDS:

.. code-block:: text

   MISS  every signal pin on its planned edge, part and layer: mclk on M5 at (0.042, 112.620), planned west edge, clock part, M4

3.2 Timing models
-----------------

``scripts/check_handoff_liberty.tcl`` reads each model and times the routed
database in a session of the model's corner alone, with that corner's SPEF
and the constraints that the model was written from. Every port is timed
from its arc's clock at the clock pin, with ideal edges, no clock
uncertainty and no outside load, which is the first entry of each table. The
model's setup and hold values already hold the 5% derates of the
constraints. Its clock-to-output and clock tree arcs hold none, because the
chip's timing derates them as any cell, so the clock-to-output arcs are
compared after the derates. Every port that the constraints time must have
an arc. Every clock pin's least and greatest insertion delay must equal the
earliest and latest arrival at the tree's register and macro clock pins,
without derates.

The tolerance is 2 ps for every arc. The setup and hold arcs and the clock
tree paths agreed to 0.01 ps. The clock-to-output arcs differ by up to
0.96 ps, because a derate applied to a whole arc is not quite the derated
delay of its cells. The bound is twice the largest of these and well under
the delay of one buffer stage (19.5 ps for the input buffer of
``miss_valid`` at SS).

The largest difference of each arc group and the insertion delay of mclk are
given below for each corner.

=========================  =========  =========  =========
Figure                     SS         TT         FF
=========================  =========  =========  =========
Port arcs compared         5,396      5,396      5,396
Setup, largest difference  0.01 ps    0.01 ps    0.01 ps
Hold, largest difference   0.01 ps    0.01 ps    0.00 ps
Clock-to-output, early     0.16 ps    0.01 ps    0.03 ps
Clock-to-output, late      0.74 ps    0.96 ps    0.40 ps
mclk insertion, model      283.9 to   216.6 to   177.7 to
                           331.8 ps   248.9 ps   207.3 ps
Timed ports without arc    0 of       0 of       0 of
                           1,352      1,352      1,352
=========================  =========  =========  =========

The insertion delays of every clock pin equalled the tree's at each corner,
to 0.01 ps. The lines below are from the SS report.

.. code-block:: text

   rising_edge late               0.74  nt_req_page[22]    mclk  rising_edge  late  fall    709.96    709.22
   mclk       rise        283.93       283.93       331.82       331.82  ok
   LIBERTY CHECK PASSED at SS: every arc within 2.0 ps

The edited model failed at the edited entry alone:

.. code-block:: text

   MISS  nt_wr_valid        mclk  rising_edge  early rise model   511.80 (  486.21 derated) layout   476.82 ps

3.3 Constraints
---------------

``scripts/check_handoff_sdc.tcl`` reads the hand-off netlist, the SS
parasitics and one mode's SDC, as the file was signed off (with its driving
cells and the sign-off helper that sets the port delays). The session's log
must hold no warning of an object not found, and the timer's check of
unconstrained ends must list none. In functional mode it lists the 30 inputs
that nothing reads (the unread inputs that the sign-off configuration
allows, such as ``host_ev_type`` and ``apb_pwdata[31:16]``). The script
finds that no pin of the netlist reads them and lists them apart, because
they end no path.

.. code-block:: text

   Inputs that nothing reads: 30 (apb_paddr[0] apb_paddr[1] apb_pprot[0] apb_pprot[1] apb_pprot[2] apb_pstrb[2] ...)
   Unconstrained endpoints: 0
   SDC CHECK PASSED: build/handoff/samoa_hpf_func.sdc
   Unconstrained endpoints: 0
   SDC CHECK PASSED: build/handoff/samoa_hpf_shift.sdc

The functional constraints with ``nt_wr_ready`` misspelt failed on the
unfound port, and the shift constraints without their output delays failed
with 721 unconstrained ends (every output).

3.4 Equivalence
---------------

``make handoff-equiv`` runs the CI job of the placed netlist on the hand-off
netlist: functional mode with ``scan_en`` and ``test_mode`` held low,
``scan_out`` removed from both sides, and the control rule off, so glitches
and clock crossings are not judged. The hand-off netlist was proved equal to
the RTL (``EQUIVALENCE PROVED: build/handoff/samoa_hpf.v``). The copy with
the OAI22 in front of the ``apb_prdata[3]`` register made an AOI22 was found
not equal (``EQUIVALENCE FAILED (exit 1)``).

A first bad copy, with the AND2 ``_045469_`` made an OR2, ended with no
answer after 8 min 24 s (exit 2). The check failed, as an undecided proof
must, but the run did not show the difference. The job finds a relation
between the registers from the synthesis hints, and a change deep in the
logic can leave it without one. This weakness stands, and the edit in the
register's input cone was kept as the bad input. That edit names an instance
of the r15 netlist. On another layout the target stops where the edited copy
equals the original, and the edit must be pointed at a gate of that netlist.

4. Parasitics against sign-off
==============================

The hand-off SPEF comes from the router's extraction, and sign-off extracts
afresh with its own. They were compared once, by total capacitance per net,
outside the checks. The hand-off extraction has 57,149 nets against 57,119,
and 6.1% more capacitance on the common nets (median +7.5% a net over 1 fF,
5% of such nets below -2.0% and 5% above +16.7%). The models and the SPEF are
therefore somewhat slower on wires than the timing that signed r15 off. The
check of section 3.2 holds the models to the hand-off SPEF, not to sign-off's.

5. Not checked
==============

The following was not checked, or is left to the chip:

* The SDC files source the sign-off command's helper, which sets each port
  delay from the mean clock arrival at the block's port registers. They were
  read on this machine, where the helper is installed. A chip flow without it
  cannot read them as they stand.
* The models cover the functional mode only. No shift-mode model was written,
  and none was asked for.
* The models leave out exceptions with ``-to`` (the scan output bounds), and
  time the raw resets against their clocks where the constraints bound them
  without clock latency. The check compares those arcs with the port's
  exceptions taken off, so it shows that the numbers match the layout, not
  that the bounds of the constraints survive in the model.
* The obstructions cover each layer over the whole die, pins included.
  Whether the chip's router reaches the pins through them was not tried.
* The GDS was checked against the abstract alone. Its DRC and LVS are those
  of the signed-off layout (runs, "r15: closure of the block"). The fake SRAM
  macros are empty cells in it.
* Equivalence is proved in functional mode only. The scan chains are flushed
  on the final netlist by ``make check-scan-flush``, which was not rerun on
  the hand-off copy.

6. Run times
============

The run times on r15 are listed below. The timing sessions run on three
threads and the equivalence job on four. The rows of single checks are from
runs of each check alone, with the equivalence job on three threads.

===================================  ==========
Step                                 Time
===================================  ==========
``make handoff-views``               39 s
``make check-handoff``               44 s
``make check-handoff-fails``         73 s
abstract check                       4 s
model check, three corners           17 s
constraint check, two modes          10 s
equivalence of the hand-off netlist  14 s
equivalence of the bad copy          79 s
===================================  ==========
