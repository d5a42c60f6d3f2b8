..
   ============================================================================
   release_1_9.rst -- runs of release 1.9, sign-off of the RTL repair
   ============================================================================

#########################################
Release 1.9: sign-off of the RTL repair
#########################################

Release 1.9 carries on from release 1.8 ("Release 1.8: the RTL repair"):
the RTL and every configuration's repair are as there. It mends the three
layout faults that release 1.8 left open, lays out again the four
configurations that they touch, and signs off what the session's time and
the machine's memory allowed. The runs were made on a new machine with
``build/`` empty, at commits 7eb24ce to 226c438; the commit that ends the
release is named in the README.

1. Faults mended
================

* **Port buffers (release 1.0, M1100).** Sign-off's
  ``electrical`` check failed release 1.0's r35 on ``port_buffers``:
  ``hrst_n`` and ``presetn`` met their synchronizers' reset pins with no
  buffer between. The netlists of each stage showed the cause: placement's
  repair leaves a buffer on each input, and timing repair in the clock tree
  stage (``repair_timing`` with buffer removal allowed) removed those two,
  whose loads have slack to spare. M1100 lost the inverter of
  ``nt_wr_ready`` the same way (seen by its whole run below), and a build
  of revision B at three threads lost that input's buffer, which b02 keeps
  at its release run's six threads and at two. The clock tree stage
  (``flow/cts_timing.tcl``) now lists the inputs that drive a single buffer
  or inverter before repair, and puts a buffer back, kept from later
  repairs, on each that lost it (commits 7eb24ce and 226c438). Where repair
  removed none, the layout is unchanged: revision B, C, the hot-offers-off
  change and W came out byte for byte as in release 1.8.
* **Clock skew of M1100 and C-LP.** The own clock tree check missed mclk
  (100.2 ps) and scan_clk (89.0 ps) on M1100 and scan_clk (85.8 ps) on
  C-LP at SS, against 80 ps. On M1100 the tree builder put a chain of five
  single-fanout buffers in front of the slot table's two answer flags, which
  the clock mux clocks directly beside its root gate (latest at 316.5 ps),
  and one buffer in front of the near-tier writer's ready flag (earliest at
  216.3 ps). On C-LP the staging unit's write subtree, the far requester's
  and several muxes' directly clocked registers came 20 to 30 ps before the
  rest in shift mode, against the hotness unit's subtree at 299.4 ps. A
  balance at the clock tree stage, on placement wires, did not see these
  misses (the arrivals there were within a few picoseconds), so the mend is
  a clock pass on the routed database, ahead of the ECO's hold passes
  (``flow/eco_clock.tcl``, ``ECO_CLOCK_BALANCE=1`` for M1100 and C-LP,
  commit 30216fc). It groups each clock mux's sinks (the registers that it
  clocks directly, and each clock gate's subtree), measures their
  arrivals on the extracted layout at SS without derates in both modes, and
  moves groups by whole BUFx12 stages, in front of them or out of their own
  single-fanout chain, in rounds that lower the spread over 70 ps of every
  mode, clock and edge. The hold passes follow.

2. Layouts
==========

===================  ========  ==================  ==============================
Configuration        Layout    Final DEF, SHA-256  Change from release 1.8
                               first 8
===================  ========  ==================  ==============================
1.0                  r36       ``458f5bc4``        hrst_n, presetn buffers back
1.1 (ECO on r36)     --        ``977b1f17``        as on r36
M1100                m05       ``b6a1bd1b``        nt_wr_ready buffer; clock
                                                   pass moved 5 groups
revision B           b02       ``0b52336f``        none
hot offers off       h01       ``96195ee3``        none
C                    c04       ``e60cc438``        none
C-LP                 t05       ``a4134c03``        clock pass moved 28 groups
W                    w05       ``790b5564``        none
===================  ========  ==================  ==============================

The whole sums are in ``runs/released_defs.sha256``. Each layout took 4 to 8
minutes. Timing repair can come out differently at another thread count
(revision B above), so ``scripts/release_run`` makes each layout at the
count that made its DEF: 1.0 at eight, revision B at six, M1100 and C at
four (C also at three), C-LP and the 1.1 ECO and the hot-offers-off change
at three, W at four. The figures at global routing are in the
runs table, section "Release 1.9". The own clock tree check on the final
layouts, at SS (``make check-clock-tree`` with each configuration's
settings):

=============  ===================  ===================
Layout         mclk skew (ps)       scan_clk skew (ps)
=============  ===================  ===================
r36            69.8                 73.7
m05            72.6 (was 100.2)     66.6 (was 89.0)
t05            68.0                 74.2 (was 85.8)
=============  ===================  ===================

The clock pass's report (``eco/eco_clock.rpt`` in each layout's reports)
gives the same spreads as the own check. C-LP's pass put one BUFx12 stage in
front of 28 groups (the registers clocked directly by six muxes, and 22
clock gates' subtrees); M1100's moved five.

3. Sign-off runs
================

The whole runs were started at most three at a time at first. Each sign-off
process held about 14 GB through most of its run, so three side by side,
with the machine's other work, ran out of its 47 GB: the kernel stopped the
runs of 1.1 (twice) and revision B (after 6,242 s, with every check that
had ended passed). From then on at most two ran at a time.

====================  ====================================  ===========  =============  ==========  ====================
Configuration         Verdict                               Setup, SS    FF hold, func  Power (mW)  Mutants by its own
                                                            (ps)         / shift (ps)               bench, survivors
====================  ====================================  ===========  =============  ==========  ====================
C (c04)               SIGNOFF PASS, ``--release``, 30       +125.2       +9.0 / +9.0    86.12       28/30, 19/20; 2, 11;
                      passed                                                                        control 98
C-LP (t05)            SIGNOFF PASS, ``--release``, 30       +116.4       +9.9 / +9.9    80.97       28/30, 18/20; 3, 10;
                      passed                                                                        control 97, 107
1.0 (r36)             whole run, ``--release``: 27          +41.7        +14.5 / +14.5  86.12       28/30, 19/20; 2, 11;
                      passed, drc and lvs in error;                                                 control 98
                      drc and lvs alone: passed
====================  ====================================  ===========  =============  ==========  ====================

Excerpts of the runs' console output (the verdict lines, and the lines of
the checks named):

::

    C, whole run, --release
    SIGNOFF PASS samoa_hpf_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

    C-LP (t05), whole run, --release
    SIGNOFF PASS samoa_hpf_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

    1.0 (r36), whole run, --release
    ERROR drc          0 of 1 items passed, 149 s
    ERROR lvs          0 of 1 items passed, 149 s
    PASS  electrical   13 of 13 items passed, 2822 s
    SIGNOFF FAIL samoa_hpf (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

    1.0 (r36), --only drc,lvs, the same GDS
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  drc          3 of 3 items passed, 2240 s

    M1100, first whole run, on the m05 built before the inverter mend
    FAIL  electrical   12 of 13 items passed, 1887 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: nt_wr_ready

Release 1.0's drc and lvs items failed to read the GDS ("Unexpected
end-of-file" at byte 79,896,574 of its 82,251,458): a ``make
succ-off-layout`` started beside the sign-off remade release 1.0's final
views, which the 1.1 ECO reads, while the sign-off read them. The GDS that
stands is whole, and drc and lvs passed on it in a run of their own. The
electrical check, which failed on r35, passed.

The own checks of C (``make compact-release``: target checks, spare
inventory, scan chains, hand-off views and their checks, each fail case)
passed, except ``compact-pins``: the committed pin file and table name in
their header release 1.0's DEF of r33, from which they were scaled, and the
check asks for the DEF of the release 1.0 that stands (r36); the pins are
the same. Release 1.0's hand-off views and their checks passed on r36.

W and the hot-offers-off change keep release 1.8's passing runs: their DEFs
are the same.

The own target checks (``make m1100-targets``, ``make lp-targets``) passed
on m05 and t05: clock tree, hold, idle power, threshold mix, outline, X
check and scan flush. C-LP's spare inventory, scan chain and hand-off view
checks passed on t05 too (``make lp-release`` after its sign-off, whose
rebuild of the layout at two threads gave the same DEF); its hand-off fail
cases were still running at the stop. C-LP's idle share rose from 12.8% (release 1.5) to
14.4% of full load, within the 15% limit: its clock pass's 28 stages sit on
the ungated clocks. M1100's idle share is 8.4%.

4. Not done
===========

* 1.1, revision B and M1100 were not signed off whole. The kernel
  stopped 1.1's runs twice and revision B's once, and the runs started
  after them did not end in the session. Their layouts carry the repair and
  the mends above.
* Release 1.0 passed every check, but not in one whole run.
* ``make compact-pins`` fails on its header (section 3).
* The release run script, now two sign-off runs at a time with the thread
  counts pinned, has not been run whole.
* CI passed 9 of 9 on commit 0bbe7c9 in a fresh clone, in 26 min 8 s, on a
  machine that ran three sign-off runs beside it; the commits after it
  change records, documents and the release script.
