===========================================================================
The Data-Out F check as an ECO and release 1.3 (route16 and route17)
===========================================================================

Release 1.3 adds the Data-Out F check (error cause 8) and the ID register's
revision 0x01 to release 1.2 (76524cb, route15) as an ECO on its rebuilt
routed top (Guthrie-PDU Specification, section 14). This record gives
what the release 1.2 netlists lacked, the patch, the development runs and
what each one changed, and the clean-clone runs route16 and route17.
Route17 is the release run: one uninterrupted ``make -j 3 signoff`` of
ade6f04 that passed every sign-off run and every project check.

Release 1.2 netlists
====================

The synthesized and routed netlists of route15 were read before the patch
was written (``final.v`` and ``synth.v`` of the top, searched by register
and net name).

* The lane pins ``desc_data[1]`` of lanes 0 and 1 are on the nets
  ``lane_desc_data[1]`` and ``lane_desc_data[161]``, with no load.
* ``u_clamp2`` and ``u_clamp3`` keep their bit-1 gates (``sg13g2_nor2_1``,
  outputs ``lane_desc_data[321]`` and ``lane_desc_data[481]``), with no load.
  The bit-0 gates are there too and stay dead.
* There is no ``u_arbiter.slot_desc[1]``, no F register in the locator,
  no ``update_request_word[3]`` and no ``entry[N].stored[3]`` in the
  placement FIFO. ``dma_place_data[3]`` is driven by the tie cell
  ``_79790__1`` (``sg13g2_tielo``).
* The pass term of the locator's Decide stage is one ``sg13g2_nor2_1``
  (decide_data and not the error bit), buffered once, whose loads are
  ``update_pass``, the request, close and busy terms and LAST. The error
  bit (``update_request_word[4]``'s D) is a net of its own.

Synthesis of the patched RTL with the frozen settings (``make eco-synth``)
gave 8,316 registers against 8,306, the ten new ones by name, and two
renamed without a change of function: ``response_read_data[0]`` is
inferred with a synchronous set (``$_SDFF_PP1_`` for ``$_SDFF_PP0_``), and
the merged pair of equal collision registers keeps the ITT bank's name.
``signoff`` proves both (``equiv`` and ``rtl`` pass).

The patch
=========

``flow/guthrie_pdu_eco/patch.tcl`` adds 39 cells and removes the tie cell.
Its own lines and the route stage's on route16's database (the loads
count the new register; a leaf at the limit of 8 hands a new register to a
sibling leaf of the same branch):

.. code-block:: text

   patch register u_arbiter.slot_desc\[1\]$_DFFE_PP_ clock clknet_leaf_23_clkbranch_west_4_net_regs (8 loads) scan ahead of u_arbiter.slot_desc\[2\]$_DFFE_PP_
   patch register u_tasks.u_locator.fetch_final$_DFF_P_ clock clknet_5_0__leaf_u_tasks.u_locator.fetch_clk (7 loads) scan ahead of u_tasks.u_locator.fetch_length\[0\]$_DFF_P_
   patch register u_tasks.u_locator.access_final$_DFF_P_ clock clknet_leaf_26_u_tasks.u_locator.access_clk (6 loads) scan ahead of u_tasks.u_locator.access_length\[0\]$_DFF_P_
   patch register u_tasks.u_locator.check_final$_DFF_P_ clock clknet_leaf_31_u_tasks.u_locator.check_clk (7 loads) scan ahead of u_tasks.u_locator.check_length\[0\]$_DFF_P_
   patch register u_tasks.u_locator.decide_final$_DFF_P_ clock clknet_leaf_32_u_tasks.u_locator.decide_clk (7 loads) scan ahead of u_tasks.u_locator.decide_failed$_DFF_P_
   patch register u_tasks.u_locator.update_request_word\[3\]$_DFF_P_ clock clknet_leaf_23_u_tasks.u_locator.u_update_gate.gated_clk (8 loads) scan ahead of u_tasks.u_locator.update_request_word\[2\]$_DFF_P_
   patch register u_tasks.u_place_fifo.entry\[3\].stored\[3\]$_DFF_P_ clock clknet_5_5__leaf_u_tasks.u_place_fifo.entry\[3\].entry_clk (5 loads) scan ahead of u_tasks.u_place_fifo.entry\[3\].stored\[2\]$_DFF_P_
   patch register u_tasks.u_place_fifo.entry\[2\].stored\[3\]$_DFF_P_ clock clknet_5_5__leaf_u_tasks.u_place_fifo.entry\[2\].entry_clk (5 loads) scan ahead of u_tasks.u_place_fifo.entry\[2\].stored\[2\]$_DFF_P_
   patch register u_tasks.u_place_fifo.entry\[1\].stored\[3\]$_DFF_P_ clock clknet_5_25__leaf_u_tasks.u_place_fifo.entry\[1\].entry_clk (5 loads) scan ahead of u_tasks.u_place_fifo.entry\[1\].stored\[2\]$_DFF_P_
   patch register u_tasks.u_place_fifo.entry\[0\].stored\[3\]$_DFF_P_ clock clknet_5_6__leaf_u_tasks.u_place_fifo.entry\[0\].entry_clk (5 loads) scan ahead of u_tasks.u_place_fifo.entry\[0\].stored\[2\]$_DFF_P_
   patch added 39 cells, 10 of them registers, and removed _79790__1
   eco legalizing 39 cells, 63230 locked
   patch rerouting 65 nets of the base
   route diode round 1: diode on net9300 beside output9301
   route frozen record: 1 cells of the base removed, 10 new clock sinks, 40 cells added
   route patch timing func 151 pins setup slow 0.616 fast 2.533 hold slow 0.424 fast 0.140
   route patch timing sw_off 151 pins setup slow 0.616 fast 2.533 hold slow 0.424 fast 0.140
   route patch timing shift 151 pins setup slow 0.867 fast 5.401 hold slow 0.424 fast 0.140

.. table:: Patch cells

   ==========================  =====  =========================================================
   Group                       Cells  Cells
   ==========================  =====  =========================================================
   New registers               10     ``sg13g2_sdfrbpq_1``, the neighbour's master
   Slot bit 1 multiplexer      6      Copy of bit 2's ``a22oi``, ``a21oi``, ``a221oi``,
                                      ``nor2b``, ``inv`` and ``buf_2``
   FIFO bit 3 and port         11     Copies of bit 2's ``o21ai``, ``nand2``, ``inv``, three
                                      ``dlygate4sd3`` and the port's ``buf_1``
   F check at Decide           5      ``or2`` and ``xor2`` (F wrong), ``or2`` (error bit),
                                      ``nor2b`` (pass), ``nor2b`` (CAUSE bit 3)
   Revision                    5      Two ``nor4``, ``nor2``, ``and3`` and ``or2``
   Diodes on lane nets         2      ``sg13g2_antennanp`` beside the gates that lanes 0 and 1
                                      drive
   ==========================  =====  =========================================================

The route stage adds one more diode: the scan net that now joins the
copied slot register and the output buffer of its chain (``net9300`` on
route15's database) broke the antenna rule on Metal3 (cumulative ratio
607 against 200) and took a diode beside ``output9301``, and the second
detailed route left no violation. The ten registers all lie in scan
chain 22, which grows from 587 to 597 flops.

Development runs
================

The development runs used route15's databases as the rebuilt base, with
the patch in a build folder of its own, and ``signoff`` on the ECO's
configuration.

.. list-table:: Development runs
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What failed
     - Fix
   * - eco_dev1
     - ``bench`` and ``gatesim``: the frozen bench read the ID register ("ID reads 47500101")
     - The testbench patch (its ID value and the ``final`` run)
   * - eco_dev1
     - ``frozen``: 120 exception names matched no change, all fill cells removed under the new cells
     - Fill is not a placed cell to the frozen check, so it is left out of the record
   * - eco_dev1
     - ``electrical``: fanout 9 on ``place23673/X`` and ``place23779/X``, the grant buffers that bit 2's multiplexer shares
     - A new load on a net at the limit is taken from the input of the buffer that drives it
   * - eco2
     - Antenna on ``net9300`` after the first detailed route
     - Diode rounds in the route stage
   * - review
     - Three minor findings (Guthrie-PDU Design Review, DR-29 to DR-31)
     - Exceptions from the patch's own record, the cells-added goal of 49, the patch timing check

The patch timing check was seen to fail on a bad input: with a setup goal
of 5 ns (``PATCH_SETUP_GOAL=5`` on eco2's patch) the route stage stopped
with "paths through the patch miss their goals: func 0.616 < 5, func
2.533 < 5, sw_off 0.616 < 5, sw_off 2.533 < 5, shift 0.867 < 5". The
route stage on eco2 repeated its database exactly when run a second time
(the final stage's input hash was unchanged).

eco_dev3, the ECO's whole sign-off on eco2 with the patched testbench,
passed every check but ``record``, which had no recorded row to compare
with yet; its figures equal route16's below. The patch target was also
seen to fail: with one declaration line of the frozen ``locator.v``
changed in a scratch clone, ``make eco-source`` stopped with "patch does
not apply".

Route16
=======

Route16 is ``make -j 3 signoff`` in a clean clone with an empty build
folder and an empty HOME, begun at 13:52 at commit a0d1173. At 14:29 the
clone was brought to ae09d33 (``git merge --ff-only``), which changed only
the ECO's route stage (``route.tcl``, the new ``patch_timing.tcl``), the
ECO's configuration (the cells-added goal) and documents. At that time the
base top was in global route and none of the ECO's stages or sign-off runs
had started; the running make kept a0d1173's rules, which differ from
ae09d33's only in the route stage's list of hashed inputs. Every stage
that ran therefore read ae09d33's content. The make ended at 17:21
(3 h 29 min) with exit status 2: every sign-off status file held 0, and
only the project checks failed.

.. code-block:: text

   ID read: pready 1 pslverr 0 prdata 47500101
   cycles checked 404, errors 1
   RESET FAIL
   sta ir: FAIL, build/signoff/guthrie_pdu_eco/report.json reports guthrie_pdu_eco, not guthrie_pdu
   signoff: checks did not pass

Both are faults of the project's own scripts, not of the design: the
four-state reset simulation still expected release 1.2's ID value, and the
summed IR check accepted only the base configuration's report. Commit
f0ef77c fixes both (the IR maps script had the same name test). The clone
was brought to f0ef77c and the commands of ``make signoff``'s check target
were run again by hand on route16's databases (17:25 to 17:31), with
status 0. That rerun is not part of the uninterrupted make; route17
below is the clean run with those fixes. The views check passed in
the make itself; scan shift and domain-off passed there too.

.. list-table:: Project checks of route16 (sim and sta rerun at f0ef77c)
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Views, LEF and model
     - Pass on both levels, every group within 0.050 ns
   * - Scan shift
     - 8,779 bits through 31 chains, none wrong (chain 22: 597 flops)
   * - Four-state reset
     - 404 cycles, no error, ID 0x4750_0101
   * - Domain-off
     - 109 commands, 3 R2Ts, 14 Data-Out (6 of wrong F), 14 placement requests none wrong, no unknown
   * - Flat timing, ``func``
     - Setup +0.032 / +1.586 / +2.368 ns, hold +0.285 / +0.158 / +0.076 ns
   * - Utilization
     - 56.13% (band 55.5% to 56.5%)
   * - IR summed at 1.25 times the power
     - 0.589% / 0.436% / 0.634% (limit 2%)

The lane and the base top repeat route15 stage for stage: the same
detailed placement (HPWL 4,560,034.1 um), the same ECO rounds (-0.341 /
-0.001, +0.015 / +0.076, +0.030 / +0.099 ns) and the same routed figures,
and their sign-off figures equal route15's.

.. table:: Route16 sign-off runs

   ===================  =======================  =======================
   Configuration        Recorded run             Release run
   ===================  =======================  =======================
   ``pdu_lane``         SIGNOFF PASS (26)        SIGNOFF PASS (27)
   ``guthrie_pdu``      SIGNOFF PASS (29)        SIGNOFF PASS (30)
   ``guthrie_pdu_eco``  SIGNOFF PASS (30)        SIGNOFF PASS (31)
   ===================  =======================  =======================

The ECO's stages took 14 minutes after the base top's final database
(15:40:46 to 15:54:45): synthesis of the patched copy 39 s (run at the
start), the patch 22 s, the route stage 9.8 minutes (two detailed routes,
the diode round, extraction and the patch timing in three modes) and the
final database, parasitics and GDS 1.3 minutes. The ECO's sign-off found
the frozen items unchanged (0 changes on ports, pins, pin order, outline,
placement, clock tree, TopMetal1 and TopMetal2, every exception matched)
and its figures cells_added 37, cells_removed 1, cells_resized 0,
cells_moved 0, nets_rerouted 173; the three antenna diodes are not counted
as added cells.

Route17
=======

Route17 is ``make -j 3 signoff`` in a clean clone of ade6f04 (f0ef77c's
code with documents only after it; the tag ``v1.3`` marks ade6f04) with an
empty build folder and an empty HOME, begun at 18:02:47 and ended at
20:43:21 (2 h 41 min) with exit status 0. Nothing in the clone was changed
while it ran. A CI run of a later commit shared the machine from 18:33 to
18:47.

.. code-block:: text

   SIGNOFF PASS pdu_lane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pdu_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS guthrie_pdu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS guthrie_pdu_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS guthrie_pdu: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS guthrie_pdu_eco: 31 passed; not applicable: lock, rebuilt, faults
   views selftest: both checks fail on their bad inputs
   DOMAIN PASS
   RESET PASS
   SCAN PASS
   sta timing func: setup and hold met at every corner
   sta utilization 56.13% (target 55.5% to 56.5%)
   sta ir: every rail within 2% (24 mV) and both shares met
   make exit 0

.. table:: Route17 timeline (end of each step)

   ===========  ==============================================================
   Time         Step
   ===========  ==============================================================
   18:03:29     Patched copy synthesized (ECO synthesis, 39 s)
   18:05:04     Lane final database
   18:09:52     Lane sign-off, recorded run (release run 18:15:03)
   19:29:49     Base top final database (release 1.2 rebuilt)
   19:31:18     ECO patch database
   19:39:11     ECO route database (detailed route, diode round, fill)
   19:41:11     ECO final database (parasitics, GDS at 19:42:04)
   20:08:26     Base top sign-off, recorded run (release run 20:21:45)
   20:18:38     ECO sign-off, recorded run (release run 20:32:33)
   20:43:21     Views check and self-test, ``sim`` and ``sta`` on the ECO's
                final netlists
   ===========  ==============================================================

The ECO's stages took 12 minutes after the base top's final database
(19:29:49 to 19:42:04). Route17 repeats route16 exactly: the base top's
final netlist and the ECO's final netlist are the same files byte for
byte, so are the sign-off command's DEF files of the ECO's start and final
databases, the ECO's GDS records differ only in their library and cell
dates, the patch added the same 40 cells (10 registers, 27 gates, 3
diodes, the third from the route stage's diode round on the same net), and
every sign-off figure of the three configurations equals route16's. The
recorded runs therefore left ``runs/signoff.csv`` unchanged, and the
frozen record that the ECO's run wrote equals the committed
``signoff/guthrie_pdu_eco.frozen.toml``.

.. list-table:: Project checks of route17, inside the make
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Views, LEF and model
     - Pass on both levels, every pin and tap within 0.005 um, every group
       within 0.050 ns; the self-test fails on both bad inputs
   * - Scan shift
     - 8,779 bits through 31 chains, none wrong (chain 22: 597 flops)
   * - Four-state reset
     - 404 cycles, no error
   * - Domain-off
     - 109 commands, 3 R2Ts, 14 Data-Out (6 of wrong F), 14 placement
       requests none wrong, 2,124 cycles with lanes 2 and 3 off, no unknown
   * - Flat timing, ``func`` and ``sw_off``
     - Setup +0.032 / +1.586 / +2.368 ns, hold +0.285 / +0.158 / +0.076 ns
   * - Flat timing, ``shift``
     - Setup +0.867 / +3.826 / +5.401 ns, hold +0.284 / +0.158 / +0.076 ns
   * - Utilization
     - 56.13% (band 55.5% to 56.5%)
   * - IR summed at 1.25 times the power
     - 0.589% / 0.436% / 0.634% (limit 2%)
   * - Patch timing (route stage)
     - 151 pins; setup +0.616 ns (``sw_off``, slow), hold +0.140 ns (fast)

Before and after
================

The table compares release 1.2's top as route16 rebuilt it with the top
after the ECO, both from route16's sign-off runs, which route17 repeated
figure for figure (extracted parasitics,
slow / typical / fast).

.. list-table:: Release 1.2 and release 1.3, route16
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (rebuilt)
     - Release 1.3 (ECO)
   * - Registers after synthesis
     - 8,306
     - 8,316
   * - Cells, buffers and ties aside
     - 38,979
     - 39,023
   * - Cell area
     - 3,437,384 um2
     - 3,438,299 um2
   * - Cells added / removed / resized / moved
     - none
     - 37 (40 with diodes) / 1 / 0 / 0
   * - Nets rerouted
     - none
     - 173
   * - Setup, ``func`` and ``sw_off``
     - +0.030 / +1.675 / +2.429 ns
     - +0.032 / +1.675 / +2.430 ns
   * - Setup, ``shift``
     - +1.253 / +4.070 / +5.554 ns
     - +0.867 / +3.826 / +5.401 ns
   * - Hold, ``func`` and ``sw_off``
     - +0.285 / +0.173 / +0.099 ns
     - +0.285 / +0.172 / +0.099 ns
   * - Hold, ``shift``
     - +0.284 / +0.173 / +0.099 ns
     - +0.284 / +0.172 / +0.099 ns
   * - Port register offset, ``clk`` at slow
     - 0.423 ns
     - 0.424 ns
   * - Clock slew at typical
     - 137.4 ps
     - 138.1 ps
   * - Largest load at slow
     - 298.8 fF
     - 298.8 fF
   * - Workload power
     - 50.50 mW
     - 50.51 mW
   * - Clock / registers / macros / logic
     - 22.50 / 12.18 / 13.50 / 2.32 mW
     - 22.50 / 12.19 / 13.50 / 2.33 mW
   * - IR top, VDD / VDD_SW / VSS
     - 0.432 / 0.309 / 0.458%
     - 0.432 / 0.309 / 0.458%
   * - DRC / LVS / antenna nets
     - 0 / 13 of 13 / 0
     - 0 / 13 of 13 / 0
   * - Mutants (all / control)
     - 96.7% / 90%
     - 96.7% / 95%

The worst ``shift`` setup after the ECO (+0.867 ns at slow) runs through
the patch: from the APB address register ``request_address[3]`` through
the revision's address decode to read data bit 0. In ``shift`` both clocks
run at 40 ns and this crossing is timed as one clock's path; in ``func``
and ``sw_off`` it is bounded by the crossing's 8 ns maximum delay. The
worst ``func`` setup (+0.032 ns, ``u_control_sram.read_data[16]`` to
``d_task[5]``) and the worst hold (+0.099 ns at fast, a scan data input of
the command FIFO) are the base's own paths.

Not run or not checked
======================

* The patch timing check times the slow and fast corners; the typical
  corner is timed by ``signoff`` only.
* The stricter antenna deck of the kit's closing notes was not run on the
  top's GDS; ``signoff``'s antenna check and the route stage's own
  ``check_antennas`` pass.
* Mutant survivors: bit 3 of the following slot's ``cmdsn & mask``
  inverted in ``u_sequencer.following_slot``. The ``ordering`` run reaches
  it (a command right behind its own session's control write, with bit 3
  inside the mask), but there ``following_valid`` is low, the wrong slot is
  written to a queue place that is never counted and is overwritten before
  use, so no output changes; the sign-off command's prover could not decide
  it. Since commit 74cbb42, ``make formal`` proves with SymbiYosys that
  fields the drain engine writes without a trigger never reach a drain
  request, under the four-trigger bound that it assumes from Guthrie-PDU
  Command Sequencer Ordering Rules, section 2.3 (proof 57 s; its fault
  ends in a counterexample). The locator's access gate enable stuck at 1
  reloads the Access registers with the same Fetch values while the Check
  stage does not load from them, and changes no output; no check proves
  this. The valid map's ``high_match[26]`` inverted is now killed by
  ``final``.
* ``make sim-faults`` stopped at its scan-chain fault on a final database
  (``fault.tcl`` could not follow a chain through hold repair's delay
  gates). Commit ecc9f1f fixes it; it then passed on route16's and on
  route17's ECO final databases, run by hand, each of its three
  simulations failing on its fault. It is not part of ``make signoff`` and
  did not run inside route17's make.
