.. ============================================================================
.. plan.rst  Impulse-noise canceller block specification
.. ============================================================================

============================================
Impulse-noise canceller: block specification
============================================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

``impulse_canceller`` removes impulse noise from the symbols of a broadband
powerline OFDM receiver. It takes 12-bit I/Q samples from the front end's
down-converter, transforms each symbol, makes tentative decisions and runs two
cancellation iterations before it hands soft values to the FEC. The block is
one flat level on IHP SG13G2 with the yield-approved cell subset, clocked at
115 MHz, with about 32,000 placed standard cells and nine SRAM macros.

A symbol is 512 complex samples followed by a 256-sample guard at 12.5 MS/s,
so one symbol arrives every 768 / 12.5 MHz = 61.44 us, which is 7,065.6 core
cycles. Processing of a symbol must end within 6,600 core cycles of its last
data sample, so one processing chain with a ping-pong receive buffer sustains
the rate.

The ports, registers and the behaviour seen at them are in the companion
document *Impulse-noise canceller: interface specification*. This document
gives the algorithm, the memories, the schedule, the unit partition, the
clocking and the floorplan.

Data flow
=========

Samples enter on ``fe_clk`` through an 8-entry asynchronous FIFO and are
written into one half of the receive ping-pong buffer. After the symbol's last
data sample, the pass sequencer runs the passes of the following table on that
buffer. Frame 0 and frame 1 are the two halves of the transform working memory.

The passes of one symbol are listed below in order.

=====  =====================  ==========================  ===================  =================
Step   Pass                   Reads                       Writes               Notes
=====  =====================  ==========================  ===================  =================
1      load (receive)         receive buffer              frame 0              radix-2, forward
2-5    radix-4 stages 1 to 4  frame 0                     frame 0              forward
6      decision               frame 0, channel, tone map  frame 1, decisions   tentative
7      radix-2                frame 1                     frame 1              inverse
8-11   radix-4 stages 1 to 4  frame 1                     frame 1              inverse
12     residual               receive buffer, frame 1     residual buffer
13     cancel with load       receive buffer, residual    frame 0              radix-2, forward
14-17  radix-4 stages 1 to 4  frame 0                     frame 0              forward
18     decision               frame 0, channel, tone map  frame 1, decisions   iteration 1
19-29  steps 7 to 17 again                                                     iteration 2
30     decision               frame 0, channel, tone map  frame 1, decisions   soft output
=====  =====================  ==========================  ===================  =================

The receive buffer is released after step 25 (the cancel pass of iteration 2).
A symbol is complete when step 30 has handled carrier 511 and its last soft
word has been accepted.

Number formats
==============

All values are two's complement. ``rsh(v, s)`` is an arithmetic right shift
by ``s`` with rounding half up, ``rsh(v, s) = (v + 2^(s-1)) >>> s`` for
``s > 0`` and ``v`` for ``s = 0``. ``shift(v, k)`` is ``v * 2^k`` for
``k >= 0`` and ``rsh(v, -k)`` for ``k < 0``, computed without overflow.
``satN(v)`` clamps ``v`` to the range of an N-bit signed number. Complex
operations act on both components alike.

The formats of every stored or transferred value are given in the next table.
``W`` is the transform word length ``TRANSFORM_WIDTH`` (12, 13 or 14; 12 is
the default and the signed-off value).

==========================  ===============  =====================================
Value                       Format           Where
==========================  ===============  =====================================
received sample y           12 + 12 bits     FIFO, receive buffer
transform word              W + W bits       transform working memory (16 + 16 bit
                                             fields, sign-extended)
twiddle factor              14 + 14 bits     logic ROM, Q1.12
channel estimate H          12 + 12 bits     channel memory
carrier energy E            8 bits unsigned  channel memory
residual r                  16 + 16 bits     residual buffer
soft value                  4 x 8 bits       soft output word
==========================  ===============  =====================================

Transform
=========

Structure
---------

The 512-point transform is decimation in frequency: one radix-2 stage and four
radix-4 stages. Position ``p`` (0 to 511) of a frame is written as the digits
``p = 256*r + 64*d1 + 16*d2 + 4*d3 + d4`` with ``r`` in 0..1 and ``d1`` to
``d4`` in 0..3. Data enters in natural order (sample ``n`` at position ``n``).
After the five stages, output index ``k`` lies at position
``P(k) = 256*k[0] + 64*k[2:1] + 16*k[4:3] + 4*k[6:5] + k[8:7]``.

The forward and the inverse transform use the same stages. The inverse uses
conjugate twiddle factors and the opposite sign of ``j`` in the butterfly, and
it does not divide by 512.

Twiddle factors
---------------

For index ``t`` in 0..511, ``C(t) = round(cos(2*pi*t/512) * 4096)`` and
``S(t) = round(sin(2*pi*t/512) * 4096)``, rounded to the nearest integer. The
forward twiddle is ``w(t) = C(t) - j*S(t)`` and the inverse twiddle is
``C(t) + j*S(t)``. The ROMs are logic and hold one eighth of a wave (t in
0..64); the rest follows from symmetry, which the rounding rule preserves
exactly.

A twiddle product is ``z * w = rsh(a*c - b*d, 12) + j*rsh(a*d + b*c, 12)`` for
``z = a + j*b`` and ``w = c + j*d``.

Radix-2 stage
-------------

For ``n`` in 0..255 the butterfly takes ``x0`` at position ``n`` and ``x1`` at
position ``n + 256`` and writes ``x0 + x1`` to position ``n`` and
``(x0 - x1) * w(n)`` to position ``n + 256``.

Radix-4 stage
-------------

Stage ``s`` (1 to 4) works on blocks of ``M = 2^(10-2s)`` positions (256, 64,
16, 4) with quarter ``Q = M/4``. For each block base ``b`` and each ``n`` in
0..Q-1 it takes ``xq`` at position ``b + n + q*Q`` (q = 0..3) and forms

- ``u0 = x0 + x2``, ``u1 = x0 - x2``, ``u2 = x1 + x3``, ``u3 = x1 - x3``
- ``y0 = u0 + u2``, ``y2 = u0 - u2``
- forward: ``y1 = u1 - j*u3``, ``y3 = u1 + j*u3``; inverse: ``y1 = u1 + j*u3``, ``y3 = u1 - j*u3``

and writes ``yq * w(q*n*512/M mod 512)`` back to position ``b + n + q*Q``
(``y0`` unmultiplied). In stage 4 every twiddle is ``w(0) = 4096``, which is
exact.

Block scaling
-------------

Every pass that reads the frame in place (radix-2 or radix-4) first shifts
each input component right by the block shift ``s`` with ``rsh``. The engine
keeps a peak of every component written to the working memory since the last
start of a pass that writes it: ``m`` is the OR over the components ``c`` of
``c`` for ``c >= 0`` and ``~c`` for ``c < 0``, and ``L`` is the bit length of
``m`` (0 for ``m = 0``). At the start of an in-place pass,
``s = max(0, L - (W - 1 - H))`` with headroom ``H = 3`` for a radix-4 pass and
``H = 2`` for a radix-2 pass. The peak is then cleared and collects that
pass's own outputs.

With this headroom no output can exceed W bits. After the shift every
component lies within ``2^(W-1-H)`` in magnitude. A radix-4 sum grows it by
at most 4 and a radix-2 sum by 2, to at most ``2^(W-2)``, and the twiddle
product by at most ``sqrt(2) * (1 + 2^-12)``, which stays below ``2^(W-1)``.

Load passes take 12-bit samples and shift them by the fixed amount ``14 - W``
before the radix-2 stage, ``x = rsh(y, 14 - W)``, which gives the same
headroom of 2 bits.

Exponents
---------

The engine keeps one exponent for each frame. A load pass sets the forward
exponent ``eF = 14 - W``, and every in-place pass adds its ``s``. The decision
pass sets the frame's exponent to ``15 - W`` as it writes remodulated values
(see Decisions), and the inverse passes add their shifts to give ``eX``. The
stored forward transform is then ``Y = DFT(y) * 2^-eF`` and the inverse is
``xhat = IDFT(X) * 2^-eX``, where ``IDFT`` omits the factor 1/512. ``eF``
lies in 0..14 and ``eX`` in 1..17.

Memory map of the transform
---------------------------

The working memory is four banks of 256 words. Position ``p`` of frame ``f``
lies in bank ``(p[8] + p[7:6] + p[5:4] + p[3:2] + p[1:0]) mod 4`` at address
``{f, p[8:2]}``. The four positions of a radix-4 butterfly differ only in one
digit, and the positions ``n, n+128, n+256, n+384`` of a pair of radix-2
butterflies give the bank offsets 0, 2, 1 and 3, so both touch four different
banks. The residual pass reads positions ``P(n)`` and ``P(n + 256)``, which
differ by 2 in ``d4``: two banks, one address.

A bank word holds the real part in bits 15:0 and the imaginary part in bits
31:16, each sign-extended from W bits. Port A of every bank only reads and
port B only writes. No pass reads and writes one address in the same cycle,
because the macro has no conflict handling: a pass starts reading only after
every write of the previous pass has been done.

Decisions
=========

The decision pass handles carrier ``k = 0..511`` in natural order, one carrier
a cycle. It reads ``Y[k]`` at position ``P(k)`` of frame 0, the channel word
``k`` and the carrier's two tone-map bits, and writes the remodulated value to
position ``k`` of frame 1. The tone map gives the carrier's mode: 0 off, 1
QPSK, 2 16-QAM, 3 off.

The equalized value is ``Z = Y * conj(H)`` at full precision (W + 13 bits for
each component). Two registers scale it, as the exponent requires:

- threshold ``t = min(shift(E, ENERGY_SHIFT - eF), 2^(W+12) - 1)``;
- alignment ``A(v) = sat8(shift(v, eF - SOFT_SHIFT))``.

For each component ``c`` of ``Z`` (``Zr`` then ``Zi``) the slicer gives the
sign bit ``c < 0`` and, for 16-QAM only, the outer bit ``|c| > t``. The symbol
component is ``+1`` or ``-1`` by the sign bit for QPSK, and ``+-1`` (inner) or
``+-3`` (outer) for 16-QAM. The remodulated value is
``X = rsh(H * S, 15 - W)`` with ``S = Sr + j*Si``, formed with shifts and adds.
A carrier that is off gives ``X = 0``.

The soft values of a carrier are ``s0 = A(Zr)`` and ``s1 = A(Zi)``, and for
16-QAM ``s2 = A(t - |Zr|)`` and ``s3 = A(t - |Zi|)``; for QPSK ``s2 = s3 = 0``.
The soft word is ``{s3, s2, s1, s0}``. It is sent only in the last decision
pass of a symbol and only for carriers that are on, in carrier order.

Each pass also writes the decision byte of every carrier into the tone memory
(see the interface specification for the layout): bits 3:0 hold the hard
decision ``{outer_q, sign_q, outer_i, sign_i}`` (outer bits 0 for QPSK), and
bits 7:4 the reliability ``min(|s|) >> 3`` over the carrier's soft values (two
for QPSK, four for 16-QAM), where ``|-128|`` counts as 127. A carrier that is
off gives the byte 0.

Impulse detection and cancellation
==================================

Residual pass
-------------

For ``n`` in 0..255 the pass reads receive word ``n`` (samples ``n`` and
``n + 256``) and ``xhat`` at positions ``P(n)`` and ``P(n + 256)`` of frame 1.
For each of the two samples it forms

- ``r = sat16(y - shift(xhat, eX + RESIDUAL_SHIFT))``
- ``m = |r_re| + |r_im|`` (17 bits unsigned)

and writes the residual pair to residual word ``n``. The pass sums ``m`` over
all 512 samples.

Cancel pass
-----------

The threshold of the iteration is ``thr = ((sum >> 9) * ALPHA) >> 4``. The
cancel pass reads receive word ``n`` and residual word ``n`` for ``n`` in
0..255, recomputes ``m`` for each sample, and gives ``c = sat12(y - r)`` when
``m > thr`` and ``c = y`` otherwise. Each such sample is an impulse and is
counted. The pair ``(c[n], c[n+256])`` goes straight into the engine's load
stage in place of the receive word, so the cancel pass is also the radix-2
load pass of the next forward transform.

Schedule and symbol budget
==========================

A pass of the engine is issued at one butterfly a cycle and drains for at most
12 cycles, because the next pass may read only what this one has written.
From the read address to the write, a butterfly takes at most 12 cycles, and
the cancel stream's compare and select stages count against the same limit.

The symbol budget in core cycles after the last data sample is accepted is
given in the next table.

=========================================================  ==================
Step                                                        Cycles
=========================================================  ==================
FIFO, synchronizer and receive-buffer write                20
forward transform: radix-2 load pass                       256 + 12
forward transform: four radix-4 passes                     4 x (128 + 12)
tentative decisions and remodulation                       512 + 16
per iteration, twice: inverse transform, five passes       5 x (128 + 12)
per iteration: residual pass                               256 + 12
per iteration: cancel pass fused with the radix-2 load     256 + 12
per iteration: four radix-4 passes                         4 x (128 + 12)
per iteration: decisions (soft output in the second)       512 + 16
sequencer hand-offs, 30 pass starts of 4 cycles            120
total                                                      6,144
=========================================================  ==================

Each row is an upper bound with ``soft_ready`` held high, so steps 1 to 13
end within 2,664 cycles and steps 1 to 25 within 5,036 cycles of the last
data sample, plus one cycle for each window access that stalls a decision
pass.

The limit is 6,600 cycles with ``soft_ready`` held high, which leaves 456
cycles (6.9%). Window accesses stall the three decision passes by at most one
cycle each, and a window handshake takes at least 9 core cycles, so a bus
saturated with window accesses adds at most about 170 cycles (6,314 in all).
The next symbol's last sample arrives 7,065 cycles after the previous one, and
a receive buffer is written again 1,025 sample periods (9,430 core cycles)
after its symbol's last sample.

Transform pipeline
==================

The engine's pipeline for one radix-4 butterfly is given in the following
table. The write crossbar sits ahead of the write register, so the pipeline
holds 10 stages from the address register to the write and leaves 2 stages of
reserve for wire stages.

=====  ==============================================  ========================
Cycle  Stage                                           Register at the end
=====  ==============================================  ========================
1      address generation                              address register (macro
                                                       edge)
2      SRAM read (clock-to-output up to 6.5 ns)        read register (macro
                                                       edge)
3      read crossbar and block-scale shift             butterfly input
4       radix-4 adders, first level (u)                 u
5       radix-4 adders, second level (y)                y
6-8    three twiddle-multiplier stages                 product stages
9      write crossbar                                  write register (macro
                                                       edge)
10     SRAM write
=====  ==============================================  ========================

Random accesses from the equalizer and the impulse detector use stages 1 to 3
for reads and stages 9 to 10 for writes.

Units
=====

The block is partitioned as in the next table. Cell counts are the plan's
estimates at ``W = 12``.

====================  ===============================================  ============  ======
Module                Function                                         Clock         Cells
====================  ===============================================  ============  ======
``sample_input``      FIFO, symbol assembly, receive-buffer writes     fe_clk, clk   1,200
``rx_buffer_port``    receive-buffer ports and read registers          clk           300
``fft_engine``        passes, crossbars, butterfly, twiddles, scaling  clk           17,000
``equalizer``         equalizer, slicer, remodulator, soft output      clk           6,000
``impulse_detector``  residual, mean, threshold, cancel                clk           4,000
``pass_sequencer``    symbol schedule, pass control, status            clk           1,500
``ahb_slave``         AHB-Lite slave, handshake, registers, interrupt  hclk, clk     2,000
====================  ===============================================  ============  ======

Wrappers
--------

Every SRAM, clock gate, clock multiplexer and synchronizer is instantiated
through a wrapper module. The wrappers are listed below.

======================  ====================================================
Module                  Contents
======================  ====================================================
``sram_256x64``         RM_IHPSG13_1P_256x64_c2_bm_bist as ``u_macro``
``sram_256x32_dual``    RM_IHPSG13_2P_256x32_c2_bm_bist as ``u_macro``
``sram_512x32``         RM_IHPSG13_1P_512x32_c2_bm_bist as ``u_macro``
``sram_512x16``         RM_IHPSG13_1P_512x16_c2_bm_bist as ``u_macro``
``clock_gate``          sg13g2_lgcp_1, enable ORed with the test enable
``clock_mux``           sg13g2_mux2_2, selects the core clock in test mode
``sync_2ff``            two flip-flops ``stage1``, ``stage2`` with async reset
``reset_sync``          two flip-flops, asserted at once by ``rst_n`` and on
                        the second clock edge by ``request_n``, released on
                        the second clock edge, bypassed by ``test_mode``
======================  ====================================================

The SRAM wrappers tie the BIST inputs to 0 and ``A_DLY``/``B_DLY`` to 1. Each
exposes the macro's functional pins under their own names in lower case
(``clk``, ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``, ``dout``, and
``a_`` / ``b_`` prefixes on the two-port banks). The macros read with one
cycle of latency and keep ``dout`` until the next read.

Unit interfaces
---------------

The units meet in ``impulse_canceller`` as described in the following
paragraphs. A pass is started by a one-cycle ``start`` pulse and ends with a
one-cycle ``done`` pulse. Exponents are 5-bit unsigned and shifts are as in
the register description.

The sequencer drives ``pass_type`` (0 load from the receive buffer, 1 load
from the cancel stream, 2 radix-4, 3 radix-2, 4 decision, 5 residual, 6
cancel), ``pass_stage`` (radix-4 stage minus one), ``pass_inverse``,
``pass_frame`` and ``rx_select`` (the receive buffer of the symbol). A cancel
pass starts the impulse detector's cancel pass and the engine's load pass from
the cancel stream with one pulse. Every other pass starts one unit.

The engine offers the other units a read port and a write port on the working
memory, used only while the engine runs no pass of its own. A read request
gives up to two positions and a frame in cycle ``t``; the data is valid in
cycle ``t + 4`` (address register, SRAM, read register, crossbar register)
and needs no acknowledge. A write request gives up to two positions with their
data in cycle ``t``; the engine writes them two cycles later and updates the
peak. The requester never asks for two positions in one bank.

``rx_buffer_port`` owns the ports of both receive buffers. The sample input's
writes take priority, and because of the owner rule a buffer that is being
written is never read. A read request for buffer ``rx_select`` in cycle ``t``
gives the word in cycle ``t + 3``.

The cancel stream is ``cancel_valid`` with ``cancel_index`` (``n``) and the
two cleaned samples. The engine's load stage takes one pair a cycle and never
stalls it.

The equalizer owns the ports of the channel and tone memories and serves the
window requests of the AHB slave on them. A window access has priority at the
channel memory and stalls the equalizer's pipeline for one cycle. At the tone
memory the equalizer has priority, and a window access takes the next cycle
that the equalizer leaves free. The equalizer uses at most 5 of every 8
cycles of that port.

Clocks, resets and modes
========================

The three clocks are mutually asynchronous. They are listed in the next
table.

======  =============================  ==============  =========================
Clock   Period                         Reset           Domain
======  =============================  ==============  =========================
clk     8.695 ns (115 MHz)             rst_n           every unit, all nine
                                                       SRAMs
hclk    20 ns (50 MHz)                 hresetn         AHB-Lite bus interface
fe_clk  40 ns (25 MHz)                 fe_rst_n        FIFO write side
======  =============================  ==============  =========================

``rst_n`` and ``fe_rst_n`` are asserted asynchronously and released through a
two-stage ``reset_sync`` in their own domain. ``hresetn`` is the bus reset,
whose release is already synchronous to ``hclk``. It drives the bus interface
directly and is timed by recovery and removal against its input delay, since a
synchronizer would lose a transfer in the first cycle after reset.

The FIFO's write side is reset by the AND of ``fe_rst_n`` and ``rst_n``
through a ``reset_sync`` on ``fe_clk``. Its read side, with the sample
input's ``filling`` and sample index, is reset by ``u_fifo_read_reset`` on
``clk``, which takes ``rst_n`` at once and ``fe_rst_n`` as a request that
asserts and releases on the second ``clk`` edge. A reset of either domain
therefore clears both sides of the FIFO. The owner and full flags of the
receive buffers, the ping-pong pointer and every other core register are
reset by ``rst_n`` alone.

The read side's state feeds registers of ``rst_n`` (the write request, the
ping-pong pointer, the overrun and abandon pulses) through logic. Because
``fe_rst_n`` clears it only at a ``clk`` edge, every such register sees the
same state at each edge, and a symbol whose last sample is taken before that
edge completes. The reset-domain crossings that remain are listed in the
next table.

=================================  ==========================  ======================================
State cleared at once              Read by                     Why the crossing is safe
=================================  ==========================  ======================================
every core register and the        every register of the       Each reader is reset by ``rst_n``
FIFO's read side, by ``rst_n``     same clock                  too and stays in reset for at
                                                               least 32 cycles.
core handshake state and           bus side on ``hclk``,       The state is Gray coded and read
``core_ready``, by ``rst_n``       through ``sync_2ff``        through synchronizers. Once
                                                               ``core_ready`` reads 0 every pending
                                                               access ends with ERROR. One that the
                                                               core had finished may end with OKAY.
FIFO write side, by                read side on ``clk``,       The cleared write pointer reaches
``fe_rst_n``                       through the pointer         the read side's synchronizer after
                                   synchronizer                ``fe_rst_n`` reaches
                                                               ``u_fifo_read_reset``, because its
                                                               path runs through the write side's
                                                               reset synchronizer and reset tree.
                                                               The read side is therefore reset
                                                               before an entry popped on a cleared
                                                               pointer reaches a register of
                                                               ``rst_n``.
bus request, by ``hresetn``        core on ``clk``, through    A started access is completed, at
                                   ``sync_2ff``                its held address with its held data,
                                                               which ``hresetn`` does not clear.
=================================  ==========================  ======================================

Every crossing uses a ``sync_2ff``, Gray-coded FIFO pointers or a four-phase
request/acknowledge handshake with held data. Every crossing and asynchronous
input is bounded by ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns
with its hold check cut.

The sign-off modes are ``func``, ``shift`` and ``capture``. In both test
modes ``test_mode`` is 1, the test clock enters on ``clk`` at 50 ns (20 MHz),
and the ``clock_mux`` instances at the roots of the ``hclk`` and ``fe_clk``
trees select ``clk``, so the test constraints have one clock, ``clk``, and
every path between the three trees is timed as a path within one clock.
``scan_en`` is 1 in ``shift`` and 0 in ``capture``, where every flip-flop
takes its functional input and every clock gate follows its functional
enable. The ``reset_sync`` instances pass their reset input straight through
in test mode. The tester holds ``rst_n``, ``fe_rst_n`` and ``hresetn``
inactive through shift and capture, so both test modes set them to 1 by case
analysis, and the scan-shift simulation asserts it. In ``capture`` the tester
applies the functional inputs and strobes the outputs within 20 ns of the
test clock, the budget of the scan ports in ``shift``.

Clock gating and power
======================

The core clock is gated near its root by one ``clock_gate``, ``u_root_gate``.
An always-on group of 78 flip-flops sits ahead of it (103 with the FIFO's
read-data register, which has a gate of its own): the FIFO's read side and
symbol assembly, the synchronizers, the receive-buffer full flags that wake
the sequencer, and the window request. The root gate opens when any
of the following holds:

- the sequencer is busy, or a receive buffer is full and waiting;
- the FIFO holds data, or a receive-buffer write is pending;
- a window request or its acknowledge is pending;
- the soft output holds data.

The rule behind the list is that every valid bit of a stage behind the gate
holds it open, so no transfer is left half done when it closes. Below the root
gate each unit has its own ``clock_gate``, opened by its start pulse and held
open by its own valid bits, and register groups with a common enable are gated
in the RTL. Every clock gate ORs ``scan_en`` into its enable.

The 13 SRAM clock pins (both ports of each two-port bank) are fed from their
own branch after the root gate. Their arrival is set 0.9 to 1.2 ns before the
register mean at the slow corner. That covers most of the SRAM inputs' hold
requirement of 0.85 to 1.09 ns and widens the read window for a clock-to-output
of 5.2 to 6.5 ns. What remains of hold is fixed with buffers, since no delay
cell is approved.

The idle limit (standard-cell power at most 15% of full load, enabled and no
symbols arriving) rests on this gating. When idle, only the always-on group,
the clock tree up to the root gate and the ``hclk`` and ``fe_clk`` domains
are clocked.

The clock tree is built so that as little as possible of it runs when idle.
The root gate hangs on the ``clk`` port's net beside the always-on group's
tree, not at one of its leaves. The always-on group has one root buffer by
the port, and a single delay chain ahead of it brings the group to the
register mean. The test inputs of the ``hclk`` and ``fe_clk`` multiplexers
hang behind the same chain, each with a chain of its own that brings its
registers to the ``clk`` mean in test mode. A chain can only add delay, so
the clock-tree stage fails when those registers arrive more than 0.1 ns
after the ``clk`` mean with no buffer. Below the root gate, the core tree
splits into the SRAM branch and the register tree, and the register tree
into one root buffer for each logic band. The root gate and the root buffers
of the core tree, the register tree and the SRAM branch sit at the north end
of the 124 um channel between ``u_fft_bank1`` and ``u_channel_memory``, so
that the feed to band B1 runs down the channel. The wires that cross the
middle macro row are that feed, the SRAM branch to the banks south of the
row, and the enables of the cloned gates. A unit gate with more than 64
registers is cloned in the layout, one clone for each cluster of up to 64
nearby registers on one side of the middle row. Clusters are formed by
count, halving the longer side of their bounding box, and a cluster of a
cloned gate that holds 16 or more registers and is wider than 600 um,
twice the clock wire limit, is halved again. A gate of 64 registers or
fewer stays whole. The stage log gives each cluster's diameter. Each clone has the unit's enable and drives a
short local subtree. Every clock wire is kept within 300 um of its
driver, by wire repair and then by a buffer on each net that legalization
has left longer. The delay that balances a gated group against the latest one is
inserted behind its gate, where it stops with the gate. The clones and
chains are layout changes only, and the netlist stays equivalent to the
RTL.

Sustained power
===============

The block draws at most 33.0 mW at the typical corner (1.2 V, 25 C) over
the load window of the testbench's ``workload`` run, as the sign-off power
check measures it with zero-delay activity. Release 1.1 drew 39.17 mW there
on the kit's Liberty (run R13, the routed layout of release 1.1 judged on
revision 0.1.4). Its power by class of cell is given in the next table.

======================  ======  ======
Class                   Cells   mW
======================  ======  ======
clock tree buffers       1,114  10.50
latency chains             870   1.85
clock gates                113   0.30
registers                4,469  12.86
combinational           32,179   7.07
SRAMs                        9   6.59
======================  ======  ======

The full tables of run R13, by unit, clock branch, tree level, gate,
register bank and SRAM port, are in the run records and are written by
``make power-analysis``. Three rows decide the measures:

- The tree builder gives its buffers the root buffer's drive, so 980 tree
  buffers are ``sg13g2_buf_16``, and about 850 of them are leaves that drive
  three to seven registers each. They take 8.83 mW, 6.03 mW of it their own
  internal power.
- The transform engine's unit gate is open in 76.9% of the window, for
  1,539 registers (8.62 mW) and a subtree of 476 cells (6.31 mW), while a
  token occupies its pipeline in 46% of the cycles. The rest of the open
  time serves the user reads and writes of the decision passes, which use
  only the read, input and write registers.
- The SRAMs draw nothing with their memory enable low, and every transform
  read and write carries a token or a user access, so the macros' 6.59 mW
  follows from the schedule.

The measures that were weighed are listed below with their saving and
cost. A saving is estimated at the clock-tree stage, on the stage's own
simulated activity and placement parasitics (``make power-estimate``),
since the sign-off check extracts only a routed layout. At that stage
release 1.1 reads 38.94 mW, and 6.17 mW must go.

====  ==================================  ==========  ===============================================
Id    Measure                             Saving      Cost
====  ==================================  ==========  ===============================================
P-1   Tree buffers at the weakest drive   5.34 mW     Slower leaves: the mean insertion of ``clk``
      that keeps the slew at their loads  (trial T3)  rises by about 0.2 ns and the chains
      within 0.15 ns at slow                          re-balance it. The slew at every tree load stays
                                                      within 0.15 ns at slow on placement estimates.
P-2   Pipeline gate in the transform      2.30 mW     1,072 registers move behind a gate of their
      engine: token index, twiddle,       (T4         own, which is cloned into 32 clusters of 33 or
      butterfly, multiplier and delay     against     34, while the 467 left on the unit gate take
      registers load only while a token   T3)         8 clones, 40 clones in all against 32. Its
      is in the pipeline                              enable is a few register outputs, ORed, ahead of
                                                      the gate's latch. The gate is scan-controlled
                                                      like the others.
P-3   SRAM enables only on used accesses  0.13 mW     Not taken. The decision passes read frame 0
                                                      and the channel word of the 42 carriers that
                                                      the workload's tone map turns off, 252 reads a
                                                      symbol. Leaving them out needs the tone word
                                                      before the read is issued.
P-4   Operand isolation of the twiddle    in P-2      The multipliers' inputs are registers of P-2,
      multipliers                                     which hold while no token is present.
P-5   Operand isolation of the equalizer  none        Not taken: its pipeline gate is open in 20.4%
      products                                        of the window against 19.7% of valid cycles.
P-6   Lower insertion with fewer chains   0.4 mW at   Not taken. 73 of the 870 chain cells sit on
                                          most        always-running branches (0.39 mW, in idle too),
                                                      and they follow the register mean. The others
                                                      balance gate clones whose latencies differ by up
                                                      to 1.3 ns with their place, which a lower
                                                      insertion leaves.
P-7   Downsizing on paths with slack      small       Not taken: every register is already the
                                                      smallest approved scan flip-flop, and most logic
                                                      cells have drive 1 or 2.
====  ==================================  ==========  ===============================================

P-1 and P-2 together read 31.30 mW at the clock-tree stage (trial T4),
7.64 mW below release 1.1 there, and both were taken.

The pipeline gate of P-2 takes the enable

``issue_valid | rx_read_valid | cancel_accept | (|token_valid[7:0])``

so a register of stage k (1 to 8) loads in every cycle in which a token
enters or moves along the pipeline. Its duty over the load window is 48.7%,
against 76.9% for the unit gate. A register holds while the pipeline is
empty, and its value is then read by nothing: the write enables and the peak
update qualify the lanes by ``token_valid[8]``, and the user reads pass only
through the read and input registers, which stay on the unit clock with the
write registers.

Release 1.2 kept the margins. Timing closed on the kit's Liberty in ``func``,
``shift`` and ``capture`` at both corners, with the ECO's repair of setup to a
margin of 0.1 ns and of hold to 0.03 ns. On the kit's
Liberty release 1.1 ended at +0.025 ns of setup (run R13), at
``u_fft_engine.u_multiplier2.u_real.partial[14]`` from
``u_twiddle2.im_digits[6]``, both of which move behind the pipeline gate,
with ``bank_a_addr[5]`` next at +0.053 ns. The register skew of ``clk`` stayed within
0.6 ns, the SRAM clock advance within 0.9 to 1.2 ns at slow, hold buffers
under 8% of the cell area, and the idle-to-load ratio under 15%. Idle power
stayed at or below release 1.1's 2.357 mW (run R13), since both measures lie
behind the root gate or lower the drive of always-on tree buffers.

Synthesis
=========

Yosys maps the design to the approved cells with ABC, one unit at a time:
each instance of the top is a unit, and so are the register file and the
remodulator. The units are flattened after mapping, so the layout sees one
flat netlist.

Revision 2 added 20 cells to the register file when mapped unit by unit,
and changed no other unit. Release 1.2's flat mapping, which passed the
whole design to ABC in one call, gave 665 more cells for the same change,
595 of them in the transform engine's three complex multipliers, whose RTL
did not change. The flat mapping follows any change of its input: two
rewrites of one line of revision 1 that leave the logic as it was moved it
by -110 and +840 cells. The next table gives both mappings of revision 2
(standard cells without the nine SRAMs, areas from the slow-corner Liberty).

==================  =========  ===========  ==================================
Mapping             Cells      Area um2     Worst register-to-register slack
                                            of ``clk``, slow, before placement
==================  =========  ===========  ==================================
Flat (release 1.2)  33,092     611,743      4.37 ns
By unit             33,609     616,912      4.32 ns
==================  =========  ===========  ==================================

The new base is mapped by unit, so that a later RTL change moves the
netlist of its own unit only, which a metal-only change with spare cells
needs. The cost is 517 cells and 0.85% of cell area, less than the spread
of the flat mapping itself, and the slack before placement is the same
within that spread (4.22 to 4.40 ns over the flat mapping's rewrites).

Floorplan
=========

The die is 2,046.72 by 1,364.58 um (2,792,913 um2), 1.5 times as wide as it
is tall, with a core of 1,986.24 by 1,304.10 um and a margin of 30.24 um on
each side. The outline was set at RTL freeze so that the synthesized standard
cells (606,703 um2, scan flip-flops included) and the macros (789,637 um2)
fill 54% of the core, and it has been fixed since. The flow checks that a
synthesized netlist gives a starting utilization between 50% and 58% in it.

The floorplan is three macro rows with two logic bands. Every macro faces its
pins, which lie on Metal2 along its bottom edge, to the band that uses them.
Macros keep R0 or MX orientation. Band B1 holds the transform datapath between
the four banks, fenced there for global placement, and, east of it, the
equalizer between the channel and tone memories, next to the soft-output pins
on the east edge. The equalizer is larger than the space beside its memories
and continues into the east end of band B2. Band B2 holds the
sample input next to the west-edge pins, the impulse detector between the
three 256x64 buffers, the sequencer, and the AHB slave under the north-edge
pin gap. Traffic between the bands (load pass, cancel stream and residual
reads, about 200 signals) is registered on both sides and crosses the 124 um
channel between ``u_fft_bank1`` and ``u_channel_memory``. Metal5 runs east to
west and carries the macro straps, so over the macros only TopMetal1 can carry
it.

Signals route on Metal1 to TopMetal1. TopMetal2 belongs to the chip and
carries nothing of the block. Metal4 is closed to signals over every macro,
whose own Metal4 is supply pins and obstructions, and the TopMetal1 tracks
follow the technology LEF's pitch of 3.28 um, so that global routing counts
only crossings that detailed routing can place. The power grid is Metal1 rails, Metal5 straps
and TopMetal1 straps that are the block's supply pins, with Metal5 macro
straps crossing each SRAM's Metal4 supply pins. Static IR drop is at most 3%
per rail, fed from the TopMetal1 pins.

Antennas
========

The antenna rules are the technology LEF's and the kit's deck's: on each
metal layer, the metal joined to a gate on that layer and those below it,
summed over the layers, is at most 200 times the gate area, unless a diode
or a driver's diffusion joins the gate's net by those layers. The metal of
an SRAM counts too. Each SRAM input states in its LEF the ratio that the
macro's own wire already takes on Metal2, its pin layer
(``ANTENNAMAXAREACAR``, 3.2 to 82.4 of the 200), and OpenROAD's antenna
checker reads the pin's gate area but not that ratio, so on the kit's LEF it
judges a net into an SRAM by the block's wire alone.

The flow therefore reads run-time copies of the SRAM LEFs, written by
``flow/sram_views.py`` into the build folder, in which each input's gate
area A becomes A (200 - C) / 200, with C the pin's own ratio. A wire that
the checker passes on such a pin then passes with the macro's wire added,
with other gates on the net too. Every antenna check and repair of the flow
and sign-off's antenna check of the final database read these gate areas;
nothing else in the views differs from the kit's.

Ahead of global routing, every SRAM input and every gate input that an SRAM
output drives gets an ``sg13g2_antennanp`` diode beside it. After global
routing the repair adds diodes and jumpers to nets over the limit, and
after each detailed route of the ECO and the last fix up to three rounds
put diodes on nets over the limit and route again. The repair's ratio
margin of 10% scales only the cut layers' partial ratios, since the kit's
metal rules are cumulative, so a metal net just under 200 to OpenROAD's
checker stays as it is, though it can read over 200 on the GDS, whose vias
and wire ends add metal (run R30, release 1.5's layout: 199.95 to the
checker, 200.9 on the GDS). The check on the GDS is what holds the result;
release 1.6's highest ratio is 199.76 there (198.79 to the checker), on
R33's layout. That check, ``make antenna-gds``, runs the kit's antenna
deck with one change: a layer's metal counts towards a gate unless a diode
or driver is joined to it by that layer and those below, where the kit's
deck lets a diffusion anywhere on the net relax the rule. It reads the SRAMs' drawn metal and gates, takes
about ten minutes with four cores (run R33), and runs within
``make signoff``.

Timing closure
==============

Every stage times the block at the slow corner (1.08 V, 125 C, maximum RC)
and the fast corner (1.32 V, -40 C, minimum RC) with the kit's own Liberty,
revision 0.1.4 of the standard cells with the kit's SRAM views. The routed
block is timed on its extraction with the kit's pattern rules, with 20 ohm
per Via1 to Via4 cut and the capacitance scaled by 1.12 at slow and 0.88 at
fast. Sign-off extracts the same database with the same rules, cut
resistances and factors, and reads the same Liberty, which its
configuration names for each corner and each SRAM.

The routed ECO times ``func`` twice, then ``capture`` and ``shift`` for
hold. In each ``func`` session it first delays the clock leaves whose
registers arrive more than 0.50 ns before the latest register, where those
registers keep their setup, and trims the test inputs of the clock
multiplexers on the extraction, so that the routed skew of ``clk`` stays
under the project's limit of 0.55 ns in every mode. It then repairs setup to
a margin of 0.15 ns and hold to 0.05 ns. The new nets of a repair carry no
extraction until they are routed, and their estimate was 0.11 ns
optimistic, so the weak buffers and inverters on the paths still under the
margin are given drive 4, which keeps every net and its extraction. The
margin covers the 0.055 ns that rerouting the changed cells' nets cost. The flow's
final report and sign-off are compared on the same Liberty and parasitics,
where they must agree within 5 ps.

Margins of release 1.4
----------------------

Release 1.2's closure used up the margins of the clock tree and of hold,
and release 1.4 lays the block out anew with the targets in the next
table. Setup and hold are goals of the sign-off configuration, and skew
and insertion are measured by the clock-tree check.

=====================================  =============  ==================
Figure                                 Release 1.3    Target
                                       (run R20)
=====================================  =============  ==================
``clk`` register skew, slow, each      0.600 ns       at most 0.55 ns
mode
Hold, fast, each mode                  +0.007 ns      at least +0.020 ns
                                       (capture)
Setup, each mode and corner            +0.040 ns      at least +0.040 ns
                                       (func, slow)
``clk`` register mean (insertion),     4.030 ns       at most 4.03 ns
slow
=====================================  =============  ==================

Each figure was traced to its cause on run R20's extraction
(``scripts/clock_arrivals.tcl`` writes every register's arrival, leaf,
gate, depth and place):

- The ten latest registers, from 4.27 to 4.45 ns against a mean of 4.03
  ns, hang on one clone of the impulse detector's unit gate. Its 21
  registers spread over 646 um, so its leaves reached them through wire
  repair buffers. Clusters of cloned gates wider than twice the clock wire
  limit are now halved (see Clock gating and power). Run R22 cut the two
  receive-buffer read gates (48 registers each) the same way, and their
  147 registers were then the latest, 0.15 ns after the rest, so gates
  that stay whole are no longer cut by width.
- The earliest registers (3.85 ns) sit on one leaf of an equalizer clone
  whose registers had too little setup slack for the ECO to delay them. The
  ECO delays early leaves against the latest register, so a lower latest
  register also leaves fewer of them to delay.
- The transform engine's groups (band B1) read 0.24 ns later on the
  extraction than in the tree stage's report on placement estimates, and
  0.15 ns later than the other bands compared with global route, because
  the B1 feed crosses the middle macro row. The balance of the tree stage
  is made on global-route parasitics and keeps this offset; the ECO's leaf
  delays absorb what remains.
- The worst capture and shift hold endpoints at fast (+0.007 and +0.017
  ns) had been repaired to the 0.03 ns margin on global-route parasitics,
  which read them 0.023 and 0.014 ns better than the extraction. The ECO's
  hold margin is now 0.05 ns.
- Setup had the ECO's margin of 0.1 ns, which left +0.040 ns in R20 and
  +0.030 ns in R22, where rerouting the repaired nets cost 0.071 ns on a
  multiplier path whose drive-1 XOR cells drive long wires. With a margin
  of 0.15 ns, R23 ended at -0.021 ns on the same endpoint, behind drive-1
  fanout buffers of 0.15 to 0.18 pF that the ECO's estimate had passed.
  The last-fix stage gives weak buffers and inverters on paths under
  0.15 ns drive 4 on the extraction. R24 read one path an endpoint: it
  mended the butterfly path into ``u_multiplier2.u_real.partial[16]`` and
  left the twiddle path into the same register at +0.024 ns, through an
  ``xnor2_1`` and an ``xor2_1`` on 62 and 64 fF (0.69 and 1.04 ns) and a
  register 300 um from its cone. The stage now reads up to ten paths an
  endpoint, gives two-input gates with an output slew over 0.5 ns drive 2,
  and puts a drive-4 buffer at the output of each such XOR or XNOR, which
  the approved list has at drive 1 only. On R24's ECO database that took
  setup at slow in ``func`` to +0.196 ns (trial F1).
- The clock-tree check failed R22 to R25 on a feed of the receive-buffer
  port's unit gate (887 um). Wire repair after legalization put its buffer
  beside ``u_rx_buffer1`` on the far loads' side, which was the macro's
  west end, 870 um from the driver. A split point that falls in a halo now
  moves to the nearest point outside every halo.
- Hold repair can stop with endpoints under its margin (RSZ-0064). R23's
  capture session left ``u_ahb_slave.held_wdata`` at -0.010 ns after the
  ``hwdata`` ports, and every ECO session now puts a weak buffer in front
  of each endpoint left under the margin (R24).

Any target that three well-founded attempts miss is listed as open with
its best figure and its cause. The setup goal was listed so after R22 to
R24 and met with the last fix of F1. The release run R27 meets every
target: setup +0.156 ns, hold +0.037 ns at fast, ``clk`` skew 0.322 ns and
mean 3.873 ns at slow.

Scan
====

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_2`` or
``sg13g2_sdfrbp_2``) on one of eight chains balanced within one flip-flop and
ordered by placement. No lock-up latch is approved, so the few shift paths
between the three clock trees are held by buffers. No chain ends on a
synchronizer's first stage.

Spare cells
===========

The block carries spare cells, so that a change after masks can be made in
the metal layers alone. They are grouped in clusters, each of which holds
one set of the kinds in the next table. The kinds are those that a fix of
this block's control logic would need, all from the approved list.

========  ====================  =====  ======================================
Kind      Cell                  Count  Use
========  ====================  =====  ======================================
flop      ``sg13g2_sdfrbpq_2``  1      a register, the design's scan flop
                                       with reset
inv       ``sg13g2_inv_1``      2      inversion, polarity fixes
nand2     ``sg13g2_nand2_1``    2      two-input logic
nor2      ``sg13g2_nor2_1``     2      two-input logic
nand2b    ``sg13g2_nand2b_1``   1      with a nor2, an OR-AND invert
aoi21     ``sg13g2_a21oi_2``    1      AND-OR invert
xor2      ``sg13g2_xor2_1``     1      compare, parity
xnor2     ``sg13g2_xnor2_1``    1      compare, parity
mux2      ``sg13g2_mux2_2``     1      select, hold a register's value
buf       ``sg13g2_buf_2``      1      drive, delay
tiehi     ``sg13g2_tiehi``      1      a constant 1
tielo     ``sg13g2_tielo``      1      a constant 0
========  ====================  =====  ======================================

The approved list has no OR-AND invert (``o21ai``), so a nor2 feeding the
inverted input of the nand2b stands in for one. Drive-1 cells are used where
the approved list has them, since a spare drives a local net. The mux2 and
the AND-OR invert are approved at drive 2 only.

Number and placement
--------------------

The clusters lie on a grid of 9 columns by 5 rows over the core, 217 um by
255 um apart, 45 clusters in all. A grid point over a macro or within 25
um of one moves to the nearest free point. Every unit with at least 50
registers must hold a grid point 20 um inside the box of its registers,
or it gets a cluster of its own at their median. On the final layout of
the new base (R23) each such unit holds whole clusters: the AHB slave 1,
the register file 2, the equalizer 13, the transform engine 15, the
impulse detector 16, the receive-buffer port 6 and the sample input 4. No
register lies further than half a pitch in each direction from a grid
point away from the core's edges, 236 um in Manhattan distance on a free
grid. The grid starts 15 um inside the core, so a register in a free
corner of the core could lie 266 um from its nearest point, and the middle
grid row falls on the middle macro row, whose nine points move up to 153 um
to the band edges beside it. The limit is therefore not a property of the
grid but a budget for the fix's wire: 250 um of Metal3 (about 0.39 kohm and
46 fF) is a load that a drive-2 spare drives with a transition of 0.16 ns
at slow, inside the block's slew limits, and the wire's own delay is under
0.01 ns. The check measures it on the final layout, where the
farthest register is 242 um from the nearest spare flop (R23).

A cluster holds 15 spares and four tie cells, 230 um2, so the 45 clusters
take 10,369 um2: 1.65% of the 628,378 um2 of standard cells at placement,
1.49% of the 694,556 um2 of the final layout (R23), and 0.4% of the core.
About one cluster per 14,000 um2 of logic is enough for a change of a few
gates and a register near any register, and twice as many would take 3.3%
of the area to shorten the reach from about 240 to 170 um. Areas are the
cells' LEF outlines (the Liberty gives 237.7 um2 a cluster). The placed
utilization rises from 54.7% to 55.1% of the core. The spares' inputs are
constant, so they add leakage alone: 0.13 uW at the typical corner from
the Liberty. Sign-off measured 32.02 mW of sustained power on R23, within
the 33.0 mW goal, with no dynamic power in the spares.

Ties and names
--------------

Every input of a spare, the flop's clock, reset, scan enable and scan
input included, is tied low through ``sg13g2_tielo`` cells of its own
cluster, at most eight inputs to each, and every output is left open. The
flop is therefore held in reset with its output at 0, belongs to no clock
tree and to no scan chain, and draws no dynamic power. A spare is named
``spare_cNN_KIND_I`` (cluster, kind, index) and a tie cell of a cluster
``spare_cNN_tie_I``, driving the net ``spare_cNN_low_I``, so a later change finds
them by the prefix ``spare_``.

Flow
----

The spares are created after global placement and scan stitching, so no
chain reaches them, and before the first repair, so they are legalized with
the other cells. They are then fixed in place (FIRM) and every spare and tie
cell other than the flop is marked ``dont_touch``, so no repair, clock tree
or ECO step moves, resizes or removes them. The flop is left without
``dont_touch``, because the clock-tree builder stops on a ``dont_touch``
register, but it is fixed, and its clock pin is on a tie net, not on a
clock. The placement stage writes a record of every spare's cell, place
and orientation. ``make check-spares`` holds the final database to that
record and checks kinds, ties, open outputs, clock nets, chains, distance
and unit coverage. The hand-off views carry the list of spares.

A metal-only change would re-wire the inputs and output of a spare on
Metal1 to Metal5 and TopMetal1, the signal layers, and leave the base
layers, the placement and the pins as they are. A spare's input is freed
by cutting it from its tie net. A spare flop that joins a group of
registers takes their clock and reset: its clock from a leaf net below the
same clock gate (or gate clone) and clock domain as the registers it joins,
never the nearest leaf of another gate, and its reset from the same reset
net as those registers, on a net that has fewer than eight loads. Its scan
input and enable join the shortest chain, so that the chains stay within
one flip-flop of each other. A register in the ``hclk`` or ``fe_clk``
domain is fixed with a spare in that domain's own region (the AHB slave's
and the sample input's clusters).

Approved cells
==============

A project script derives the approved list from the installed Liberty at build
time, and synthesis, resizing, clock-tree synthesis and hold repair use only
that list. It removes the delay cells, every drive-1 flip-flop, every drive-1
combinational cell with three or more inputs (``mux2_1`` included), every cell
with four or more inputs, and the stand-alone latches. The scan clock gate
``sg13g2_slgcp_1`` has three inputs at drive 1 and is removed too, so the
design uses ``sg13g2_lgcp_1``.

Revision 2
==========

Revision 2 adds the ABANDON interrupt (IRQ_STATUS and IRQ_ENABLE bit 2)
and reads revision 2 in ID. Release 1.3 made it as an ECO on the routed
database of release 1.2: eleven cells patched into the netlist, placed in
free sites, routed incrementally and signed off against the synthesized
revision-2 RTL, with no cell of the base moved. Its patches and scripts
stay buildable at release 1.3's commit, and the release records give its
figures. Release 1.4 builds revision 2 from its RTL, which is now in
``rtl/``, as the new base. Six registers change their next-state function,
as the next table lists.

=============================  ==========================================
Register                       Change
=============================  ==========================================
IRQ_STATUS[2] (new)            set by ``abandon``, cleared by a write of 1
                               to bit 2 of IRQ_STATUS, the event winning
IRQ_ENABLE[2] (new)            loaded from write data bit 2 by a write to
                               IRQ_ENABLE
``irq_level``                  also 1 when both new bits' next values are 1
``response_data[2]``           register read data bit 2 of offsets 0x024
                               and 0x028
``hrdata[8]``, ``hrdata[9]``   ID bits 15:8 from 1 to 2
=============================  ==========================================

Verification
============

The bit-exact reference model (model/) implements the algorithm of this
document. The self-checking testbench uses it to predict every soft word,
every decision byte and the status registers. Its runs are listed in the
interface specification's verification section.
