=======================================
ECO rounds on the routed top (route5)
=======================================

Route5 is route4's detailed route (RTL a6ae1ec, flow of a61653b, core
2,810.40 x 1,874.88 um) taken through the ECO stage in its round form and
the final stage. Nothing before the detailed route was run again.

Diagnosis
=========

Route4's one ECO pass estimated -0.432 ns at slow and signed off at
-1.771 ns. The ECO's own measure of the routed top, read from the same
extraction, gave -1.771 ns too, so the gap lay in the estimate of the nets
that repair changed, not in the extraction.

The worst path of route4 runs from ``u_tasks.u_edtl.collide_late`` into
``u_tasks.u_locator.decide_itt_match`` through ``place24967`` (a
``buf_1``) driving 274 fF at a 1.72 ns slew and ``_68186_`` driving
320 fF. In the database the driver sits at y = 446 um, in the street south
of the ITT and EDTL SRAMs, and its loads at y = 949 to 953 um, in the
street north of the state table's SRAMs. The SRAMs block Metal1 to Metal4
and Metal5 runs east-west, so no wire crosses an SRAM row; the net routes
round the row through a channel, and its wire is two to three times the
Steiner length that repair assumes. The same holds for the statistics
SRAM's address inputs (driver at y = 1,092 um in the dispatch street, pin
on the sequencer street), which stay over Liberty's slew limit after
design repair.

Against route4's own sign-off extraction, two-pin nets longer than 100 um
carry 1.0 ohm and 0.191 fF per micron of their bounding box at the
nominal corner (0.214 fF at slow, with the 12% that slow adds). The kit's
estimate takes 2.07 ohm and 0.173 fF per micron, so it overstates wire
resistance and understates load. Nets that run mostly north-south carry
about 18% more capacitance per micron than those that run east-west
(0.223 against 0.189 fF, least-squares fit over the same nets); the
crossings of SRAM rows stand well above both.

Trials
======

Repair estimating changed nets from global routes (the usual form after
global route) was tried twice in the ECO session, on the stored guides and
after a fresh global route. Both stopped on::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_73826_/Y' and net '_33568_' at grid (2538000, 1530000): found route to
  1 pins, expected 2

the second time in setup repair, on ``place23315/X`` (``found route to 1
pins, expected 5``). Global-route estimates are therefore not used.

A second pass of the one-pass ECO on route4's ECO output repaired to an
estimate of -0.475 ns and routed without violation, but its session ended
on a Tcl error before its database was written (the stage's script was
rewritten while it ran), so no extracted figure came from it.

The change
==========

``flow/eco.tcl`` now runs in rounds. Each round repairs on the extracted
parasitics (design, setup without buffer removal, hold, design again),
legalizes the changed cells with the rest locked, routes the changed nets
incrementally with up to three antenna rounds, writes the database and
extracts it again in a session of its own. Rounds stop when setup and hold
are met, when a round gains less than 20 ps of setup, or after
``ECO_ROUNDS`` rounds (3). The next round sees every net that the last one
changed as routed. Changed nets are estimated with the resistance and
capacitance per micron measured above, with the sign-off corners' 12% on
capacitance.

Figures
=======

The ECO's figures are at slow (setup) and slow / fast (hold), func mode
with ``test_mode`` held and the scan enable free, on extracted
parasitics:

=============================  =========  =========  ==============  ====================
Step                           Setup      TNS        Hold            Changed cells
=============================  =========  =========  ==============  ====================
Routed, before the ECO         -3.990     -261.1     -0.360 / -0.184
Round 1, repair estimate       -0.558     -15.6      +0.057 / +0.050  895, then 187 diodes
Round 1, extracted             -1.209     -34.7      +0.038 / +0.007
Round 2, repair estimate       -0.513     -25.7      +0.052 / +0.050  156, then 32
Round 2, extracted             -0.618     -30.6      +0.054 / +0.010
Round 3, repair estimate       -0.571     -34.2      +0.054 / +0.050  19, then 1
Round 3, extracted             -0.601     -37.3      +0.054 / +0.010
=============================  =========  =========  ==============  ====================

Round 3 gained 17 ps and the rounds stopped. Every round routed without
violation and left no antenna net. The stage took 71 minutes on 8
threads. The design area after fill is 3,437,626 um2 (route4: 3,433,429).

The locator's path, the worst after round 1 at -1.209 ns, is no longer
among the ten worst endpoints after round 2. What is left is the sequencer's decision stage: ``u_sequencer.d_task[*]`` and
``d_opcode[5]`` from ``u_control_sram.read_data`` at -0.60 to -0.62 ns,
26 cells deep. Repair's own estimate does not pass -0.51 ns on it. On
route5 the launching register's clock arrives 0.53 ns after the capturing
register's (3.42 against 2.89 ns at slow), of which 0.16 ns comes back as
common-path pessimism; on route4 the launch branch passed a tree buffer
that drives 404 fF and then one at 0.457 ns. The next fix is in the
tree or in that stage, not in the ECO.

The final stage's own line (``routed guthrie_pdu setup -1.928``) times with
the test controls unset, as ``flow/load.tcl`` leaves them, and so counts
paths that no sign-off mode has; the sign-off figures below are per mode.

Sign-off of route5
==================

The whole sign-off run of route5 (``--record``) ends in SIGNOFF FAIL with
25 checks passed:

- ``func`` and ``sw_off`` setup: slow -0.601 ns (TNS -37.3, 80 of 17,522
  endpoints), typical +1.595, fast +2.375; ``shift`` setup +0.718 /
  +3.802 / +5.426.
- Hold, every mode: +0.054 / +0.050 / +0.010 ns (slow / typical / fast).
- DRC 0 (862 KLayout rules, 5,279 s), LVS 13 of 13, levels pass.
- IR VDD 0.630%, VDD_SW 0.309%, VSS 0.697%; power 75.7 mW (typical,
  workload).
- Antenna: no net over the rule. The check failed only on its pending
  row, which no longer applies; the row is gone and a run of the antenna
  check alone passes.
- Open: slack (above), electrical (11 slew pins at slow, the statistics
  SRAM's address inputs at up to 1.224 ns against 0.595; 6 capacitance
  pins, up to 317 fF against 300), clocks (329 ps of clock slew at typical
  on 42 register pins, against 150), size (41,104 cells against 36,000).

The project's own scripts on route5 and the routed lane:

- ``make sta``: flat ``func`` setup -0.601 / +1.453 / +2.260 ns and hold
  +0.054 / +0.050 / +0.010 ns (slow / typical / fast); ``shift`` met.
  Clock insertion at slow 2.44 to 3.40 ns over the top's registers, 2.71
  to 3.04 ns at the SRAM pins and 2.60 to 3.21 ns over the lanes'
  registers, a spread of 0.96 ns (route3 with the ECO: 2.39 ns).
  Utilization 56.12% against 56% (fails). IR summed over both levels at
  1.25 times the power: VDD 0.836%, VDD_SW 0.436%, VSS 0.932% (passes).
- ``make sim``: scan shift through all 31 chains (8,512 bits), the
  four-state reset (404 cycles) and domain-off (98 commands, 1,588 cycles
  with lanes 2 and 3 off, no unknown past the clamps) pass.
