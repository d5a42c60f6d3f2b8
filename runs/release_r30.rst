..
   ============================================================================
   release_r30.rst -- r30, first release run
   ============================================================================

##############################
r30: first release run
##############################

1. Release run
==============

This was the first release run, of commit 089c055 and layout r30. It passed
sign-off with the scan_clk insertion delay still missing its limit, and
release 1.0 was then made again on the layout r33, whose own clock muxes meet
that limit (run record "r33: release 1.0"). The run was made from a fresh
clone of commit 089c055 with ``build/`` empty, on eight threads, by the
commands below.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8
   make handoff THREADS=8
   make check-handoff

``make signoff`` ran synthesis, floorplan, scan, placement, the clock trees,
routing, the shift-mode hold ECO, fill and the GDS, then the whole ``signoff
run`` in both modes at SS, TT and FF, and the project's own target checks.
It started at 14:25:44 and ended at 14:53:28 (27 min 44 s). ``make handoff``
and ``make check-handoff`` took another 65 s. The results are listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
``signoff run`` (whole)        SIGNOFF PASS, 28 checks passed, goals
                               included; frozen, antenna, rebuilt, levels,
                               faults and record had nothing to judge
Own target checks              six of seven pass; check-clock-tree misses
                               on scan_clk (375.4 ps against 350 ps)
``make handoff``               every view written
``make check-handoff``         HANDOFF CHECKS PASSED (abstract, models at
                               SS, TT and FF, both constraint files,
                               equivalence)
=============================  ==========================================

``make signoff`` therefore exits with an error, from the own check alone. The
figures that sign-off recorded are in ``runs/signoff.csv``.

The DEF of the release build has the same checksum as that of r30 built in
the working tree at commit 372e58d, and every clock figure and the setup and
hold slack of a sign-off run of r30 (slack and electrical only) are equal to
the release run's. No figure moved between the closing layout and the
release.

2. Sign-off figures
===================

The main figures of the release run are listed below.

======================================  =====================================
Figure                                  Value
======================================  =====================================
Setup slack, worst mode and corner      +101.4 ps (mclk, func, SS)
Hold slack, functional, SS / TT / FF    +29.6 / +20.5 / +12.1 ps
Hold slack, shift, SS / TT / FF         +29.6 / +20.5 / +11.6 ps
Port skew, worst                        11.7 ps
Static IR drop                          0.573% (4.0 mV)
Power on the workload, TT               85.9 mW, of which macros 71.9 mW
                                        (from their Liberty)
Die area                                36,877 um2 (goal 36,200 to 37,550)
Utilization                             52.7%
Standard-cell area                      7,681.9 um2
Cells                                   53,538 placed, 43,714 logic cells
Wire length                             532,650 um, none on M8 or M9
Coverage                                100% of lines, 99.3% of branches
Mutants                                 28 of 30, control 20 of 20
DRC                                     0 faults on the 75 windows of the
                                        default draw
======================================  =====================================

The worst setup path of each clock group and mode is listed below. Each is at
SS. The shift mode times scan_clk alone.

======  ==========  ===========  ==================================================
Mode    Group       Slack (ps)   Start and end
======  ==========  ===========  ==================================================
func    mclk        +101.4       ``u_slot_table.mark[2][61]`` to
                                 ``u_slot_table.recopy_line[2][1]``
func    hclk        +259.1       ``host_ev_valid`` to ``u_ordering.event_valid``
func    fclk        +544.6       ``u_far_requester.expected_tag[1]`` to the write
                                 gate of staging slice 2
func    pclk        +4,488.2     ``u_regs.apb_prdata[7]`` to ``apb_prdata[7]``
func    max delay   +374.4       ``u_regs.address_in[4]`` (pclk) to
                                 ``u_regs.statistic_word_m[12]`` (mclk)
shift   scan_clk    +3,534.9     ``scan_in[2]`` to ``u_staging.line_data[232]``
======  ==========  ===========  ==================================================

The worst hold path of each mode and corner is listed below.

======  ======  ===========  ==================================================
Mode    Corner  Slack (ps)   Start and end
======  ======  ===========  ==================================================
func    SS      +29.6        ``u_regs.counter[3][2]`` to
                             ``u_regs.statistic_word_m[2]``
func    TT      +20.5        the same
func    FF      +12.1        ``u_near_writer.nt_wr_addr[30]`` to
                             ``u_slot_table.page[8][15]``
shift   SS      +29.6        ``u_regs.counter[3][2]`` to
                             ``u_regs.statistic_word_m[2]``
shift   TT      +20.5        the same
shift   FF      +11.6        ``far_rsp_data[376]`` to
                             ``u_staging.response_data[376]``
======  ======  ===========  ==================================================

Both tables come from sign-off's timing reports, by ``scripts/worst_paths.py``.

3. Own target checks
====================

The project's own checks on the release build are listed below.

==============================  =====================================  =======
Check                           Figure                                 Met
==============================  =====================================  =======
Clock tree, SS                  mclk 294.0, fclk 257.6, hclk 196.7,    no
                                pclk 137.2 ps; scan_clk 375.4 ps
                                (shift); skew 57.0 ps at most
Hold buffers                    4.79% of standard-cell area (4,294     yes
                                hold and 27 ECO buffers)
Idle power                      5.7% of full load                      yes
Threshold mix                   SLVT 3.7% of cells                     yes
Outline                         die 36,877 um2, aspect 1.281,          yes
                                utilization 52.7%
Four-state simulation           RTL and netlist pass                   yes
Scan flush                      16 chains, 9,817 flops                 yes
==============================  =====================================  =======

The scan_clk miss and what limits it are given in section 4 of the
insertion delay record. The miss stood in ``signoff/pending`` until r33.

4. Shift-mode hold and the two extractions
==========================================

The hold ECO works on the project's own extraction, made in the router's
session with the kit's rules, and closes every shift-mode end to 10 ps at FF.
Sign-off extracts the same layout again with OpenROAD's extractor, after it
sets the resistance of each via layer, and times it in its own timer. The
router's extraction carries 6.1% more wire capacitance than sign-off's (the
median net 7.5% more, measured on the r15 hand-off), and the constraints set
each port delay from the mean clock arrival at the port registers, which each
timer computes on its own parasitics.

The worst shift-mode end at FF is compared below.

=====================================  ==============  ==============
End                                    Own extraction  Sign-off
=====================================  ==============  ==============
``u_ordering.event_addr[29]``          +10.1 ps        +12.0 ps
(from ``host_ev_addr[29]``)
``u_staging.response_data[376]``       +11.6 ps        +11.6 ps
(from ``far_rsp_data[376]``)
=====================================  ==============  ==============

On r15 the difference went the other way (own 10.8 ps, sign-off 9.3 ps).
The two extractions therefore differ by up to 2 ps on these ends, in either
direction, and the ECO's margin of 10 ps stays five times above that.

The own timing sessions read the database before their libraries. At FF the
router then also reports four XOR and XNOR arcs of a later SIMPLE release of
the kit, which the database names, as passed by, while sign-off reads the
first release alone. Which release those cells take their delays from in the
own FF figures was not traced, and the order was not changed.

5. Hand-off views
=================

The hand-off checks of the release build are summarized below. Their method
is recorded in "r15: hand-off views".

======================  ====================================================
Check                   Release build
======================  ====================================================
Abstract                1,405 signal pins on their planned edges and layers;
                        VDD and VSS on M6 (25 shapes each); M1 to M7
                        obstructed over all the block's shapes
Timing models           5,396 port arcs at each corner, largest difference
                        0.92 / 0.57 / 0.43 ps at SS / TT / FF (limit 2 ps);
                        clock latencies equal to the trees within 0.01 ps
Constraints             func: 0 unconstrained ends, 30 unread inputs listed;
                        shift: 0 unconstrained ends
Equivalence             netlist proved equal to the RTL, functional mode
======================  ====================================================

``make check-handoff-fails`` was run on the same build, and each check failed
on its edited view (mclk moved to M5; one clock-to-output entry 10 ps late;
a misspelt port; shift constraints without output delays; one OAI22 made an
AOI22).

6. Not checked
==============

* DRC covers the 75 windows of each draw out of 374, at most 225 in the
  three draws of section 7, so parts of the die were not checked by the
  deck.
* The SRAMs are black boxes taken as their LEF pins in DRC and LVS, and their
  Liberty views are typical only, so macro power, IR drop and the timing of
  paths through the macros are estimates.
* asap7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* Mutants 2 and 11 survive (Samoa-HPF verification, section 8).

7. Further DRC draws
====================

Two more draws of sign-off's DRC were run on the release build with
``signoff run signoff/samoa_hpf.toml --only drc --seed N``, each in a folder
of its own. Both passed, as listed below.

=======  ========  =======================  ==========================================
Seed     Verdict   Windows                  Markers not judged
=======  ========  =======================  ==========================================
default  pass      75 of 374                33,533 in 14 rules that stock blocks break
2        pass      75 of 374                32,137 in 13 such rules
3        pass      75 of 374                31,998 in 11 such rules
=======  ========  =======================  ==========================================

The default draw is the release run's own. Which windows the draws share was not
read, so the three cover at most 225 windows.
