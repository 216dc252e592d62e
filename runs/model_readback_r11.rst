.. ============================================================================
.. model_readback.rst  Timing models read back beside the flat block
.. ============================================================================
.. Copied from the hand-off set of run R11 (make handoff); written by flow/handoff_check.tcl.

Timing model read-back
======================

Written by ``flow/handoff_check.tcl``. Each corner's late model (max
analysis) and early model (min analysis) stand for the block in a chip top
constrained by the block's resolved functional SDC, with no derate on the
block instance. Every figure is found with each driver of the inputs and
load of the outputs (Driver/load, in pF) of the next table, the first being
that of the block's constraints.

=============  ========
Driver         Load
=============  ========
sg13g2_buf_4   0.020
sg13g2_buf_16  0.005
sg13g2_buf_2   0.100
sg13g2_buf_1   0.300
=============  ========

Each row of a corner's table gives the most optimistic port and
environment of an interface for one figure, in ns from the ideal clock
edge at the clock port. Diff is the model's figure minus the flat
block's. A setup, hold or longest clock-to-output more than 0.005 ns
below the flat figure, or a shortest clock-to-output more than 0.005 ns
above it, fails.

Slow corner
-----------

The figures of the slow corner are given in the next table.

==============  ====================  =====  ====================  ============  ========  ========  ========  ==========
Interface       Figure                Ports  Port, edge            Driver/load   Model     Flat      Diff      Result
==============  ====================  =====  ====================  ============  ========  ========  ========  ==========
sample input    setup                 26     fe_data_i[0] rise     buf_1/0.300   0.1612    0.1612    0.0000    ok
sample input    hold                  26     fe_data_i[0] fall     buf_16/0.005  0.4078    0.4078    0.0000    ok
sample input    clock_to_output_max   1      fe_ready rise         buf_16/0.005  2.1178    2.1178    0.0000    ok
sample input    clock_to_output_min   1      fe_ready rise         buf_2/0.100   2.0381    2.0383    -0.0002   ok
soft output     setup                 1      soft_ready rise       buf_1/0.300   -0.0727   -0.0727   0.0000    ok
soft output     hold                  1      soft_ready rise       buf_16/0.005  2.9643    2.9640    0.0003    ok
soft output     clock_to_output_max   33     soft_data[14] fall    buf_16/0.005  4.4836    4.4836    0.0000    ok
soft output     clock_to_output_min   33     soft_data[21] fall    buf_2/0.100   4.1089    4.1089    0.0000    ok
AHB-Lite        setup                 53     haddr[0] rise         buf_1/0.300   1.3246    1.3246    0.0000    ok
AHB-Lite        hold                  53     haddr[3] rise         buf_16/0.005  0.5709    0.5709    0.0000    ok
AHB-Lite        clock_to_output_max   35     hrdata[0] rise        buf_16/0.005  1.9528    1.9528    0.0000    ok
AHB-Lite        clock_to_output_min   35     hrdata[0] rise        buf_2/0.100   1.8891    1.8891    0.0000    ok
==============  ====================  =====  ====================  ============  ========  ========  ========  ==========

Not compared, since the functional constraints only bound them by a path
delay: fe_rst_n, rst_n, scan_in[0], scan_in[1], scan_in[2], scan_in[3],
scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_out[0], scan_out[1],
scan_out[2], scan_out[3], scan_out[4], scan_out[5], scan_out[6],
scan_out[7].

Fast corner
-----------

The figures of the fast corner are given in the next table.

==============  ====================  =====  ====================  ============  ========  ========  ========  ==========
Interface       Figure                Ports  Port, edge            Driver/load   Model     Flat      Diff      Result
==============  ====================  =====  ====================  ============  ========  ========  ========  ==========
sample input    setup                 26     fe_data_i[3] fall     buf_1/0.300   0.0052    0.0052    0.0000    ok
sample input    hold                  26     fe_data_i[0] fall     buf_16/0.005  0.2100    0.2100    0.0000    ok
sample input    clock_to_output_max   1      fe_ready fall         buf_16/0.005  0.8470    0.8469    0.0001    ok
sample input    clock_to_output_min   1      fe_ready rise         buf_2/0.100   0.8246    0.8252    -0.0006   ok
soft output     setup                 1      soft_ready rise       buf_1/0.300   -0.1465   -0.1470   0.0005    ok
soft output     hold                  1      soft_ready rise       buf_16/0.005  1.2862    1.2860    0.0002    ok
soft output     clock_to_output_max   33     soft_data[14] fall    buf_16/0.005  1.8807    1.8807    0.0000    ok
soft output     clock_to_output_min   33     soft_data[17] rise    buf_2/0.100   1.7451    1.7451    0.0000    ok
AHB-Lite        setup                 53     haddr[0] rise         buf_1/0.300   0.4905    0.4905    0.0000    ok
AHB-Lite        hold                  53     haddr[10] rise        buf_16/0.005  0.2413    0.2413    0.0000    ok
AHB-Lite        clock_to_output_max   35     hrdata[22] rise       buf_16/0.005  0.8395    0.8395    0.0000    ok
AHB-Lite        clock_to_output_min   35     hrdata[14] fall       buf_2/0.100   0.7751    0.7751    0.0000    ok
==============  ====================  =====  ====================  ============  ========  ========  ========  ==========

Not compared, since the functional constraints only bound them by a path
delay: fe_rst_n, rst_n, scan_in[0], scan_in[1], scan_in[2], scan_in[3],
scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_out[0], scan_out[1],
scan_out[2], scan_out[3], scan_out[4], scan_out[5], scan_out[6],
scan_out[7].
