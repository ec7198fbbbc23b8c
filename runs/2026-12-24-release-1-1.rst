==================================================
Fitted timing models and release 1.1 (route11)
==================================================

Route10 met every sign-off check, but it was not a rebuild from a clean
clone, and the timing models of both levels missed their check against
flat timing. This run record gives the cause of the model miss, the fit
that replaces the written model (commits aa8f605 and c4a11da), and
route11: ``make -j 2 signoff`` in a clean clone with an empty build
folder, which is release 1.1.

Timing model
============

Route10's model check (``make views-check``), slack through the model less
flat slack, worst per level at slow:

.. code-block:: text

   guthrie_pdu  tcp_rx* inputs   hold  +0.254 ns
   guthrie_pdu  tcp_r2t_* input  setup +0.285 ns (route9)
   pdu_lane     idle output      hold  +1.008 ns

Causes, read in the written Liberty and in path reports through it:

* ``write_timing_model`` leaves the derates out of the setup and hold
  constraints it writes (5% early and late on cells and nets): the input
  groups were optimistic by 0.07 to 0.11 ns at slow, more where the clock
  tree is long.
* Each output has one clock-to-output arc, from its latest path, which min
  analysis uses too. The lane's ``idle`` has a latest path 1.0 ns longer
  than its earliest at slow.
* Flat timing of the top (``scripts/sta/flat.tcl``) dropped the
  constraints' 20 fF port loads: the scenes take the parasitics after the
  SDC is read, and a load set before was not timed (``dma_command_valid``
  arrived at 4.27 ns with no load and 4.37 ns once the load is set again).
  ``flat.tcl`` now records the SDC's ``set_load`` calls and makes them
  again after the scenes; route11's flat figures are those of route10, so
  no worst path ended at a port.

The fit (``scripts/views/fit_model.py``) keeps the written model's pins,
capacitances and load tables and moves its arcs to flat timing of both
levels' netlists and extracted parasitics, per port and edge, with no
driver on any port. The check then times the fitted model and flat timing
with the constraints' drivers and loads (``sg13g2_buf_4``, 20 fF), and with
``sg13g2_buf_1`` drivers and 0.1 pF loads; the fit uses neither. These
versions were timed on route10's databases before the release:

.. table:: Fit versions on route10, worst group difference at slow (ns)

   ==============================================  =========  =========
   Version                                         Budgets    Loaded
   ==============================================  =========  =========
   Written by ``write_timing_model`` (route10)     1.008      not timed
   Offsets at the budgets, scalar constraints      0.000      0.202
   Input transition tables, clock driver kept      0.044      0.039
   Input and clock transition tables, no driver    0.033      0.028
   ==============================================  =========  =========

* The second version was fitted at the check's own condition, so its
  budget figure says nothing, and its scalar constraints missed a slow
  input edge by up to 0.202 ns (``tcp_r2t_ready``, loaded).
* The third kept the constraints' driver on the clock ports while fitting,
  so the model held that driver's delay, which the chip adds again. The
  same tables fitted with no clock driver (not in the table) missed every
  group by about 0.07 ns at slow, both conditions: the clock's transition
  at the port changes the insertion delay, and no written arc depends on
  it.
* The kept version has constraint tables over the input's transition
  (0.02 to 1.0 ns) and the clock's (0.02, 0.15 and 0.4 ns), and
  clock-to-output tables over the clock's transition and the load.

OpenSTA keeps one arc per pin pair, role and condition. A second
unconditional ``rising_edge`` arc replaced the first (the min arc was not
seen), and an unconditional arc beside a conditional one that case
analysis makes true was dropped (the max arc was not seen). The late arc
therefore holds ``when : "!scan_en"`` and the early arc ``when :
"!test_mode"``, both true in ``func`` and ``sw_off``. In ``shift`` neither
arc holds, and ``shift`` is timed flat. The model carries the block's
derates, so the model check, and the chip, set the derates to 1.0 on the
block's instance.

``make views-fit-selftest`` (in CI) fits a cut-down model whose values are
worked by hand on both axes, and fails on flat slacks with a path at one
input transition only. ``make views-check-selftest`` still fails the slow
model against the fast corner's flat timing, by up to 3.582 ns in route11.

Release run
===========

``make -j 2 signoff`` in a clean clone of a322937 with an empty build
folder, started 16:58. It was stopped and started again twice in the same
clone, each time after a pull that changed only the views' scripts, the
flat timing script and the pending list: at 17:29 (aa78388, during the
top's detailed route, which was redone) and at 17:57 (c4a11da, during the
ECO, which was redone). Every stage kept from an earlier start had inputs
of the same content. The last start ran to the end at 19:47 with exit
status 0. Wall time from the first start: 2 h 49 min; the last start took
1 h 50 min. Release 1.1 is commit c4a11da.

.. table:: Verdicts

   ===============  ========================  ========================
   Level            Recorded run              Release run
   ===============  ========================  ========================
   ``pdu_lane``     SIGNOFF PASS (26 passed)  SIGNOFF PASS (27 passed)
   ``guthrie_pdu``  SIGNOFF PASS (29 passed)  SIGNOFF PASS (30 passed)
   ===============  ========================  ========================

The ECO found the same pair of close via cuts as route10 (``_08965_`` and
``_08987_``, Via1 at 2,570.750 x 931.445 um) and routed both again. Its two
rounds gave route10's figures to the picosecond:

.. code-block:: text

   eco round1   setup -0.247 tns -0.687 hold 0.247 / 0.067 slew 6 cap 2 fanout 12
   eco round2   setup 0.091 tns 0.000 hold 0.251 / 0.068 slew 0 cap 0 fanout 1
   eco route violations 0 unrouted 0 antennas 0 close cuts 0 rounds 2 kept 2

Every sign-off figure equals route10's, and the recorded run rewrote
``runs/signoff.csv`` with the same content:

* Top setup, ``func`` and ``sw_off``: +0.091 / +1.662 / +2.395 ns (slow /
  typical / fast); ``shift``: +1.529 / +4.201 / +5.663 ns.
* Top hold, every mode: +0.198 / +0.095 / +0.036 ns.
* Lane setup, ``func``: +0.166 / +1.159 / +1.429 ns; hold +0.190 / +0.108
  / +0.047 ns; ``shift`` setup +25.166 / +26.159 / +26.716 ns.
* Clock slew at typical 130.3 ps; insertion at slow: top registers 2.27 to
  3.30 ns, SRAM pins 2.37 to 2.65 ns, lane registers 2.59 to 2.76 ns,
  spread 1.022 ns.
* DRC 0, LVS 13 of 13 items, antenna 0; lane DRC 0, LVS 9 of 9.
* IR at 1.25 times the power, summed over both levels: VDD 0.842%,
  VDD_SW 0.436%, VSS 0.853% (limit 2%). Power 71.68 mW.
* Utilization 55.92%; cells 41,582; ECO area 3,409,667 to 3,427,216 um2.

Project checks of the run:

.. code-block:: text

   sta timing func   slow     setup    0.091  tns      0.000  hold   0.173
   sta timing func   fast     setup    2.350  tns      0.000  hold   0.051
   sta timing func   typical  setup    1.602  tns      0.000  hold   0.105
   bits compared 8510, mismatches 0
   cycles checked 404, errors 0
   commands 98, cycles with lanes 2 and 3 off 1588, errors 0, unknowns 0
   views lef guthrie_pdu: PASS, every pin and supply tap within 0.005 um of the DEF
   views model guthrie_pdu slow model, slow flat, budgets: tcp_r2t_*    input      1        3.448   3.481  -0.033      -1.743  -1.773  +0.030  ok

Every one of the 80 model check rows (two levels, three corners, two
conditions) is within 0.033 ns; the largest is the top's ``tcp_r2t_ready``
input at slow above, and the lane's largest is 0.023 ns (``*_error``
outputs, hold, slow, loaded).

Weaknesses
==========

* The top's flow and sign-off time the lanes through the lane's own
  ``write_timing_model`` view (``flow/pdu_lane/abstract.tcl``), whose
  check arcs carry no derates and whose outputs have one clock-to-output
  arc. The fitted model cannot stand in, since its arcs are off in
  ``shift``. Flat timing of both netlists (``make sta``) covers the lane
  boundary and meets setup and hold at every corner.
* The fit takes the input's and the clock's transition as independent,
  and it moves the written load tables without refitting their slope.
  The check bounds both effects at the two conditions it times.
* The fitted model's arcs are off in ``shift``; ``shift`` is timed flat.
* The clock arrival spread at slow stays at 1.02 ns.
