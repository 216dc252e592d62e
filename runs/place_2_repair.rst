.. ============================================================================
.. place_2_repair.rst  Placement with setup repair
.. ============================================================================

===============================
Run P2: placement with repair
===============================

Commit cf7ee3d adds repair_timing after repair_design at placement. The
transform engine's RTL had also been updated since P1. The tool's lines:

.. code-block:: text

   place_repair_design: WNS -0.854 ns, TNS -14.0 ns
   place: WNS 0.027 ns, TNS 0.0 ns, 41154 instances

The worst paths after repair are listed below.

=======================================================  =========
Path                                                     Slack
=======================================================  =========
u_fft_engine.mode_cancel to u_fft_engine.u_butterfly.y   +0.234
u_rx_port.output_buffer to u_impulse_detector.cleaned    +0.027
u_fft_engine.lane_select to u_fft_engine.input_re        +0.117
=======================================================  =========

Hold at the fast corner against ideal clocks is -0.667 ns on 422 endpoints,
all of them SRAM data inputs (``B_DIN``). The specification leaves them to
the clock tree, whose SRAM branch arrives 0.9 to 1.2 ns early, and to hold
buffers.

Of the 41,154 placed instances, 5,332 were tie cells, one for the reset pin
of every flip-flop without a reset. That led to run P3.
