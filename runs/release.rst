..
   ============================================================================
   release.rst -- r33, release run of release 1.0
   ============================================================================

######################
r33: release 1.0
######################

1. Release run
==============

Release 1.0 is commit 4965534, and its layout is r33, in which each unit
takes its clocks through a clock mux of its own (run record "r17 to r33:
clock insertion delay", section 5). The release run was made from a fresh
clone of that commit with ``build/`` empty, on eight threads, by the
commands below.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8
   make handoff THREADS=8
   make check-handoff

``make signoff`` ran synthesis, floorplan, scan, placement, the clock trees,
routing, the shift-mode hold ECO, fill and the GDS, then the whole ``signoff
run`` in both modes at SS, TT and FF, and the project's own target checks.
It started at 15:53:06 and ended at 16:25:37 (32 min 31 s), with exit
status 0. ``make handoff`` and ``make check-handoff`` took another 72 s. The
results are listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
``signoff run`` (whole)        SIGNOFF PASS, 28 checks passed, goals
                               included; frozen, antenna, rebuilt, levels,
                               faults and record had nothing to judge
Own target checks              TARGET CHECKS PASSED, all seven
``make handoff``               every view written
``make check-handoff``         HANDOFF CHECKS PASSED (abstract, models at
                               SS, TT and FF, both constraint files,
                               equivalence)
=============================  ==========================================

The figures that sign-off recorded are in ``runs/signoff.csv``. The DEF of
the release build has the same checksum as that of the trial build of r33
(commit 794364f), whose whole sign-off run gave the same figures and failed
only its comparison with the figures recorded for r30. No figure moved
between the closing layout and the release.

The final DEF of release 1.0 (``build/flow/final/samoa_hpf.def``) has the
SHA-256 checksum below. The release run of release 1.1 rebuilt it from a
fresh clone of commit 4cee38a with the same checksum (run record "Release
1.1: successor offers off", section 2).

.. code-block:: text

   d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe

2. Sign-off figures
===================

The main figures of the release run are listed below, with those of the
first release run (r30) for comparison.

======================================  ======================  ======================
Figure                                  r33                     r30
======================================  ======================  ======================
Setup slack, worst mode and corner      +155.0 ps (mclk, SS)    +101.4 ps
Hold slack, functional, SS / TT / FF    +44.6 / +29.1 / +14.7   +29.6 / +20.5 / +12.1
Hold slack, shift, SS / TT / FF         +44.6 / +25.5 / +9.5    +29.6 / +20.5 / +11.6
Port skew, worst                        17.8 ps                 11.7 ps
Static IR drop                          0.573% (4.0 mV)         0.573%
Power on the workload, TT               86.3 mW, macros 71.9    85.9 mW
Die area                                36,877 um2              36,877 um2
Utilization                             53.2%                   52.7%
Standard-cell area                      7,888.5 um2             7,681.9 um2
Cells                                   55,814 placed, 43,433   53,538 placed, 43,714
                                        logic cells             logic cells
Wire length                             521,321 um              532,650 um
Coverage                                100% of lines, 99.3%    the same
                                        of branches
Mutants                                 27 of 30, control 19    28 of 30, control 20
                                        of 20                   of 20
DRC                                     0 faults on the 75      the same
                                        windows of the default
                                        draw
======================================  ======================  ======================

The RTL change moved the mutation draw, which now holds mutants 10 and 98.
Both survive and neither can change a port from reset (Samoa-HPF
verification, section 8.2). Mutants 2 and 11 survive as before.

The worst setup path of each clock group and mode is listed below. Each is at
SS. The shift mode times scan_clk alone.

======  ==========  ===========  ==================================================
Mode    Group       Slack (ps)   Start and end
======  ==========  ===========  ==================================================
func    mclk        +155.0       ``u_regs.events[3]`` to ``u_regs.counter[11][31]``
func    hclk        +229.5       ``host_ev_id[6]`` to ``u_ordering.event_id[6]``
func    fclk        +573.3       ``u_far_requester.response_tag_in[4]`` to the
                                 write gate of staging slice 0
func    pclk        +4,432.8     ``apb_pwdata[11]`` to
                                 ``u_regs.write_data_in[11]``
func    max delay   +449.4       ``u_regs.address_in[5]`` (pclk) to
                                 ``u_regs.statistic_word_m[14]`` (mclk)
shift   scan_clk    +3,799.1     ``scan_in[15]`` to ``u_staging.response_data[117]``
======  ==========  ===========  ==================================================

The worst hold path of each mode and corner is listed below.

======  ======  ===========  ==================================================
Mode    Corner  Slack (ps)   Start and end
======  ======  ===========  ==================================================
func    SS      +44.6        ``u_slot_table.command_slot[9]`` to
                             ``u_slot_table.pointer[0][0]``
func    TT      +29.1        ``far_rsp_data[2]`` to
                             ``u_staging.response_data[2]``
func    FF      +14.7        ``u_hotness.ram_wdata[186]`` to hotness bank 1
shift   SS      +44.6        as func, SS
shift   TT      +25.5        ``far_rsp_data[2]`` to
                             ``u_staging.response_data[2]``
shift   FF      +9.5         ``miss_addr[17]`` to
                             ``u_miss_intake.port_page[11]``
======  ======  ===========  ==================================================

Both tables come from sign-off's timing reports, by ``scripts/worst_paths.py``.

3. Own target checks
====================

The project's own checks on the release build are listed below.

==============================  =====================================  =======
Check                           Figure                                 Met
==============================  =====================================  =======
Clock tree, SS                  mclk 306.0, fclk 270.2, hclk 232.8,    yes
                                pclk 154.9 ps; scan_clk 336.7 ps
                                (shift); skew 73.5 ps at most
Hold buffers                    7.14% of standard-cell area (6,721     yes
                                hold and 43 ECO buffers)
Idle power                      7.7% of full load                      yes
Threshold mix                   SLVT 3.7% of cells                     yes
Outline                         die 36,877 um2, aspect 1.281,          yes
                                utilization 53.2%
Four-state simulation           RTL and netlist pass                   yes
Scan flush                      16 chains, 9,817 flops                 yes
==============================  =====================================  =======

The unit muxes cost hold buffers (7.14% against 4.79% on r30) and idle power
(7.7% against 5.7%), because each unit's tree now starts at its own mux and
the trees differ more from one another.

4. Shift-mode hold and the two extractions
==========================================

The hold ECO works on the project's own extraction, made in the router's
session with the kit's rules, and closes every shift-mode end to 10 ps at FF.
Sign-off extracts the same layout again with OpenROAD's extractor, after it
sets the resistance of each via layer, and times it in its own timer. The
router's extraction carries about 6% more wire capacitance than sign-off's
(measured on the r15 hand-off), and the constraints set each port delay from
the mean clock arrival at the port registers, which each timer computes on
its own parasitics.

The worst shift-mode ends at FF are compared below.

======================================  ==============  ==============
End                                     Own extraction  Sign-off
======================================  ==============  ==============
``u_miss_intake.port_page[11]``         +10.3 ps        +9.5 ps
(from ``miss_addr[17]``)
``u_miss_intake.port_page[19]``         +10.2 ps        +11.9 ps
``u_regs.write_data_in[5]``             +10.5 ps        +12.4 ps
======================================  ==============  ==============

The two extractions differ by up to 2 ps on these ends, in either direction
(r15 and r30 showed the same), and the ECO's margin of 10 ps stays five times
above that. Sign-off's worst end sits 0.5 ps under the ECO's own target.

The own timing sessions read the database before their libraries. At FF the
router then also reports four XOR and XNOR arcs of a later SIMPLE release of
the kit, which the database names, as passed by, while sign-off reads the
first release alone. Which release those cells take their delays from in the
own FF figures was not traced, and the order was not changed.
This was traced later on the same build ("Own timing sessions and the kit's
Liberty releases"). The database names no library. The FF SIMPLE RVT file
that both sign-off and the own sessions read is itself the later release,
and the arcs were passed by because three corners shared one session.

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
                        0.73 / 0.49 / 0.39 ps at SS / TT / FF (limit 2 ps);
                        clock latencies equal to the trees within 0.01 ps
Constraints             func: 0 unconstrained ends, 30 unread inputs listed;
                        shift: 0 unconstrained ends
Equivalence             netlist proved equal to the RTL, functional mode
======================  ====================================================

``make check-handoff-fails`` was run on the same build, as listed in
section 7.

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
* Mutants 2, 10, 11 and 98 survive (Samoa-HPF verification, section 8).

7. Further checks
=================

``make check-handoff-fails`` was run on the release build. Four of its five
cases failed on their edited views as they must (mclk moved to M5, one
clock-to-output entry 10 ps late, a misspelt port, shift constraints
without output delays). The equivalence case's edit named a gate instance of
the r30 netlist, which in r33's netlist is another cell, so the edited copy
equalled the original and the target stopped, as it must when its input is
not edited. The edit was pointed at r33's gate in front of the
``apb_prdata[3]`` register (commit d77691d), and the case then failed with
EQUIVALENCE FAILED (exit 1). The edit must follow each new netlist.

Two more draws of sign-off's DRC were run on the release build with
``signoff run signoff/samoa_hpf.toml --only drc --seed N``, each in a folder
of its own. Both passed, as listed below.

=======  ========  =======================  ==========================================
Seed     Verdict   Windows                  Markers not judged
=======  ========  =======================  ==========================================
default  pass      75 of 374                32,742 in 13 rules that stock blocks break
2        pass      75 of 374                31,998 in 13 such rules
3        pass      75 of 374                32,493 in 13 such rules
=======  ========  =======================  ==========================================

The default draw is the release run's own. Which windows the draws share was
not read, so the three cover at most 225 windows.
