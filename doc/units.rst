.. ============================================================================
.. units.rst  Unit ports and handshakes of the canceller
.. ============================================================================

==================================================
Impulse-noise canceller: unit interfaces
==================================================

.. sectnum::

This document gives the ports by which the units of ``impulse_canceller``
meet. The algorithm and the schedule are in *Impulse-noise canceller: block
specification*. Names are those of the RTL. ``W`` is ``TRANSFORM_WIDTH``.

Conventions
===========

Every unit of the core domain has a clock input ``clk`` and the synchronized
core reset ``rst_n``. The top connects ``clk`` to ``clk_core``, the output of
the root clock gate, except where a table says ``clk_free`` (the core clock
ahead of the root gate). ``test_enable`` is ``scan_en`` and goes only to
``clock_gate`` instances. A request signal that a unit does not use at the
moment is driven to 0, so the top may OR the requests of two units that never
request at the same time. Buses of several lanes are flattened with lane ``i``
in bits ``[w*i + w-1 : w*i]``.

A complex word on an internal bus is 32 bits, the real part in bits 15:0 and
the imaginary part in bits 31:16, each sign-extended from W bits. A sample is
24 bits, ``{q[11:0], i[11:0]}``.

Pass control
============

The sequencer drives the pass control to every unit. Each unit decodes
``pass_type`` when ``pass_start`` is 1 and starts only the passes named for it
in the next table.

=========  ==========  ==============================  ========================
pass_type  Name        Started units                   Done from
=========  ==========  ==============================  ========================
0          load        fft_engine                      fft_engine
2          radix-4     fft_engine                      fft_engine
3          radix-2     fft_engine                      fft_engine
4          decision    equalizer                       equalizer
5          residual    impulse_detector                impulse_detector
6          cancel      impulse_detector, fft_engine    fft_engine
=========  ==========  ==============================  ========================

Code 1 is unused. The signals are listed below.

================  ======  =====  ===================================================
Signal            Dir     Bits   Meaning
================  ======  =====  ===================================================
pass_start        out     1      one-cycle pulse that starts a pass
pass_type         out     3      as in the table above, held during the pass
pass_stage        out     2      radix-4 stage minus one, held during the pass
pass_inverse      out     1      1 for the inverse transform (frame 1)
rx_select         out     1      receive buffer of the symbol being processed
soft_enable       out     1      1 during the last decision pass of a symbol
pass_iteration    out     2      0 for the tentative pass, else the iteration
================  ======  =====  ===================================================

The forward transform always uses frame 0 and the inverse transform frame 1.
A decision pass reads frame 0 and writes frame 1, and a residual pass reads
frame 1.

``pass_sequencer``
==================

The sequencer runs on ``clk_core``. Its ports are listed below.

================  ======  =====  ===================================================
Port              Dir     Bits   Meaning
================  ======  =====  ===================================================
buffer_full       in      2      receive buffer holds a complete symbol
engine_done       in      1      pulse at the end of an engine pass
equalizer_done    in      1      pulse at the end of a decision pass
detector_done     in      1      pulse at the end of a residual pass
buffer_release    out     2      one-hot pulse that frees a receive buffer
busy              out     1      a symbol is being processed
symbol_done       out     1      pulse when the last decision pass has ended
(pass control)    out            see above
================  ======  =====  ===================================================

The sequencer keeps a pointer to the buffer that it processes next, which
starts at 0 and toggles after every symbol. When it is idle and that buffer is
full, it runs the 30 passes of the block specification on it. It pulses
``buffer_release`` for the buffer when the cancel pass of iteration 2 is done, and
``symbol_done`` when the last decision pass is done. It leaves at most 4
cycles between one pass's done and the next pass's start. ``busy`` stays 1
through the cycle of ``symbol_done``, so the pulse always finds the root gate
open. ``pass_inverse`` is 0 on decision, residual and cancel passes.

``sample_input``
================

The write side runs on ``fe_clk`` (after ``u_fe_clk_mux``) and the read side
on ``clk_free``. Its ports are listed below.

==================  ======  =====  =================================================
Port                Dir     Bits   Meaning
==================  ======  =====  =================================================
fe_clk              in      1      sample clock
fe_rst_n            in      1      write-side reset (AND of both resets, on fe_clk)
fe_valid, fe_first  in      1      port signals
fe_data_i/q         in      12     port signals
fe_ready            out     1      port signal, from a register
clk                 in      1      ``clk_free``
rst_n               in      1      core reset
fifo_rst_n          in      1      read-side reset (rst_n at once, fe_rst_n on clk)
test_enable         in      1      scan_en
run                 in      1      CTRL.RUN
buffer_release      in      2      from the sequencer
buffer_full         out     2      complete symbol waiting or being processed
filling             out     1      a symbol is being assembled
target              out     1      buffer that the next symbol will use
overrun             out     1      pulse: a symbol was dropped, buffer still full
abandon             out     1      pulse: an incomplete symbol was abandoned
activity            out     1      FIFO not empty, a write pending, or an
                                   overrun or abandon pulse
write_valid         out     1      write request to ``rx_buffer_port``
write_buffer        out     1      buffer of the write
write_addr          out     8      word address (sample index mod 256)
write_half          out     1      0 for samples 0..255, 1 for 256..511
write_sample        out     24     the sample
==================  ======  =====  =================================================

The owner flag of a buffer is ``filling`` for the target buffer, or
``buffer_full``. ``buffer_full`` and ``target`` are reset by ``rst_n`` alone.
``filling`` and the sample index belong to the read side and are reset by
``fifo_rst_n``, so a reset of either domain abandons an incomplete symbol
without a pulse on ``abandon``. ``buffer_full`` rises one cycle after the
symbol's last write request, by which time ``rx_buffer_port`` holds the write.

``rx_buffer_port``
==================

``rx_buffer_port`` runs on ``clk_core`` and owns both receive buffers. Its
ports are listed below.

==================  ======  =====  =================================================
Port                Dir     Bits   Meaning
==================  ======  =====  =================================================
write_*             in             from ``sample_input``
write_pending       out     1      a write is held for the next edge
read_valid          in      1      read request (engine OR detector)
read_buffer         in      1      ``rx_select``
read_addr           in      8      word address
read_data           out     64     word, valid 3 cycles after the request
buffer0_*           out/in         men, wen, ren, addr, din, bm, dout of buffer 0
buffer1_*           out/in         the same for buffer 1
==================  ======  =====  =================================================

A write request is registered at the next edge and written into the macro at
the edge after that. The receive word holds sample ``n`` in bits 23:0 and
sample ``n + 256`` in bits 55:32, and the bit mask writes one half. Bits 31:24
and 63:56 are written as 0.

``fft_engine``
==============

The engine runs on ``clk_core`` with its own unit gate. Its ports are listed
below.

====================  ======  =====  ===============================================
Port                  Dir     Bits   Meaning
====================  ======  =====  ===============================================
(pass control)        in             see above
done                  out     1      pulse after the last write of a pass
forward_exponent      out     5      eF, exponent of frame 0
inverse_exponent      out     5      eX, exponent of frame 1
rx_read_valid         out     1      receive-buffer read request (load pass)
rx_read_addr          out     8      word address
rx_read_data          in      64     word, 3 cycles after the request
cancel_valid          in      1      cancel stream: a pair is present
cancel_index          in      8      n
cancel_sample0        in      24     cleaned sample n
cancel_sample1        in      24     cleaned sample n + 256
user_read_valid       in      1      random read request
user_read_frame       in      1      frame
user_read_position0   in      9      first position
user_read_position1   in      9      second position
user_read_second      in      1      the second position is wanted
user_read_data0       out     32     word of the first position, 4 cycles later
user_read_data1       out     32     word of the second position, 4 cycles later
user_write_valid      in      1      random write request
user_write_frame      in      1      frame
user_write_position   in      9      position
user_write_data       in      32     complex word
bank_a_men/ren        out     4      port A of the four banks, one bit each
bank_a_addr           out     32     port A addresses
bank_a_dout           in      128    port A read data
bank_b_men/wen        out     4      port B of the four banks
bank_b_addr           out     32     port B addresses
bank_b_din            out     128    port B write data
====================  ======  =====  ===============================================

The top ties the bit masks of port B to all ones. The engine accepts user
requests only while it runs no pass of its own, and it holds its unit gate
open while a user request or its data is in flight. A second gate on
``clk_core``, the pipeline gate, clocks the token index, twiddle, butterfly,
multiplier and delay registers. It is open while a token enters or occupies
the pipeline (``issue_valid``, ``rx_read_valid``, ``cancel_accept`` or any of
``token_valid[8:0]``), so that these registers hold through the user
accesses of the decision passes, which pass only through the read, input and
write registers on the unit gate. The engine asserts, in the
RTL, that every write of a pass comes at most 12 cycles after the read address
of the same butterfly, and that no pass reads and writes one bank address in
the same cycle.

``equalizer``
=============

The equalizer runs on ``clk_core`` with its own unit gate. Its ports are
listed below.

====================  ======  =====  ===============================================
Port                  Dir     Bits   Meaning
====================  ======  =====  ===============================================
(pass control)        in             see above
done                  out     1      pulse at the end of a decision pass
forward_exponent      in      5      eF
energy_shift          in      5      SHIFTS.ENERGY_SHIFT
soft_shift            in      5      SHIFTS.SOFT_SHIFT
soft_valid            out     1      port signal, from a register
soft_ready            in      1      port signal
soft_data             out     32     port signal, from a register
user_*                out/in         requests to the engine's random port
channel_*             out/in         men, wen, ren, addr (9), din, bm, dout (32)
tone_*                out/in         men, wen, ren, addr (9), din, bm, dout (16)
window_valid          in      1      window request, held until window_done
window_memory         in      1      0 channel memory, 1 tone memory
window_write          in      1      1 for a write
window_addr           in      9      word address
window_wdata          in      32     write data (tone: bits 15:0)
window_done           out     1      pulse when the access is done
window_rdata          out     32     read data, valid with window_done
====================  ======  =====  ===============================================

A decision pass ends when its last remodulated value, its last decision byte
and, with ``soft_enable``, its last soft word have been taken. Each unit
latches the register fields and exponents that a pass uses at that pass's
``pass_start``: ALPHA at a cancel pass, eX and RESIDUAL_SHIFT at a residual
pass, and eF, ENERGY_SHIFT, SOFT_SHIFT and ``soft_enable`` at a decision pass.

``impulse_detector``
====================

The detector runs on ``clk_core`` with its own unit gate. Its ports are listed
below.

====================  ======  =====  ===============================================
Port                  Dir     Bits   Meaning
====================  ======  =====  ===============================================
(pass control)        in             see above
done                  out     1      pulse at the end of a residual pass
inverse_exponent      in      5      eX
residual_shift        in      6      SHIFTS.RESIDUAL_SHIFT, signed
alpha                 in      8      ALPHA
impulse_count         out     10     impulses of the last cancel pass
impulse_valid         out     1      pulse when impulse_count is updated
rx_read_*             out/in         receive-buffer read requests and data
user_read_*           out/in         requests to the engine's random port
residual_*            out/in         men, wen, ren, addr (8), din, bm, dout (64)
cancel_valid          out     1      cancel stream
cancel_index          out     8      n
cancel_sample0        out     24     c[n]
cancel_sample1        out     24     c[n + 256]
====================  ======  =====  ===============================================

The residual word holds ``r[n]`` in bits 31:0 and ``r[n + 256]`` in bits
63:32, each as ``{im[15:0], re[15:0]}``.

``ahb_slave``
=============

The bus side runs on ``hclk`` (after ``u_hclk_mux``) with ``hresetn``. The
core side runs on ``clk_free`` for the request synchronizer and the core-ready
flag, and on ``clk_core`` for the register file. Its ports are listed below.

====================  ======  =====  ===============================================
Port                  Dir     Bits   Meaning
====================  ======  =====  ===============================================
hclk, hresetn         in      1      bus clock and reset
AHB-Lite signals      in/out         the port signals, outputs from registers
irq                   out     1      port signal, from a register
clk_free, clk_core    in      1      core clocks
rst_n                 in      1      core reset
test_enable           in      1      scan_en
run, alpha            out            register fields
energy_shift          out     5      register field
soft_shift            out     5      register field
residual_shift        out     6      register field
window_*              out/in         to the equalizer
window_activity       out     1      synchronized request, or handshake not idle
busy, buffer_full     in             status
filling, target       in             status
symbol_done           in      1      event
overrun, abandon      in      1      events
impulse_count/valid   in             from the detector
pass_iteration        in      2      from the sequencer
forward_exponent      in      5      status, latched at symbol_done
inverse_exponent      in      5      status, latched at symbol_done
====================  ======  =====  ===============================================

Top level
=========

``impulse_canceller`` holds the wrappers, the units, the nine SRAM wrappers
and a few assignments. Its instances are listed below.

======================  ==================  =====================================
Instance                Module              Notes
======================  ==================  =====================================
u_hclk_mux              clock_mux           hclk, or clk in test mode
u_fe_clk_mux            clock_mux           fe_clk, or clk in test mode
u_core_reset            reset_sync          rst_n on clk
u_fifo_read_reset       reset_sync          rst_n, and fe_rst_n on clk edges
u_fifo_write_reset      reset_sync          rst_n AND fe_rst_n on fe_clk
u_root_gate             clock_gate          clk_core from clk
u_sample_input          sample_input
u_rx_port               rx_buffer_port
u_fft_engine            fft_engine
u_equalizer             equalizer
u_impulse_detector      impulse_detector
u_pass_sequencer        pass_sequencer
u_ahb_slave             ahb_slave
u_rx_buffer0, 1         sram_256x64
u_residual_buffer       sram_256x64
u_fft_bank0 to 3        sram_256x32_dual
u_channel_memory        sram_512x32
u_tone_memory           sram_512x16
======================  ==================  =====================================

The root gate's enable is the OR of ``busy``, both ``buffer_full`` bits,
``activity``, ``write_pending``, ``window_activity`` and ``soft_valid``.
``scan_out`` is tied to 0 in the RTL, and scan insertion connects it.
