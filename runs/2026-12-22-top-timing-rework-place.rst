==========================================
Timing rework of the top through placement
==========================================

The worst placed paths of 0e3ceee were reworked unit by unit and the top
level was placed again from synthesis on each result, with the placed lane's
views, the trial core of 2,700 x 1,800 um, the slow corner, ideal clocks, 5%
derate, 250 ps of setup uncertainty and placement parasitics. The flow's own
stages ran unchanged on a copy of ``rtl/``.

============================  ==========  ==========  ==========
Figure                        0e3ceee     f2321b0     2f4ada3
============================  ==========  ==========  ==========
func WNS (ns)                 -10.921     -2.929      -3.259
func TNS (ns)                 -2,169.3    -642.0      -657.8
sw_off WNS (ns)               -10.921     -2.929      -3.259
shift WNS (ns)                +1.240      +0.950      +0.546
Hold, fast corner (ns)        -0.225      -0.220      -0.247
============================  ==========  ==========  ==========

At f2321b0 the free map became sixteen 32-bit words, each with its lowest
free index held in a register, and the sequencer takes its task index from a
spare pair of its own that a registered pull refills. The refill loop that
led at -10.9 ns no longer appears. The locator gained a Decide stage, the
task flag lookup is split over two cycles, and the arbiter's inputs start
from registers. The worst groups left were all in the sequencer::

    -2.929     3 u_sequencer.u_control_sram -> u_sequencer.u_drain_engine
    -2.919    79 u_sequencer.u_control_sram -> u_sequencer
    -2.346   141 dma_command_ready -> u_command_fifo
    -2.132   146 u_sequencer.u_drain_engine -> u_arbiter

At 2f4ada3 the window test was split at bit 9, the increments formed ahead
of the select, and the command FIFO's ready reduced to the head's load
enable. Without wires these cut the sequencer's deepest path from 7.6 to
5.4 ns, but placed the worst path got 0.33 ns worse::

    -3.259    96 u_sequencer.u_control_sram -> u_sequencer
    -2.419   110 u_sequencer -> u_sequencer.u_drain_engine
    -2.406   119 u_sequencer.u_drain_engine -> u_arbiter
    -0.908    23 u_power.u_core_reset -> u_tasks.u_generator (recovery)

The ``dma_command_ready`` group is gone. The remaining paths spend half their
time in fanout buffers and wire: the session SRAMs' read registers sit at
the macros' pins in the sequencer sandwich, and each control-word bit feeds
every slot computation and valid-map look-up in the street. Estimates
without wires therefore no longer predict these paths. The core reset now
shows too: one synchronizer drives about 7,000 reset pins through a tree of
weak buffers that adds 8 ns.

Not met: the -0.40 ns target at placement. Not checked here: clock tree,
routing and extracted parasitics (see the run record "Top clock tree and
global route").
