..
   ============================================================================
   library_releases.rst -- Liberty files of the own timing sessions on r33
   ============================================================================

####################################################
Own timing sessions and the kit's Liberty releases
####################################################

1. Sessions
===========

The project times its layouts in the router as well as in sign-off. The own
timing sessions are listed below with the corners that each held in one
session before and after this change. Sign-off times each mode and corner in
a session of its own, and reads the Liberty files before the database.

============================  =============================  =====================  =====================
Session                       Script                         Before                 After
============================  =============================  =====================  =====================
Clock tree, hold buffers and  ``timing_setup.tcl``           SS, TT and FF          one corner, libraries
idle power checks                                            together, database     first
                                                             first
Shift-mode hold ECO           ``eco_hold.tcl``               SS and FF together,    the same, or FF alone
                                                             database first         with ``ECO_CORNER``
Hand-off views                ``handoff.tcl``                one corner,            unchanged
                                                             libraries first
Hand-off models check         ``check_handoff_liberty.tcl``  one corner,            unchanged
                                                             libraries first
Clock trace                   ``trace_clock_tree.tcl``       SS alone, libraries    unchanged
                                                             first
Hand-off constraints check    ``check_handoff_sdc.tcl``      SS alone, netlist      unchanged
Extraction                    ``extract_parasitics.tcl``     no libraries           unchanged
============================  =============================  =====================  =====================

Every own figure below comes from the r33 release build (release 1.0),
rebuilt from a clean build folder and copied into one of its own. Its DEF has the
sha256 ``d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe``.
The probes of the sections below used the extraction of
``make check-hold-buffers``.

2. Cause
========

The own sessions and sign-off read the same file names. Sign-off's timing
script lists AO and OA of 211120, INVBUF of 220122, SEQ of 220123 and SIMPLE
of 211120 for each threshold, as ``timing_setup.tcl`` does (its SEQ files
are mended copies, see section 6). In the kit,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a symbolic link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, and the library that it
holds is named ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407`` (characterized in
April 2025). No other FF SIMPLE RVT file is installed. Sign-off's FF figures
therefore take every SIMPLE RVT cell from the later release, and so do the
own sessions. The database brings no Liberty of its own (after ``read_db``
alone the session holds no library), and the flow's library lists name the
same link.

The later release gives the XOR2 and XNOR2 cells (x1 and x2) a third arc
group from each input, unconditional and non-unate, beside the groups under
``when`` that the 211120 files hold. In a session of several corners the
router builds the timing graph from the view that it read first, which is
the SS one, and maps each group of the other corners onto it. A group
without a counterpart is dropped (Tool log excerpts, section 10). The own FF
figures therefore took the XOR and XNOR delays from the 250407 release, but
only from its conditional groups, while sign-off uses all three. Reading the
database before or after the libraries made no difference, because both
orders link the SS view.

The cell ``_053193_`` (XOR2x2_ASAP7_75t_R in the ``u_regs`` counters) is
compared below at FF, in shift mode, with the delay calculated from input A
rising and the worst hold path through input A.

=====================================  =============================  ==========  ==========
Session                                Groups from A at FF            A rise to   Worst hold
                                                                      Y fall      (ps)
                                                                      (ps)
=====================================  =============================  ==========  ==========
SS, TT and FF, either order            ``when B``, ``when !B``        18.47       52.42
FF alone, either order                 the two, and unconditional     17.90       51.88
=====================================  =============================  ==========  ==========

No order of reads serves every corner in one session. With the FF files read
first, the FF view is complete, but the SS and TT corners take the FF
unconditional arc. The cell's delay on the worst hold path through A was
then 18.43 ps at SS, where the SS view gives 36.29 ps.

3. Fix
======

``timing_setup.tcl`` now reads one corner, named by ``CHECK_CORNER`` (slow,
typical or fast). Its libraries come first and then the layout, as in
sign-off, with the same file names. The Makefile runs the clock tree and
hold checks once for each mode and corner (``CHECK_CORNERS``) and gathers
the hold table from the six logs. The idle power check runs at typical. The
release dates stay pinned, because a bare pattern would read the FF SIMPLE
RVT library twice, through the link and through its target.

``eco_hold.tcl`` times the corner named by ``ECO_CORNER`` alone. Left unset,
the ECO keeps the slow and fast corners of release 1.0 in one session, for
the reason given in section 5. The setting joins the ECO stage's stamp when
it is set, so that turning it on or off redoes the stage.

In a session of one corner, the constraints also choose the register nearest
the mean clock arrival at that corner alone, as sign-off does, instead of
the register nearest the mean at all three. Every port delay counts from
that register. In shift mode at FF the clock arrival that launches the input
ports moved from 178.42 ps to 177.26 ps. The hold figures therefore move at the ports as well
as at the XOR and XNOR cells.

4. Hold figures
===============

The own hold table (``make check-hold-buffers``) is given below, before the
change (commit f944fac) and after it. TNS was 0 and no end failed in either.
The hold buffers were 7.14% of the standard-cell area in both.

======  ========  ===========  ===========
Mode    Corner    Before (ps)  After (ps)
======  ========  ===========  ===========
func    slow      +45.1        +45.1
func    typical   +29.7        +29.7
func    fast      +15.9        +15.9
shift   slow      +45.1        +45.1
shift   typical   +25.0        +24.9
shift   fast      +10.2        +9.1
======  ========  ===========  ===========

The FF lines of the table after the change read as follows.

.. code-block:: text

   func     fast               15.9            0.0          0
   shift    fast                9.1            0.0          0

Sign-off's release run gave +14.7 ps (func) and +9.5 ps (shift) at FF on its
own extraction ("r33: release 1.0", section 2). The remaining gap lies
within the difference of the two extractions (same record, section 4).

The FF ends whose hold slack moved are split below by cause. Each end was
timed in a session of the three corners and in one of FF alone, and its
worst path was searched for RVT XOR or XNOR cells.

======  =======  ==========================  ==========================  ======
Mode    Ends     Through RVT XOR or XNOR     Starting or ending at a     Other
                                             port
======  =======  ==========================  ==========================  ======
func    21,854   57, by -0.07 to -1.84 ps    769, by -2.67 to +2.25 ps   1
shift   21,889   58, by up to -1.84 ps       1,364, by -19.52 to         0
                                             +7.61 ps
======  =======  ==========================  ==========================  ======

The worst end through an RVT XOR or XNOR cell sits at +51.9 ps after the
change (+52.0 ps before) in both modes, far from the worst end. The dropped
groups alone therefore moved no figure of the table. The shift FF line moved
with the port delays, at the end ``u_miss_intake.port_page[19]`` from
``miss_addr[25]``. The one func end in the last column moved by 0.001 ps.

5. Hold ECO on release 1.0
==========================

The ECO stage was run on the same copy of the build with the script of
release 1.0, with this change and no setting, and with ``ECO_CORNER=fast``,
each followed by ``make gds``. Its report figures are compared below. The ECO times shift
mode only.

==================================  ===============  ===============
Figure                              Slow and fast    Fast alone
                                    (release 1.0)
==================================  ===============  ===============
Worst hold before the ECO           -2.49 ps         -2.31 ps
Ends under 10 ps, rounds 1 to 3     37, 6, 0         37, 5, 0
Buffers inserted                    43               42
Nets routed again                   80               79
Worst hold after the ECO            +10.11 ps        +10.29 ps
Worst setup, shift mode             +3,789.57 ps     +4,275.03 ps
DEF sha256 (first 8 digits)         d2e4e88b         859eec6e
==================================  ===============  ===============

The setup figure of the fast corner alone is not comparable with that of
the session of both corners, which includes the slow corner. The script of
release 1.0 and this change without the setting gave the same report and
the DEF of release 1.0,
``d2e4e88b0bcf6acb55ad063fe72bdce86a7a236c176a530882004824073437fe``. With the
fast corner alone the DEF became
``859eec6e89137c0338d37bfd9fceb31af27a00ea34aef461b6d832085b4920e5``.

The fast corner alone would have changed one end. ``u_regs.write_data_in[8]``
(from ``apb_pwdata[8]``) would take one delay buffer where release 1.0 has
two. The first round found the same 37 ends, all from APB and held input
ports, and none of their paths passes an XOR or XNOR cell. Their slack was
0.17 to 0.18 ps higher, because of the port delay reference of section 3.
After its first buffer that end stayed under the 10 ps margin in the session
of both corners and cleared it at FF alone.

Because the change alters what the ECO inserts, ``ECO_CORNER`` stays unset,
and ``make gds`` gives the DEF of release 1.0. The next layout sets
``ECO_CORNER=fast``. Its slow corner is then judged by the hold check and by
sign-off, and release 1.0 held +45.1 ps there.

Sign-off still holds for release 1.0. It timed the layout as built, with its
43 ECO buffers, each corner alone on the same files, and so with every arc
group of the FF XOR and XNOR cells. Its verdict did not rest on the ECO's own
view. The second buffer at ``u_regs.write_data_in[8]`` only adds hold margin
on an APB path of pclk, a clock whose worst setup slack in the release run
was +4,432.8 ps.

6. Not checked
==============

* Sign-off reads its own mended copies of the SEQ files, without one
  ``when`` on a falling-only arc of the clock gates, because the layout holds
  ICG cells. The own sessions read the kit's files as shipped. What that
  changes in the own figures was not measured.
* The flow's stages from floorplan to routing time the slow and fast corners
  in one session and drop the same groups (their logs carry the same four
  messages). The flow's hold repair at FF therefore did not see the
  unconditional XOR and XNOR arcs. The flow was not changed, because that
  would change the layout of release 1.0.
* Whether the first release of the FF SIMPLE RVT cells would give other
  delays could not be checked, because the kit on this machine holds none.
* No check guards against a database that brings Liberty of its own. The
  release database was seen to bring none.
* The layout that ``ECO_CORNER=fast`` gave was neither signed off nor put
  through the own checks beyond the ECO's report.
* After the change ``make check-targets`` and the failing twins of the three
  changed checks were run on the release build. The hand-off checks were not
  run again, as their sessions did not change.
