.. ============================================================================
.. runs.rst  Table of flow runs of the canceller
.. ============================================================================

==============================
Impulse-noise canceller: runs
==============================

Every run of the flow that decided something is listed below with its
record. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Until the clock tree is built, clocks are ideal,
and hold is read at the fast corner against ideal clocks.

=====  ==========  =======  ========  ========  ==========  ========  =====  =========  ===============================
Run    Commit      Stage    WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC    Cells      Record
=====  ==========  =======  ========  ========  ==========  ========  =====  =========  ===============================
P1     67d45b4     place    -1.459    -83.4     not read    not run   n/a    42,617     `place_1_first_rtl.rst`_
P2     cf7ee3d     place    +0.027    0.0       -0.667      not run   n/a    41,154     `place_2_repair.rst`_
P3     7773064     place    +0.027    0.0       -0.675      not run   n/a    37,995     `place_3_ties.rst`_
R1     see record  groute   -0.005    0.0       -0.295      0         579    43,968     `route_1_first.rst`_
=====  ==========  =======  ========  ========  ==========  ========  =====  =========  ===============================

The DRC column of R1 is the detailed router's own count after its tenth
iteration, which did not finish. Cells are placed instances (standard cells, ties, buffers and the nine
macros). The synthesized netlist of P2 and P3 holds 32,385 cells without
buffers, 606,703 um2 of standard cells and 789,637 um2 of macros.

.. _place_1_first_rtl.rst: place_1_first_rtl.rst
.. _place_2_repair.rst: place_2_repair.rst
.. _place_3_ties.rst: place_3_ties.rst
.. _route_1_first.rst: route_1_first.rst
