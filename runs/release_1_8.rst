..
   ============================================================================
   release_1_8.rst -- runs of release 1.8, the RTL repair
   ============================================================================

##################################
Release 1.8: the RTL repair
##################################

1. Faults and repair
====================

Four faults sat in the RTL that every configuration shares. They were
repaired in one change (commits 603f8bf and 51b6c6b), and every
configuration was laid out anew from it.

* A ``far_credit`` pulse sampled at the first two rising fclk edges after
  ``frst_n`` rises was lost, because the port flop and the count were
  cleared by the synchronized reset, which still holds there. A far tier
  with one credit stopped for good. The port flop now has no reset, and the
  count is loaded from it while the reset holds.
* After a tag error, an extra response counted in the drain brought the
  outstanding count to zero with a real read still out. The tags restarted
  at 0, the tag of that read, and its late response was written for the next
  read 0, so a committed page held another page's line. A response that
  causes a tag error is no longer counted, and the drain ends only on the
  response that carries the last tag sent.
* A statistics read waiting while mclk entered reset could end OKAY with the
  previous read's word, because the acknowledge and the configuration
  link's state crossed to pclk through synchronizers of equal depth. The
  acknowledge now takes a third pclk stage.
* ``hrst_n`` cleared the Gray-coded HOST_DROPPED count in several bits at
  once into a synchronizer that only ``mrst_n`` clears, so a read could
  decode a mix (23 for a count of 1,000). The count gets a third mclk stage
  and a copy loaded only while the host link is up on mclk.

Each fault has a test that fails on release 1.7's RTL and passes on the
repaired RTL (Samoa-HPF verification, section 10). The line throughput (64
fclk cycles per page) and the verdict latency (8 mclk cycles) are as
measured before, in the bench figures of every sign-off run below.

2. Layouts
==========

The repaired RTL was laid out anew in every configuration, with the flow and
floorplan of its release. The metal-only draw of the hot-offers-off change
no longer applies to revision B's new netlist (it stopped at line 445 of
``eco/thr_off/layout_eco.tcl``), so that change was laid out anew in
revision B's floorplan and flow. Its draw and its used-spares list stay in
the tree, outside the build and CI, and run at commit ea4d51d.

Release 1.0's first new layout (r34) let the floorplan's pin placer order
the pins by the repaired netlist, which moved 818 of the 1,405 signal pins.
Revision B's frozen check (pins and pin order against release 1.0's DEF)
and M1100's footprint check failed on it. Release 1.0's flow now places
every signal pin from its released DEF of run r33 (``flow/pins.tcl``,
commit 9cecf75), as M1100 and revision B already did, and r35 is release
1.0's layout. The other seven DEFs came out byte for byte the same from the
changed settings.

============================  ========  ==================================
Configuration                 Layout    Final DEF, SHA-256 first 8
============================  ========  ==================================
1.0                           r35       ``642089ee``
1.1 (ECO on r35)              --        ``d2d89ecb``
M1100                         m04       ``d6a88733``
revision B                    b02       ``0b52336f``
hot offers off                h01       ``96195ee3``
C                             c04       ``e60cc438``
C-LP                          t04       ``518a78c4``
W                             w05       ``790b5564``
============================  ========  ==================================

The whole sums are in ``runs/released_defs.sha256``, and the release clone
checked all eight against it.

3. Release run
==============

The release run was made from a fresh clone of commit e914b16, placed beside
the locked files, with ``build/`` empty, by ``scripts/release_run
--release``. It started at 09:12:59 and ended at 10:56:23. The layouts
(2 to 3 min each) and their checksums passed. Then:

* The eight record runs (``--record --only
  bench,size,placement,routing,power,slack``) ran side by side. Five passed
  (1.0 on r34, 1.1 on r34, M1100, C-LP, W). The routing checks of revision
  B, C and the hot-offers-off change were stopped by the kernel for want of
  memory (``openroad exited with -9``).
* The eight whole sign-offs ran side by side. The kernel stopped the
  sign-off processes of 1.0, 1.1, M1100, C and W for want of memory (47 GB
  on this machine). Revision B's failed its frozen check on r34's pins.
  C-LP and the hot-offers-off change passed whole under ``--release``.
* The port traces of all eight, the repair's fail cases, the crossing tests
  and the own checks that read bench runs passed.

``scripts/release_run`` now starts at most three sign-off runs at a time.
That form of the script has not been run whole.

After the pin fix, in the same clone and build at commit 9cecf75, the eight
layouts were made again (only r35 and the 1.1 ECO changed), 1.0 and
revision B were recorded again, and 1.0 and W were signed off whole under
``--release`` with their own checks. 1.1, M1100, revision B and C were not
signed off whole in this release for lack of time. ``runs/signoff.csv``
holds the rows of those record runs (1.0 on r35, revision B, M1100, C-LP
and W); the rows of 1.1, C and the hot-offers-off change are as before.

4. Sign-off results
===================

====================  =================================  ===========  =============  ==========  ============================
Configuration         Verdict, whole run, ``--release``  Setup, SS    FF hold, func  Power (mW)  Mutants by its own bench,
                                                         (ps)         / shift (ps)               survivors
====================  =================================  ===========  =============  ==========  ============================
1.0 (r35)             SIGNOFF FAIL: electrical           +40.5        +14.0 / +14.0  86.13       28/30, 19/20; 2, 11;
                      (``port_buffers``), 28 passed                                              control 98
hot offers off (h01)  SIGNOFF PASS, 30 passed            +119.3       +9.9 / +9.9    86.01       28/30, 19/20; 2, 11;
                                                                                                 control 98
C-LP (t04)            SIGNOFF PASS, 30 passed            +116.4       +11.1 / +11.1  80.74       28/30, 18/20; 3, 10;
                                                                                                 control 97, 107
W (w05)               SIGNOFF PASS, 30 passed            +153.8       +9.7 / +9.7    84.25       27/30, 19/20; 3, 10, 23;
                                                                                                 control 108
====================  =================================  ===========  =============  ==========  ============================

Release 1.0's ``electrical`` check reports "2 ports meet logic with no
buffer or pad between: hrst_n, presetn" on r35. Every other check of the
run passed, the record check included. The cause was not found in this
release.

Mutant 10 of 1.0 and of the change, and mutant 9 of C-LP and W, are now
proved equivalent,
since the HOST_DROPPED copy is loaded only while the host link is up. The
control draws of C-LP and W gain mutant 107 and 108, the near-tier writer's
root gate enable stuck at 1, which changes only the clock activity and
survives the bench.

5. Own checks
=============

* 1.0 (r35): ``TARGET CHECKS PASSED``; hand-off views and their checks
  passed, each fail case failing.
* W: target, spare, chain and hand-off checks passed, each fail case
  failing.
* Hot-offers-off change: target, spare and hand-off checks passed.
* C-LP: the clock tree check misses scan_clk's skew at SS, 85.8 ps against
  the 80 ps limit. The latest sink is a hotness register behind the hotness
  unit's root gate, at 299.4 ps.
* M1100 (m04, before its sign-off was stopped): the clock tree check misses
  mclk's skew at SS, 100.2 ps, and scan_clk's, 89.0 ps. The latest mclk sink
  is ``u_slot_table.answer_valid`` at 316.5 ps, behind four single-fanout
  buffers stacked within about 1 um on the slot table's mux output, which
  add about 90 ps.

6. CI
=====

``.ci/run`` passed 9 of 9 on commit 9cecf75 in 787 s, from a fresh clone
with an empty ``build/`` and ``HOME``, while two sign-off runs shared the
machine.

7. Not done
===========

* Whole sign-off of 1.1, M1100, revision B and C on the repaired layouts.
* The cause of release 1.0's ``port_buffers`` failure.
* The skew misses of C-LP and M1100.
* Pictures of the new layouts.
