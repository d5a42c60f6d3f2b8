..
   ============================================================================
   revb.rst -- layout revision B: spare cells and first trial
   ============================================================================

###################################################
Layout revision B: spare cells and the first trial
###################################################

Revision B (``layouts/revb``) is release 1.1's function laid out anew at
900 MHz with spare cell groups. Its first trial, b01, ran from synthesis to
GDS with eight threads and gave the final DEF ``3c8e0cea…``. A second build
of the same inputs, started by the hand-off target after a change to the make
include, gave the same DEF.

1. Spare sites
==============

The sites were written by ``scripts/spare_sites`` from release 1.0's final
DEF before the first layout. Prototypes of the site search on the same rows,
with groups taken as points, needed 78 to 120 groups (1,294 to 1,944 cells,
2.4 to 3.5% of the cells) for a reach of 13 to 15 um. Laying each group out
in one row, 7.9 um long, lets a group reach further along the rows, and the
third pass adds the group that brings the most points in reach rather than a
group at the worst point. The committed sites hold 77 groups (52 full, 25 in
channels) and 1,107 cells.

2. Trial b01
============

The spares were placed after global placement and legalized with the rest:

.. code-block:: text

   Spares: 1107 cells in 77 groups
   max displacement           18.2 u
   Spares: 1107 fixed in place

Each group's centre lies within 1.6 um of its site on the final layout, and
all 1,107 spares are in the final DEF, fixed. The spare flops' clock pins are
on their tie nets, so none is a clock tree sink. The stages' own figures:

=========================  ================
Figure                     b01
=========================  ================
setup mclk at placement    +12.0 ps (SS)
hold buffers after tree    3,810 at FF
final DEF                  ``3c8e0cea…``
placed standard cells      54,852, of them
                           1,107 spares
                           (2.02%, 1.81% of
                           the cell area)
=========================  ================

3. Sign-off of b01
==================

The whole sign-off passed 29 checks, with no failed item. Its verdict was
FAIL on ``record`` alone, since ``runs/signoff.csv`` had no row for the
configuration yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for samoa_hpf_revb: run once with --record, and commit it

Setup slack was +120.5 ps (func, SS), hold +8.8 ps (func, FF) and +7.8 ps
(shift, FF), 86.2 mW on the workload at TT, mutants 27 of 30.

The own target checks passed, except the scan flush, which counted the spare
flops (SC-1):

.. code-block:: text

   chain 15:  613 flops, inverting, 902 pattern bits checked
   SCAN FLUSH FAIL: 1 chains failed
   TARGET CHECKS FAILED: check-scan-flush

The 16 chains hold 9,817 flops, as in release 1.0, and the final netlist
9,946 scan flops with the 129 spare flops. The scan flush count and the chain
check now leave out the instances named ``spare_``, and the spare inventory
check counts them. The signed-off figures are those of the release run,
"Release 1.3: layout revision B and the hot-offers-off change".
