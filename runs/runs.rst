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
R2     see record  final    -1.560    -21.6     -0.062      0         235    45,423     `route_2_macro_shorts.rst`_
R3     90e39fd     droute   not read  not read  not read    0         258    not read   `route_2_macro_shorts.rst`_
R4     f1170dc     final    -0.307    -0.8      +0.029      0         1      44,826     `route_4_eco.rst`_
R5     see record  final    +0.150    0.0       +0.028      0         0      44,837     `route_4_eco.rst`_
R6     18f3a1f     final    +0.150    0.0       +0.028      0         0      44,838     `route_6_signoff.rst`_
R7     d81c852     final    see rec.  see rec.  see rec.    0         0      see rec.   `route_8_closure.rst`_
R8     3194941     final    +0.188    0.0       +0.059      0         0      43,475     `route_8_closure.rst`_
R9     c2a8a80     gds      -0.120    -0.1      +0.039      0         0      see rec.   `release_1_1.rst`_
R10    25361d6     gds      -0.118    -0.1      +0.036      0         0      see rec.   `release_1_1.rst`_
R11    6529550     final    +0.248    0.0       +0.059      0         0      43,648     `release_1_1.rst`_
R12    7147937     gds      +0.025    0.0       +0.037      0         0      see rec.   `release_1_1.rst`_
R13    50441dc     final    +0.025    0.0       +0.033      0         0      43,648     `power_1_2.rst`_
R14    05ea3c5     final    +0.131    0.0       -0.019      0         0      see rec.   `power_1_2.rst`_
R15    c6da56f     final    +0.040    0.0       +0.007      0         0      44,398     `power_1_2.rst`_
R16    cf2cca1     gds      +0.040    0.0       +0.031      0         0      see rec.   `eco_1_3.rst`_
R17    see record  eco      see rec.  see rec.  see rec.    0         0      44,421     `eco_1_3.rst`_
R18    see record  eco      +0.040    0.0       +0.007      0         0      44,421     `eco_1_3.rst`_
R19    0001ead     eco      +0.040    0.0       +0.007      0         0      44,421     `eco_1_3.rst`_
R20    75d551f     eco      +0.040    0.0       +0.007      0         0      44,421     `eco_1_3.rst`_
R21    see record  droute   not read  not read  not read    0         0      see rec.   `release_1_4.rst`_
R22    a432af1     final    +0.030    0.0       +0.031      0         0      see rec.   `release_1_4.rst`_
R23    ad97acc     final    -0.021    0.0       -0.010      0         0      46,917     `release_1_4.rst`_
R24    8c7a2e4     final    +0.024    0.0       +0.045      0         0      46,952     `release_1_4.rst`_
R25    0fcea14     final    +0.024    0.0       +0.045      0         0      46,952     `release_1_4.rst`_
F1     af8ff4e     final    +0.196    0.0       +0.046      0         0      see rec.   `release_1_4.rst`_
R26    af8ff4e     final    +0.156    0.0       +0.037      0         0      46,328     `release_1_4.rst`_
R27    1d2a5c1     final    +0.156    0.0       +0.037      0         0      46,328     `release_1_4.rst`_
R28    dec2a01     final    +0.152    0.0       +0.033      0         0      46,312     `release_1_5.rst`_
R29    b0c6ee0     final    +0.152    0.0       +0.033      0         0      46,312     `release_1_5.rst`_
R30    98275e3     gds      +0.152    0.0       +0.051      0         0      see rec.   `release_1_6.rst`_
R31    see record  final    +0.067    0.0       +0.036      0         0      46,301     `release_1_6.rst`_
T1     2138859     fix      +0.066    0.0       not read    0         n/a    see rec.   `release_1_6.rst`_
R32    7334f7a     eco      not read  not read  not read    0         n/a    see rec.   `release_1_6.rst`_
R33    2138859     final    +0.066    0.0       +0.036      0         0      46,302     `release_1_6.rst`_
=====  ==========  =======  ========  ========  ==========  ========  =====  =========  ===============================

The DRC column of R1 is the detailed router's own count after its tenth
iteration, which did not finish, and that of R3 its count when the run was
stopped. From R2 on, timing of the stage "final" is the whole sign-off
run's (extracted parasitics, worst of every corner and mode; hold at the
fast corner), the DRC column is the router's count of markers in the final
database, and cells are sign-off's placed cells. Only the sign-off runs of
R6 and R8 passed every check; R4 and R5 failed slack or electrical, R7
electrical (one SRAM output over its capacitance limit; that run was
stopped before DRC had finished), and R2 several checks (see the records).
R8 is the release run of release 1.0 and R11 that of release 1.1. The
"gds" rows of R9, R10 and R12 give the flow's final report on the kit's
own Liberty (slow setup, fast hold) and the router's markers, since no
sign-off run was made of them; R11 is R10's build with the ECO and later
stages redone at 6529550 (its flow report on the kit's Liberty: +0.025 ns),
and R12 is a clean build whose final DEF and netlist equal R11's. R13 is
R11's layout judged by the whole sign-off run on the kit's Liberty, which
sign-off reads from release 1.2 on; R14 is the first routed build of the
power measures, whose sign-off failed hold in the test modes and one
capacitance limit (see the record). R15 is the release run of release 1.2:
``make gds`` from an empty folder at b75fe9a through routing, the ECO and
later stages at c6da56f. R16 is ``make gds`` of release 1.2's design from
an empty folder, whose final DEF and netlist equal R15's (its row gives the
flow's final report). R17 and R18 are the first two runs of the revision-2
ECO on R15's final database (stage "eco"): R17 failed sign-off's routing
check with 11 patched nets open, and R18's sign-off passed every check but
the record of a configuration that had none yet. R19 was the first release run of
release 1.3, built at 0001ead and signed off at d100667 (see the record),
where both configurations' release runs ended ``SIGNOFF PASS``. R20 is the
release run of release 1.3, one clean checkout of 75d551f with an empty
build folder; its final files of both levels equal R15's and R19's, and
both release runs ended ``SIGNOFF PASS`` with R19's figures. R21 and R22
are the first layouts of release 1.4 with revision 2 in the RTL and the
spare cells: R21 with the flat synthesis, stopped in its first ECO session
(see the record), and R22 with the synthesis by unit, whose faults were
fixed for the release run. R23 is the first release run of release 1.4,
whose sign-off failed on setup and capture hold; R24 ran its ECO and later
stages again with two fixes, and R25 is the release run from one clean
checkout, whose final files equal R24's. F1 is the last fix of af8ff4e
and the final stage on R24's ECO database, judged by sign-off's timing
check alone. R26 is a clean build of af8ff4e whose sign-off failed only on
the pending row of the goal it met, and R27 the release run of release
1.4, one clean checkout of 1d2a5c1, whose final DEF, netlist and
synthesized netlist equal R26's and whose sign-off passed. R28 is the first clean build of release 1.5, whose sign-off passed and whose clock-tree check found 15 unmarked hold buffers of the routing stage, and R29 the release run of release 1.5, one clean checkout of b0c6ee0, whose final DEF, netlist and synthesized netlist equal R28's. R30 rebuilt release 1.5 from 98275e3 on a new machine (the flow's own final figures, no sign-off run; its GDS is the antenna check's bad input), R31 is the trial build of the run-time SRAM views, whose sign-off failed only on one SRAM output's capacitance, T1 the new last fix on R31's ECO database (the flow's figures on its extraction; its routing markers were not read), R32 a clean build stopped in its first ECO session, and R33 the release run of release 1.6, one clean checkout of 2138859, whose sign-off and GDS antenna check passed. Cells are placed instances (standard cells, ties, buffers and the nine
macros). The synthesized netlist of P2 and P3 holds 32,385 cells without
buffers, 606,703 um2 of standard cells and 789,637 um2 of macros.

.. _place_1_first_rtl.rst: place_1_first_rtl.rst
.. _place_2_repair.rst: place_2_repair.rst
.. _place_3_ties.rst: place_3_ties.rst
.. _route_1_first.rst: route_1_first.rst
.. _route_2_macro_shorts.rst: route_2_macro_shorts.rst
.. _route_4_eco.rst: route_4_eco.rst
.. _route_6_signoff.rst: route_6_signoff.rst
.. _route_8_closure.rst: route_8_closure.rst
.. _release_1_1.rst: release_1_1.rst
.. _power_1_2.rst: power_1_2.rst
.. _eco_1_3.rst: eco_1_3.rst
.. _release_1_4.rst: release_1_4.rst
.. _release_1_5.rst: release_1_5.rst
.. _release_1_6.rst: release_1_6.rst
