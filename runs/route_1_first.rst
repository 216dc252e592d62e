.. ============================================================================
.. route_1_first.rst  First clock tree, global and detailed route
.. ============================================================================

==========================================
Run R1: clock tree and first routing
==========================================

The placed database of run P3 was taken through the clock tree, global
routing and detailed routing with the scripts ``flow/cts.tcl`` and
``flow/route.tcl``. The scripts were still being edited while the run went
on and were committed at the end of the session, so the run matches that
commit only approximately. Detailed routing had not ended when the session
stopped.

Clock tree
==========

The register tree and the SRAM branch of the core clock are given in the next
table, from the clock-tree stage report.

=============================  ==============  ==============
Figure                         Slow corner     Fast corner
=============================  ==============  ==============
register mean insertion        4.322 ns        1.917 ns
register skew                  0.597 ns        0.261 ns
SRAM clock advance, 13 pins    1.079-1.170 ns  0.452-0.502 ns
=============================  ==============  ==============

.. code-block:: text

   cts: WNS 0.059 ns, TNS 0.0 ns, hold WNS 0.030 ns, 40115 instances
   latency buffers            781
   hold buffers               259
   hold buffer area           1879.7 um2 (0.28 % of 660921 um2)

The advance meets 0.9 to 1.2 ns at the slow corner after the tree. The
register insertion of 4.3 ns is large; the only approved clock gate,
``sg13g2_lgcp_1``, has drive 1, and the root gate and the unit gates each
add about 1 ns.

Global route
============

.. code-block:: text

   global_route_first: WNS -2.695 ns, TNS -41.9 ns, hold WNS -0.420 ns, 43466 instances
   global_route: WNS -0.005 ns, TNS -0.0 ns, hold WNS -0.295 ns, 43968 instances
   global_route: SRAM clock advance at slow 0.504 to 1.188 ns over 13 pins
   global_route: SRAM clock advance at fast -0.087 to 0.499 ns over 13 pins

Global routing has no overflow on any layer (Metal2 40.6%, Metal3 38.5%,
TopMetal1 4.6% of the resources). Setup is met within 5 ps after repair at
global route, and hold is 0.295 ns short at the fast corner. With routed
clock wires, at least one SRAM clock pin loses most of its advance (0.504 ns
at the slow corner), so the SRAM branch must be balanced on routed
parasitics, not on placement estimates.

Detailed route
==============

The violation count of the detailed router fell from 13,164 to 579 in ten
iterations and then stopped falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13164.
   [INFO DRT-0199]   Number of violations = 764.
   [INFO DRT-0199]   Number of violations = 630.
   [INFO DRT-0199]   Number of violations = 579.
   [INFO DRT-0199]   Number of violations = 579.

The run was not converging and had not written its violation report when
the session ended, so the cause is not yet known. No routed database, GDS or
sign-off run exists from it.
