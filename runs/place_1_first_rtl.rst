.. ============================================================================
.. place_1_first_rtl.rst  First placement of the full-size RTL
.. ============================================================================

=================================
Run P1: first full-size placement
=================================

The first complete RTL (commit 67d45b4) was synthesized and placed on the
designed floorplan with repair_design only. The flow scripts were not yet
committed. Setup missed by 1.459 ns at the slow corner:

.. code-block:: text

   place: WNS -1.459 ns, TNS -83.4 ns, 42617 instances

The 118 violating endpoints fell into few groups, given below with the worst
slack of each.

=====  =========  ==================================================================
Count  Slack      Start to end
=====  =========  ==================================================================
43     -1.460     u_rx_port.output_buffer to u_impulse_detector.cleaned
15     -1.206     u_rx_port.output_buffer to u_fft_engine.input_im
16     -1.030     u_fft_engine.mode_radix4 to u_fft_engine.write_im
28     -0.555     u_fft_engine.mode_radix4 to u_fft_engine.write_re
6      -0.550     u_rx_port.output_buffer to u_fft_engine.input_re
=====  =========  ==================================================================

Every group starts at a select register with a fanout of 64 or more. Fanout
repair had built each net as a chain of four or five ``sg13g2_buf_1`` cells
(2.4 to 2.7 ns), and no setup repair followed it. The logic behind the
selects (the cancel compare, the block-scale shift, the write crossbar) fits
the period once the select arrives on time.

The fix that followed was in the flow: setup repair by sizing and buffering
after repair_design, before detailed placement. The RTL was left as it was.
