.. ============================================================================
.. interface.rst  Ports, registers and behaviour at the boundary
.. ============================================================================

==================================================
Impulse-noise canceller: interface specification
==================================================

.. sectnum::

This document specifies what is seen at the ports and registers of
``impulse_canceller``, fully enough to verify the block from it. The
algorithm that produces the soft values is in *Impulse-noise canceller: block
specification*.

Ports
=====

The ports are listed in the next table. Every output is driven from a
register, and no input reaches an output through logic alone.

================  ===  ====  ========  ==========================================
Port              Dir  Bits  Clock     Function
================  ===  ====  ========  ==========================================
clk               in   1               core clock, 115 MHz
rst_n             in   1               core reset, active low, asynchronous
fe_clk            in   1               sample clock, 25 MHz
fe_rst_n          in   1               sample-clock reset, active low
fe_valid          in   1     fe_clk    sample valid
fe_ready          out  1     fe_clk    sample ready
fe_first          in   1     fe_clk    sample is sample 0 of a symbol
fe_data_i         in   12    fe_clk    in-phase sample
fe_data_q         in   12    fe_clk    quadrature sample
soft_valid        out  1     clk       soft word valid
soft_ready        in   1     clk       soft word ready
soft_data         out  32    clk       soft word
hclk              in   1               AHB-Lite clock, 50 MHz
hresetn           in   1     hclk      AHB-Lite reset, active low
hsel              in   1     hclk      slave select
haddr             in   13    hclk      byte address
htrans            in   2     hclk      transfer type
hwrite            in   1     hclk      write
hsize             in   3     hclk      transfer size
hwdata            in   32    hclk      write data
hready            in   1     hclk      previous transfer done
hreadyout         out  1     hclk      transfer done
hresp             out  1     hclk      1 for ERROR
hrdata            out  32    hclk      read data
irq               out  1     hclk      interrupt, active high, level
test_mode         in   1               1 in test mode
scan_en           in   1               scan shift enable
scan_in           in   8     clk       scan chain inputs (shift mode)
scan_out          out  8     clk       scan chain outputs (shift mode)
================  ===  ====  ========  ==========================================

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Sample input
============

A sample is taken on a rising edge of ``fe_clk`` when ``fe_valid`` and
``fe_ready`` are both 1. ``fe_first`` marks sample 0 of a symbol. The 512
samples from ``fe_first`` on form the symbol, and the samples after them are
the guard, which is dropped. The front end delivers one sample every two
``fe_clk`` cycles (12.5 MS/s). ``fe_ready`` is 0 while the FIFO is full and
while either side of the FIFO is in reset. In normal operation the FIFO never
fills, because the core drains it at the core clock.

A symbol starts only when ``CTRL.RUN`` is 1 at its first sample. An
``fe_first`` while ``CTRL.RUN`` is 0 starts no symbol and is never an overrun.
Samples that belong to no started symbol are taken and dropped.

Symbols alternate between the two receive buffers. The cases in which
samples meet a buffer that is busy, or a symbol that is cut short, are given
in the following table.

====================================  ============================================
Case                                  Outcome
====================================  ============================================
``fe_first`` while the target buffer  The whole symbol is dropped until the next
still holds an unprocessed or         ``fe_first``. OVERRUN_COUNT counts it and
unfinished symbol                     IRQ_STATUS.OVERRUN is set. No data in use
                                      is written over.
``fe_first`` before the 512th sample  The incomplete symbol is abandoned, its
of the symbol being assembled         buffer is freed, and the new symbol starts
                                      in the same buffer. ABANDON_COUNT counts it.
``fe_rst_n`` or ``rst_n`` during      The incomplete symbol is abandoned and its
assembly                              buffer is freed. Assembly resumes at the
                                      next ``fe_first`` in the same buffer.
FIFO full                             ``fe_ready`` is 0 and the sample waits.
====================================  ============================================

Soft output
===========

A soft word is transferred on a rising edge of ``clk`` when ``soft_valid`` and
``soft_ready`` are both 1. ``soft_data`` holds still, and ``soft_valid`` stays
1, until the word is taken, except under ``rst_n``. The last decision pass of
each symbol sends one word for every carrier whose tone map is 1 or 2, in
carrier order, as ``{s3, s2, s1, s0}`` of the block specification.
Back-pressure stalls the decision pass and with it the symbol, and a long
stall leads to overruns (see Sample input).

AHB-Lite slave
==============

Transfers
---------

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are all 1.
Only 32-bit transfers to word-aligned addresses are served. The response to
each kind of transfer is given below.

====================================  ============================================
Transfer                              Response
====================================  ============================================
``hsize`` other than 2, or            ERROR
``haddr[1:0]`` other than 0
``haddr[12:11]`` = 3 (reserved)       ERROR
ID or BUS_STATUS                      OKAY with no wait state
any other register or window          OKAY after wait states
address, core ready (out of reset)
any other register or window          ERROR
address, core not ready (in reset)
====================================  ============================================

Accesses other than ID and BUS_STATUS cross to the core clock through a
four-phase handshake. The data phase of such a transfer lasts at most 12
``hclk`` cycles, or 16 when it follows another core transfer at once.

An ERROR response takes two cycles, with ``hreadyout`` 0 and then 1, and
``hresp`` 1 in both. For a non-word size, an unaligned address or the reserved
region these are the only cycles of the data phase. A refused core transfer
may see wait states first.

Address map
-----------

The 8 KiB space is divided as in the next table.

=================  ===============  ==========================================
Range              Region           Contents
=================  ===============  ==========================================
0x0000 to 0x07FF   registers        see Registers
0x0800 to 0x0FFF   channel window   word k (0..511) at 0x0800 + 4k
0x1000 to 0x17FF   tone window      word j (0..511) at 0x1000 + 4j
0x1800 to 0x1FFF   reserved         ERROR
=================  ===============  ==========================================

A channel word holds ``H_re`` in bits 11:0, ``H_im`` in bits 23:12 and the
energy ``E`` in bits 31:24. A tone word is 16 bits wide. It reads as bits 15:0
with bits 31:16 at 0, and a write takes bits 15:0. Tone words 0 to 63 hold the
tone map, with carrier ``8j + i`` in bits ``2i+1:2i`` of word ``j``. Tone
words 64 to 255 have no function and read back what was last written. Tone
word ``256 + m`` holds the decision byte of carrier ``2m`` in bits 7:0 and of
carrier ``2m + 1`` in bits 15:8.

Registers
---------

The registers are listed in the next table. Offsets in the register region
that are not listed read as 0 and ignore writes. Bits outside the listed
fields read 0 and ignore writes.

======  ================  ======  ===========  ===================================
Offset  Name              Access  Reset        Fields
======  ================  ======  ===========  ===================================
0x000   ID                RO      0x4943_02WW  [7:0] TRANSFORM_WIDTH, [15:8]
                                               revision 2, [31:16] 0x4943
0x004   BUS_STATUS        RO      0            [0] CORE_READY
0x010   CTRL              RW      0            [0] RUN
0x014   ALPHA             RW      0x40         [7:0] threshold scale, unsigned
                                               with four fraction bits
0x018   SHIFTS            RW      0            [4:0] ENERGY_SHIFT (unsigned),
                                               [12:8] SOFT_SHIFT (unsigned),
                                               [21:16] RESIDUAL_SHIFT (signed)
0x020   STATUS            RO      0            [0] BUSY, a symbol is being
                                               processed, from its first pass
                                               to its completion; [2:1]
                                               BUFFER_FULL, bit 1 for buffer 0
                                               and bit 2 for buffer 1, set one
                                               cycle after the write request
                                               of a symbol's last sample and
                                               cleared when the buffer is
                                               released after step 25; [3]
                                               FILLING, a symbol is being
                                               assembled; [4] TARGET, the
                                               buffer of the symbol being
                                               assembled, or else of the next
                                               one
0x024   IRQ_STATUS        RW1C    0            [0] SYMBOL_DONE, [1] OVERRUN,
                                               [2] ABANDON
0x028   IRQ_ENABLE        RW      0            [2:0] as IRQ_STATUS
0x030   SYMBOL_COUNT      RO      0            [15:0] symbols completed
0x034   OVERRUN_COUNT     RO      0            [15:0] symbols dropped
0x038   IMPULSE_COUNT     RO      0            [9:0] iteration 1, [25:16]
                                               iteration 2, each updated at the
                                               end of its cancel pass
0x03C   EXPONENTS         RO      0            [4:0] eF of the last decision
                                               pass, [12:8] eX of the last
                                               residual pass, both updated
                                               when a symbol completes
0x044   ABANDON_COUNT     RO      0            [15:0] symbols abandoned
======  ================  ======  ===========  ===================================

ID and BUS_STATUS belong to the bus interface and are reset by ``hresetn``.
Every other register belongs to the core and is reset by ``rst_n``. Counters
wrap. ``irq`` is 1 while any bit of IRQ_STATUS that IRQ_ENABLE allows is 1. It
follows the register within 4 ``hclk`` cycles.

IRQ_STATUS.SYMBOL_DONE is set in the core cycle in which SYMBOL_COUNT counts,
OVERRUN in the cycle in which OVERRUN_COUNT counts and ABANDON in the cycle in
which ABANDON_COUNT counts, that is, when ``fe_first`` arrives before the
512th sample of the symbol being assembled. A symbol abandoned by a reset is
not counted and sets no bit.

Revision 1 (release 1.2) has no ABANDON bit: its IRQ_STATUS and IRQ_ENABLE
bit 2 read 0. Software tells the two apart by ID bits 15:8.

CTRL.RUN means that software has loaded the channel and tone memories. It
must be set after every ``rst_n``, since the memories' contents are undefined
after a core reset (see Resets).

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is given in
the next table.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
Window write to channel word k while a      The pass uses either the old or the
decision pass reads carrier k               new word, never a mix. The order is
                                            free.
Window access to the channel memory in      The window access goes first, and the
the same cycle as the equalizer             equalizer stalls for one cycle.
Window access to the tone memory while the  The equalizer goes first, and the
equalizer uses it                           window access takes the next free
                                            cycle (at most 3 ``clk`` cycles
                                            later).
Window write to a tone-map word while a     The pass uses either the old or the
decision pass reads it                      new word. The order is free.
Window read of a decision word while a      The read returns the byte of either
decision pass writes it                     the previous or the current pass.
Window write to a decision word             Allowed. The next decision pass
                                            writes over it.
Register write while a symbol is being      ALPHA and SHIFTS take effect at the
processed                                   next pass that reads them. CTRL.RUN
                                            acts at the next ``fe_first``.
IRQ_STATUS write of 1 in the cycle that     The event wins, and the bit stays 1.
the same event sets it                      This holds for each of the three
                                            bits.
==========================================  =====================================

Resets
======

Each reset may be asserted alone or together with the others, at any time.
Its minimum length and its effect are given in the next table. The clocks must
run during a reset. Outside its reset, ``fe_clk`` may stop between symbols and
``hclk`` between transfers.

=========  ====================  ================================================
Reset      Minimum length        Effect
=========  ====================  ================================================
rst_n      32 clk cycles         Every core register, flag, counter and pass is
                                 reset, and ``soft_valid`` is 0. Both sides of
                                 the FIFO are cleared, ``fe_ready`` is 0 until
                                 both sides are out of reset and 1 within 6
                                 ``fe_clk`` cycles after the later release, and
                                 samples are dropped until the next
                                 ``fe_first``. Window accesses that are pending
                                 or that start while the core is not ready end
                                 with ERROR. An access that the core has
                                 finished before ``rst_n`` falls may still end
                                 with OKAY. The contents of the channel and
                                 tone memories are undefined afterwards, and
                                 CTRL.RUN is 0.
fe_rst_n   8 fe_clk cycles       Both sides of the FIFO are cleared, an
                                 incomplete symbol is abandoned, ``fe_ready``
                                 is 0 until both sides are out of reset and 1
                                 within 6 ``fe_clk`` cycles after the later
                                 release, and samples are dropped until the
                                 next ``fe_first``. A complete symbol is
                                 processed as usual. A symbol is complete
                                 when its 512th sample was taken at least 5
                                 ``clk`` cycles before ``fe_rst_n`` fell. One
                                 whose 512th sample was taken later is either
                                 processed as usual or abandoned without a
                                 count.
hresetn    8 hclk cycles         The bus interface is reset: ``hreadyout`` is
                                 1, ``hresp`` is OKAY and ``irq`` is 0. A window
                                 or register access that was in progress is
                                 either done completely, at its own address with
                                 its own data, or not at all, and no other word
                                 changes. The core goes on processing.
=========  ====================  ================================================

The core is ready (BUS_STATUS.CORE_READY) within 8 ``hclk`` cycles after
``rst_n`` is released. BUS_STATUS.CORE_READY reads 0 in the first two ``hclk``
cycles after ``hresetn`` rises, and a core transfer there waits and is served
unless ``rst_n`` is asserted.

Test mode and scan
==================

The modes set by ``test_mode`` and ``scan_en`` are given in the next table.

==========  =========  =======  ==================================================
Mode        test_mode  scan_en  Behaviour
==========  =========  =======  ==================================================
functional  0          0        as specified in the sections above
capture     1          0        the ``hclk`` and ``fe_clk`` domains are clocked
                                from ``clk``, every flip-flop takes its functional
                                input, and the reset synchronizers are bypassed
shift       1          1        the eight scan chains shift on ``clk``, each from
                                ``scan_in[i]`` to ``scan_out[i]``
==========  =========  =======  ==================================================

Every flip-flop of the function lies on one of the chains, and the chain
lengths differ by at most one. The spare flip-flops for metal-only changes
(45, named ``spare_*``) are held in reset, with every input tied low, and lie
on no chain. The test clock runs at up to 20 MHz (50 ns period). ``scan_in`` is
sampled and ``scan_out`` changes at the rising edge of ``clk``.

During a scan test the tester must hold ``rst_n``, ``hresetn`` and
``fe_rst_n`` inactive (high) throughout shift and capture, from before the
first shift edge of a pattern to after its last. The timing of both test
modes relies on this and treats the resets as constant.

The functional outputs (``fe_ready``, ``soft_valid``, ``soft_data``,
``hreadyout``, ``hresp``, ``hrdata`` and ``irq``) are undefined in shift mode,
because the flip-flops that drive them are shifting. Only ``scan_out`` may be
compared there.

Verification
============

The self-checking testbench drives the ports alone, predicts every soft word,
decision byte and status register with the reference model, and fails on any
difference. Its runs are listed below.

==============  ==============================================================
Run             Content
==============  ==============================================================
workload        Back-to-back symbols at the real sample rate with impulses, a
                mixed tone map and back-to-back window accesses. Prints
                ``FIGURE latency_cycles N``, the worst symbol's cycles from its
                last data sample taken to its last soft word taken.
idle            Enabled, no symbols, for the idle power figure.
registers       Registers and windows, access errors, collisions with the
                decision pass, a write in the first cycle after ``hresetn``,
                then pipelined window and register transfers mixed with a
                second slave's wait states and IDLE cycles.
backpressure    ``soft_ready`` toggling, then held low long enough to force an
                overrun. Every symbol that is output is correct.
reset_core      ``rst_n`` alone mid-symbol, with a window access pending and
                one issued during the reset, and an access in the first cycle
                after it; ``rst_n`` while a soft word waits, then a register
                read.
reset_front     ``fe_rst_n`` alone mid-symbol in each buffer in turn, then the
                next whole symbols, and a sample in the first cycle after it.
reset_bus       ``hresetn`` alone during a window write, and a check of every
                channel word afterwards.
reset_all       All resets together at their minimum length from a random
                state, repeated at each cycle of a window handshake.
resync          Misplaced ``fe_first`` in both buffers, overrun and
                resynchronization.
wake            A single symbol and a window read, each from idle with the root
                gate closed.
detector        Residuals at the impulse threshold with each sign pair, a zero
                residual with ALPHA 0, and the estimate scaled to the sat16
                limit.
test_mode       ``test_mode`` at 1 with ``hclk`` and ``fe_clk`` held low: bus
                transfers and samples on ``clk``, and each reset alone.
==============  ==============================================================

RTL assertions check that the root gate never closes while a stage behind it
holds valid data, and that every butterfly writes at most 12 cycles after its
read address, the cancel stream included.
