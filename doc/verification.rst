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
must change only at a rising edge of its own clock, and the soft output of a
symbol taken with ``soft_ready`` high must keep the pace of the decision pass
(see Pace of the soft output). A watchdog ends a run that exceeds its time
limit.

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
backpressure    ``soft_ready`` toggling, then held low until symbols overrun,
                then in bursts of 12 to 40 cycles low. Checks each symbol
                that is output and the overrun count.
reset_core      ``rst_n`` alone mid-symbol with a window access pending and
                one issued during the reset. Both end with ERROR. Last,
                ``rst_n`` while a soft word waits, then a register read.
reset_front     ``fe_rst_n`` alone at several points of a symbol in each
                buffer. Checks the next whole symbols.
reset_bus       ``hresetn`` alone at each of 8 cycles of a window write, then
                late in the handshake's first cycle with ``hwdata`` changed.
                Checks that the write is done completely or not at all.
reset_all       All resets together at each cycle of a window handshake.
                Checks reset values and two whole symbols afterwards.
resync          Misplaced ``fe_first`` in both buffers and symbols without a
                guard, then one-sample symbols that take ABANDON_COUNT past
                2,048. Checks abandon and overrun counts and resynchronization.
wake            A symbol and a window read, each from idle with the root gate
                closed.
detector        A faint symbol whose 16-QAM threshold is E shifted right by
                eF, then residuals at the impulse threshold, ALPHA 0, the
                estimate at the sat16 limit and 16-QAM margins near 0 at an
                alignment up-shift of 16.
test_mode       ``test_mode`` at 1 with ``hclk`` and ``fe_clk`` held low. Bus
                transfers and samples run on ``clk``, each reset is applied
                alone, and one whole symbol is processed.
==============  ==============================================================

The testbench also has the test ``front_split``, which sign-off does not run.
It is meant for the wrapper described in fe_rst_n at the last sample.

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

Revision 2 (ECO) tests
======================

Release 1.3 adds the ABANDON bit to IRQ_STATUS and IRQ_ENABLE and raises the
revision in ID to 2. Its bench is the bench of release 1.2 with the checks
below added to the existing runs, so it still has twelve runs. The revision,
the ID value and the IRQ field masks come from the reference model package.
All twelve runs together took 8.3 s of simulation in the sign-off bench check.

The bench requires ``irq`` to follow a register write within 6 ``hclk``
cycles of the end of that write, and to follow an abandon within 10 ``hclk``
cycles of the ``fe_first`` that causes it. The RTL took 0 and 6 cycles.

Cases
-----

The checks added for revision 2 are listed in the next table.

========================  ===========  ==========================================
Case                      Run          Check
========================  ===========  ==========================================
ID                        every run    ID reads 0x4943_02WW at the start of
                                       the run, and again in registers,
                                       reset_core and test_mode.
IRQ_ENABLE width          registers    All ones written, 0x7 read back.
ABANDON enabled alone     registers    With SYMBOL_DONE pending and only ABANDON
                                       enabled, ``irq`` stays 0 for 6 cycles.
Abandon while masked      resync       Three misplaced ``fe_first`` with only
                                       OVERRUN enabled. ``irq`` stays 0,
                                       ABANDON_COUNT reads 3 and IRQ_STATUS
                                       reads exactly 0x5.
ABANDON enabled when set  resync       ``irq`` rises. A write of 0x4 to
                                       IRQ_STATUS drops it and leaves 0x1.
Abandon while enabled     resync       ``irq`` rises after the ``fe_first`` and
                                       falls after the clearing write.
                                       ABANDON_COUNT reads 4.
Clear against abandon     resync       The sweep of the next section.
Every field               resync       IRQ_STATUS reads exactly 0x7 after the
                                       sweep. A write of all ones leaves 0 and
                                       drops ``irq``.
Abandons past 2,048       resync       ABANDON_COUNT reads 2,048 with a
                                       one-sample symbol still assembling, and
                                       2,081 after 33 more abandons.
                                       IRQ_STATUS then reads exactly 0x5 and
                                       ``irq`` is 1.
``rst_n`` alone           reset_core   ABANDON is set and enabled and ``irq`` is
                                       1 before the reset, ``irq`` is 0 during
                                       it, and IRQ_STATUS and IRQ_ENABLE read 0
                                       after it.
``rst_n`` in assembly     reset_core   ABANDON is enabled after the reset.
                                       ``irq`` stays 0 and ABANDON_COUNT reads
                                       0 through three symbols and a second
                                       ``rst_n``.
``fe_rst_n`` in assembly  reset_front  ABANDON is enabled for the whole run. The
                                       four cuts leave ``irq`` at 0,
                                       ABANDON_COUNT at 0 and IRQ_STATUS at 0x1.
``hresetn`` alone         reset_bus    ABANDON is set and enabled before eight
                                       ``hresetn`` pulses, and ``irq`` returns
                                       after each. IRQ_STATUS reads 0x5,
                                       IRQ_ENABLE 0x4 and ABANDON_COUNT 1 at the
                                       end.
========================  ===========  ==========================================

Clearing write against an abandon
---------------------------------

A clearing write of ABANDON in the core cycle of an abandon must leave the
bit set. The resync run posts writes of 0x4 to IRQ_STATUS against partial
symbols, each cut after two samples by the ``fe_first`` of the next. The write
is posted 5 to 12 ``hclk`` cycles after an ``fe_clk`` edge and the ``fe_first``
4 ``fe_clk`` cycles after it, ten times at each offset, which gives 80 trials.
The bench's ``fe_clk`` period is exactly twice the ``hclk`` period, so every
``fe_first`` would arrive at the same distance from the ``hclk`` edges, and
such sweeps reached the write's core cycle once at most. The ``fe_clk``
period is therefore 40.0625 ns during the sweep, and the ten repeats of each
offset move across one ``hclk`` period.

The ports do not show the core cycle of the write or of the abandon. The
bench requires ABANDON to be kept in some trials and cleared in others, and
it fails if a trial ends cleared although its ``fe_first`` came more than one
``clk`` period later, relative to the write, than in a trial that kept the
bit. ABANDON_COUNT must count every trial.

The coincidence is shown by ``make eco-coincidence``, which runs the resync
run of the patched bench on the patched RTL inside
``tests/eco_coincidence_tb.sv``. That wrapper reads the register file and
counts the core cycles in which a register write to IRQ_STATUS with bit 2 set
meets ``abandon``. It fails when there is none, or when ABANDON is 0 in the
cycle after one. The results are given in the next table.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
Trials, ABANDON kept                         80, 45
Latest separation cleared, earliest kept     14.8 ns, 15.9 ns
Clearing writes in the abandon's core cycle  8 of 83
ABANDON set in the cycle after               8 of 8
===========================================  ===============================

The target fails on a copy of the bench whose sweep takes only the first and
the last offset. That copy passes the resync run with ABANDON kept in 10 of
20 trials, and the target then reports 0 of 23 clearing writes in an
abandon's cycle.

Mutants
-------

The mutants check on the patched RTL gave the results in the next table,
with the bench extended as described in Survivors of seeds 2 and 3. The draw
made without ``--seed`` is the one that sign-off makes. The figures come from
runs M4 to M7 (Survivors of seeds 2 and 3, Results). Coverage in each of
them was
98.69% of lines (1,281 of 1,298) and 98.34% of branches (534 of 543), with no
uncovered line in the register file.

========  ==============  ==============  ==================================
Draw      All modules     Control logic   Survivors
========  ==============  ==============  ==================================
sign-off  30 of 30        17 of 20        93, 95, 110
seed 1    30 of 30        18 of 20        98, 104
seed 2    28 of 30        17 of 20        25, 26, 97, 106, 107
seed 3    27 of 30        16 of 20        12, 13, 17, 94, 98, 100, 107
========  ==============  ==============  ==================================

The draws on the current RTL and testbench are given in the next table. The
draw of sign-off is that of the release run R29 (``make signoff``), and the
draws of seeds 1 to 3 were run on commit 6aee5ea with ``signoff run
signoff/impulse_canceller.toml --only mutants --seed N``. Coverage in R29 was
98.70% of lines (1,293 of 1,310) and 98.35% of branches (538 of 547).

========  ===========  =============  ==========================
Draw      All modules  Control logic  Survivors
========  ===========  =============  ==========================
sign-off  29 of 30     18 of 20       24, 93, 95
seed 1    30 of 30     19 of 20       104
seed 2    29 of 30     17 of 20       26, 97, 106, 107
seed 3    28 of 30     16 of 20       12, 16, 94, 98, 100, 107
========  ===========  =============  ==========================

The reset request of ``reset_sync`` changed the draws against the table
above. Mutant 24 of the sign-off draw is new and is answered in FIFO
synchronizers. Mutant 26 of seed 2 is the one numbered 25 in Answers, and
mutant 16 of seed 3 the one numbered 17 there. The other survivors keep
their numbers and answers.

The bench of release 1.3 gave 30 of 30 and 17 of 20 for the draw of
sign-off (run M1), 25 of 30 and 16 of 20 for seed 2 (run M2)
and 26 of 30 and 13 of 20 for seed 3 (run M3), so seed 2 missed the bar
of the draw over all modules and seed 3 that of the control draw. Every survivor of the three draws lies on a
line that the ECO leaves as it is in release 1.2. The bench of release 1.2 on
the RTL of release 1.2 misses the same bars. It catches 24 of 30 and 16 of 20
for seed 2 and 26 of 30 and 13 of 20 for seed 3, with the same survivors and
mutant 3 of seed 2 besides.

No draw places a mutant on bit 2 of ``irq_status`` or ``irq_enable``
(``rtl/register_file.sv`` lines 69 to 72, 161, 162, 201, 204, 207, 213 and
214). The ID constant of ``rtl/ahb_slave.sv`` line 64 is drawn only where
line 158 loads it into ``hrdata``, as mutant 92 of seed 1 and mutant 11 of
seed 3, and the test_mode run catches both. Mutant 3 of seed 2 leaves
``irq_level`` without reset in the interrupt block (line 211), and the
reset_core run catches it.

The new lines were therefore also checked with hand-made mutants in a
private copy of the patched RTL, each selected in turn. The results are given
in the next table, with line numbers of the patched ``rtl/register_file.sv``
unless another file is named.

====  ============================================  ==============================
Line  Change                                        Caught by
====  ============================================  ==============================
161   bit 2 of the IRQ_STATUS read stuck at 0       resync, IRQ_STATUS 0x1 for 0x5
162   bit 2 of the IRQ_ENABLE read stuck at 0       registers, 0x3 for 0x7
201   ``abandon`` stuck at 0 in the set term        resync, IRQ_STATUS 0x1 for 0x5
201   ``abandon`` stuck at 1 in the set term        resync, ``irq`` stays 1
204   bit 2 of the clear mask stuck at 0            resync, ``irq`` stays 1
204   ``abandon`` stuck at 0 in the clear term      ``make eco-coincidence`` only
207   bit 2 of the IRQ_ENABLE write stuck at 0      resync, ``irq`` stays 0
213   ``irq_status[2]`` never reset                 reset_core, IRQ_STATUS 0x4
214   ``irq_enable[2]`` never reset                 reset_core, IRQ_ENABLE 0x4
219   bit 2 of the ``irq_level`` term stuck at 0    resync, ``irq`` stays 0
64    revision bit 1 of ID inverted, in             every run, ID 0x4943_000C
      ``rtl/ahb_slave.sv``
====  ============================================  ==============================

With ``abandon`` stuck at 0 in the clear term, a clearing write wins over an
abandon in its own cycle. The bench passes, because the boundary of the sweep
moves by one ``clk`` period (cleared up to 24.7 ns and kept from 23.7 ns)
and the ports cannot tell that from an abandon one cycle earlier. The
coincidence target fails with ABANDON cleared after 8 of 8 coincidences.

Survivors of the sign-off draw
------------------------------

The survivors of the draw of sign-off (without ``--seed``) in run R29 and
their answers are given in the next table.

======  ===============================  =====================================
Number  Place and change                 Answer
======  ===============================  =====================================
93      ``rtl/ahb_slave.sv`` line 118,   Not killable at AHB-Lite ports, see
        ``~request`` stuck at 1 in       Survivor 93.
        ``handshake_start``
95      ``rtl/fft_engine.sv`` line 181,  Not killable at the ports, see
        ``|token_valid[Write-2:0]``      Survivor 95.
        stuck at 1 in
        ``pipeline_enable``
24      ``rtl/reset_sync.sv`` line 19,   Not killable at the ports, see FIFO
        ``stage2`` of                    synchronizers.
        ``u_fifo_read_reset`` is never
        reset
======  ===============================  =====================================

Survivor 95
-----------

With the term stuck at 1, the pipeline gate of the transform engine is open
in every ``clk`` cycle. The extra loads happen only in cycles in which no
token is in stages 0 to 7 and none enters, so each register then takes the
value of a stage that holds no token. The only token that can still be in the
pipeline is in stage 8, and the write stage takes its lanes on the edge of
the extra load. No register reads a pipeline register without a
token in that stage, so no output changes and the mutant costs only power.
Release 1.2 narrowed the enable from stage 8 to stage 7 for the same reason
(*Impulse-noise canceller: design review*, DR-25). The sign-off proof did not decide the mutant within
its time limit.

Survivors of seeds 2 and 3
==========================

The draws of seeds 2 and 3 on revision 2 left survivors that the bench of
release 1.3 did not reach. The bench was extended within its twelve runs,
and the model package was left as it is. Each survivor is either caught by one
of the new checks or shown below to change nothing that the ports are
specified to show.

Bench changes
-------------

The runs before and after the change are compared in the next table. A symbol
counts when its soft words, status and decision bytes are checked against the
model.

============  =======  =======  ================================================
Run           Symbols  Symbols  Checks added
              before   after
============  =======  =======  ================================================
workload      5        5        pace of the soft output
idle          0        0        none
registers     4        4        pace of the soft output
backpressure  5        7        two symbols with ``soft_ready`` low for 12 to 40
                                cycles between 1 to 6 cycles high, pace
reset_core    4        4        pace of the soft output
reset_front   5        5        pace of the soft output
reset_bus     4        4        four ``hresetn`` pulses asserted 13 to 19 ns into
                                the first ``hclk`` cycle of a channel write's
                                handshake with ``hwdata`` changed from then on,
                                words 96 to 103 read back, pace
reset_all     2        2        pace of the soft output
resync        10       10       pace of the soft output
wake          2        2        pace of the soft output
detector      7        9        16-QAM margins near 0 at an alignment up-shift
                                of 16, a full tone map with the estimate scaled
                                by 2^8, pace
test_mode     0        1        one whole symbol through the FIFO on ``clk``
============  =======  =======  ================================================

The totals are given in the next table. The simulated time is the sum over
the twelve runs in the sign-off bench check (runs M3 before and M5
after). The wall time of the same runs was 7.8 s and
7.2 s, which depends on the load of the machine.

==============================  ======  ======
Item                            Before  After
==============================  ======  ======
runs                            12      12
symbols checked in full         48      53
symbols checked for pace        0       48
failure checks in the bench     98      102
assertion statements in RTL     18      18
simulated time (ms)             6.25    7.48
==============================  ======  ======

The RTL assertions are those of ``impulse_canceller`` (7), ``equalizer`` (4),
``fft_engine`` (5, one of them generated for each of the four banks) and
``impulse_detector`` (2). Every earlier run, case and check is kept, and the
new cases come after the existing ones in their runs. The bursts of
``soft_ready`` and the late ``hresetn`` draw from their own generators, so the
earlier cases draw the same symbols as before.

Pace of the soft output
-----------------------

The decision pass takes one carrier a cycle, and each window access stalls it
by one cycle at most (*Impulse-noise canceller: block specification*,
Schedule and symbol budget). The bench therefore checks every symbol whose
soft output it took with ``soft_ready`` high from 600 core cycles before the
first word to the last. The words must span the carriers from the first
word's to the last word's, plus at most one cycle for each window transfer
that ends within 40 core cycles of them. The RTL meets the bound exactly on
every symbol without window traffic. The first symbol of the registers run,
with 18 channel writes in its last pass, takes 18 extra cycles against 23
transfers counted, and the workload symbols take 4 or 5 against 14 or 15.

Margins at an up-shift
----------------------

The detector run goes on with a sparse 16-QAM symbol on a channel of unit
gain, without noise or impulses, so that ``|Z|`` of an inner point is
``2^(g - eF)`` but for rounding. The bench takes the first gain ``g`` from 10
up at which ``eF`` is 4 or more, sets SOFT_SHIFT to ``eF - 4``, and puts the
threshold 1 to 4 LSB above the inner points through E and ENERGY_SHIFT. The
margin ``t - |Z|`` of an inner point is then scaled by 16 and stays inside 8
bits, so ``s2`` and ``s3`` show the rounding of the alignment. The bench
requires at least 16 unsaturated ``s3`` values. With ``+seed`` 1 to 3 it
takes ``g`` 10 and ``eF`` 4, and 51 to 66 of the 118 words have one.

Results
-------

The mutant draws before and after the change are given in the next table.
The draw without ``--seed`` is the one that sign-off makes, and it differs
from the draw of ``--seed 1``. Each run is ``signoff run
signoff/impulse_canceller.toml --only lock,design,bench,coverage,mutants``
with the seed given: runs M1 (draw of sign-off), M2 (seed 2) and M3 (seed 3)
before the change, and M4 (draw of sign-off), M5 (seed 1), M6 (seed 2) and
M7 (seed 3) after it. The draw of seed 1 was not run with the bench of
release 1.3.

========  =============  ========  ========  ========
Draw      Mutants        Bar       Before    After
========  =============  ========  ========  ========
sign-off  all modules    26 of 30  30 of 30  30 of 30
sign-off  control logic  14 of 20  17 of 20  17 of 20
seed 1    all modules    26 of 30  not run   30 of 30
seed 1    control logic  14 of 20  not run   18 of 20
seed 2    all modules    26 of 30  25 of 30  28 of 30
seed 2    control logic  14 of 20  16 of 20  17 of 20
seed 3    all modules    26 of 30  26 of 30  27 of 30
seed 3    control logic  14 of 20  13 of 20  16 of 20
========  =============  ========  ========  ========

Answers
-------

Each survivor of the draws of seeds 2 and 3 before the change is answered in
the next table. Numbers are those of ``mutants/mutants.csv`` in the folders
above, and files are those of ``rtl/``.

====  ===  ==================================  ==================================
Seed  No.  Place and change                    Answer
====  ===  ==================================  ==================================
2     1    ``async_fifo.sv`` line 82, enable   caught by test_mode (symbol in
           of entry 7's gate stuck at 1        test mode)
2     18   ``clock_gate.sv`` line 14, test     caught by reset_bus (late
           enable of ``u_held_gate``           ``hresetn``)
           inverted
2     20   ``alignment_shifter.sv`` line 23,   caught by detector (margins at an
           bit 3 of the shifted constant       up-shift of 16)
           inverted for ``s3``
2     25   ``sync_2ff.sv`` line 17, bit 0 of   not killable, see FIFO
           the read pointer seen by the        synchronizers
           write side inverted
2     26   ``reset_sync.sv`` line 15, first    not killable, see FIFO
           stage of ``u_fifo_read_reset``      synchronizers
           stuck at 1
2     96   ``equalizer.sv`` line 337,          caught by backpressure
           ``read_tag[4]`` stuck at 1 in       (``soft_ready`` in bursts)
           entry 3's sample gate
2     97   ``rx_buffer_port.sv`` line 53,      not killable, see Unit gates
           ``buffer1_men`` inverted in the
           unit gate's enable
2     106  ``ahb_slave.sv`` line 135,          not killable, see Read data in
           ``request`` stuck at 1 in the       wait states
           ``hrdata`` path
2     107  ``equalizer.sv`` line 760,          not killable, see Read data of
           ``tone_ren`` stuck at 1             writes
3     12   ``async_fifo.sv`` line 109,         not killable, see FIFO
           ``read_side_ready`` never reset     synchronizers
3     13   ``reset_sync.sv`` line 27, write    not killable, see FIFO
           pointer synchronizer reset ahead    synchronizers
           of ``u_fifo_read_reset``
3     16   ``alignment_shifter.sv`` line 29,   caught by detector (full map,
           bit 8 of the estimate's overflow    estimate scaled by 2^8)
           term stuck at 0
3     17   ``impulse_canceller.sv`` line 233,  not killable, see Unit gates
           ``root_enable`` stuck at 1
3     93   ``equalizer.sv`` line 191,          caught by registers (pace)
           ``!window_served`` stuck at 1
3     94   ``clock_gate.sv`` line 14, engine   not killable, see Unit gates
           unit gate stuck at 1
3     98   ``pass_sequencer.sv`` line 107,     not killable, see Sequencer
           ``buffer_full[0]`` stuck at 1 in    release
           the release logic
3     100  ``reset_sync.sv`` line 15, first    not killable, see Core reset
           stage of ``u_core_reset`` never     release
           reset
3     101  ``equalizer.sv`` line 210,          caught by registers (pace)
           ``window_tag[1]`` stuck at 1 where
           it clears ``window_busy``
3     106  ``equalizer.sv`` line 196,          caught by registers (pace)
           ``window_served`` inverted
3     107  ``equalizer.sv`` line 858,          not killable, see Sequencer
           ``done`` never reset                release
====  ===  ==================================  ==================================

For each survivor that is not caught, a private copy of the testbench ran the
mutant beside the RTL on the same inputs over the twelve runs and compared
every output at each edge of its clock, valid or not. It found differences
only for the mutants 12 of seed 3 and 107 of seed 2, which are described
below.

Caught survivors
----------------

Entry 7 of the sample FIFO loads on every edge of the write clock with the
mutant 1. In functional operation the read side takes an entry within three
``clk`` cycles (26 ns) of its write, sooner than the next ``fe_clk`` edge, so
the entry is read before it is overwritten. In test mode both sides run on
``clk``, the bench drives new data lines in the cycle between two samples,
and the first soft word of the test-mode symbol is wrong.

The held address and write data of the bus side are loaded on every ``hclk``
edge with the mutant 18. The core captures them three ``clk`` edges after the
request rises, 26 to 35 ns later, so the first ``hclk`` edge after the start
of the handshake reloads them before the capture. A compliant master holds
``hwdata`` through the wait states, but ``hresetn`` ends the transfer and
frees ``hwdata``. With ``hresetn`` asserted 13 to 19 ns into that first cycle,
after the core has sampled the request, the RTL still writes the word with
its own data, and the mutant writes the new ``hwdata``.

The mutant 20 adds one LSB to ``s3`` whenever the alignment shifts up by 16
or more and the margin is small enough not to saturate. The margin symbol of
the detector run gives such values, and its first soft word differs.

The mutant 96 reloads entry 3 of the decision pass's sample buffer in every
cycle in which it is the next entry to be written. That is harmless until the
buffer is full, when entry 3 also holds the oldest unread sample. A stall of
12 cycles or more fills the buffer, and with ``soft_ready`` in bursts the read
pointer stands at entry 3 in some of the stalls.

The mutant 16 misses the overflow of the aligned estimate of the real part of
sample ``n + 256`` when bit 8 is its only set bit at or above the shift
amount, and the wrapped value then replaces the clamped one. The estimates of
the sparse map that the detector run uses stay below 256, so no earlier case
reached bit 8. A full tone map takes them to 256 and above. With
``eX + RESIDUAL_SHIFT`` at 8 every component from 256 to 511 overflows, and
its wrapped value has the opposite sign. ALPHA 0.5 makes the clamped samples
impulses, so their cleaned values take that sign, and the first soft word of
the symbol differs.

The mutants 93, 101 and 106 of seed 3 each repeat a window access once, a few
cycles after the first. A repeated channel access stalls the decision pass a
second time, and the pace check of the registers run fails on its first
symbol (36 extra cycles against 20 to 24 transfers counted). The repeated
access writes the same word with the same data, which is otherwise the same
as a single access a few cycles later.

FIFO synchronizers
------------------

The sample FIFO is written on ``fe_clk`` and read on ``clk``. The write side
is reset by the AND of ``rst_n`` and ``fe_rst_n`` through its reset
synchronizer. The read side is reset by ``rst_n`` at once and by
``fe_rst_n`` on ``clk`` edges. In test mode the synchronizers are bypassed.

The mutant 25 inverts bit 0 of the read pointer as the write side sees it,
which moves that pointer by one place in Gray order and the full flag by one
entry. At the real sample rate the FIFO holds no more than about three
samples. Even with a sample in every ``clk`` cycle in test mode, the write
side would see six entries in use, two short of full, so neither pointer ever
reaches the full flag.

The mutant 26 releases the read side one ``clk`` cycle sooner after a reset,
and the mutant 12 leaves ``read_side_ready`` at 1 through a reset. The read
side sets ``read_side_ready`` within 27 ns of the end of the reset in either
case. The write side leaves its own reset on the second ``fe_clk`` edge and
samples ``read_side_ready`` from the third on, 80 ns or more after the end of
the reset, so ``fe_ready`` rises on the same edge. In test mode the mutant 26
has no effect, and the mutant 12 raises ``fe_ready`` one ``clk`` cycle sooner
after a reset (3 edges after the release instead of 4 in the test_mode run).
The interface specification states only that ``fe_ready`` is 0 until both
sides are out of reset, which holds in both cases.

The mutant 13 takes the write pointer synchronizer out of reset up to two
``clk`` cycles before the rest of the read side. In those cycles the write
side is still in reset, so the synchronizer samples the reset value that it
would hold anyway.

The mutant 24 of the sign-off draw leaves the second stage of
``u_fifo_read_reset`` without its reset. The stage then takes the first
stage's 0 on the first ``clk`` edge after ``rst_n`` falls, so the read side
enters the reset one cycle after the rest of the core. In that cycle the
read side may take one more entry from the FIFO, but every register that it
feeds (the write request, the buffer flags and pointer of the sample input,
the counters) is already in reset, and ``rst_n`` holds them for at least 32
cycles while the read side is cleared as well. ``fe_ready`` comes from the
write side, which ``rst_n`` resets at once, and in test mode the stage is
bypassed. After the release the two designs are the same. The sign-off
proof did not decide the mutant.

Unit gates
----------

The mutants 17 and 94 hold the root gate and the engine's unit gate open, and
the mutant 97 opens the unit gate of the receive-buffer port in every cycle
in which ``buffer1_men`` is 0. The extra edges load registers whose outputs
are not used in those cycles. Behind the root gate every unit clocks its
registers through its own gate, and the memories see no enable. The engine's
read register and input stage follow the idle bank outputs, but
``user_read_data0`` and ``user_read_data1`` are taken only at the fixed
latency of a user read, in a cycle in which the gate is open anyway. The
macro inputs of the receive buffers load 0, which they already hold.

The mutant 97 also closes that gate in a cycle in which ``buffer1_men`` is 1
and no other term is set. After a write to buffer 1 the macro inputs then stay
at that write, and the macro writes the same word with the same data again
until the next request. Reads of the receive buffers come in runs of 256
requests on consecutive cycles (load, residual and cancel passes), so a
request is present after every read but the last, and after the last one the
capture bit keeps the gate open.

Read data in wait states
------------------------

The mutant 106 of seed 2 lets the bus side load ``hrdata`` with the core's
response while a new transfer waits for the previous handshake to return to
idle (``pending`` at 1, ``request`` at 0 and the synchronized state Ack).
``hreadyout`` is 0 in that case, and the response is still that of the
previous transfer, which ``hrdata`` already holds. After ``hresetn`` it can
load that response into an ``hrdata`` that the reset cleared, again in a wait
state. AHB-Lite defines ``hrdata`` only in the last cycle of a read, so no
compliant check can see it.

Read data of writes
-------------------

With ``tone_ren`` stuck at 1 (mutant 107 of seed 2) the tone memory also reads
while it is written, and its output then shows the written word. The map
fetch and the window read take the output three cycles after their own read,
before a write can change it, so no decision, soft word or read value
changes. The response of a window write to the tone memory carries that
output, so ``hrdata`` at the end of such a write differs from the RTL's (for
example 0x0000_0F0C for 0x0000_FFFF while the tables are loaded). AHB-Lite
defines ``hrdata`` only for reads, so the bench does not judge it after a
write.

Sequencer release
-----------------

The mutant 98 changes ``buffer_full[next_buffer]`` only in the logic of
``buffer_release``. That term selects the start branch, which is taken only
while ``busy`` is 0, and the release branch needs ``running``, which is 1
only while ``busy`` is 1. ``buffer_release`` is therefore never changed.

With ``done`` of the equalizer never reset (mutant 107 of seed 3), a reset in
the cycle of the pulse leaves ``done`` at 1 while the root gate is closed, and
the first edge of ``clk_core`` after the reset clears it. The sequencer takes
``equalizer_done`` only while ``running`` is 1 and ``pass_type`` is the
decision code, and a reset sets ``running`` to 0 and ``pass_type`` to the
load code, so the pulse is never used.

Core reset release
------------------

With the first stage of ``u_core_reset`` never reset (mutant 100), the stage
holds 1 from the first ``clk`` edge on, and the core leaves reset one ``clk``
cycle sooner. BUS_STATUS.CORE_READY can then rise one cycle sooner. The
interface specification gives only "a few ``hclk`` cycles", and the bench
accepts both OKAY and ERROR for an access in the first cycle after ``rst_n``.

Survivors of seed 1
-------------------

The draw of ``--seed 1`` left two survivors in control logic, 98 and 104,
and met both bars. The resync run now catches 98, and 104 changes no output.

The mutant 98 drops bit 11 from the increment of ABANDON_COUNT
(``register_file.sv`` line 244), so the counter falls from 2,048 to 1 at the
next abandon. The interface specification states that counters wrap, so
ABANDON_COUNT must go on from 2,048 to 2,049 and return to 0 only after
65,535. No run abandoned more than 85 symbols.

The resync run therefore ends with symbols of one sample, each cut by the
``fe_first`` of the next, at the real sample rate. ABANDON_COUNT reads 85
after the symbol that closes the abandon sweep. Then 1,964 one-sample symbols
take it to 2,048 with the last of them still assembling, and the bench reads
the counts there. A further 32 one-sample symbols and a whole symbol bring
ABANDON_COUNT to 2,081. The bench then checks the three counters, IRQ_STATUS
at exactly 0x5, ``irq`` at 1 and the whole symbol against the model. On the
mutant the run fails at 1,256 us, where ABANDON_COUNT reads 0x0021 for
0x0821. The case lengthens the resync run from 1.00 ms to 1.26 ms, and the
twelve runs together now simulate 7.73 ms instead of 7.48 ms. Their wall time
in the bench checks of the three draws was 7.7 s, 9.1 s and 12.4 s against
7.2 s before, depending on the load of the machine.

The mutant 104 holds ``residual_ren`` of the detector at 1. ``residual_men``
is 1 only for the writes of the residual pass and the reads of the cancel
pass, so the mutant changes only the writes. With ``A_MEN``, ``A_WEN`` and
``A_REN`` at 1 the macro performs a write-through, which its datasheet lists
as an operation of its own. It writes the same word and also drives it on
``dout``. With ``A_MEN`` at 0 the macro performs no operation whatever
``A_REN`` is. The reads of the cancel pass are unchanged.

The detector registers the buffer output in every cycle but uses it only in
the cancel pass. The magnitude stage takes the write data in the residual
pass and the buffer output in the cancel pass, and the cleaned samples take
the buffer output together with the receive word of the same read, three
cycles after that read. A cancel pass begins with a read, so a word left on
``dout`` by a write-through is replaced before it is used.

No requirement covers this enable. The rule that no pass reads and writes one
address in the same cycle (*Impulse-noise canceller: block specification*,
Memory map of the transform) belongs to the two-port banks of the working
memory, whose port A only reads and port B only writes. A write-through of
the single-port residual buffer is one access and has no conflict. Measure
P-3, SRAM enables only on used accesses, was not taken (Sustained power), and
the idle limit concerns standard-cell power. No bench assertion was therefore
added. An assertion on the enable would also have to reach inside the design,
which the bench does not do.

The mutant costs only power. The macro's Liberty at the typical corner gives
72.56 pJ for a clock edge with a write-through against 63.44 pJ for a write,
and 0.31 pJ against 0 for an edge with only ``A_REN`` at 1. With symbols back
to back (61.44 us each, with two residual passes of 256 writes) and ``clk``
running behind the root gate, that adds at most about 0.11 mW to the
sustained power. The limit is 33.0 mW, and run R23 measured 32.02 mW.

A private copy of the testbench ran the twelve runs on the mutated netlist
of the draw, with mutant 104 and with no mutant, and recorded every output
0.05 ns after each edge of ``clk``, ``hclk`` and ``fe_clk``, valid or not.
The two records are the same in every run. The same copy shows mutant 98 at
1,256,413.75 ns in the resync run.

Resets at a clock edge
======================

Each reset may be asserted at any time (*Impulse-noise canceller: interface
specification*, Resets). Two such cases need more than the zero-delay runs
at the ports. One is ``fe_rst_n`` as the sample input takes the last sample
of a symbol, the other ``rst_n`` while a soft word waits. Both were run on
the RTL of release 1.4 and on the current RTL.

fe_rst_n at the last sample
---------------------------

When ``fe_rst_n`` falls just before the ``clk`` edge at which
``u_sample_input`` takes the 512th sample of a symbol, that symbol must
either complete intact and be processed in its turn, or be abandoned without
a count. Every later symbol must be processed in order, and OVERRUN_COUNT and
ABANDON_COUNT must stay at 0.

In silicon, an asynchronous reset that falls this close to the edge can
reach the capture registers on either side of it, so some of them take the
state before the reset and others the state after it. A zero-delay
simulation never splits the capture, so the wrapper
``tests/front_split_tb.sv`` does it by hand. It counts ``symbol_end`` at the
falling edges of ``clk``. At the falling edge ahead of the last sample of
symbol 2, which goes into buffer 0, it records the inputs of the capture
registers and drives ``fe_rst_n`` low for 8 ``fe_clk`` cycles. 0.1 ns after
the next rising edge it writes the registers that ``+split`` names with the
values those inputs give, and the design's logic takes over again at the
following edge. The wrapper prints the registers whose two sides differ and
how many registers the write changed (the Changed column below). The splits
are listed in the next table.

======  ==================================================================
Split   Registers given the state before the reset
======  ==================================================================
target  ``target``, toggled by the symbol's end
last    ``write_valid``, ``write_last``, ``write_addr`` and ``write_half``
none    none (control run)
======  ==================================================================

The testbench side is its ``front_split`` test, which uses the ports alone.
It loads the tables, sets CTRL.RUN, holds ``soft_ready`` high and sends 12
symbols with their guards at the real rate. The symbols must be output in
order, and symbol 2 is the only one that may be missing. SYMBOL_COUNT must
then equal the number of symbols output, OVERRUN_COUNT and ABANDON_COUNT
must read 0, and the last symbol's status and all of its decision bytes are
checked against the model.

``make front-split`` builds the wrapper with RTL assertions on and runs the
three splits. It fails unless every run ends with ``BENCH PASS``, prints the
wrapper's split line and has no assertion failure. RTL_FILES selects the RTL.
The RTL of release 1.4 was taken from its commit into a folder outside the
checkout and run with its files named in RTL_FILES.

.. code-block:: sh

   make front-split
   make front-split RTL_FILES="OLD/rtl/clock_gate.sv ... OLD/rtl/impulse_canceller.sv"

The results are given in the next table.

======  ===========  =========  ==============================  ====================
Split   RTL          Changed    Symbols output                  End of run
======  ===========  =========  ==============================  ====================
target  release 1.4  1 of 1     0, 1, 4, then a wrong one       BENCH FAIL, 430.3 us
last    release 1.4  4 of 4     0, 1, 2, 5, then a wrong one    BENCH FAIL, 491.8 us
none    release 1.4  0 of 0     0, 1 and 3 to 11                BENCH PASS
target  current      0 of 1     0 to 11                         BENCH PASS
last    current      0 of 4     0 to 11                         BENCH PASS
none    current      0 of 0     0 to 11                         BENCH PASS
======  ===========  =========  ==============================  ====================

On the RTL of release 1.4, ``fe_rst_n`` cleared the FIFO's read side and the
sample index at once, so all five registers differed between the two sides.
Either split left ``target`` out of step with the sequencer's next buffer.
Symbol 4 then came out where symbol 3 was due, or symbol 5 where symbol 3 was
due, and the next group of soft words matched no expected symbol. The control
run dropped symbol 2 without a count, which is allowed. On the current RTL
the read side takes ``fe_rst_n`` on ``clk`` edges, the two sides are equal
and the write changes nothing, so symbol 2 completes in every split. The
target fails on the RTL of release 1.4 and passes on the current RTL.

rst_n while a soft word waits
-----------------------------

RTL assertions are part of the design, and none may fire on legal input. The
reset_core run ends with one more symbol. After 100 of its soft words
``soft_ready`` is held low, so that a word waits with ``soft_valid`` at 1,
for 10 to 100 ``clk`` cycles (30 with seed 1). The run fails if no word is
waiting at the end of the stall. ``rst_n`` is then asserted for 32 ``clk``
cycles, its minimum, and ``soft_ready`` returns to 1 at the release. The
words taken before the reset must be the first words of the symbol. The
bench polls BUS_STATUS until CORE_READY is 1 and requires SYMBOL_COUNT to
read 0.

The root gate stays closed after the reset until that read reaches the core,
so the first ``clk_core`` edge after the reset comes with it. On the RTL of
release 1.4, ``a_soft_held`` in ``equalizer`` compares that edge with the
last edge before the reset, at which a word was waiting, and fails.

The bench check of sign-off counts a failed assertion as a failed run, so
the case needs no target of its own. The commands below were run on a copy
of the checkout with the RTL of release 1.4 and the current testbench, and
on the checkout itself.

.. code-block:: sh

   signoff run signoff/impulse_canceller.toml --only design,bench
   signoff run signoff/impulse_canceller.toml --only design,bench,coverage

On the RTL of release 1.4, reset_core failed with the line below and the
other eleven runs passed.

.. code-block:: text

   %Error: equalizer.sv:876: Assertion failed in impulse_canceller_tb.dut.u_equalizer.a_soft_held: 'assert' failed.

The results on the current RTL are given in the next table.

================================  =====================================
Item                              Value
================================  =====================================
bench runs passed                 12 of 12
reset_core, simulated             799 us
twelve runs, simulated            8.03 ms
twelve runs, time in sign-off     6.8 s to 8.1 s in three runs (limit 40 s)
line coverage                     98.70% (1,293 of 1,310)
branch coverage                   98.35% (538 of 547)
================================  =====================================
