.. ============================================================================
.. integration.rst  Notes for the chip team that places the block
.. ============================================================================

==============================================
Impulse-noise canceller: integration notes
==============================================

.. sectnum::

``impulse_canceller`` is a hard block with nine SRAM macros. It is placed
once in the modem SoC between the front end's down-converter, the FEC and
the AHB-Lite fabric. This document gives what the chip team needs to connect,
constrain and bring up the block. It describes release 1.5 (revision 2
with spare cells and the sample FIFO's read side reset on ``clk`` edges).
Figures of the clock tree, the spares and the timing come from run R29, the
release run of release 1.5 (one clean checkout of commit b0c6ee0), which is
recorded in the run records of release 1.5. Figures of the timing budgets, the timing model, the pins and
the supply straps were taken on release 1.2's run R15 and were not
measured again, unless a section says otherwise.

Revision 2
==========

The block is revision 2. It adds bit 2 of IRQ_STATUS (ABANDON, set when
ABANDON_COUNT counts) and of IRQ_ENABLE, and ID bits 15:8 read 2. Ports,
clocks, memories, the other registers, throughput and latency are those of
release 1.2, and software tells the two apart by ID.

Release 1.3 made revision 2 as an ECO on release 1.2's routed database (11
cells added in free sites, no cell moved). Release 1.4 builds it from its
RTL as a new base, laid out anew with the same outline, pins, power grid
and macro places, and carries the spare cells of the next section, so that
a later change can be made in metal alone. Release 1.5 lays it out anew
with the read side of the sample FIFO taking ``fe_rst_n`` on ``clk`` edges
and two RTL assertions repaired. Ports, timing budgets and function are
those of release 1.4. Release 1.2's and release 1.3's views stay buildable
from their commits.

Clocks and resets
=================

The block takes three mutually asynchronous clocks and one reset for each of
them, as listed in the next table.

========  ==========  ========  ==========
Clock     Frequency   Period    Reset
========  ==========  ========  ==========
clk       115 MHz     8.695 ns  rst_n
hclk      50 MHz      20 ns     hresetn
fe_clk    25 MHz      40 ns     fe_rst_n
========  ==========  ========  ==========

Clock insertion delay
---------------------

The next table gives the insertion delay from each clock port to the clock
pins of the block's registers in run R29, measured by
``scripts/check_clock_tree.tcl`` on the flow's extraction of the final
database. Each register counts with the midpoint of its early and late
arrival, and the clock port is driven by ``sg13g2_buf_4``.

========  ======  =========  ========  ========  ========
Clock     Corner  Registers  Mean      Least     Greatest
========  ======  =========  ========  ========  ========
clk       slow    4150       3.860 ns  3.660 ns  4.039 ns
hclk      slow    101        1.255 ns  1.217 ns  1.292 ns
fe_clk    slow    220        1.472 ns  1.406 ns  1.537 ns
clk       fast    4150       1.617 ns  1.521 ns  1.694 ns
hclk      fast    101        0.513 ns  0.493 ns  0.530 ns
fe_clk    fast    220        0.590 ns  0.569 ns  0.625 ns
========  ======  =========  ========  ========  ========

The 13 SRAM clock pins hang on a branch of their own and arrive 1.009 to
1.078 ns before the ``clk`` register mean at the slow corner, and 0.435 to
0.471 ns before it at the fast corner. The ``clk`` registers spread over
0.379 ns at the slow corner, within the project's limit of 0.55 ns, and
over 0.173 ns at the fast corner. The chip's clock tree must allow for the
block's insertion delay.

The ``clk`` pin of run R15 loads its driver with 38.2 to 40.3 fF at the slow
corner and 33.7 to 36.2 fF at the fast corner, against 34.6 fF and 29.9 fF in
run R6 (the range spans the rise and fall capacitance of the two buffer
inputs). Most of it is wire inside the block (27.8 fF and 21.8 fF), to the
head of the always-on delay chain beside the port and to the first buffer
towards the root gate. Driven by ``sg13g2_buf_4`` as above, the rising edge
at the pin has a slew of 0.09 ns at the slow corner and 0.03 ns at the fast
corner, and the insertion delays of the table include its effect.

Resets
------

Every reset is active low. The minimum length of each reset is given in the
next table.

=========  ===============  ====================================================
Reset      Minimum length   Release
=========  ===============  ====================================================
rst_n      32 clk cycles    asynchronous, through reset synchronizers in the
                            block
fe_rst_n   8 fe_clk cycles  asynchronous, through reset synchronizers in the
                            block
hresetn    8 hclk cycles    on a rising edge of ``hclk``, from the fabric's
                            reset controller
=========  ===============  ====================================================

The resets may be asserted at any time, alone or together, and applied and
released in any order. Every clock must run while its reset is asserted.
``hresetn`` is timed against its input delay and has no synchronizer in the
block. ``rst_n`` and ``fe_rst_n`` are only bounded to 8 ns from the port into
the block. ``fe_rst_n`` clears the FIFO's write side at once and its read
side on the second ``clk`` edge after it falls. The time from the release of ``rst_n`` to BUS_STATUS.CORE_READY
is given in *Impulse-noise canceller: interface specification*, Resets.

Bring-up
========

After ``rst_n`` the channel and tone memories hold undefined data and
CTRL.RUN is 0. Software brings the block up as follows:

1. Poll BUS_STATUS until CORE_READY is 1.
2. Write the 512 channel words and the 64 tone-map words.
3. Write ALPHA and SHIFTS.
4. Write IRQ_ENABLE, then CTRL.RUN = 1.

The block starts at the next ``fe_first``. After a later ``rst_n`` software
repeats the sequence. A bus reset alone (``hresetn``) needs no reload.

Register scaling
================

The three shift fields follow the front end's gain. If the received spectrum
is ``DFT(y) = G * H * S`` with ``G = 2^g``, software sets
``RESIDUAL_SHIFT = g - 9``, and for each carrier chooses ``E`` and
``ENERGY_SHIFT`` so that ``E * 2^ENERGY_SHIFT`` is ``2 * G * |H|^2`` within
the 8-bit range of ``E``. ``SOFT_SHIFT`` sets the scale of the soft values,
so that ``G * |H|^2 * 2^-SOFT_SHIFT`` is the soft value of a unit symbol.

Timing budgets
==============

The block closes its port paths against the budgets of the next table,
counted from the mean clock arrival at its registers. The chip's paths to and
from the block must fit in the rest of each period.

==============  ==========  ==============  ==============
Group           Clock       Input delay     Output delay
==============  ==========  ==============  ==============
sample input    fe_clk      16 ns           16 ns
soft output     clk         3.9 ns          3.9 ns
AHB-Lite        hclk        10 ns           9 ns
scan            clk         20 ns           20 ns
==============  ==========  ==============  ==============

Inputs are assumed to be driven by ``sg13g2_buf_4``, and every output drives
20 fF.

In the block's constraints each budget counts from the clock arrival at a
reference register near the mean of its clock. The hand-off set gives the
same constraints as plain SDC, one file for each mode and corner, in which
every port delay counts from the ideal clock edge at the block's clock port.
A ``-max`` delay is the budget plus the late arrival at the reference
register, and a ``-min`` delay is the budget plus its early arrival, as
OpenSTA times them. Output delays subtract the arrival instead. The arrivals
of run R15, taken from its resolved SDC files, are given in the next table.
In the test modes only ``clk`` is defined.

========  =======  ======  ==========  ==========
Clock     Mode     Corner  Early       Late
========  =======  ======  ==========  ==========
clk       func     slow    3.7948 ns   4.2656 ns
hclk      func     slow    1.1729 ns   1.3213 ns
fe_clk    func     slow    1.3823 ns   1.5688 ns
clk       shift    slow    3.8011 ns   4.2595 ns
clk       capture  slow    3.8011 ns   4.2595 ns
clk       func     fast    1.5730 ns   1.7894 ns
hclk      func     fast    0.4836 ns   0.5456 ns
fe_clk    func     fast    0.5510 ns   0.6300 ns
clk       shift    fast    1.5720 ns   1.7883 ns
clk       capture  fast    1.5720 ns   1.7883 ns
========  =======  ======  ==========  ==========

For example, the ``-max`` input delay of ``fe_data_i`` at the slow corner is
16 + 1.5688 = 17.5688 ns, and the ``-max`` output delay of ``soft_data`` is
3.9 - 4.2656 = -0.3656 ns. Each of the six files written from run R15's
database was read without a warning by the flat timing of ``make handoff``,
with the hand-off netlist and the SPEF of its corner.

The same session compares the worst setup and hold slack of every data port
under the resolved file with the slack under the block's own constraints of
that mode, found when the file was written. ``make handoff`` fails if any
port differs by more than 0.1 ps, or if a port is timed on one side only.
The results of run R15 are given in the next table. Ports counts the data
ports with a slack. The others are held by case analysis or reach no timed
path in that mode, and a port has no hold slack where the constraints set a
false path for hold.

=======  ======  =====  ===============  ==================
Mode     Corner  Ports  Slacks compared  Largest difference
=======  ======  =====  ===============  ==================
func     slow    167    316              0.05 ps
func     fast    167    316              0.06 ps
shift    slow    164    180              0.05 ps
shift    fast    164    180              0.05 ps
capture  slow    164    328              0.05 ps
capture  fast    164    328              0.05 ps
=======  ======  =====  ===============  ==================

The comparison fails on a resolved shift file whose ``-max`` input delay of
``scan_in[3]`` is 1 ps longer (``make test-handoff-checks``).

Timing model
============

Each corner has two Liberty models of the block for functional operation
and two for scan shift, as listed in the next table. Each gives the setup
and hold at every timed input, a clock-to-output table over the load at
every timed output and the insertion delay of each clock. The two models of
a mode differ only in the clock-to-output, which is the longest in the late
model and the shortest in the early one.

============================================  =====  ========  ========================
Model                                         Mode   Analysis  Clock-to-output
============================================  =====  ========  ========================
``impulse_canceller_slow.lib``,               func   max       longest, late derate
``impulse_canceller_fast.lib``
``impulse_canceller_slow_early.lib``,         func   min       shortest, early derate
``impulse_canceller_fast_early.lib``
``impulse_canceller_shift_slow.lib``,         shift  max       longest, late derate
``impulse_canceller_shift_fast.lib``
``impulse_canceller_shift_slow_early.lib``,   shift  min       shortest, early derate
``impulse_canceller_shift_fast_early.lib``
============================================  =====  ========  ========================

The chip must read the late model for max and the early model for min
analysis (in OpenSTA ``read_liberty -max`` and ``read_liberty -min`` of the
same corner), with the resolved SDC of the same mode. A chip that reads the
late model alone times its hold paths from the block's outputs with the
longest clock-to-output, which exceeds the shortest by up to 0.71 ns at the
slow corner (``soft_valid``, 0.65 ns with the block's own input driver and
load). Capture has no model and is timed with the netlist, the SPEF and the
resolved capture constraints.

The models carry the block's own 5% derates. The chip need not derate the
block's instance, and a derate there only adds pessimism.

Making the models
-----------------

OpenSTA's ``write_timing_model`` alone does not give a safe model, for
three reasons. It sets every derate aside while it writes, it keeps one
clock-to-output arc for each output edge, taken from the slowest path, and
it counts the ports' driving cells into every arc if the constraints set
them (by up to 0.1 ns at the slow corner). ``make handoff`` therefore writes
the models of each corner and mode in five steps:

1. ``flow/handoff.tcl`` writes OpenSTA's raw model from the routed database
   with the flow's extraction, under the resolved constraints of the mode
   less their ``set_driving_cell`` lines.
2. ``scripts/model_margin.py`` scales the clock-to-output and insertion delay
   tables of the raw model by the derates of the resolved constraints (1.05
   in the late model, 0.95 in the early one) and writes both models.
3. ``flow/handoff_check.tcl`` reads both back in a chip top and writes every
   port figure for each data or output edge and clock, in each environment
   of the next table.
4. ``scripts/model_margin.py`` writes the models again. Each table whose
   figure reads back optimistic is moved by the largest shortfall over the
   environments, rounded up to the next ps: a setup, hold or longest
   clock-to-output is raised, a shortest clock-to-output lowered. The other
   tables stay as in step 2. The header of each model names the script, the
   derates and the largest margin.
5. ``flow/handoff_check.tcl`` reads the final models back and fails if any
   figure is optimistic by more than 5 ps in any environment.

The environments set the driver of every data input and the load of every
output, as given in the next table. The first is that of the block's
constraints.

=================  ========
Input driver       Load
=================  ========
``sg13g2_buf_4``   20 fF
``sg13g2_buf_16``  5 fF
``sg13g2_buf_2``   100 fF
``sg13g2_buf_1``   300 fF
=================  ========

The chip top of the read-back has ports with the block's names. It is
constrained by the block's resolved SDC of the mode, and the block instance
takes no derate of its own. A figure counts in ns from the ideal clock edge
at the block's clock port. The flat figure is the routed block's, timed with
the flow's extraction under ``constraints/func.sdc`` or
``constraints/shift.sdc`` and its derates, in the same environment.

An input that the constraints only bound by a path delay into register
checks is compared through those checks, once for each clock that they
reach, by the largest figure over that clock's registers, as
``write_timing_model`` takes it. This covers ``rst_n`` and ``fe_rst_n``,
whose release is a recovery check at their reset synchronizers (against
``clk`` and ``fe_clk`` for each), ``scan_in`` in ``func`` and the
functional inputs in ``shift``. The recovery and removal of ``hresetn`` are
timed against its input delay like any other input. An output that the
constraints only bound has no clock to count from and is not compared.

The margins of step 4 are given in the next table, as the largest over the
ports, edges and clocks of each interface. They show what OpenSTA's model
misses. Setup and hold lack the derates on the input path and the clock
insertion delay, most at ``soft_ready``, whose registers sit at the end of
the long ``clk`` tree. The raw model is written with an ideal edge at the
clock port, without the slew of the clock port's driver, and its
clock-to-output grows faster with the load than the flat one. Its shortest
clock-to-output comes from the slowest path. The slow input edge of
``sg13g2_buf_1`` sets most setup and recovery margins, the fast one of
``sg13g2_buf_16`` most hold and removal margins, and the 5 fF load the
margins of the longest clock-to-output. A figure that a mode does not time
has no row.

=====  ==============  ==========================  ========  ========
Mode   Interface       Figure                      Slow      Fast
=====  ==============  ==========================  ========  ========
func   sample input    input setup                 0.204 ns  0.081 ns
func   sample input    input hold                  0.140 ns  0.051 ns
func   sample input    longest clock-to-output     0.083 ns  0.028 ns
func   sample input    shortest clock-to-output    0.012 ns  0.012 ns
func   soft output     input setup                 0.349 ns  0.142 ns
func   soft output     input hold                  0.269 ns  0.106 ns
func   soft output     longest clock-to-output     0.087 ns  0.028 ns
func   soft output     shortest clock-to-output    0.083 ns  0.057 ns
func   AHB-Lite        input setup                 0.214 ns  0.082 ns
func   AHB-Lite        input hold                  0.128 ns  0.050 ns
func   AHB-Lite        longest clock-to-output     0.069 ns  0.025 ns
func   AHB-Lite        shortest clock-to-output    0.020 ns  0.014 ns
func   reset           recovery                    0.234 ns  0.096 ns
func   reset           removal                     0.097 ns  0.038 ns
func   scan            input setup                 0.244 ns  0.101 ns
shift  sample input    input setup                 0.323 ns  0.132 ns
shift  soft output     input setup                 0.349 ns  0.142 ns
shift  AHB-Lite        input setup                 0.335 ns  0.136 ns
shift  scan            input setup                 0.244 ns  0.101 ns
shift  scan            input hold                  0.284 ns  0.110 ns
shift  scan            longest clock-to-output     0.101 ns  0.032 ns
shift  scan            shortest clock-to-output    0.059 ns  0.047 ns
=====  ==============  ==========================  ========  ========

The reset rows are set by ``rst_n`` against ``clk`` (recovery) and by
``hresetn`` (removal). With the margins, no figure of run R15's models reads
back optimistic in any environment at either corner (``model_readback.rst``,
and every port in ``port_timing_slow.rpt``, ``port_timing_fast.rpt``,
``port_timing_shift_slow.rpt`` and ``port_timing_shift_fast.rpt``). The
figures compared by the final check of run R15 are given in the next table.
Most optimistic is the largest amount by which a model figure falls on the
optimistic side of the flat one, and Largest difference the largest
difference in either direction, over all four environments.

=====  ======  =====  =======  ===============  ==================
Mode   Corner  Ports  Figures  Most optimistic  Largest difference
=====  ======  =====  =======  ===============  ==================
func   slow    159    2456     0.0 ps           67 ps
func   fast    159    2456     0.0 ps           26 ps
shift  slow    95     888      0.0 ps           68 ps
shift  fast    95     888      0.0 ps           26 ps
=====  ======  =====  =======  ===============  ==================

The largest differences are pessimism, at the longest clock-to-output of
``soft_valid`` (``func``) and ``scan_out[7]`` (``shift``) with the 100 fF
load at the slow corner. The pessimism in the block's own environment is
given in the next table as the largest over all ports.

==========================  ========  ========  ========  ========
Figure                      func      func      shift     shift
                            slow      fast      slow      fast
==========================  ========  ========  ========  ========
input setup                 35 ps     8 ps      34 ps     8 ps
input hold                  12 ps     3 ps      9 ps      3 ps
longest clock-to-output     40 ps     17 ps     53 ps     21 ps
shortest clock-to-output    26 ps     9 ps      19 ps     7 ps
==========================  ========  ========  ========  ========

The check fails on each bad input under ``tests/cases/handoff`` (``make
test-handoff-checks``): an arc of a functional model made 50 ps optimistic
for setup, hold, each clock-to-output and the recovery of ``rst_n`` against
``clk``, the shortest clock-to-output of ``scan_out[5]`` in the early shift
model made 50 ps late, and two spoilt abstracts (see Physical). Release
1.0's model, OpenSTA's alone, read back the same way for both max and min
analysis at the slow corner, is optimistic in every one of its 2376
figures, by up to 0.33 ns.

Some ports have no arc in a model by construction, as given in the next
table. The check names each of them in its log with the reason, and fails
on a port that has a figure on one side only.

=====  ==========================================  ==============================
Mode   Ports                                       Reason
=====  ==========================================  ==============================
func   ``scan_en``, ``test_mode``                  held at 0 by case analysis
func   ``htrans[0]``                               not used by the block, which
                                                   decodes ``htrans[1]`` alone
shift  ``rst_n``, ``fe_rst_n``, ``hresetn``,       held at 1 by case analysis
       ``scan_en``, ``test_mode``
shift  ``hclk``, ``fe_clk``                        deselected at the clock
                                                   multiplexers in test mode
shift  ``htrans[0]``                               not used by the block
=====  ==========================================  ==============================

The models have the following limits:

- The chip cannot check the 8 ns bounds of ``rst_n``, ``fe_rst_n`` and, in
  ``func``, ``scan_in`` through the model. Their arcs are the checks behind
  each bound and count the clock insertion delay like every other arc,
  while the bound ignores it.
- The outputs that the constraints only bound (``scan_out`` in ``func``,
  the functional outputs in ``shift``) are not compared, and their arcs stay
  as OpenSTA writes them.
- Setup and hold are single values. The check finds them safe for inputs
  driven by ``sg13g2_buf_16`` to ``sg13g2_buf_1``, and the clock-to-output
  for loads of 5 to 300 fF, at the four points of the table above only. A
  weaker driver or a heavier load is not covered.

The SPEF files of the set are the flow's extraction, with the capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner. Timed flat
on them with the kit's Liberty, run R15 has no negative slack in any mode or
corner. The worst setup slack is +0.040 ns (``func`` at the slow corner) and
the worst hold slack +0.007 ns (``capture`` at the fast corner). Sign-off
reads the same kit Liberty as the flow and gives the same two figures.

Power
=====

Every unit of the block has a clock gate of its own, and a root gate
(``u_root_gate``) stops the core's ``clk`` as a whole. Release 1.2 adds
a pipeline gate in the transform engine (``u_fft_engine.u_pipeline_gate``),
which stops the clock of the token, twiddle, butterfly, multiplier and
delay registers in cycles that carry no token. Every gate is an
``sg13g2_lgcp_1`` with ``scan_en`` ORed into its enable, so every gate is
open in shift.

The power of run R15 at the typical corner (``typ_1p20V_25C``) is given in
the next table. Sustained load is the workload run of the testbench over its
load window (108,974 to 448,232 ns). Idle is the idle run over its idle
window (40,414 to 80,394 ns), with CTRL.RUN set and no symbol arriving.
The SRAM macros are the nine ``RM_IHPSG13_`` instances. Release 1.4's run R23 drew 32.02 mW in
the same window (sign-off), and its idle standard-cell power was 7.84% of
the sustained figure.

================  ==============  ==========
Part              Sustained load  Idle
================  ==============  ==========
standard cells    25.59 mW        1.972 mW
SRAM macros       6.59 mW         0.002 mW
whole block       32.18 mW        1.973 mW
================  ==============  ==========

The macros take 20.5% of the power under sustained load. Idle power of the
standard cells is 7.70% of their power under load, within the project's
limit of 15%. The activity comes from a simulation without cell delays, so
the figures leave out glitch power.

Physical
========

Signal pins lie on the west (sample input and test), east (soft output) and
north (AHB-Lite, ``clk`` and ``rst_n``) edges, on Metal2 along the north edge
and on Metal3 along the others. The block routes on Metal1 to TopMetal1 and
draws nothing on TopMetal2, which belongs to the chip.

The abstract obstructs each layer from Metal1 to TopMetal1 with the bounding
box of all the block's shapes, as OpenROAD's ``write_abstract_lef`` writes it
with ``-bloat_occupied_layers``. The signal pins reach the west, east and
north edges, so the box reaches them too. The south edge has no pins, and
nothing of the block lies below the ends of the VSS straps at y = 29.61 um,
so a 29.61 um strip along the south edge is left open on every layer. The
strip holds no metal of the block, and the chip may route through it. The
margins along the other edges hold nothing but the pins and their wires
either, since the core starts 30.24 um in from every edge, but they stay
obstructed.

That box also covers every pin on its own layer. ``flow/handoff.tcl``
therefore cuts each pin out of the obstruction on its layer, with the
layer's minimum spacing around it (0.21 um on Metal2 and Metal3, 1.64 um on
TopMetal1). The chip can then land a wire on a signal pin from outside the
block and drop vias onto the supply straps from TopMetal2. The read-back
session checks this on the abstract as the chip reads it and writes
``pin_access.rpt``. A signal pin must touch the block's edge with no
obstruction within the spacing on its layer. Every strap of a supply pin
must have no obstruction within the spacing on TopMetal1 and none over it on
TopMetal2. All 173 signal pins and both supply pins of run R15's abstract
pass. The check fails on an abstract with an obstruction over the ``hsel``
pin and on one with the whole TopMetal1 obstructed. Release 1.0's abstract,
which obstructs every pin, fails on all 175.

The supply pins are the vertical TopMetal1 straps of VDD and VSS, which
alternate every 20 um. They are given in the next table from run R15's final
database, in um from the block's lower left corner, and have not changed
since run R6.

=====  =========  =====  ======  ===============  =====  ==================
Net    Layer      Width  Straps  First centre     Pitch  Extent in y
=====  =========  =====  ======  ===============  =====  ==================
VSS    TopMetal1  2.2    50      x = 40.24        40     30.02 to 1334.56
VDD    TopMetal1  2.2    49      x = 60.24        40     30.02 to 1334.56
=====  =========  =====  ======  ===============  =====  ==================

Seven VSS straps start at y = 29.61 and ten VDD straps end at y = 1334.97.
The chip's TopMetal2 straps over the block must keep 5 um between lines that
are wider than 5 um and run side by side for more than 50 um (rule TM2.bR of
the kit).

The static IR-drop limit of 3% per rail is the block's share from its
TopMetal1 pins inward. The chip's drop down to those pins adds to it.

The block's nets meet the kit's antenna rules with the SRAMs' own metal
and gates counted: every gate input, an SRAM's included, has at most 200
times its gate area of metal on each layer, summed over the layers below,
unless a diode or driver joins it by that layer. The flow and sign-off judge
the database with SRAM views whose input gate areas allow for the macro's
own wire (block specification, Antennas), and ``make antenna-gds`` judges the
GDS with the SRAMs' drawn metal: no marker on release 1.6's layout (run R33).

The block contains filler cells (91,186 instances of ``sg13g2_fill_1`` to
``sg13g2_fill_8`` in run R15) but no metal fill on any layer. Sign-off of the
block does not check density. Density is therefore the chip's check, after
the chip's fill has been inserted over the block.

The block is one flat level: it holds no hardened partition, only standard
cells and the kit's SRAM macros. Sign-off therefore times it flat, and the
project has no flat-timing script across levels. At the chip, the block's
own Liberty model and SPEF stand for it, with the margins of Timing model.

Spare cells
===========

The block carries 45 clusters of spare cells for a change after masks that
uses the metal layers alone. Each cluster holds a scan flip-flop with reset
(``sg13g2_sdfrbpq_2``), two inverters, two NAND2 and two NOR2, a NAND2 with
one inverted input, an AND-OR invert (``sg13g2_a21oi_2``), an XOR2 and an
XNOR2, a 2:1 mux, a buffer, and a tie-high and a tie-low cell, on a grid of
9 by 5 over the core (see the block specification, Spare cells). Every
input is tied low through tie cells of its own cluster
(``spare_cNN_tie_I`` on the nets ``spare_cNN_low_I``) and every output is open, so the spare flip-flops are
held in reset, on no clock tree and no scan chain.

``make handoff`` writes the list of spares beside the views, as
``impulse_canceller_spare_cells.tsv``: one line for each spare and tie
cell, with its instance, cell, kind, cluster, origin in um from the block's
lower left corner, and orientation. The chip team uses it as follows to
make a metal-only change inside the block:

- Pick the spares of the kinds needed from the clusters nearest the logic
  that changes. No register lies more than 250 um (Manhattan) from a spare
  of each kind.
- Cut each input that the change uses from its tie net and wire it, and
  wire the output; a tie cell keeps its other loads.
- A spare flip-flop takes its clock from a leaf net below the same clock
  gate and clock domain as the registers it joins, its reset from their
  reset net (one with fewer than eight loads, the Liberty fanout limit),
  and joins the shortest scan chain so that the chains stay within one
  flip-flop of each other.
- Route on Metal1 to Metal5 and TopMetal1, leave the cells, their places
  and the pins as they are, and sign the block off again with the base
  layers, placement, pins and outline frozen against this release.

The spare cells are in the GDS, the LEF abstract's obstructions, the
netlist (with their tie nets) and the SPEF, and their inputs are constant,
so they draw leakage alone (0.13 uW at the typical corner). They are not in
the timing models, since no path reaches them.

Test
====

In test mode (``test_mode`` = 1) the ``hclk`` and ``fe_clk`` trees are fed
from ``clk``, and the reset synchronizers pass ``rst_n`` and ``fe_rst_n``
straight through. Shift runs at 20 MHz with ``scan_en`` = 1 through eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Capture runs on the same
test clock with ``scan_en`` = 0, and paths between the three trees are then
timed as paths within one clock. The tester must hold ``rst_n``,
``fe_rst_n`` and ``hresetn`` high through shift and capture. The block's
test constraints set them to 1 by case analysis, and the scan-shift
simulation fails if any of them falls during a shift. The functional
outputs are undefined during shift and must not be compared; only
``scan_out`` is. In capture the tester applies the functional inputs and
strobes the outputs within 20 ns of the test clock. The test pins are
listed in the next table.

===========  ===  ====  ==========  =====  =======  ===============================
Pin          Dir  Bits  Functional  Shift  Capture  Notes
===========  ===  ====  ==========  =====  =======  ===============================
test_mode    in   1     0           1      1        selects ``clk`` at the clock
                                                    multiplexers and bypasses the
                                                    reset synchronizers
scan_en      in   1     0           1      0        shift enable, ORed into every
                                                    clock gate
scan_in      in   8     any level   data   any      chain inputs, timed against
                                                    ``clk``
scan_out     out  8     chain ends  data   data     chain outputs, timed against
                                                    ``clk``
===========  ===  ====  ==========  =====  =======  ===============================

In functional operation ``scan_in`` and ``scan_out`` carry no data, and the
block only bounds their paths to 8 ns.

Hand-off views
==============

``make handoff`` writes the views below from the final database into
``build/impulse_canceller/handoff``. Each timing corner is written in
sessions of its own, one for each mode's constraints and one for each
model. At release 1.3's commit the same target writes that release's views
from the ECO's database.

============================================  ==============================================
View                                          Contents
============================================  ==============================================
``impulse_canceller.gds``                     the routed block with its filler cells
``impulse_canceller.lef``                     abstract with pins and obstructions, each pin
                                              cut out of its layer's obstruction
``impulse_canceller.v``                       routed Verilog netlist
``impulse_canceller_slow.lib``,               late timing model (max analysis)
``impulse_canceller_fast.lib``
``impulse_canceller_slow_early.lib``,         early timing model (min analysis)
``impulse_canceller_fast_early.lib``
``impulse_canceller_shift_slow.lib``,         late timing model of scan shift
``impulse_canceller_shift_fast.lib``
``impulse_canceller_shift_slow_early.lib``,   early timing model of scan shift
``impulse_canceller_shift_fast_early.lib``
``impulse_canceller_slow.spef``,              parasitics of the flow's extraction, equal
``impulse_canceller_fast.spef``               to sign-off's
``impulse_canceller_MODE_CORNER.sdc``         constraints of each mode (``func``,
                                              ``shift``, ``capture``) and corner, plain
                                              SDC with the corner's clock arrival resolved
``model_readback.rst``                        every interface's model figures beside the
                                              flat block's, in both modes at both corners
``pin_access.rpt``                            every pin and its access from outside
``port_timing_slow.rpt``,                     the model's port figures beside the routed
``port_timing_fast.rpt``,                     block's, port by port
``port_timing_shift_slow.rpt``,
``port_timing_shift_fast.rpt``
``flat_MODE_CORNER.rpt``                      worst setup and hold paths of the set timed
                                              flat
``approved_cells.py``,                        the approved-cell script and the list it
``approved_cells.txt``                        made
``impulse_canceller_spare_cells.tsv``         every spare and tie cell of the spare
                                              clusters with its cell, kind, cluster,
                                              origin and orientation
============================================  ==============================================

``make handoff`` also times the set flat as a chip would, with the netlist,
the SPEF and the resolved constraints of each mode and corner on the kit's
Liberty (``scripts/handoff_flat.tcl``). It fails on negative setup or hold
slack, on a loaded net without parasitics and on a port slack more than
0.1 ps from that under the block's own constraints (see Timing budgets).

The project's own constraints (``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``, which read ``boundary.sdc``) are not part of the set, since they source the
sign-off command's SDC file. The set above was written by ``make handoff``
from run R29's final database, the release run of release 1.5, whose
read-back compared 2,460 (func) and 888 (shift) port figures a corner, none
optimistic, and whose flat timing matched the block's own port slacks
within 0.05 ps in every mode at both corners. Release 1.3's set came from
run R20's ECO database. The figures of Timing budgets and Timing model
were taken on run R15's set. R20's read-back compared 2,456 (func)
and 888 (shift) port figures a corner, none optimistic, and its flat timing
matched the block's own port slacks within 0.05 ps.
