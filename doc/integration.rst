..
   ============================================================================
   integration.rst -- notes for integrating Samoa-HPF in the chip
   ============================================================================

###########################
Samoa-HPF integration
###########################

1. Block
========

Samoa-HPF is delivered as one flat hard macro, ``samoa_hpf``, in ASAP7, with
``SLOTS`` = 14. Its core is a portrait rectangle of 165.348 x 213.030 um on a
2.16 um margin, so the outline is 169.668 x 217.350 um. The exact outline and
pin positions are given by the LEF abstract. The ports and protocols are
specified in Samoa-HPF interface, and the design in Samoa-HPF specification.

2. Ports and budgets
====================

Every port is registered at the block edge, with no logic between the pin and
its flop. The ports are grouped by edge below, with the external delays that
the statement of work, section 4, allows the surrounding logic.

====== ========== ==================================================== =========== ============
Edge   Clock      Ports                                                Input delay Output delay
====== ========== ==================================================== =========== ============
West   mclk       ``miss_*``, ``nt_req_*``, ``nt_gnt_*``,              400 ps      450 ps
                  ``nt_done_*``, ``vd_*`` (northern half),
                  ``nt_wr_*`` (southern half)
East   fclk       ``far_req_*``, ``far_credit``, ``far_rsp_valid``,    1,250 ps    1,100 ps
                  ``far_rsp_tag`` (northern half),
                  ``far_rsp_data`` (southern half)
North  hclk       ``host_*`` (eastern 60 um)                           500 ps      none
North  pclk       ``apb_*`` (eastern 60 um)                            5 ns        5 ns
South  scan_clk   ``test_mode``, ``scan_en``, ``scan_in``,             5 ns        5 ns
                  ``scan_out``
====== ========== ==================================================== =========== ============

The scan budgets are the project's own, since the statement of work sets
none, and hold in the shift mode only.

The delays are measured from the mean clock arrival at the block's port
registers, not from the clock pin. The chip clock tree must therefore balance
the block's insertion delay, at most 350 ps, against the registers outside
that exchange data with the block. The clock pins are ``mclk`` on the west
edge, ``fclk`` on the east edge, ``hclk`` and ``pclk`` on the north edge, and
``scan_clk`` on the south edge. The
``nt_wr_data`` and ``far_rsp_data`` pins are ordered by bit so that each
64-bit slice lies level with its staging macro.

3. Clocks and modes
===================

The four functional clocks (mclk 900 MHz, hclk 1.0 GHz, fclk 400 MHz, pclk
100 MHz) are asynchronous to each other and may come from independent PLLs.
No phase relation between them is assumed.

The block has two modes. In the functional mode ``test_mode`` and
``scan_en`` are low. In the shift mode both are high, and ``scan_clk`` at
100 MHz replaces the four functional clocks inside the block. ``test_mode`` must
be static within a mode and may change only while the clocks are stopped,
because it selects the clock of each tree.

4. Resets
=========

The resets ``mrst_n``, ``hrst_n``, ``frst_n`` and ``presetn`` are active low,
one per clock. Each may be asserted at any time and is synchronized inside
the block for release. A reset must be held low for at least four cycles of
its own clock, with the clock running, because the logic behind the
synchronizer is reset synchronously. The domains may be reset in any
order and alone, and the effect of each reset alone is given in Samoa-HPF
interface, section 2.

If the controller's side of the grant channel is not reset together with
``mrst_n``, the controller must treat all pages that it has granted as
aborted when ``mrst_n`` is asserted. The block forgets its slots on that
reset and sends no notice for them. An answer on ``nt_gnt_valid`` that
arrives while no request is outstanding is ignored.

In the shift mode the reset synchronizers pass the reset pins straight
through, so the tester controls the resets directly.

5. Obligations of the surrounding logic
=======================================

5.1 DRAM cache controller
-------------------------

The controller owns residency in the near tier. Its obligations are as
follows:

* Grant a page only if it does not hold the page in the near tier and all
  write-backs of the page have reached the far tier. From the grant until the
  page's notice, it must not make the page resident by other means.
* Drop line writes and notices for a page that it already holds.
* Forward the data of each host write and back-invalidate write-back to the
  far tier no later than GUARD mclk cycles after the mclk edge that presents
  its verdict. GUARD must be programmed to cover this forwarding time. Its
  reset value is 64 cycles (71 ns).
* Treat each cycle of ``nt_wr_valid`` as a separate offer. An offer that is
  not taken may be repeated two cycles later or withdrawn.
* Take a notice and two verdicts in any cycle, since these ports have no
  ready.
* On an abort notice, discard the lines taken for that page.

5.2 Far-tier controller
-----------------------

The far tier must meet the following rules:

* Return one response per request, in request order, with the request's tag.
* Return read data that is current for every write whose data reached the
  far tier before the read did.
* After ``frst_n``, discard all reads issued before it, and only then return
  its first credit.
* Return credits as one-cycle ``far_credit`` pulses. The page rate of 64 fclk
  cycles needs one credit per fclk cycle, and the staging ring covers a read
  latency of up to about 110 fclk cycles at that rate.

A lost or extra response is a tag error. After one, the block may stop
issuing until ``frst_n`` and set STATUS.FAR_STOPPED. The far side must then
be reset with ``frst_n`` to recover.

5.3 Host link and APB
---------------------

Host events may arrive at one per hclk cycle without limit, and there is no
ready. Each event sampled while the host link is up returns one verdict
within the latency limit of Samoa-HPF interface, section 3.6. The APB slave
inserts at least one wait state on each access, and a statistics read waits
for mclk.

6. Scan
=======

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
all shifted on ``scan_clk`` with ``test_mode`` and ``scan_en`` high. The
chains are stitched after placement, so their order and lengths come with
the netlist. They are balanced to within 2% in length, and each has lockup
latches where it passes from one clock tree to another. The macros are not
part of any chain.

7. Power
========

The IR-drop limit of 3% of the supply on each rail is the block's own share,
measured from its power pins. The drop in the chip grid above the block adds
to it and must be budgeted at chip level. The block's analysis uses 52 mW for
its 16 macros. The power pins and their layers are given by the LEF abstract.
Signals use M1 to M7 only.

8. Views
========

The following views are delivered:

* GDS of the routed block
* LEF abstract
* Liberty timing models, one per sign-off corner (SS, TT and FF)
* gate-level Verilog netlist with scan
* SPEF parasitics for SS, TT and FF
* SDC for the functional and shift modes

``make handoff`` writes these views of the routed layout into
``build/handoff``, and ``make check-handoff`` checks them. Each Liberty model
is written in a session of its own, with the libraries of its corner alone,
from the functional constraints without their driving cells, and timed on
the extracted parasitics that are delivered with it. The kit has one set of
extraction rules, so the three SPEF files hold the same extraction. The
ASAP7 platform ships no layout for its fake SRAM macros, so the GDS holds
them as empty cells and their LEF abstracts stand for them. The macro
Liberty views are typical only, so the timing of paths through the macros in
the delivered Liberty is an estimate.

The setup and hold values of the models include the block's 5% derates. Their
clock-to-output and clock tree (insertion delay) arcs carry no derate, so the
chip's timing must derate them as it derates its own cells. The two SDC files
source the sign-off helper that sets each port delay from the mean clock
arrival at the port registers, and need it to be read.

The views of run r15, the signed-off layout, are listed below.

==========================  ==================================================
View                        Contents
==========================  ==================================================
``samoa_hpf.gds``           routed block, 169.668 x 217.350 um
``samoa_hpf.lef``           abstract of the same size, with pins and obstructions
``samoa_hpf_SS.lib``        timing model at SS, 0.63 V, 100 C
``samoa_hpf_TT.lib``        timing model at TT
``samoa_hpf_FF.lib``        timing model at FF
``samoa_hpf.v``             netlist with scan, lockup latches and hold buffers
``samoa_hpf_SS.spef``       parasitics extracted from the routed wires, for SS
``samoa_hpf_TT.spef``       the same extraction, for TT
``samoa_hpf_FF.spef``       the same extraction, for FF
``samoa_hpf_func.sdc``      functional-mode constraints
``samoa_hpf_shift.sdc``     shift-mode constraints
==========================  ==================================================

As an example, the early clock-to-output delay of ``nt_wr_valid`` in the
first entry of its table (smallest clock slew, no load outside the port's own
net) is 501.8 ps at SS, 364.5 ps at TT and 289.8 ps at FF, before derates.
The model gives mclk an insertion delay of 283.9 to 331.8 ps at SS, from
an ideal edge at the pin. The project's clock tree check, which drives the
pin with the BUFx4 of the constraints, reads 342.7 ps. The checks of these
views and their figures are recorded in the run record "r15: hand-off views".

9. Hold margins
===============

Hold buffers take 6.23% of the standard-cell area of r15 (5,949 cells,
including the 39 of the shift-mode hold ECO). The worst hold slack of each
mode and corner at sign-off is given below, with extracted parasitics, 5% OCV
and a 10 ps hold uncertainty.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    +34.7 ps    +27.2 ps    +14.0 ps
shift   +34.7 ps    +27.1 ps    +9.3 ps
======  ==========  ==========  ==========
