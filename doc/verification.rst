.. ============================================================================
.. verification.rst  Testbench runs and mutant survivors
.. ============================================================================

==================================================
Impulse-noise canceller: verification
==================================================

.. sectnum::

The testbench ``impulse_canceller_tb`` drives the ports of
``impulse_canceller`` alone and does not look inside it. The reference model
(``canceller_model_pkg``) predicts every soft word, decision byte, counter and
status field, and the first difference ends the run with ``BENCH FAIL``. A
run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` when every
check has held.

Testbench
=========

The three clocks start at different phases and are asynchronous to each
other. The front-end driver offers one sample every two ``fe_clk`` cycles.
The soft output is taken with ``soft_ready`` held high, toggling at random or
held low, and ``soft_data`` must hold still while a word waits. Every output
must change only at a rising edge of its own clock. A watchdog ends a run
that exceeds its time limit.

The AHB-Lite master is pipelined. The address phase of the next transfer is
presented while the previous one is in its data phase and is held through
that phase's wait states. The bench also models a second slave on the same
bus. The master addresses it with ``hsel`` at 0, and it holds ``hready`` low
for up to 6 cycles of its data phase. Ahead of an address phase the master
can present IDLE cycles with a random address, ``hsel`` and control, which
AHB-Lite allows during wait states and between transfers. The master checks
the following in each ``hclk`` cycle:

* An ERROR response takes two cycles.
* ID and BUS_STATUS are served without wait states.
* ``hreadyout`` is 1 and ``hresp`` is 0 whenever the block has no transfer in
  its data phase, including the data phase of the second slave.
* ``hreadyout``, ``hresp`` and ``irq`` are 1, 0 and 0 during ``hresetn``.

Runs
====

The runs are listed in the next table.

==============  ==============================================================
Run             Content and checks
==============  ==============================================================
workload        Five symbols back to back at the real sample rate with window
                and register traffic. Checks every soft word, decision reads
                during the passes, IMPULSE_COUNT against the pass timeline and
                the latency figure.
idle            RUN at 1 with no symbols, for the idle power window. Checks
                that no symbol, interrupt or status change appears.
registers       Register fields, reset values and access errors, every channel
                and tone word, window writes during a decision pass, writes in
                the first cycle after ``hresetn`` and register extremes. The
                pipelined traffic with the second slave comes last.
backpressure    ``soft_ready`` toggling, then held low until symbols overrun.
                Checks each symbol that is output and the overrun count.
reset_core      ``rst_n`` alone mid-symbol with a window access pending and
                one issued during the reset. Both end with ERROR.
reset_front     ``fe_rst_n`` alone at several points of a symbol in each
                buffer. Checks the next whole symbols.
reset_bus       ``hresetn`` alone at each of 8 cycles of a window write.
                Checks that the write is done completely or not at all.
reset_all       All resets together at each cycle of a window handshake.
                Checks reset values and two whole symbols afterwards.
resync          Misplaced ``fe_first`` in both buffers and symbols without a
                guard. Checks abandon and overrun counts and resynchronization.
wake            A symbol and a window read, each from idle with the root gate
                closed.
detector        A faint symbol whose 16-QAM threshold is E shifted right by
                eF, then residuals at the impulse threshold, ALPHA 0 and the
                estimate at the sat16 limit.
test_mode       ``test_mode`` at 1 with ``hclk`` and ``fe_clk`` held low. Bus
                transfers and samples run on ``clk``, and each reset is
                applied alone.
==============  ==============================================================

Pipelined traffic
-----------------

The pipelined traffic posts 160 transfers to the block at once, so that each
address phase meets the data phase of the transfer before it. Each one is a
window write to a channel word of a carrier that is off or to a spare tone
word, an ALPHA write, or a read of a word, ALPHA, ID or BUS_STATUS whose value
is known. About half of them follow a transfer to the second slave, and about
a third follow 1 to 4 IDLE cycles. Each read must return the value of the last
write before it. Afterwards all 512 channel words and the tone words written
are read back, which finds a write that went to a wrong address or took the
wrong data.

The run fails unless each of the bus situations in the next table occurred in
at least one cycle.

==========================================  ===================================
Situation                                   Bus in that cycle
==========================================  ===================================
window after window in wait states          window access in data phase with
                                            ``hreadyout`` 0, next window
                                            address phase on the bus
register after window in wait states        as above, with a register address
                                            phase on the bus
window held while another slave waits       second slave's data phase with
                                            ``hready`` 0, NONSEQ to a window
                                            address held on the bus
register held while another slave waits     as above, with a register address
IDLE selected while another slave waits     ``hready`` 0, IDLE with ``hsel`` 1
                                            and a random address
IDLE unselected while another slave waits   ``hready`` 0, IDLE with ``hsel`` 0
                                            and a random address
IDLE transfer to the block                  ``hready`` 1, IDLE with ``hsel`` 1
==========================================  ===================================

Mutant survivors
================

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. Its results are given in the next table. Run R6
and a later run of the check on the frozen RTL with the pipelined traffic gave
the same figures.

=============  =========  ========
Draw           Bar        Caught
=============  =========  ========
all modules    26 of 30   30 of 30
control logic  14 of 20   18 of 20
=============  =========  ========

The two survivors of the control draw are listed in the next table.

======  ==============================  =========================================
Number  Place                           Change
======  ==============================  =========================================
93      ``rtl/ahb_slave.sv`` line 118   ``~request`` stuck at 1 in
                                        ``handshake_start``
109     ``rtl/impulse_detector.sv``     ``output_index`` is never reset
        line 396
======  ==============================  =========================================

Survivor 93
-----------

``handshake_start`` opens the clock gate of the held address, direction and
write data. Without ``~request`` the gate also opens on the two or three
``hclk`` edges after ``request`` rises, until the core state reaches the bus
side as Access. The held fields then load ``phase_addr``, ``phase_write`` and
``hwdata`` again. ``phase_addr`` and ``phase_write`` change only on a transfer,
which needs ``hready`` at 1, and the block holds ``hreadyout`` at 0 for the
whole handshake. On an AHB-Lite bus ``hready`` is the ``hreadyout`` of the
slave whose transfer is in its data phase, which is this block. The master
must hold ``hwdata`` through the wait states of a write. A read does load new
``hwdata``, but the core uses ``held_wdata`` only for writes. The extra loads
therefore take the values that are already held.

A test that kills the mutant needs one of two bus sequences:

* ``hready`` at 1 with a new address phase on the bus while the block drives
  ``hreadyout`` at 0, which no AHB-Lite interconnect produces.
* ``hwdata`` changed during the wait states of a write after the handshake has
  started, which the AHB-Lite master must not do.

A copy of the testbench that inverts ``hwdata`` of a write once the
handshake has started fails the registers run on the mutant and passes on the
RTL. The sign-off proof treats all inputs as free, so it cannot use these
rules and leaves the mutant undecided. The term stays in the RTL because it keeps the held fields
stable while the core reads them, whatever the master does.

Survivor 109
------------

``output_index`` numbers the words of the cancel stream. ``start_cancel``
clears it on the same edge that sets ``cancel_pass``, and it is read only
while ``cancel_pass`` is 1. ``rst_n`` clears ``cancel_pass``, so a pass that a
reset cuts short does not resume with the old index. The reset value of
``output_index`` is therefore never read and reaches no output, and no test
at the ports can catch the mutant. The sign-off proof did not decide it within
its time limit.

Mutant 103
----------

Mutant 103 (``rtl/equalizer.sv`` line 132, ``start`` stuck at 0 in the load
of ``energy_right_amount``) keeps the right-shift amount of the 16-QAM
threshold at 0. Whenever ENERGY_SHIFT is below eF, the threshold becomes
``rsh(E, 1)`` instead of ``rsh(E, eF - ENERGY_SHIFT)``, which differs once
the difference is 2 or more. A realistic channel sets ENERGY_SHIFT well above
eF, so only the register extremes of the registers run (ENERGY_SHIFT 0 with
SOFT_SHIFT 31) reached the case, and they caught the mutant by one decision
byte at 794 us.

The detector run therefore begins with a faint symbol. Its channel words are
1, j, -1 or -j with E at 255, its gain is 2^7, ENERGY_SHIFT is 0 and
SOFT_SHIFT is 2. At eF = 2 the threshold of 64 lies midway between the inner
(32) and outer (96) points, and every 16-QAM soft word depends on it. Before
the symbol is sent, the bench requires that eF exceeds ENERGY_SHIFT by at
least 2, that no sample is an impulse and that 98% of the model's decisions
are right. On a copy of the RTL with the mutant built in, the detector run
fails within the first eight soft words of the faint symbol, 128 us into the
run, for seeds 1 to 4. It passes on the RTL, and the whole bench passes. The
mutants check has not been run again with this test.
