..
   ============================================================================
   signoff.rst -- first whole sign-off run, on r12, and after
   ============================================================================

#####################
Sign-off of r12
#####################

1. Run
======

The routed layout of r12 (``build/flow/final``) was taken through the whole
sign-off, ``signoff run signoff/samoa_hpf.toml -j 8``, in both modes and at the
SS, TT and FF corners. To fit the time, this first whole run was made with
``--record`` at once, rather than recorded in a second run after the pending
list was written. The layout is not signed off.

The figures below are taken from r12's own files. Insertion delay and spread
are the latest arrival and the spread of arrivals at register and macro clock
pins, from extracted parasitics and without the 5% derates.

==================================  ==========================  ==========
Figure                              Value                       Target
==================================  ==========================  ==========
mclk insertion delay, SS / FF       346.2 / 214.4 ps            350 ps
fclk insertion delay, SS / FF       286.1 / 183.1 ps            350 ps
hclk insertion delay, SS / FF       219.3 / 133.3 ps            350 ps
pclk insertion delay, SS / FF       150.7 / 94.8 ps             350 ps
Register arrival spread, SS         mclk 48, fclk 30,           80 ps
                                    hclk 28, pclk 13 ps
Hold buffers                        5,279 cells, 427.5 um2,     10%
                                    5.49% of cell area
Standard cells (no taps, fill)      54,828, 7,786.5 um2
Global route overflow               0 edges
Detailed route faults               0
==================================  ==========================  ==========

Note that ``report_clock_skew`` gives larger figures (mclk 209 ps at SS),
because it counts the enable check of each root clock gate, whose clock pin
leads the registers of its branch by about 185 ps.

2. Results by check
===================

The verdict of each check is listed below.

============  =======  ==============================================================
Check         Result   Remark
============  =======  ==============================================================
lock          pass
design        pass
bench         pass     no run toggles scan_clk
coverage      pass
mutants       pass     3 survivors named by the run
gatesim       pass
size          pass     43,831 cells against 96,000
structure     pass     3 lockup latches and 30 unread inputs listed
equiv         pass     functional mode only
rtl           pass     functional mode only
crossings     fail     5 of 14 items, see section 3
placement     pass
macros        pass
grid          pass
routing       pass
antenna       n/a      the kit has no antenna rules
power         pass     SRAM power is Liberty's and the macro figures only (estimate)
ir            pass
drc           pass     75 of 374 windows; markers of 14 rules that stock blocks
                       also break are not judged
lvs           pass     metal and vias traced to cell pins; no device extraction
corners       pass
parasitics    pass
slack         fail     6 of 45 items, all in shift mode, see section 3
electrical    pass
clocks        pass     clock skew 37 ps, port skew 20 ps, clock slew 36 ps
sdc           pass
constrained   pass
exceptions    pass     32 exceptions
goals         pass     64 fclk cycles per page, verdict latency 8 mclk cycles
record        n/a      15 figures written to ``runs/signoff.csv``
============  =======  ==============================================================

The run ended with ``SIGNOFF FAIL`` (26 passed, crossings and slack failed),
because ``signoff/pending`` was written while it ran. Its main figures are
below.

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
Setup slack, worst mode and corner       +135.3 ps
Hold slack, functional, SS / TT / FF     +36.8 / +24.0 / +13.9 ps
Hold and removal slack, shift, SS        -59.1 ps
Mean clock arrival, mclk SS / TT / FF    316 / 242 / 201 ps
Mean clock arrival, scan_clk shift, SS   378 ps
Power on the workload                    86.0 mW (72 mW in the macros)
Static IR drop                           0.57% (4.0 mV), limit 3%
Wire length                              520,310 um
=======================================  ===============================

Note that scan_clk enters at the south edge and reaches the four clock muxes
at their own ports, so its mean arrival in shift mode (378 ps at SS) is
above the functional trees'. The 350 ps insertion limit was applied to the
functional clocks.

3. Failures
===========

Functional mode meets setup and hold at every corner. Shift mode misses hold
and removal at its ports:

.. code-block:: text

   fail removal/shift/SS: -0.059141 ns (at least 0), presetn to
        u_clock_reset.u_prst_sync.stage[0]$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
   fail hold/shift/SS: -0.04739 ns (at least 0), scan_in[2] to
        u_staging.line_data[356]$_DFFE_PP_/SI; 11 of 21164 endpoints miss

The layout is repaired in one mode that holds both functional and scan
constraints, but that mode keeps the functional constraints' cut of hold on
``scan_in`` and on the raw resets, so repair never saw these paths. A first
mend (r13) took the cuts back in the flow constraints and gave the resets a
scan_clk input delay. It also exposed the resets' paths through the
synchronizers' asynchronous clears to every register, which took 7,366 hold
buffers at the tree and left mclk setup at -216 ps. It was reverted. The
cut must be taken back only towards the synchronizers' reset pins and the
first flop of each chain.

The crossing check failed on five items:

.. code-block:: text

   fail unlisted/func: 2668 crossings with no [[crossing]] entry: mrst_n
        (asynchronous) to u_successor.u_root_gate.u_cell.ENA (mclk)
   fail synchroniser/u_command_fifo.rd_gray: ... logic between stage 1
        (u_staging.u_write_pointer_sync.first_stage[0]) and
        u_staging.u_write_pointer_sync.q[0] takes u_far_join.b_state[0] ...
   fail synchroniser/u_far_join.a_ready: logic ahead of
        u_regs.u_status_sync.first_stage[0] joins u_ordering.u_host_join.b_state[0],
        u_ordering.u_host_join.b_state[1], u_ordering.u_host_join.u_b_seen.q and can glitch

Two synchronizers are cleared between their stages by a link join state,
which the configuration must name under ``gated_by`` or the RTL must keep
out of the chain. The pclk status synchronizer takes a combination of
another domain's join state bits, which can glitch, so the status bit must
be registered in its own domain first. The raw mclk reset is seen past its
synchronizer at 2,668 mclk endpoints, which has not been traced yet. These
are listed in ``signoff/pending``.

4. After r12: r14
=================

The failures above were traced to three causes, and each was fixed at its
cause. The reset synchronizers now hold every synchronized reset released
while ``test_mode`` is high, in place of passing the raw reset, which removed
the path from ``mrst_n`` past its synchronizer (commit b112922). The STATUS
link bits are registered on mclk before they cross (same commit). The scan
inputs are held low by case analysis in functional mode instead of carrying a
hold cut that the flow also read, and the shift mode holds the resets
released (commit efb3557). The synchronizers that a join clears were named
under ``gated_by``.

r14 is that RTL and those constraints on the flow of r12, routed with no
detailed-route fault. It has not had a whole sign-off run. The checks below
were run on it with ``signoff run signoff/samoa_hpf.toml -D flow=build/flow2
--only ...``.

============  =======  ==============================================================
Check         Result   Remark
============  =======  ==============================================================
placement     pass
structure     pass     3 lockup latches and 30 unread inputs listed
electrical    pass
routing       pass
crossings     pass     after the ``gated_by`` entries; only rows left to remove
slack         fail     one shift-mode hold end at FF, -0.7 ps, below
============  =======  ==============================================================

.. code-block:: text

   fail hold/shift/FF: -0.000736 ns (at least 0), apb_paddr[6] to
        u_regs.address_in[6]$_DFF_P_/D; 1 of 21168 endpoints miss

The removal misses of the resets and the hold misses at ``scan_in`` are gone.
The one remaining end is an APB input, which only the shift constraints time
against scan_clk, so the flow's repair mode does not see it. It is left for a
scripted ECO on the routed database. The sdc, constrained, exceptions and
clocks checks, the decks and the own target checks were not run on r14.

5. After r14: r15
=================

r15 took r14 onto a larger core and added a scripted hold ECO for the
shift-mode ends that the flow's repair does not time. Its whole sign-off run
ended with ``SIGNOFF PASS``, and its figures replaced r12's in
``runs/signoff.csv``. The run is recorded in r15: closure of the block.
