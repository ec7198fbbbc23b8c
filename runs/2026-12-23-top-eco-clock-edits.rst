========================================================
Clock and limit edits in the ECO rounds (route6, route7)
========================================================

Route6 is route4's detailed route, built again from synthesis with the
flow of a61653b on this machine, taken through the ECO rounds of 281d6f1
and the final stage. The rebuild repeated route4: placement, tree and
global route gave the same slacks (tree -0.574 ns, global route -2.964 ns,
ECO input -3.990 ns), and the lane's sign-off run gave the same figures
(SIGNOFF PASS, func setup +0.166 ns at slow).

Diagnosis
=========

Route5 left three misses in the sign-off run that the ECO did not reach:
setup in the sequencer's decision stage (-0.601 ns), slew and capacitance
limits (11 and 6 pins), and clock slew at the typical corner (329 ps on 42
register pins). Each was read again on the rebuilt tree (``cts.odb``, slow
corner, placement parasitics) and on the ECO's extracted input.

Setup. The worst path at the tree stage runs from
``u_sequencer.r_use_early`` and ``u_sequencer.u_control_sram.read_data``
into ``u_sequencer.d_task[*]``. Its launch clock reaches 3.525 ns, its
capture clock 2.879 ns: the launch branch passes ``clkbuf_4_7_0_clk_regs``
at (1,264, 1,067) um, which drives four buffers 900 um away at (1,615 to
1,648, 1,580 to 1,623) um, 0.531 ns in one level. The capturing registers
have room on the far side: the paths that ``d_task`` launches have
4.41 ns of slack and its hold at fast +0.349 ns; the read registers'
own inputs have 1.95 ns.

Clock slew. The tree builder sets each buffer at its branch point, and
where that falls on an SRAM, legalization puts it in another street.
``clkbuf_7_1__f_clk_regs`` stands at y = 958 um with its six leaf buffers
at y = 240 to 364 um (0.627 ns of slew at slow), and
``clkbuf_7_7__f_clk_regs`` at y = 958 um drives registers at y = 296 to
455 um directly (0.42 ns). On the extracted ECO input, 23 clock nets have
register clock pins over 0.19 ns at slow, each with a reach of 609 to
1,033 um.

Slew and load. After design repair on the extracted ECO input, 12 pins
stay over their slew limit (the statistics SRAM's eight address inputs,
worst ``A_ADDR[2]`` at 1.01 ns against 0.60 ns, a parked SRAM's
``A_WEN``, three SRAM data inputs) and 6 drivers over their capacitance
limit (up to 0.32 pF against 0.30). Design repair reports the violations
(99 slew, 95 capacitance) but judges each net from its Steiner tree, so a
net that breaks a limit only by its routed length round an SRAM row is
resized and left.

A trial that moved every tree buffer onto the load nearest its loads'
centroid at the tree stage (332 buffers moved) cut the leaf slews but
lengthened the levels above: ``clkbuf_2_1_1_clk_regs`` then drove a
buffer 1,350 um away (0.624 ns), register arrivals spread from 3.07 to
3.65 ns (5th to 95th percentile, against 3.07 to 3.43), and setup at the
tree stage read -0.721 ns against -0.574. It was not taken.

A trial of ``repair_timing -recover_power 100`` on the extracted ECO input
recovered 2,626 um2 of the 6,300 um2 that utilization is over by, and
took TNS from -261 to -875 ns and slew misses from 78 to 241. It was not
taken.

The change
==========

``flow/eco.tcl`` (281d6f1) adds three edits to each round, beside repair:

- At the start, a clock net whose register clock pins exceed 0.19 ns of
  slew at slow gets a tree buffer (``sg13g2_buf_16``) at the centroid of
  its far loads (those over half its longest reach away).
- After setup repair, each register that still fails, grouped by the clock
  net that drives it, is clocked later through ``sg13g2_buf_2`` buffers in
  series beside it, by what its slack needs plus 0.1 ns, by at most what
  the paths that it launches can give less 0.4 ns, and by at most 1 ns.
  Hold repair follows in the same round.
- After the last design repair, each load pin still over its slew limit
  gets a buffer (``sg13g2_buf_4``) beside it, and each driver still over
  its capacitance limit one beside it that takes its loads.

Route7 took the same detailed route through the rounds of 0007bfd, whose
setup repair aims 0.1 ns above the flow's margin of 0.05 ns: route5's and
route6's rounds had extracted 75 to 105 ps below repair's own estimate
(-0.513 against -0.618 ns, -0.026 against -0.101 ns).

ECO figures
===========

Figures at slow (setup) and slow / fast (hold), ``func`` with
``test_mode`` held and the scan enable free, from the ECO's own log;
"extracted" lines are after the round's detailed route and extraction.

==========================  ==========  =========  ===============  ==================================
Step                        Setup (ns)  TNS (ns)   Hold (ns)        Edits
==========================  ==========  =========  ===============  ==================================
Routed, before the ECO      -3.990      -261.1     -0.360 / -0.184
Route6 round 1, estimate    -0.165      -0.214     +0.050 / +0.050  23 clock nets, 69 registers later,
                                                                    18 limit buffers
Route6 round 1, extracted   -1.252      -13.06     -0.022 / -0.035
Route6 round 2, extracted   -0.114      -2.078     +0.049 / +0.014  2 registers later, 1 limit buffer
Route6 round 3, extracted   -0.101      -0.729     +0.058 / +0.013  1 clock net, 1 limit buffer
Route7 round 1, extracted   -0.836      -10.89     -0.030 / -0.040  as route6's round 1
Route7 round 2, extracted   -0.132      -1.033     +0.066 / +0.011  1 register later, 4 limit buffers
Route7 round 3, extracted   -0.063      -0.096     +0.067 / +0.011
==========================  ==========  =========  ===============  ==================================

Round 1's extraction read worse than its estimate on the locator's
``decide_itt_match`` (-1.252 ns on route6), as in route5; the rounds after
it recovered. Every round routed without violation and left no antenna
net. Route6's stage took 47 minutes on 8 threads; route7's 45 minutes,
20 of them beside another run. Route6 added 108 skew buffers, 24 clock
buffers and 20 limit buffers; route7 107, 23 and 22. Design area after
fill: 3,439,600 um2 (route6) and 3,440,512 um2 (route7), against route5's
3,437,626.

What is left in route7 is two endpoints: the R2T word SRAM's early clock
gate enable (``u_tasks.u_r2t_word.u_early_gate``) from the generator's
task index at -0.063 ns, and ``u_sequencer.d_exp[28]`` at -0.03 ns from
``u_sequencer.r_use_early``, whose clock arrives late in the tree (3.525
ns at the tree stage). The skew edit left the latter: the paths that its
capturing register launches have no room (-0.126 ns after the margin). A
launch clocked earlier, or the tree's late branch, would be the next fix.

Sign-off runs
=============

Whole sign-off runs of both (``-j 6`` for route6, ``-j 8`` for route7;
route7's with ``--record``), slow / typical / fast:

=====================================  ==========================  ==========================
Figure                                 Route6 (SIGNOFF FAIL)       Route7 (SIGNOFF FAIL)
=====================================  ==========================  ==========================
``func``, ``sw_off`` setup (ns)        -0.101 / +1.568 / +2.359    -0.063 / +1.628 / +2.374
Endpoints missing, TNS (ns)            26, -0.729                  2, -0.096
``shift`` setup (ns)                   +0.892 / +3.887 / +5.501    +1.046 / +3.930 / +5.495
Hold, every mode (ns)                  +0.059 / +0.055 / +0.013    +0.067 / +0.051 / +0.011
Slew / capacitance pins over, slow     0 / 0                       0 / 0
Clock slew at typical (ps)             149.26, none over           154.09, 2 of 8,304 over
Port skew                              met                         met
DRC, LVS                               0, 13 of 13                 0, 13 of 13
IR VDD / VDD_SW / VSS                  0.631 / 0.309 / 0.697%      0.631 / 0.309 / 0.697%
Power, typical workload                76.27 mW                    76.26 mW
=====================================  ==========================  ==========================

Route6's run failed its electrical and clock checks only on the pending
rows that route5 had left (nothing failed under them), so the rows went
before route7's run. Route7's run fails the clock check on the two pins
above; its slack and size stand open under their pending rows; every
other check passes, DRC in 2,547 s.

The project's own scripts on route7 and the routed lane:

- ``make sta``: flat ``func`` setup -0.063 / +1.481 / +2.258 ns, hold
  +0.067 / +0.051 / +0.011 ns; ``shift`` met. Clock insertion at slow
  2.44 to 3.81 ns over the top's registers, 2.71 to 3.04 ns at the SRAM
  pins, 2.60 to 3.21 ns over the lanes' registers: a spread of 1.36 ns,
  its late end the registers that the skew edit clocks later.
  Utilization 56.17% against 56% (fails). IR summed over both levels at
  1.25 times the power: VDD 0.838%, VDD_SW 0.436%, VSS 0.932% (passes).
- ``make sim`` on route7 and on route6: scan shift through all 31 chains
  (8,512 bits), the four-state reset (404 cycles) and domain-off (98
  commands, 1,588 cycles with lanes 2 and 3 off, no unknown past the
  clamps) pass.

Not taken further this time: the clock slew rule's threshold (0.19 ns at
slow) left two pins 4 ps over at typical on route7; a lower threshold, or
a check at the typical corner, is the next step, with a launch clocked
earlier for ``u_sequencer.r_use_early``.
