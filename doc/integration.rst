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
constrain and bring up the block. Figures of the layout come from run R8
(build at commit 3194941), which is signed off. Its whole sign-off run ended
in SIGNOFF PASS, and the project's own checks (``make signoff``) passed as
well.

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
pins of the block's registers in run R8, measured by
``scripts/check_clock_tree.tcl`` on the flow's extraction of the final
database. Each register counts with the midpoint of its early and late
arrival, and the clock port is driven by ``sg13g2_buf_4``.

========  ======  =========  ========  ========  ========
Clock     Corner  Registers  Mean      Least     Greatest
========  ======  =========  ========  ========  ========
clk       slow    4148       3.805 ns  3.614 ns  4.176 ns
hclk      slow    101        1.272 ns  1.210 ns  1.357 ns
fe_clk    slow    220        1.164 ns  1.145 ns  1.189 ns
clk       fast    4148       1.577 ns  1.497 ns  1.703 ns
hclk      fast    101        0.530 ns  0.506 ns  0.566 ns
fe_clk    fast    220        0.484 ns  0.475 ns  0.492 ns
========  ======  =========  ========  ========  ========

The 13 SRAM clock pins hang on a branch of their own and arrive 0.96 to
1.11 ns before the ``clk`` register mean at the slow corner, and 0.43 to
0.46 ns before it at the fast corner. The ``clk`` registers spread over
0.562 ns at the slow corner and 0.206 ns at the fast corner, within the
project's limit of 0.6 ns. The chip's clock tree must allow for the block's
insertion delay.

The ``clk`` pin loads its driver with 43.0 fF at the slow corner and 35.8 fF
at the fast corner, close to run R6 (34.6 fF and 29.9 fF). Most of it is wire
inside the block, to the head of the always-on delay chain beside the port
and to the first buffer towards the root gate. Driven by ``sg13g2_buf_4`` as
above, the edge at the pin has a slew of 0.09 ns at the slow corner and
0.03 ns at the fast corner, and the insertion delays of the table include
its effect.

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
the block. The core is ready (BUS_STATUS.CORE_READY) a few ``hclk`` cycles
after ``rst_n`` is released.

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
of run R8 are given in the next table.

========  =====  ======  ==========  ==========
Clock     Mode   Corner  Early       Late
========  =====  ======  ==========  ==========
clk       func   slow    3.5692 ns   4.0404 ns
hclk      func   slow    1.1952 ns   1.3573 ns
fe_clk    func   slow    1.0809 ns   1.2477 ns
clk       shift  slow    3.5567 ns   4.0098 ns
clk       func   fast    1.4771 ns   1.6775 ns
hclk      func   fast    0.4957 ns   0.5647 ns
fe_clk    func   fast    0.4462 ns   0.5211 ns
clk       shift  fast    1.4684 ns   1.6694 ns
========  =====  ======  ==========  ==========

For example, the ``-max`` input delay of ``fe_data_i`` at the slow corner is
16 + 1.2477 = 17.2477 ns, and the ``-max`` output delay of ``soft_data`` is
3.9 - 4.0404 = -0.1404 ns. Each of the four files written from run R8's
database was read once in a fresh timing session with the hand-off netlist
and the SPEF of its corner. Each read without a warning and gave the worst
setup and hold slack of every port within 0.1 ps of the block's own
constraints.

Timing model
============

The Liberty model of each corner gives the block's setup and hold at every
input, its clock-to-output at every output (a table over the load) and the
insertion delay of each clock. It is written without the ports' driving
cell. ``flow/handoff_check.tcl`` places the model in a top whose ports are
the block's, constrains the top with the block's resolved functional SDC and
sets the model's port figures beside those of the routed block
(``port_timing_slow.rpt``, ``port_timing_fast.rpt``). The largest difference
over the ports of each interface is given in the next table, as the model's
figure minus the flat one, from run R8's final database.

==============  ==========================  ========  ========
Interface       Figure                      Slow      Fast
==============  ==========================  ========  ========
sample input    input setup                 -0.165    -0.068
sample input    input hold                  -0.112    -0.041
sample input    longest clock-to-output     -0.042    -0.012
sample input    shortest clock-to-output    -0.008    +0.005
soft output     input setup                 -0.308    -0.127
soft output     input hold                  -0.237    -0.090
soft output     longest clock-to-output     -0.050    -0.010
soft output     shortest clock-to-output    +0.042    +0.043
AHB-Lite        input setup                 -0.189    -0.075
AHB-Lite        input hold                  -0.123    -0.047
AHB-Lite        longest clock-to-output     -0.033    -0.010
AHB-Lite        shortest clock-to-output    +0.021    +0.018
==============  ==========================  ========  ========

Apart from the shortest clock-to-output of ``fe_ready`` at the slow corner,
every difference makes the model optimistic. There are three causes:

- OpenSTA writes the model from nominal delays and leaves out the 5% early
  and late derates of the block's constraints. At the slow corner, models
  written with and without them were the same file. A chip that derates the
  block's instance like its own cells restores them on the
  clock-to-output arcs, which are cell delays, but not on the setup and
  hold values, which are timing checks. Setup and hold therefore fall
  short by about 5% of the clock insertion delay and the input path, most
  at ``soft_ready``, whose registers sit at the end of the long ``clk``
  tree.
- The model keeps one clock-to-output arc for each output edge, taken from
  the slowest path, so its shortest clock-to-output exceeds the flat one.
- The model is written with ideal edges at the block's ports, so it does not
  see the slew of the clock port's driver. This accounts for most of the
  difference in the longest clock-to-output. It is largest at the soft
  output at the slow corner, since the ``clk`` pin carries the heaviest
  load of the three clock pins and slows the driver's edge most.

With the derates and port drivers left out on both sides, a trial at the slow
corner on run R8's database gave the model's setup and hold within 1 ps of
the flat figures. Its longest clock-to-output was up to 28 ps above the flat
one, about the delay that the model's own output pin capacitance adds to the
load. The chip must add the differences of the table as margin at the
block's ports, or time the block flat with its netlist, SPEF and resolved
constraints.

The SPEF files of the set are the flow's extraction, with the capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner. Timed flat
on them, run R8 misses setup at the slow corner by up to 34 ps on three
``clk`` paths inside the transform engine, while sign-off, on its own
extraction, gives the worst of them a slack of +0.188 ns.

Physical
========

Signal pins lie on the west (sample input and test), east (soft output) and
north (AHB-Lite, ``clk`` and ``rst_n``) edges, on Metal2 along the north edge
and on Metal3 along the others. The block routes on Metal1 to TopMetal1 and
draws nothing on TopMetal2, which belongs to the chip. The abstract
obstructs Metal1 to TopMetal1 over the whole block except a 29.6 um strip
along the south edge, which holds no metal.

The supply pins are the vertical TopMetal1 straps of VDD and VSS, which
alternate every 20 um. They are given in the next table from run R8's final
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

The block contains filler cells (89,798 instances of ``sg13g2_fill_1`` to
``sg13g2_fill_8`` in run R8) but no metal fill on any layer. Sign-off of the
block does not check density. Density is therefore the chip's check, after
the chip's fill has been inserted over the block.

The block is one flat level: it holds no hardened partition, only standard
cells and the kit's SRAM macros. Sign-off therefore times it flat, and the
project has no flat-timing script across levels. At the chip, the block's
own Liberty model and SPEF stand for it, with the margins of Timing model.

Test
====

In test mode (``test_mode`` = 1) the ``hclk`` and ``fe_clk`` trees are fed
from ``clk``, and the reset synchronizers pass ``rst_n`` and ``fe_rst_n``
straight through. Shift runs at 20 MHz with ``scan_en`` = 1 through eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Hold ``rst_n``,
``fe_rst_n`` and ``hresetn`` high during shift. The test pins are listed in
the next table.

===========  ===  ====  ==========  =====  ====================================
Pin          Dir  Bits  Functional  Shift  Notes
===========  ===  ====  ==========  =====  ====================================
test_mode    in   1     0           1      selects ``clk`` at the clock
                                           multiplexers and bypasses the reset
                                           synchronizers
scan_en      in   1     0           1      shift enable, ORed into every clock
                                           gate
scan_in      in   8     any level   data   chain inputs, timed against ``clk``
scan_out     out  8     chain ends  data   chain outputs, timed against ``clk``
===========  ===  ====  ==========  =====  ====================================

In functional operation ``scan_in`` and ``scan_out`` carry no data, and the
block only bounds their paths to 8 ns.

Hand-off views
==============

``make handoff`` writes the views below from the final database into
``build/impulse_canceller/handoff``. Each timing corner is written in
sessions of its own, one for each mode's constraints and one for the model.

======================================  ==============================================
View                                    Contents
======================================  ==============================================
``impulse_canceller.gds``               the routed block with its filler cells
``impulse_canceller.lef``               abstract with pins and obstructions
``impulse_canceller.v``                 routed Verilog netlist
``impulse_canceller_slow.lib``,         timing model, written without the ports'
``impulse_canceller_fast.lib``          driving cell
``impulse_canceller_slow.spef``,        parasitics of the flow's extraction
``impulse_canceller_fast.spef``
``impulse_canceller_func_slow.sdc``,    functional constraints, plain SDC with the
``impulse_canceller_func_fast.sdc``     corner's clock arrival resolved
``impulse_canceller_shift_slow.sdc``,   shift constraints, plain SDC with the
``impulse_canceller_shift_fast.sdc``    corner's clock arrival resolved
``port_timing_slow.rpt``,               the model's port figures beside the routed
``port_timing_fast.rpt``                block's
``approved_cells.py``,                  the approved-cell script and the list it
``approved_cells.txt``                  made
======================================  ==============================================

The project's own constraints (``constraints/func.sdc`` and ``shift.sdc``,
which read ``boundary.sdc``) are not part of the set, since they source the
sign-off command's SDC file. The set above was written by ``make handoff``
from run R8's final database, and the figures of Timing budgets and Timing
model come from it.
