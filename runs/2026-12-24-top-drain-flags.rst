=========================================================
Drain flag by street, chain removal and kept ECO rounds
=========================================================

Route8 (flow 130578f, RTL a6ae1ec) read -0.729 ns at slow after detailed
routing and -0.771 ns after two ECO rounds, of which the second lost
0.215 ns against the first. This run record covers the cause of its worst
paths, the RTL change that the path report asks for, the flow changes, and
route9, the release run of ``make -j 2 signoff`` that rebuilt both levels
from a clean clone with an empty build folder.

Cause
=====

Path report of route8's sign-off run (``func``, slow, extracted), worst
endpoint:

.. code-block:: text

   Startpoint: u_sequencer.r_drain$_DFF_PN0_
   Endpoint: u_sequencer.d_cmdsn[5]$_DFFE_PP_
   Fanout   Cap (fF)  Slew    Delay    Time
        1                              2.6216 ^ u_sequencer.r_drain$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        4   344.952   0.9076  0.9180   3.5396 v u_sequencer.r_drain$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        7    97.508   0.5099  0.9280   4.4676 ^ _49162_/Y (sg13g2_inv_2)
        6   322.206   1.0225  0.9073   5.3748 ^ place28504/X (sg13g2_buf_2)
        3   231.527   0.7403  0.9505   6.3254 ^ place28503/X (sg13g2_buf_2)
        2   264.320   0.8400  0.8951   7.2205 ^ fanout34080/X (sg13g2_buf_2)
        8   301.183   0.9564  0.9625   8.1830 ^ fanout34363/X (sg13g2_buf_2)
        ...
                                      10.5509   data arrival time
                                       9.7801   data required time
                                      -0.7708   slack (VIOLATED)

``r_drain`` sat in the sequencer street at (1,770, 1,591) um. Its net and
buffer tree reached 288 gates. Their places, in the street regions of the
specification's section 9 (dispatch street between the state table and
the parked SRAM rows, sequencer street between the statistics and the
control rows), and the registers behind them:

=========================================  =====  ==============================================================
Region                                     Gates  Registers behind them
=========================================  =====  ==============================================================
Dispatch street                            205    d_itt, d_sequence, d_edtl, d_task, d_flags, d_opcode, d_lane
Dispatch street, output column             20     d_edtl, credit_release
Sequencer street                           27     d_exp, d_stat, d_cmdsn, drain engine queues, arbiter slot
Sequencer street, output column            36     d_cmdsn, d_stat
=========================================  =====  ==============================================================

The dispatch word's selects (``r_drain ? parked_read : r_*``) sit beside
the parked SRAMs in the dispatch street, and the session words beside the
control and statistics SRAMs in the sequencer street, with the parked,
maximum and statistics rows between them. One register for both makes a
tree that crosses the rows twice, with x2 buffers sized for Steiner
lengths driving 0.23 to 0.32 pF.

Changes
=======

RTL (``rtl/cmd_sequencer.v``, specification section 5.4):

- ``r_drain_word``, a second drain flag for the dispatch word's selects
  (``d_itt``, ``d_edtl``, ``d_sequence``, ``d_lane``, ``d_flags``, the
  opcode and the task request). It loads only with the valid flag and
  holds between slots, which keeps it a register of its own in synthesis
  (an equal register would be merged). Its loads load only under
  ``r_valid``, and the task request counts only under ``sends``, where the
  two flags are equal.
- ``s_valid_word``, a second valid flag for the dispatch word's R registers
  and ``r_drain_word``. The first trial, with ``r_drain_word`` alone, put
  ``s_valid`` in the dispatch street, pulled there by about 180 enables of
  the dispatch word's R registers, while about 500 of its loads, the
  session words and the drain engine, sat in the sequencer street; its
  worst path ran from ``s_valid`` to the drain engine's queue masks
  (-0.773 ns at global route). ``s_valid_word`` has no reset, so that it
  stays a register of its own; ``slot_session_read`` is held at 0 through
  the arbiter's reset.

Flow:

- ``flow/cts.tcl`` (``CTS_REMOVE_CHAINS``): after the tree's setup repair,
  each buffer whose input net has one load and is driven by another buffer,
  away from the clock network and the ports, is removed, and setup repair
  runs again.
- ``flow/eco.tcl``: each round is saved and judged by its setup and hold
  misses added together (at slow and fast, extracted). A round that does
  not gain on the best round before it is dropped and the rounds stop; a
  round whose detailed route fails is dropped in the same way once an
  earlier round is kept. The best round becomes ``eco.odb``, filled by a
  session of its own when it is not the last. The first round is always
  kept, since the routed input has no hold repair. Nets that the router's
  connectivity check (DRT-0206) names are rerouted once.
- ``make signoff`` runs the sign-off command on each level with the
  release bars and ``--record``, and with ``make -j 2`` runs the lane's
  sign-off beside the top's flow.

Stages
======

Figures at slow in ``func`` with ``test_mode`` held, from route8's record
and route9's databases (probes on the tree and global-route databases, the
ECO's own extraction for the detailed route and the rounds):

==============================================  ==================  ==================
Stage                                           Route8              Route9
==============================================  ==================  ==================
Tree, placement estimate, nominal capacitance   -0.309 (TNS -13.3)  met (TNS 0)
Single-load buffers removed at the tree                             191
Global route, nominal capacitance               -0.480 (TNS -23.6)  met
Global route, extraction's capacitance          -1.027 (TNS -103)   -0.201 (TNS -1.29)
Detailed route, extracted                       -0.729 (TNS -40.1)  -1.167 (TNS -19.2)
ECO round 1, setup / hold at fast               -0.556 / -0.014     -0.287 / -0.007
ECO round 2, setup / hold at fast               -0.771 / +0.044     +0.050 / -0.008
ECO round 3                                                         stopped, dropped
Kept round                                      2                   2
ECO added area (um2)                            8,299               7,195
==============================================  ==================  ==================

Design area after global route was 3,409,667 um2 (route8 3,409,034). The
detailed route's worst endpoints were the valid map's bits
(``u_sequencer.u_valid_map.valid_bits``), which the first round repaired.

A preview of the same flow in the working build (the commit before the
pending list's update) gave -0.227 ns (TNS -1.33) at global route with the
extraction's capacitance, -1.133 ns after detailed routing, and after two
ECO rounds setup +0.054 ns and hold +0.032 ns at sign-off (``slack``,
``clocks``, ``electrical``, ``power`` and ``ir`` checks run alone), with
flat timing met in every mode and corner. Route9's global route already
differs from the preview's in the third decimal, so the two are separate
runs of one flow, and only route9's figures are taken.

The release run's first start (commit f9d1ab2, rounds filled one by one)
read +0.096 / -0.008 ns after its second round and stopped in the third:
the detailed route's connectivity check (DRT-0206) named five nets whose
pins the wiring did not reach (``_09100_``, ``_10670_``, ``_10671_``,
``net_load_2_134200``, ``u_sequencer.control_read[7]``). The fill went
back to the end of the stage, a failed round is dropped for the best
round before it, and the named nets are routed again once (815042c).
``make -j 2 signoff`` then ran on in the same clone from the detailed
route, whose inputs had not changed. The third round stopped again on the
same five nets, also after they were routed again, and was dropped, so
round 2 is route9's ECO database. The cause of the broken connections is
not found; the third round's repair touched only ten cells.

Release run
===========

``make -j 2 signoff`` in a clean clone with an empty build folder, begun at
06:20 and ended at 10:02 (3 h 42 min, with the restarts above). Both levels
were signed off with ``--record`` and then with the release bars; the
release runs agree with the record.

=========================================  =====================================
Figure (route9)                            Value
=========================================  =====================================
Lane, recorded and release runs            SIGNOFF PASS
Top, recorded and release runs             SIGNOFF FAIL: slack (hold), LVS
Setup, ``func`` and ``sw_off``             +0.050 / +1.667 / +2.367 ns
Setup, ``shift``                           +1.537 / +4.231 / +5.674 ns
Hold, every mode                           +0.129 / +0.085 / -0.0076 ns
Hold miss                                  u_tasks.u_place_fifo.entry[0].stored[33] to
                                           u_sequencer.u_free_map.free_bits[39] (SCD)
Slew, capacitance, fanout pins over        0
Clock slew at typical                      130.4 ps, none over 150
DRC / LVS / antenna                        0 / 12 of 13 (one short) / 0 nets
Power on the workload                      71.67 mW (clock 31.6 mW)
IR, top: VDD / VDD_SW / VSS                0.635% / 0.309% / 0.634%
IR sum at 1.25 x the power                 0.843% / 0.436% / 0.854%
Utilization (``make sta``)                 55.72%
Clock insertion at slow (``make sta``)     top 2.27 to 3.30, SRAM 2.39 to 2.65, lanes 2.59 to 2.76 ns
Flat timing, ``func``                      setup +0.050 / +1.607 / +2.322, hold +0.129 / +0.085 / -0.008
``make sim``                               scan 8,510 bits, reset 404 cycles, domain-off 98 commands: pass
Cells (size check)                         41,582
ECO added area                             7,195 um2
=========================================  =====================================

LVS finds one short between ``_08965_`` and ``_08987_``, whose wires reach
pins B and C of ``_73206_`` (``sg13g2_nor3_1``). The ECO's detailed route of
its second round reported no violation. An LVS run alone on the preview's
database, where the last round was kept, found no short.

Against route7, the recorded best until now, route9 meets setup (+0.050
against -0.063 ns) and the clock slew limit (130.4 against 154.1 ps) with no
skew chain, but misses hold at fast by 0.0076 ns and has the LVS short.
The release run records route9's figures, as the release asks.

Weaknesses and next steps
=========================

- The ECO's third round stops on DRT-0206 after its own reroute; the cause
  of the broken connections is not found.
- The LVS short is not explained; the router's checks did not see it.
- Hold at fast has 7.6 ps to go on one scan data input: a delay cell there,
  in a scripted ECO on the routed database, is the next step.
- Clock insertion spreads over 1.03 ns at slow (route8 0.69 ns).
