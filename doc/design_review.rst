.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

============================================
Impulse-noise canceller: design review
============================================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan and kept only faults that
it could show with a failing case. Each fault and its fix is listed below
with the test or run that covers it. The status column gives ``pass`` where
that test passed in run R6 (the whole sign-off run on the routed design and
the project's own checks on it), which the README names. DR-6 rests on the
SRAM clock advance of R6 on extracted parasitics (0.982 to 1.151 ns at the
slow corner, 0.380 to 0.453 ns at the fast one), sign-off hold at every
corner (worst +0.028 ns) and 2.23% of hold-buffer area. DR-9 rests on the
routing of runs R4 to R6: global route without overflow, Metal4 closed over
the macros, and a clean detailed route. DR-10 rests on the clock-tree stage
report of R4, which lists all 13 pins.

Findings
========

The findings of the first review are given in the next table.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-1   serious   ``fe_rst_n`` alone mid-symbol       Either reset clears both FIFO       bench ``reset_front`` and       pass
                 resets the write pointer while the  sides, ``fe_ready`` is low until     ``reset_core``
                 read side runs, and stale samples   both are out of reset, and
                 reach the receive buffer.           samples are dropped until the
                 ``rst_n`` alone leaves              next ``fe_first``.
                 ``fe_ready`` high.
DR-2   serious   ``rst_n`` alone during a window     A core-ready flag is synchronized   bench ``reset_core``            pass
                 read stalls the bus for the whole   into ``hclk``, and new and pending
                 reset.                              window accesses end with ERROR.
DR-3   serious   A synchronizer on ``hresetn``       ``hresetn`` drives the bus          bench ``registers`` and         pass
                 loses a write in the first cycle    interface directly and is timed by  ``reset_bus``
                 after reset.                        recovery and removal.
DR-4   serious   The root gate closes as the FIFO    Every valid bit of a stage behind   bench ``wake``, RTL assertion   pass
                 pops its last entry, so that        the gate holds it open.             in ``impulse_canceller``
                 sample's write, or a window
                 response, waits for ever.
DR-5   serious   Long soft-output back-pressure      Owner flag per receive buffer, and  bench ``backpressure``          pass
                 lets a new symbol overwrite a       a symbol that meets an owned
                 buffer that is still being read.    buffer is dropped and counted.
DR-6   serious   An SRAM clock advance of 0.6 ns     Advance of 0.9 to 1.2 ns at the     clock-tree stage report, hold   pass
                 leaves SRAM input hold short on     slow corner, checked at the fast    at both corners, hold-buffer
                 about 800 pins.                     corner, the rest by buffers.        area script
DR-7   serious   The listed butterfly stages add up  Write crossbar ahead of the write   RTL assertion in                pass
                 to 11 cycles, so the reserve gives  register: 10 cycles, 2 in reserve.  ``fft_engine``, pipeline table
                 13 against the limit of 12.                                             of the block specification
DR-8   minor     30 pass starts were budgeted as     Budget restated as 6,144 cycles.    ``FIGURE latency_cycles`` of    pass
                 15 hand-offs.                                                           bench ``workload``, goal
                                                                                         ``bench_latency_cycles``
DR-9   minor     Metal5 runs east-west and cannot    Crossing through the 124 um         global-route congestion in the  pass
                 carry the north-south traffic over  channel on Metal2 and Metal4, and   first routed run record
                 the macros.                         over macros on TopMetal1 only.
DR-10  minor     The SRAM branch has 13 clock pins   13 pins on a two-level branch, and  clock-tree stage report         pass
                 up to 2 mm apart, not one level     the register insertion delay set
                 under the fanout limit of 8.        from its latency.
DR-11  minor     The latency was stated without      Bound stated with the bus           bench ``workload``              pass
                 window traffic.                     saturated (6,314 cycles).
DR-12  minor     Receive-buffer reuse was given as   Figure corrected to 9,430 cycles.   none needed
                 9,420 cycles.
=====  ========  ==================================  ==================================  ==============================  ==========

One watch item had no failing case. The cancel stream crosses from band B2 to
band B1 with registers on both sides and adds compare and select stages, so
its read-to-write depth may reach 11 or 12 cycles. As built it is exactly 12
cycles with no reserve: 5 in the impulse detector, from its read request to
``cancel_valid``, and 7 in the engine, from ``cancel_valid`` to the bank
write. An RTL assertion in each unit holds its part.

Second review
=============

A second reading of the plan found three further cases. Each held for the
plan and changed the specification as listed below.

=====  ========  ==================================  ==================================  ==============================  ==========
Id     Severity  Failing case                        Fix                                 Test or run                     Status
=====  ========  ==================================  ==================================  ==============================  ==========
DR-13  serious   A symbol cut short by ``fe_rst_n``  The owner flag is the filling       bench ``reset_front`` and       pass
                 or an early ``fe_first`` keeps its  state (reset with the FIFO's read   ``resync``, which check every
                 buffer owned for ever, so every     side) or the full flag. An          later symbol in both buffers
                 later symbol in it is dropped.      incomplete symbol is abandoned and
                                                     the next one starts in the same
                                                     buffer.
DR-14  serious   ``hresetn`` alone clears the held   The held address, data and write    bench ``reset_bus``, which      pass
                 address and data of a window write  flag are not reset and are loaded   checks every channel word
                 whose request has reached the       only when the previous handshake
                 core, which then writes word 0.     is idle. ``hresetn`` lasts at
                                                     least 8 ``hclk`` cycles.
DR-15  serious   ``rst_n`` asserted near an SRAM     ``rst_n`` makes the channel and     bench ``reset_core``, which     pass
                 edge during a window write can      tone memories undefined. CTRL.RUN   reloads the tables and checks
                 corrupt other channel or tone       is reset, and no symbol starts      that nothing starts before
                 words, and software does not know.  until software has reloaded both    RUN is set
                                                     memories and set it.
=====  ========  ==================================  ==================================  ==============================  ==========
