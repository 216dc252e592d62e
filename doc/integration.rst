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
constrain and bring up the block.

Clocks and resets
=================

The block takes three mutually asynchronous clocks and one reset for each of
them, as listed in the next table.

========  ==========  ==============  ===========================================
Clock     Frequency   Reset           Notes
========  ==========  ==============  ===========================================
clk       115 MHz     rst_n           asynchronous reset, 32 cycles at least
hclk      50 MHz      hresetn         release synchronous to hclk, 8 cycles
fe_clk    25 MHz      fe_rst_n        asynchronous reset, 8 cycles at least
========  ==========  ==============  ===========================================

Every clock must run while its reset is asserted. ``hresetn`` must come from
the fabric's reset controller, released on a rising edge of ``hclk``, since
the block times it against its input delay and has no synchronizer for it.
The resets may be applied in any order.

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

Physical
========

Signal pins lie on the west (sample input and test), east (soft output) and
north (AHB-Lite, ``clk`` and ``rst_n``) edges. The block routes on Metal1 to
TopMetal1 and draws nothing on TopMetal2, which belongs to the chip. The
supply pins are the TopMetal1 straps of VDD and VSS. The chip's TopMetal2
straps over the block must keep 5 um between lines that are wider than 5 um
and run side by side for more than 50 um (rule TM2.bR of the kit).

The static IR-drop limit of 3% per rail is the block's share from its
TopMetal1 pins inward. The chip's drop down to those pins adds to it.

The block is one flat level: it holds no hardened partition, only standard
cells and the kit's SRAM macros. Sign-off therefore times it flat, and the
project has no flat-timing script across levels. At the chip, the block's
own Liberty model and SPEF stand for it.

Test
====

In test mode (``test_mode`` = 1) the ``hclk`` and ``fe_clk`` trees are fed
from ``clk``, and the reset synchronizers pass ``rst_n`` and ``fe_rst_n``
straight through. Shift runs at 20 MHz with ``scan_en`` = 1 through eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Hold ``rst_n``,
``fe_rst_n`` and ``hresetn`` high during shift.

Hand-off views
==============

``make handoff`` writes the views below from the final database into
``build/impulse_canceller/handoff``. The set of run R6 was made so.

==================================  ================================================
View                                Contents
==================================  ================================================
``impulse_canceller.gds``           the routed block with its filler cells
``impulse_canceller.lef``           abstract with pins and obstructions
``impulse_canceller_slow.lib``,     timing model, each corner written in a session
``impulse_canceller_fast.lib``      of its own
``impulse_canceller.v``             routed Verilog netlist
``impulse_canceller_slow.spef``,    parasitics of the flow's extraction, one file a
``impulse_canceller_fast.spef``     corner
``impulse_canceller.sdc``,          functional and shift constraints as written;
``impulse_canceller_shift.sdc``     the functional file sources the sign-off
                                    command's SDC helpers
``impulse_canceller_slow.sdc``,     the functional constraints as read at each
``impulse_canceller_fast.sdc``      corner, helpers resolved, without the ports'
                                    driving cell
``approved_cells.py``,              the approved-cell script and the list it made
``approved_cells.txt``
==================================  ================================================

The timing models are written from constraints without the ports' driving
cell, which would otherwise count into every arc.
