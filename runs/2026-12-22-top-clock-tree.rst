=================================
Top clock tree and global route
=================================

The first clock trees of the top level were built on the detailed placement
of 0e3ceee with ``flow/cts.tcl`` (the lane's stage script), in trial builds
that stopped after the tree, to see where the latency goes before timing
repair. Latencies are the slow corner's, with placement parasitics.

==========================================  =========  ==========  ==============  =====
Trial                                       SRAM CLK   Lane clk    Gate vs flop    Delay
                                            (ns)       (ns)        skew (ns)       bufs
==========================================  =========  ==========  ==============  =====
buf_8, a buffer every 100 um                4.13-4.73  3.08-3.22   2.48            202
buf_16, every 250 um                        3.22-4.11  2.26-2.42   1.86            163
buf_16, every 400 um                        3.21-4.03  2.21-2.53   1.74            162
250 um with ``-balance_levels``             3.22-4.11  2.26-2.42   1.86            163
250 um, each macro's clock behind a buffer  3.23-4.10  2.26-2.33   1.73            107
250 um with ``-no_insertion_delay``         2.31-2.78  2.38-2.49   2.45            none
==========================================  =========  ==========  ==============  =====

At 100 um the trunk over the 2.7 mm core took about twenty buffers in
series, and 202 delay buffers were added to balance it, so the 250 um
spacing with the larger buffers was kept. None of the trials changed the
main effect. The tree builder puts the clock gates, the SRAMs and the lanes
on one macro tree and balances it against the register tree at the gates'
clock pins, and the registers behind each gate then arrive later by the
gate and its own subtree. The balancer delays every other register to
match, so the gates' clock pins sit about 1.7 ns ahead of the registers that
drive their enables, and the SRAMs' clock pins land about 1 ns after the
registers that read them (3.2 ns at the 250 um trial)::

    Clock clk
       3.70 source latency u_power.u_core_reset.stage2$_DFF_PN0_/CLK ^
      -1.71 target latency u_tasks.u_locator.u_access_gate.u_cell/CLK ^
       2.24 setup skew

The first pass then ran from synthesis of f2321b0 on the routed lane's views
through the tree, repair and global route. After the tree the design repair
held every net to 0.40 ns of slew and inserted 9,865 buffers, hold repair
added 4,208 buffers for 3,198 endpoints, and the cells over the core rose
from 56.5% to 76% with the lanes counted by their outlines (65.7% with
their cells, as ``make sta-utilization`` counts them).

===============================  =============  ==============
Figure                           Placed         After the tree
===============================  =============  ==============
func WNS (ns)                    -2.929         -4.249
func TNS (ns)                    -642.0         -950.8
Hold, fast corner (ns)           -0.220         -0.004
Core utilization, macros in      56.5%          76%
===============================  =============  ==============

Global route then ran its 50 extra iterations for about 65 minutes and ended
with overflow on every signal layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          482780        327935           67.93%             1 / 19 / 14240
    Metal3          600317        472994           78.79%            32 /  1 / 14479
    Metal4          487784        188944           38.74%             2 / 35 / 12394
    Metal5          611296        245899           40.23%            14 /  2 / 7818
    Total          2182177       1235772           56.63%            49 / 57 / 48931
    [ERROR GRT-0116] Global routing finished with congestion.

Binned by 300 um squares, the worst overflow lies west of x = 600 um between
y = 600 and 1,200 um (14,242 of the 44,288 that the congestion report
lists), where the four lanes' outputs, the ``tcp_r2t_`` pins in the gap
between lanes 1 and 2 and the clamps meet the arbiter column, with the lanes
blocking every layer up to Metal5. The rest is spread over the output column
and the dispatch street, where the tree's buffers crowd the cells.

Detailed routing of the top was not started, since the rule is to start it
only with no overflow and timing nearly met. Three causes are to be taken
out before the next pass: the gates and SRAMs on the macro tree, whose
imbalance the repair pays for in hold buffers; slew repair at 0.40 ns over a
2.7 mm die, which placed 9,865 buffers; and the placed timing of the
sequencer. The lane column then needs a channel between lanes 1 and 2 wide
enough for the ``tcp_r2t_`` wiring and the lanes' descriptor buses.
