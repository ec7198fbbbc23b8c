==================================================================
Port-path gates, useful skew at the ECO and release 1.2 (route15)
==================================================================

Route13 (6571f1e, run record "Clock gating for the workload's power
(route12 and route13)") met the power goal with 49.49 mW but failed the
top's sign-off on setup at slow (-0.142 ns after the ECO's second round,
its third stopped twice on DRT-1231) and on the port register offset
(0.603 ns against 0.5 ns). This record gives the causes found on route13's
databases, the flow changes of commits d928b9b to 76524cb, the partial run
route14 and the clean-clone run route15.

Causes on route13
=================

Port register offset
--------------------

The place FIFO's output entry (``u_tasks.u_place_fifo.entry[0]``, 123
registers that drive ``dma_place_data``) arrived at 3.034 ns at slow, the
mean of all registers at 2.431 ns. Its gate had been hung by the median
arrival of the registers round it in the east region, not by the mean that
the port budgets count from. At the end of the tree stage (``cts.odb``,
placement parasitics) the entry's registers already arrived 0.60 ns after
the mean (3.338 against 2.736 ns) and 0.46 ns after their own reference,
although the stage's correction had aimed them within 0.08 ns of it: the
gated trees move in the repair and legalization that follow the
correction. Run again on that database, the correction moved 43 of 103
gates and left a median error of 0.035 ns (the progress table's late gate
from +0.41 to +0.07 ns). The R2T generator's beat gate, whose 64 registers
drive ``tcp_r2t_data``, arrived 0.23 ns after the mean at the tree and
0.51 ns after it at sign-off, behind two clock slew buffers that the ECO
had put on its widest leaf.

Setup at slow
-------------

Route13's 21 endpoints left after its second ECO round (the drain engine's
``look_stored``, ``d_task`` and ``d_exp``) had their capture clocks 0.25 to
0.28 ns before their launch clocks, while their own outputs had 0.79 to
5.98 ns to spare and their data inputs 0.34 to 0.71 ns of hold at fast.
Repair found no move: its third round estimated -0.151 ns against -0.142
before it. The third round's detailed route stopped on DRT-1231
(``_78756_/SCD``), and once more after the one retry on another pin
(``_79201_/SCD``).

Flow changes
============

.. table:: Commits

   ========  ====================================================================
   Commit    Change
   ========  ====================================================================
   d928b9b   Gates whose registers lie on port paths aim at the tree's mean
             arrival; a second correction of the hung pins after hold repair,
             then hold repair again; useful skew at the ECO's last setup misses;
             up to four retries of a detailed route stopped by DRT-1231
   d8548ac   ECO rounds judged against 0.03 ns of setup and 0.01 ns of hold
   38c3e36   Each ECO round moves a port-path gate whose port registers reach
             over 0.3 ns from the mean at slow; the tree stage aims their
             midrange, not their median, at the mean
   877a630   The hanging-buffer move shared by both
   fafe8a8   The skew report counts the useful-skew buffers (no flow change)
   76524cb   Useful skew: hold room read from other startpoints than the
             register's own enable loop, and as many buffers as the room allows
   ========  ====================================================================

The specification, section 10, describes the clocking that results. The
ECO goals of 0.03 ns of setup and 0.01 ns of hold are twice the movement
that a rebuild of release 1.1 on another machine showed (0.015 ns of setup
in ``func`` and ``sw_off``, 0.004 ns of hold at fast): a round that meets
setup and hold by less does not end the rounds, and scores against a
round that meets them by more.

Trials on route13's databases
=============================

Each change was tried on route13's own databases in a scratch session
before it went into the flow:

* The second correction, on route13's ``cts.odb``: 43 of 103 pins moved,
  median error 0.052 ns before and 0.035 ns after.
* The useful-skew step, on route13's ECO result with its extracted
  parasitics: 35 registers behind 72 buffers, setup from -0.142 to
  +0.159 ns by estimate, hold at fast from +0.022 to +0.017 ns and
  +0.110 ns after hold repair (27 hold buffers).
* The port-gate step, on the same database: the beat gate moved 0.178 ns
  earlier, the place FIFO's entries 0 and 1 by 0.589 and 0.336 ns; setup
  then read -0.223 ns by estimate before the round's repair.

Route14 (877a630, stopped)
==========================

Route14 was ``make -j 2 signoff`` in a clean clone of 877a630, begun at
08:12. Two earlier starts at d928b9b and d8548ac were stopped within
minutes, to take the next change. Route14 was stopped in its ECO's third
round, once its second round showed what the skew rule of 877a630 left;
route15 had been started beside it.

.. table:: Stages at slow (setup WNS, ns; area um2)

   ==================================  ===========  ===========
   Stage                               route13      route14
   ==================================  ===========  ===========
   Tree, after repair                  -0.284       -0.271
   Chain buffers removed at the tree   175          163
   Hold buffers at the tree            1,404        1,194 + 373
   Area after the tree                 3,398,017    3,399,951
   Global route, repair's own view     -0.394       -0.438
   Detailed route, extracted           -1.319       -0.601
   Loss, global to detailed route      0.93         0.16
   ECO round 1 (setup / hold fast)     -0.277 /     -0.339 /
                                       -0.024       -0.000
   ECO round 2                         -0.142 /     -0.131 /
                                       +0.022       +0.072
   ECO round 3                         failed       stopped
   ==================================  ===========  ===========

The second correction at the tree stage moved 35 of 129 pins (median error
0.042 ns before) and the second hold repair added 373 buffers. Six gates
were found on port paths: the place FIFO's entries 0 to 2, the beat gate
and the two APB gates on ``pclk``. At the end of the tree stage the place
FIFO's output entry arrived 0.08 ns after the mean of all registers (its
latest register 0.18 ns), and the beat gate's latest 0.21 ns after it
(route13: 0.60 and 0.23 ns). The loss between global and detailed route
fell to 0.16 ns.

In the ECO's first round the useful-skew step put 71 registers behind 187
buffers, and the port-gate step found the output entry within 0.05 ns of
the mean (2.479 to 2.555 ns, mean 2.529 ns) and moved the beat gate, whose
registers reached from 2.114 to 2.732 ns. In its second round the decision
stage's ``d_task`` registers, 0.05 to 0.12 ns short, were left unskewed
with 0.15 to 0.19 ns of hold at fast: that hold was read on each
register's own loop through its enable multiplexer, which its clock does
not change, and the rule asked for room for all three buffers or none.
Commit 76524cb reads the hold from other startpoints and gives as many
buffers as the room allows; on route13's ECO database the same registers
then take three buffers each with 0.31 to 0.36 ns of hold.

Route15
=======

Route15 is ``make -j 2 signoff`` in a clean clone of 76524cb with an empty
build folder and an empty HOME (``env -i`` with the tools' paths), begun at
09:14 and run once without a stop. Its stages up to the detailed route
equal route14's figure for figure (tree stage, hold buffers, global route
and detailed route), as the same flow on the same inputs should.

.. table:: Route15's ECO rounds at slow (extracted; hold at fast)

   =======  ============  ============  =====================  ===============  ============
   Round    Setup (ns)    Hold (ns)     Slew / cap pins over   Useful skew      Area (um2)
   =======  ============  ============  =====================  ===============  ============
   routed   -0.601        -0.065        30 / 34                \                3,412,690
   1        -0.341        -0.001        0 / 3                  74 registers,    3,432,181
                                                               193 buffers
   2        +0.015        +0.076        0 / 1                  21 registers,    3,435,401
                                                               22 buffers
   3        +0.030        +0.099        0 / 0                  1 register,      3,437,384
                                                               1 buffer
   =======  ============  ============  =====================  ===============  ============

The third round met the goals of 0.03 ns of setup and 0.01 ns of hold
with no pin over a limit, and was kept. The port-gate step moved the beat
gate in rounds 1 and 2 (0.106 ns later, then 0.323 ns earlier, as the
clock slew buffers of each round moved its registers) and nothing in
round 3; the place FIFO's output entry stayed within 0.05 ns of the mean.
No detailed route stopped on DRT-1231. The loss between global and
detailed route was 0.16 ns (-0.438 to -0.601 ns), under 0.3 ns.

Sign-off
--------

.. table:: Route15's sign-off runs of the top (recorded run)

   ==================================  ==========================================
   Check or figure                     route15
   ==================================  ==========================================
   Verdict                             SIGNOFF PASS (29 passed)
   Setup, ``func`` and ``sw_off``      +0.030 / +1.675 / +2.429 ns
   Setup, ``shift``                    +1.253 / +4.070 / +5.554 ns
   Hold, every mode                    +0.284 / +0.173 / +0.099 ns
   Port register offset, ``clk``       0.423 / 0.286 / 0.213 ns (limit 0.5)
   Clock slew at typical               137.4 ps, none over 150 ps
   Largest load at slow                298.8 fF (limit 300 fF)
   Power                               50.50 mW (goal 60.0 mW)
   Clock / registers / macros / logic  22.50 / 12.18 / 13.50 / 2.32 mW
   IR drop, top VDD / VDD_SW / VSS     0.432% / 0.309% / 0.458%
   DRC, LVS, antenna                   0, 13 of 13 items, 0
   Mutants (all, control)              96.7%, 90.0%
   Coverage (lines, branches)          99.6%, 98.8%
   Cells (buffers and ties aside)      38,979
   ==================================  ==========================================

The lane gave SIGNOFF PASS in both runs (26 and 27 passed) with release
1.1's figures, and the top's run with the release bars gave SIGNOFF PASS
(30 passed) on the figures just recorded. Every status file of the run
(both levels, both runs, the project checks) reads 0, and make ended at
12:16 with no failed target, 3 h 02 min after it began. The port register offset is now at the early
end: ``tcp_r2t_data[40]`` arrives 0.423 ns before the mean (2.023 against
2.446 ns), after the port-gate step moved the beat gate earlier in round 2.

Power and clock network
-----------------------

.. table:: Power by unit (mW, registers and their tree; ``make power-breakdown``)

   ==============================  ==========  ==========  ==========
   Unit                            route11r    route13     route15
   ==============================  ==========  ==========  ==========
   ``u_sequencer``                 11.138      8.694       9.913
   ``u_command_fifo``              10.794      2.143       2.130
   ``u_sequencer.u_free_map``      6.915       1.096       1.174
   ``u_sequencer.u_valid_map``     6.101       0.998       1.003
   ``u_arbiter``                   2.478       2.515       2.512
   ==============================  ==========  ==========  ==========

.. table:: Clock network at typical (``scripts/power/clock_tree.py``)

   ==============================  ==========  ==========  ==========
   Figure                          route11r    route13     route15
   ==============================  ==========  ==========  ==========
   Clock buffers                   2,200       2,526       2,740
   Clock gates                     61          103         103
   Clock wire (um)                 496,585     555,194     551,260
   Clock capacitance (pF)          154.40      168.02      168.75
   ==============================  ==========  ==========  ==========

The sequencer's share rose by 1.2 mW from route13, more than the block's
1.0 mW: all 216 useful-skew buffers sit on 76 of its registers (215 on the
decision stage's and their neighbours', one on the drain engine's), and
the clock buffers above include them.

Checks and clock spread
-----------------------

``make sim``, ``make sta`` and both view checks ran in the same make and
passed: scan shift (8,510 bits), four-state reset (404 cycles) and
domain-off (98 commands) on the final netlists; flat timing of both
netlists with setup +0.030 / +1.592 / +2.373 ns and hold +0.285 / +0.164 /
+0.081 ns in ``func``; utilization 56.11%; IR summed over both levels at
1.25 times the power 0.589% / 0.436% / 0.634%; the LEF check and the model
check on both levels, every group within 0.050 ns.

The top's registers arrive from 2.004 to 2.972 ns at slow (route13: 1.821
to 3.034 ns), and all sinks spread over 0.968 ns (route13: 1.212 ns).
``make sta``'s breakdown of the latest tenth:

.. code-block:: text

   late   (832, 2.627 to 2.972 ns): port to tap 1.604, tree below tap 0.576,
          gate and its tree 0.390, clock slew buffers 0.035 ns; 6.0 stages
          below the tap; 79 behind a clock slew buffer
   middle (832 round 2.428 ns):     port to tap 1.360, tree below tap 0.464,
          gate and its tree 0.506 ns; 5.9 stages below the tap

The late end is the tree's again, not the gates': 414 of the late tenth
hang below the west tap and 228 below the east tap, and their paths from
the clock port to the tap take 0.24 ns longer than the middle tenth's,
with 0.11 ns more below the tap; their gates and gated trees take less
than the middle tenth's. 530 of the 832 are gated (the valid map's words in
the west, the free map's groups and the locator's check gate in the east).
The trunk's pads (``even_clock_regions``) balance the regions' medians, not
their tails, so the west and east regions' far ends stay late. The 76
skewed registers sit behind one to four buffers each (d_task's bits four,
over two rounds), and the 216 buffers add 27.3 ns of slow
delay in all (``sta skew useful``), 0.127 ns a buffer on average.

Cross-machine margin
--------------------

Route14 and route15 ran the same flow up to the detailed route on this
machine and gave the same figures at every stage, and the sign-off slack
at slow ends at the ECO's setup goal of 0.03 ns, twice the 0.015 ns that
release 1.1's rebuild on another machine moved. The largest load at slow
(298.8 fF against 300 fF) has no such margin; a rebuild that departs at
global route, as that one did, could need another ECO round.
