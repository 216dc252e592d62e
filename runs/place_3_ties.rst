.. ============================================================================
.. place_3_ties.rst  Placement with shared tie cells
.. ============================================================================

=====================================
Run P3: shared tie cells, bank names
=====================================

Commit 7773064 makes two changes. The four transform banks, which a generate
loop had named ``gen_bank[i].u_fft_bank``, become the explicit instances
``u_fft_bank0`` to ``u_fft_bank3`` of the specification. After global
placement, neighbouring tie cells within a 20 um bin are merged up to the
fanout limit of 8.

.. code-block:: text

   tie cells sg13g2_tiehi: 1994 removed by sharing
   tie cells sg13g2_tielo: 1148 removed by sharing
   place_repair_design: WNS -1.195 ns, TNS -41.9 ns, hold WNS -0.675 ns, 37996 instances
   place: WNS 0.027 ns, TNS 0.0 ns, hold WNS -0.675 ns, 37995 instances
   place: 0 slew, 0 capacitance and 0 fanout violations

The figures before and after are compared below.

====================  ========  ========
Figure                P2        P3
====================  ========  ========
placed instances      41,154    37,995
WNS (ns)              +0.027    +0.027
hold WNS (ns)         -0.667    -0.675
utilization           53.91%    54%
====================  ========  ========

The core is 1,986.24 by 1,304.10 um inside a die of 2,046.72 by 1,364.58 um
(aspect 1.4999), at 53.91% utilization from the synthesized area. The static
IR drop that the placement stage reports with default activity is 2.50% on
VDD and 0.77% on VSS. VDD's worst point is far from its average (0.02%), which
points to a local weakness of the grid that the routed run must look at.

The picture shows the placed design, with the flip-flops coloured by unit
(transform engine red, equalizer blue, detector green, sample input yellow,
receive-buffer port brown, AHB slave purple, sequencer pink) and all other
cells grey. Macros are the outlined boxes.

.. image:: place_3.png
