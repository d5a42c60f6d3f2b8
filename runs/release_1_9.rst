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
``build/`` empty, at commits 7eb24ce to 226c438, and in a second session on
the same machine and build at commits 3babec0 to the one that ends the
release, which the README names. The second session changed no design
input: its commits are documents, records and the header of derivative C's
pin file (section 2).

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

In the second session make found the layouts of the hot-offers-off change
and W older than the clock tree stage of commit 226c438, and made them
again from that stage at their pinned counts (three and four threads): both
came out byte for byte as h01 and w05. The pin file and table of C, C-LP
and W were then regenerated by ``make compact-pins`` from r36's DEF (commit
1a924cd); only their header changes, which named r33's DEF. C, C-LP and W
laid out again from it (four, three and four threads) came out byte for
byte as c04, t05 and w05, and ``make compact-pins`` and
``compact-pins-fails`` pass. ``sha256sum -c runs/released_defs.sha256``
passed on all eight DEFs after these runs.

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
1.0 (r36)             first session: whole run,             +41.7        +14.5 / +14.5  86.12       28/30, 19/20; 2, 11;
                      ``--release``, 27 passed, drc and                                             control 98
                      lvs in error; drc and lvs alone:
                      passed
1.0 (r36)             second session: SIGNOFF PASS,         +41.7        +14.5 / +14.5  86.12       28/30, 19/20; 2, 11;
                      ``--release``, 29 passed                                                      control 98
revision B (b02)      SIGNOFF PASS, ``--release``, 30       +112.6       +7.1 / +7.1    86.01       28/30, 19/20; 2, 11;
                      passed                                                                        control 98
1.1 (ECO on r36)      SIGNOFF FAIL, ``--release``, 28       +41.7        +14.5 / +14.5  86.12       28/30, 19/20; 2, 11;
                      passed; goals and record failed                                               control 98
M1100 (m05)           SIGNOFF PASS, ``--record`` level,     +23.2        +11.3 / +8.2   90.20       28/30, 19/20; 2, 11;
                      30 passed                                                                     control 98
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

    1.0 (r36), second session, whole run, --release
    PASS  drc          3 of 3 items passed, 6552 s
    PASS  mutants      2 of 2 items passed, 6947 s
    SIGNOFF PASS samoa_hpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    revision B (b02), second session, whole run, --release
    PASS  frozen       4 of 4 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 2940 s
    SIGNOFF PASS samoa_hpf_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

    1.1 (ECO on r36), second session, whole run, --release
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 11 (at most 10)
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.041741, recorded as 0.155 (within 0.0222)
    SIGNOFF FAIL samoa_hpf_succ_off (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

    M1100 (m05), second session, whole run, no --release
    PASS  electrical   13 of 13 items passed, 1396 s
    PASS  drc          3 of 3 items passed, 6639 s
    SIGNOFF PASS samoa_hpf_m1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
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
are the same, and came out again from the committed flow (section 2).

In the second session the sign-off runs were made two at a time, release
1.0 beside revision B and then 1.1 beside M1100 (M1100 at the ``--record``
level, as its row in the README says), with the layouts built
before and no other make on their stages; none was stopped. Release 1.0's
target checks, hand-off views and their checks, and revision B's target,
pin, spare, chain and hand-off checks (``make revb-release``) passed with
them, each fail case failing.

Release 1.1's run failed two checks of its own configuration. ``goals``:
its layout redrew 11 nets against the goal of ten. Comparing the nets of
the frozen start (r36) and the final DEF, the ten are the four new nets,
the four SUCC_THRESHOLD QN nets and the two hold-buffer nets into the offer
gates, as in the ECO's notes; the eleventh, ``_000220_``, is a net of 13
sinks that no new gate touches, which the incremental route drew again. The
ECO's layout script was not changed in this session. ``record``: the
figures recorded for ``samoa_hpf_succ_off`` in ``runs/signoff.csv`` are of
the ECO on r33 (setup slack 0.155 ns); the release run script makes a
record run before the whole runs, and none had been made on r36. After the
whole run, ``signoff run signoff/samoa_hpf_succ_off.toml --record --only
bench,size,placement,routing,power,slack`` recorded the ECO's figures on r36
(its six checks passed; setup slack 0.042 ns, hold 0.014 ns, 86.12 mW). No
whole run followed it in the session. Its
own target checks and hand-off checks passed (``make
succ-off-release``).

The own target checks (``make m1100-targets``, ``make lp-targets``) passed
on m05 and t05: clock tree, hold, idle power, threshold mix, outline, X
check and scan flush. C-LP's spare inventory, scan chain and hand-off view
checks passed on t05 too (``make lp-release`` after its sign-off, whose
rebuild of the layout at two threads gave the same DEF); its hand-off fail
cases were still running at the stop. C-LP's idle share rose from 12.8% (release 1.5) to
14.4% of full load, within the 15% limit: its clock pass's 28 stages sit on
the ungated clocks. M1100's idle share is 8.4%.

4. Figures of the delivered layouts
===================================

The integration notes (Samoa-HPF integration, sections 1 to 16) take their
figures from these runs on the delivered DEFs: the own clock tree, hold,
idle power and scan checks of ``make check-targets`` with each
configuration's settings (1.0, 1.1, revision B and M1100 in their release
makes above, ``make compact-targets``, ``lp-targets``, ``thr-off-targets``
and ``wide-targets`` in the second session), the timing-model checks of the
hand-off views (``check-handoff`` of each), the spare inventory
(``scripts/check_spares``) and scan chain check on each final DEF, the trace
of W's latest clock pins (``make wide-trace-clock-tree``), and the sign-off
figures of each configuration's last whole run. Revision B's own checks of
the first session had been read from a layout made at three threads; the
figures now given are from b02. The sign-off figures of W and the
hot-offers-off change are those that release 1.8's record kept.

5. Not done
===========

* Release 1.1 is not signed off: its whole run failed ``goals`` and
  ``record`` (section 3).
* The release run script, two sign-off runs at a time with the thread
  counts pinned, has not been run whole; each of its layouts was made again
  at its count and matched its checksum.
* CI passed 9 of 9 on commit 1a924cd in a fresh clone, in 1,261 s, beside
  release 1.1's sign-off run; the commits after it change documents and
  records only.
