==============================
Pipelined RTL through placement
==============================

After the task unit (41c19b6) and the sequencer, arbiter and command FIFO
(1fdf27b) were pipelined, both levels went through ``make flow`` again from
synthesis, on the RTL of commit 0e3ceee and the trial core of 2,700 x
1,800 um. The figures are at the slow corner with ideal clocks, 5% derate,
250 ps of setup uncertainty and placement parasitics.

=======================  ======================  ======================
Figure                   Before (first run)      After
=======================  ======================  ======================
func WNS (ns)            -5.593                  -10.921
func TNS (ns)            -10,577.9               -2,169.3
sw_off WNS (ns)          -5.593                  -10.921
shift WNS (ns)           +0.972                  +1.240
Hold, fast corner (ns)   -0.224                  -0.225
Lane func WNS (ns)       +0.090                  +0.090
Utilization, detailed    0.582 (plan's core)     0.565 (trial core)
=======================  ======================  ======================

The total negative slack fell by a factor of five: the locator, the flag
maps, the credit loop and the command FIFO's ready no longer lead the list.
The worst slack got worse, because one new loop is longer than anything
before it. The free map's refill, which now runs a cycle behind the take,
starts and ends in its own registers and in ``u_sequencer.r_older_hit``::

    Startpoint: _93784_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_sequencer.u_free_map.fill_slot[3]$_SDFF_PN1_
                                       -10.803   slack (VIOLATED)

The registers named ``_93784_`` and the like are flops that synthesis moved
out of the free map's hierarchy. The refill searches 512 bits and masks the
index refilled last in the same cycle; that search must be split over two
stages, or made hierarchical (a 16-bit summary of 32-bit groups), before the
next placement.

The detailed placement also filled the trial core to 0.565, just over the
56% target, so the floorplan check failed on the detailed placement while it
passed on the global one in CI (0.560 or less). Not checked here: routing,
clock tree, extracted parasitics.
