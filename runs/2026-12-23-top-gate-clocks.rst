==================================
Top clock gates hung by target arrival
==================================

Cause
=====

The sign-off run of route3 missed setup by 1.668 ns, against +0.036 ns at
placement with ideal clocks. Its worst paths crossed between branches of the
clock tree that arrived up to 1 ns apart. The arrivals at the top's 8,244
register clock pins were read from route3's final database with its slow
SPEF:

- The tree builder had put the 61 clock gates on a macro tree of their own,
  in clusters of up to 4 over 1,569 um, and balanced it against the
  register tree by a chain of ten buffers at the register tree's root. The
  gated registers landed 0.4 to 0.7 ns after the ungated ones (median 3.66
  against 3.27 ns), and the locator's update registers up to 5.29 ns.
- Two lanes hung straight on the register tree's root chain and trunk with
  wires of 1,323 to 1,867 um (``u_lane3/clk`` on
  ``clkbuf_1_0_1_clk_regs``). That wire slowed every register behind the
  same buffer, one of them 0.56 ns at a single level.
- Hold repair then put 2,250 delay cells in, some on setup-critical paths
  (a 0.68 ns ``dlygate4sd3`` on the worst path).

Fix
===

``flow/gate_clocks.tcl`` (top level, ``CTS_GATE_SCRIPT``) takes each clock
gate fed from the clock port off its tree after the tree is built, with a
lead equal to its own tree's median latency, and removes the gates' old
tree. ``flow/macro_clocks.tcl`` then hangs gates and macros together:

1. Each pin's target is the median arrival of the ungated registers within
   200 um, less its lead. The driver is the free tree output nearest the
   target, counting 0.06 ns for a new buffer and 0.26 ps/um of wire, which
   is what placement parasitics gave on the first trial below.
2. Each hung pin gets a buffer of its own beside the tree buffer, so its
   wire never loads the tree.
3. Once the long wires are buffered and the cells legal, each pin whose
   effective arrival (its gated registers' median, or its own plus its
   lead) misses the registers round it by more than 0.08 ns has its buffer
   moved to the driver that corrects it.

Trials on route3's placement
============================

The trials took route3's detailed placement (a6ae1ec, trial core) through
the tree and the steps above, without timing repair. Arrivals are at the
slow corner with placement parasitics.

==========================================  =============  ==============  ==============
Figure, before timing repair                route3 tree    Gates hung,     With the
                                                           no correction   correction
==========================================  =============  ==============  ==============
Register arrivals, 5th to 95th pct. (ns)    3.19 to 3.87   2.84 to 3.77    3.31 to 3.81
Latest register arrival (ns)                4.27           3.92            3.97
Gated / ungated median (ns)                 3.66 / 3.27    3.29 / 3.56     3.52 / 3.45
Setup WNS, flow mode (ns)                   -2.181         -1.960          -2.000
Worst hold, flow mode (ns)                  -1.112         -1.112          -0.744
==========================================  =============  ==============  ==============

The first form counted 0.12 ns and 0.35 ps/um for the new buffer and wire,
and hung the gates about 0.3 ns early. A form that hung every pin twice,
the second time with targets moved by the 0.2 ns that the new buffers had
added to the registers, left the gates 0.2 ns late once repair_clock_nets
and legalization had run. The correction after legalization replaced it.
