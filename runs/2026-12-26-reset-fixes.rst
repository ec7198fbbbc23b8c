===========================================================================
Reset and lane configuration fixes, laid out (route21 and route22)
===========================================================================

Three RTL faults were mended and both levels were laid out again on
release 1.3's pins. The APB slave's request fields now hold through an APB
reset and the core's response fields through a core reset, the slave's
handshake is also reset by the core reset, and the lane carries
``restart`` and both digest enables with its beats. This record gives the
flow changes that came with the new layout, two trials, route21, which
stopped in its routed repair, and route22, the release run.

RTL faults and their tests
==========================

Each fault was shown by a bench case on the RTL before commit 863bea3 and
passes after it. The cases are in the ``resets`` and ``digest`` runs.

.. table:: Faults and fixes

   ============================================  ================================================
   Fault                                         Fix
   ============================================  ================================================
   APB reset during a write lets the core take   The slave's ``u_field_gate`` no longer opens in
   another slave's address and data              reset, so the request fields hold
   Core reset after the acknowledge loses        The core side's ``u_response_gate`` no longer
   ``apb_pslverr``                               opens in reset
   Core reset late in a write completes it and   The slave's ``reset_sync`` takes ``presetn`` and
   loses it                                      ``rst_n``, so the handshake waits and requests
                                                 the transfer again
   Restart sampled 1 or 2 edges after a PDU's    ``restart`` registered with the beat, the
   last beat loses the PDU                       packer's carry dropped at the sampling edge and
                                                 the phase cleared after the word before it
   Digest enable sampled 1 or 2 edges late acts  Enables registered with the beat and with the
   inside the finished PDU                       packed word
   ============================================  ================================================

The bench lines on the earlier RTL were these:

.. code-block:: text

   register 110 reads 00000000 after an APB reset 37 ns (phase 1) into a LANE0_CONTROL write, expected 00000003
   write to 000 with a core reset of 1 cycles 50.0 ns (phase 1) into it: pslverr 0, expected 1
   LANE0_CONTROL reads 00000000 after a write of 3 met by a core reset of 3 cycles 52.0 ns (phase 1) in, expected 3
   apb_pready high while the core is in reset, transfer to 100
   lane 0 restart at lag 7: the PDU before it gave no descriptor while the next came numbered 0
   lane 0 data digest turned on acted inside the PDU from lag 7, the restart from lag 9, so a finished PDU was checked against the next PDU's first word

The bench's ``restart_meets_word`` case had encoded the old behaviour
(two words dropped at a restart, so one lag in twelve lost a whole PDU).
Under the rule that a restart acts on the beats taken from its own edge on,
the lag at which the restart meets a PDU's first word gives 8 PDUs and every
other lag 7, and the case now expects that. The lane's mutant check then
left two survivors in the new logic (``discard``'s restart term stuck at 0,
and ``carry_mixed``'s restart term inverted). A case of resynchronisation
with partly kept beats in flight, and of a session change on a beat that
leaves its word incomplete, catches both (commit 95af237).

Flow changes
============

.. table:: Flow changes

   ===========================  ========================================================================
   Change                       Reason and effect
   ===========================  ========================================================================
   Pins from a table            ``flow/guthrie_pdu/pins.txt``, written by ``scripts/pin_table.tcl``
                                from tag v1.3's floorplan, places all 663 signal pins where release 1.3
                                has them. ``place_pins`` on the current netlist had moved 71 east-edge
                                pins. The floorplan equals v1.3's rebuilt floorplan on every pin
   Scan chains by clock branch  Tree-stage delay cells on one placement fell from 2,179 (35,582 um2,
                                1,425 on scan data inputs) to 806 (13,162 um2, 63 on scan data inputs)
   Revision ties in the rows    Trial B's placement put the revision gates side by side, and
   above and below              ``detail.tcl`` stopped with ``no room beside _58060_ for the ties of
                                u_registers.revision_bits\[3\].u_bit``. The search now takes the row
                                piece that holds the pair, since SRAMs cut rows into several pieces
   SRAM clock pins in the       Route20 signed off the statistics SRAM's ``B_CLK`` at 93.2% of its slew
   clock slew step              limit. A macro clock pin above 85% after a round's extraction now gets
                                an ``sg13g2_buf_8`` beside it
   Lead groups search wider     Trial A hung six control SRAM read registers on a driver at 2.655 ns
                                against a target of 2.354 ns, and their paths into stage D launched
                                0.57 ns after capture. The search doubles its reach, twice at most,
                                until a driver comes within 0.05 ns
   Routed setup aim 0.35 ns     Rounds aimed at 0.15 ns estimated +0.151 to +0.159 ns and extracted at
                                -0.547 to -0.058 ns (trial A and route21)
   Failed repair drops a round  Route21's third round stopped on RSZ-0074 inside ``repair_timing`` and
                                took the stage down with two rounds kept
   Port-only drivers resized    Route22's second round kept ``tcp_r2t_data[59]``'s port buffer, an
                                ``sg13g2_buf_1`` 990 um from its pin, at 0.31 of 0.30 pF. It cannot be
                                helped by a buffer in front of loads, since it has none, so it is
                                swapped for an ``sg13g2_buf_4``
   ===========================  ========================================================================

Trials
======

Both trials ran outside ``make signoff``, each in its own build folder.

* Trial A, commit de945e0 (the RTL fixes, the lane's port rows, the SRAM
  clock pin step), scan chains by location and ``place_pins``. The lane
  reached its final database with setup +0.164 ns and hold +0.040 ns in
  the flow's own report. The top's routed repair went from -1.133 ns to
  -0.547 ns (round 1, estimated +0.159 ns) and -0.075 ns (round 2,
  estimated +0.154 ns). Round 3's detailed route stopped on DRT-0206 and
  round 2 was kept. Round 2's worst path ran from
  ``u_control_sram.read_data[3]`` (launch 2.842 ns) into ``d_task[8]``
  (capture 2.274 ns).
* Trial B, trial A with the chains by branch, to the tree stage. Its
  first detailed placement stopped on the revision ties; with the row
  search it passed. The delay cell census above is from this trial's
  tree stage.

Route21
=======

Route21 was a ``make -j 3 signoff`` of e954fe9 in a clean clone with an
empty build folder and an empty HOME. The lane signed off (SIGNOFF PASS,
27 and 28 items, setup +0.125 ns, hold +0.031 ns at fast). The top's
routed repair stopped in its third round, and make exited 2:

.. code-block:: text

   eco routed   setup -0.942 tns -26.477 hold -0.047 / -0.025 slew 24 cap 5 fanout 12
   eco round 1 setup -0.186 hold 0.076 limits 13 score -1.616 antennas 0
   eco round 2 setup -0.058 hold 0.076 limits 0 score -0.188 antennas 0
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place27469/X' and net 'net27468' at grid (1378800, 1710000): found route to 1 pins, expected 2

Round 1's worst path ran from ``r_match_1`` into ``d_exp[21]``, with its
launch clock 0.20 ns after its capture clock.

Route22, the release run
========================

Route22 began as ``make -j 3 signoff`` of 27c69dd in a clean clone with
an empty build folder and an empty HOME. The lane signed off as in route21.
The top's second round of routed repair met the goals but kept one port
buffer above its capacitance limit, so the run was stopped during round 3,
``eco.tcl`` was mended (f6a6123), and ``make -j 3 signoff`` was started again
in the same clone. Every stage before the routed repair kept its database,
since their inputs had not changed.

.. code-block:: text

   eco routed   setup -1.584 tns -55.057 hold -0.118 / -0.049 slew 33 cap 11 fanout 8
   eco clock slew: u_sequencer.u_stat_sram.u_macro/B_CLK over 85.0% of its slew limit, buffered beside it
   eco limits: output9365/X over 85.0% of its capacitance limit, drives ports alone, now sg13g2_buf_4
   eco round 1 setup -0.597 hold 0.091 limits 6 score -1.327 antennas 0
   eco round 2 setup 0.206 hold 0.096 limits 0 score 0.000 antennas 0
   SIGNOFF PASS pdu_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pdu_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS guthrie_pdu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS guthrie_pdu: 30 passed; not applicable: lock, frozen, rebuilt, faults
   views fit guthrie_pdu slow: FAIL, 1 faults: rst_n: arcs to clk and pclk
   sta utilization 55.99% (target 55.5% to 56.5%)
   sta port_offset: worst 0.272 ns (guthrie_pdu func slow_1p08V_125C u_sequencer.u_valid_map.valid_bits[146]$_DFF_PN0_/CLK), within 0.400 ns
   spares guthrie_pdu: 30 of 30 groups, 480 cells and 150 ties, 9471.2 um2, 16 revision ties (116.1 um2) at 0x01, placement rules checked
   DOMAIN PASS

Round 1's worst path started at ``u_sequencer.s_cmdsn[1]``, which drives
0.445 pF with a slew of 1.41 ns: its loads are 490 um away across an SRAM
row, and the net routes round it. The repair had estimated the changed
nets at +0.276 ns. Round 2 repaired on the extracted nets. The two rounds
left 57 useful-skew buffers on 36 registers, 56 of them from round 1.

The project checks passed except the top's timing model fit. ``rst_n`` now
also feeds the APB slave's reset synchronizer, so ``write_timing_model``
gives it arcs to ``clk`` and ``pclk``, and the fit could not fit one port
against two clocks from one slack. The port slacks are now also taken by
capture clock for ``rst_n`` (7178f87), and ``make -k views-check`` was run
again in the same clone on route22's databases: the LEF checks of both levels and the model checks of both levels at all three corners passed, every group within 0.050 ns, and the self-test's checks failed on their bad inputs.

The sign-off figures of both levels are below, against route20's.

.. table:: Sign-off, route22 (route20)

   ==========================================  ==============================  ==============================
   Figure                                      Top                             Lane
   ==========================================  ==============================  ==============================
   Setup, ``func``, slow / typical / fast      +0.206 / +1.626 / +2.357 ns     +0.125 / +1.146 / +1.427 ns
                                               (+0.117 / +1.649 / +2.417)      (+0.149 / +1.150 / +1.429)
   Hold, every mode, slow / typical / fast     +0.186 / +0.141 / +0.096 ns     +0.147 / +0.080 / +0.031 ns
                                               (+0.209 / +0.155 / +0.073)      (+0.192 / +0.108 / +0.046)
   Setup, ``shift``, slow                      +2.404 ns (+0.581)              +25.125 ns
   Power on the workload, typical              49.90 mW (50.40)                3.31 mW
   Static IR drop, VDD / VDD_SW / VSS          0.490 / 0.314 / 0.469%          0.068%
   Largest load, largest slew                  84.8%, 84.7% (85.6%, 93.2%)     17.5%, 15.6%
   Clock slew at register pins, typical        121.8 ps (132.4)                38.4 ps
   Utilization (``make sta``)                  55.99% (56.57%)
   Mutants caught, all and control             96.7%, 95%                      100%, 100% (96.7%, 95%)
   DRC, LVS, antenna                           0, 13 of 13, 0                  0, pass, 0
   ==========================================  ==============================  ==============================

Delay cells on the top's final database fell from 3,445 in route20 to
1,330 (21,718 um2), 84 of them on scan data inputs, which is most of the
0.58 points of utilization that route22 gave back.

Pins against release 1.3
------------------------

Release 1.3's top was rebuilt from tag v1.3 to its global route, and its
lane to its LEF, in a worktree of their own. Route22's final top equals
release 1.3's routed top on all 663 signal pins, the three supply nets'
pins and the die area (name, signal type, direction, layer and rectangle of
every pin shape). Route22's lane LEF equals release 1.3's in size, all 229
pins and obstructions. The top's LEF obstructions were not compared, since
release 1.3's top LEF was not rebuilt.

Not run
-------

``make sim-faults``, ``make power-breakdown`` and ``make revision-flip``
were not run on route22. ``make model`` passed at f6a6123 (its three models,
3 min 53 s). CI (``.ci/run`` in a clean clone with an empty HOME) passed at
f6a6123 in 12 min 6 s.
