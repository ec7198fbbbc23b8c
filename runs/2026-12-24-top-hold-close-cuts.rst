===================================================
Hold aim of the ECO and close via cuts (route10)
===================================================

Route9, the release 1.0 run, left two misses at the top level: hold at the
fast corner (-0.0076 ns on one scan data input) and one LVS short. This run
record gives the cause of each, the flow change (commit 01c2cba), and
route10: route9's detailed route (flow 815042c, unchanged in every stage
before the ECO) taken through the changed ECO, the final stage, the views
and the sign-off command, in the same clone as route9 (``make -j 2
signoff`` after the commit, which redid the stages from the ECO on).

LVS short
=========

The sign-off run's LVS item:

.. code-block:: text

   shorts  fail  1 shorts: _08965_ [_46871_/Y (2566.32, 935.55)] with _08987_ [_46899_/Y (2572.32, 931.77)]

The wiring of both nets in route9's final database is the same as in its
detailed route before the ECO (wire decoder dump of both databases), so the
ECO did not make it. Both nets reach ``_73206_`` (``sg13g2_nor3_1`` at
2,568.96 x 929.88 um), ``_08987_`` on pin B through a Via1 cut at
2,570.340 to 2,570.530 um and ``_08965_`` on pin C through a Via1 cut at
2,570.750 to 2,570.940 um, both off the Metal2 track by 35 nm towards each
other: 220 nm apart, which is the kit's minimum Via1 spacing, and the
layout passes DRC.

A connectivity extraction of the sign-off's GDS (KLayout, Activ, GatPoly,
Cont, Metal1 to Metal4 and their vias, on a 28 x 14 um clip round the cell)
keeps the two nets apart. Magic, which the sign-off's LVS uses with the
kit's GDS input rules, reads the point between the two cuts as ``via1``.
The kit's GDS input grows each Via1 to Via4 cut by 5 nm and then closes
the layer by 105 nm (grow, then shrink), so that a via array becomes one
contact area. Two cuts that face each other across 220 nm or less come out
as one contact, which joins both nets' Metal1 pins and Metal2 wires.

Hold at fast
============

Path report of route9's ECO, round 2 extracted (fast, ``func``):

.. code-block:: text

   Startpoint: u_tasks.u_place_fifo.entry[0].stored[33]$_DFF_P_
   Endpoint: u_sequencer.u_free_map.free_bits[39]$_DFF_PN1_
   Fanout   Cap    Slew    Delay    Time
                           0.986    0.986   clock network delay (propagated)
        2   0.066  0.144   0.217    1.203 v .../stored[33]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                   0.144   0.002    1.204 v .../free_bits[39]$_DFF_PN1_/SCD (sg13g2_sdfrbpq_1)
                           1.306    1.306   clock network delay (propagated)
                          -0.117    1.212   library hold time
                                   -0.008   slack (VIOLATED)

A probe on route9's final database with its extracted parasitics ran the
ECO's hold repair (``repair_timing -hold -hold_margin 0.05``). Repair put a
buffer (``output9210``, ``sg13g2_buf_1``) in front of the register's other
load and left the scan data input on the output, whose net, now changed,
was estimated from placement at 0.120 pF against 0.066 pF extracted. The
slack read +0.078 ns on that estimate, and the path itself did not change.
After routing, the extraction gives the capacitance back: route9's rounds 1
and 2 estimated +0.044 and +0.050 ns at fast and extracted -0.007 and
-0.008 ns on the same endpoint, 51 to 58 ps apart. The third round, which
saw it again, stopped in detailed routing on the router's connectivity
check (DRT-0206) and was dropped.

Changes
=======

``flow/eco.tcl`` and ``flow/cut_spacing.tcl`` (commit 01c2cba):

- Hold repair in each round aims 60 ps above the flow's hold margin
  (0.11 ns), as setup repair already aims 0.10 ns above its own, for the
  same reason: changed nets are estimated from placement and extract
  differently.
- After each round's detailed route and antenna rounds, the ECO searches
  every routed net's Via1 to Via4 cuts for another net's cut facing it
  across 220 nm or less, routes both nets of each pair again, once, and
  counts the pairs left. On route9's final database the search finds one
  pair, ``_08965_`` with ``_08987_`` on Via1 at (2,570.750, 931.445) um, in
  16 s; on the preview database of the same flow, which had no LVS short,
  it finds none. A probe that destroyed both nets' wiring on route9's final
  database and ran the detailed route again left 0 pairs and 0 violations.
- ``make cut-spacing-selftest`` (in CI) draws pairs of one-via nets in the
  kit's technology: facing at 220 nm (found), facing across the other axis
  at 220 nm (found), 230 nm apart, offset so that the cuts do not face each
  other, and two cuts of one net (none found). With the search's distance
  set to 230 nm, it fails on the 230 nm pair.

Route10
=======

Route10 took route9's detailed route (setup -1.167 ns, TNS -19.2, hold
-0.037 ns at fast, extracted) through the changed ECO:

.. code-block:: text

   eco routed   setup -1.167 tns -19.219 hold 0.019 / -0.037 slew 20 cap 21 fanout 13
   [INFO RSZ-0046] Found 764 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 62 hold buffers.
   eco hold     setup 0.162 tns 0.000 hold 0.242 / 0.110 slew 12 cap 7 fanout 0
   eco round 1: 1 pairs of close cuts
   eco close cuts: Via1 _08965_ _08987_ 2570.750 931.445
   eco round 1: 0 pairs of close cuts after routing them again
   eco round1   setup -0.247 tns -0.687 hold 0.247 / 0.067 slew 6 cap 2 fanout 12
   eco round 2: 0 pairs of close cuts
   eco round2   setup 0.091 tns 0.000 hold 0.251 / 0.068 slew 0 cap 0 fanout 1
   eco route violations 0 unrouted 0 antennas 0 close cuts 0 rounds 2 kept 2

(The 764 endpoints are those under the 0.11 ns aim at either corner.) Both
rounds met hold at fast as extracted, 43 ps under their estimate, so the
loop stopped after round 2 with setup and hold met and no third round.
The ECO added 17,549 um2 (design area 3,409,667 to 3,427,216 um2), against
route9's 7,195 um2; utilization went from 55.72% to 55.92%.

=============================================  ==========================  ==========================
Figure (slow / typical / fast)                 Route9                      Route10
=============================================  ==========================  ==========================
Top sign-off run, recorded                     SIGNOFF FAIL: slack, LVS    SIGNOFF PASS, 29 passed
Setup, ``func`` and ``sw_off`` (ns)            +0.050 / +1.667 / +2.367    +0.091 / +1.663 / +2.395
Setup, ``shift`` (ns)                          +1.537 / +4.231 / +5.674    +1.530 / +4.201 / +5.664
Hold, every mode (ns)                          +0.129 / +0.085 / -0.0076   +0.198 / +0.095 / +0.036
LVS items                                      12 of 13 (one short)        13 of 13
DRC, antenna                                   0, 0                        0, 0
Clock slew at typical                          130.4 ps                    130.3 ps
Slew, capacitance, fanout pins over            0 / 0 / 0                   0 / 0 / 0
IR, top, VDD / VDD_SW / VSS                    0.635 / 0.309 / 0.634%      0.635 / 0.309 / 0.634%
IR summed at 1.25 times the power              0.843 / 0.436 / 0.854%      0.842 / 0.436 / 0.853%
Power on the workload                          71.67 mW                    71.68 mW
Utilization (``make sta``)                     55.72%                      55.92%
Clock insertion at slow, top / SRAM / lane     2.27-3.30 / 2.39-2.65 /     2.27-3.30 / 2.37-2.65 /
                                               2.59-2.76 ns                2.59-2.76 ns
Clock spread at slow                           1.03 ns                     1.02 ns
Flat timing, ``func`` (``make sta``), hold     +0.129 / +0.085 / -0.008    +0.173 / +0.105 / +0.051
=============================================  ==========================  ==========================

The top's run with the release bars, which compares the figures with the
recorded run, also gives SIGNOFF PASS (30 passed). ``make signoff`` ends
with an error only because the model check below fails.

``make sim`` on route10's final netlists: scan shift 8,510 bits with no
mismatch, four-state reset 404 cycles with no error, domain-off 98
commands with no error or unknown. ``make views-check``: the LEF check
passes on both levels; the model check fails by up to 0.254 ns on the
top (``tcp_rx`` input hold at slow) and 1.008 ns on the lane, as listed in
the pending list. The lane's recorded and release runs give SIGNOFF PASS
with route9's figures, its database being unchanged.

The sign-off hold at fast (+0.036 ns, ``scan_in[25]`` to
``u_sequencer.s_sequence[20]`` scan data input) reads below the ECO's
extraction (+0.068 ns), since the sign-off command extracts and constrains
the input ports itself. ``make sta`` reads +0.051 ns.

Weaknesses
==========

- Route10 is not a rebuild from a clean clone. Route9 and a preview of the
  same flow in another checkout differed from global route on; a clean
  rebuild with this flow has not been run.
- The close-cut search covers Via1 to Via4, which the router uses; the
  grid's TopVia1 and TopVia2 arrays are not searched.
- The cause of DRT-0206 in route9's third ECO round is not found; route10
  did not need a third round.
- The clock spread at slow stays at 1.02 ns, and its late end is not yet
  broken down.
