=====================================
Lane routed to GDS and signed off
=====================================

The port lane went from its placement through clock tree, global route,
antenna repair, fillers, detailed route and the final views with
``make lane-final``, and then through the whole sign-off run with
``make lane-signoff`` (every check, both modes, all three corners). The run
gave SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``.
The stages after synthesis took 3 to 5 minutes on 4 threads, and the
sign-off run 16 minutes 45 seconds with ``-j 4``.

::

    routed pdu_lane setup 0.186 tns 0.000 hold 0.042
    PASS  slack        42 of 42 items passed, 16 s
    PASS  ir           2 of 2 items passed, 322 s
    SIGNOFF PASS pdu_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

1 Power grid
============

The earlier grid carried Metal4 straps, where the requirements allow the
grid only on Metal5, TopMetal1 and TopMetal2 above the rails. On this kit
Metal1 and Metal5 both run horizontally. A first grid with a Metal5 strap
along every rail failed in two ways. pdngen joined each rail to its strap
with one via array as long as the rail, whose Metal2 to Metal4 bars would
have closed every upright track, and every rail with its strap stayed a
separate piece::

    [WARNING PSM-0038] Unconnected shape on net VDD at (3.840um, 14.900um) - (495.360um, 15.340um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The straps are now upright Metal5 straps, 4.0 um wide, built by pdngen with
the layer turned upright for that stage alone, and joined to the rails by
via stacks where they cross. They lie under the top's TopMetal1 straps
(VDD at x = 9.6 + 120k um in the lane, VSS at 69.6 + 120k um), so the top
joins them along their whole length. Both nets then read "All shapes on net
VDD are connected" before placement, and the grid, ir and lvs checks pass.

The top's own grid script was run unchanged through its grid stage on the
new lane LEF, in a trial build of its own. It joined every lane strap to
the TopMetal1 strap above it (five VDD_SW joins on each of lanes 2 and 3),
and check_power_grid found every shape connected on VDD, VDD_SW and VSS.

2 Scan
======

The four chains hold 212, 212, 212 and 213 flops, all on ``clk`` and on the
lane's one supply. The lane has no synchronizer, so no chain ends on a
first stage.

3 Clock tree and clock gate enables
===================================

The tree (clusters of 8, buffers every 100 um, sg13g2_buf_4 and
sg13g2_buf_8) puts the ten clock gates on a tree of their own at about
0.38 ns, while the registers behind them sit at about 1.18 ns. The enables
of the gates therefore lose the depth of the gated subtrees::

    Clock clk
       1.25 source latency u_descriptor.session[5]$_DFF_P_/CLK ^
      -0.38 target latency u_fifo.entry[1].u_gate.u_cell/CLK ^
    wns max -0.793

Setup repair took this to -0.10 ns and then stopped on an sg13g2_o21ai_1
that drove a 0.049 pF wire to ``u_fifo.entry[1].u_gate`` with a 0.76 ns
slew, which also raised the gate's setup time to 0.35 ns. Design repair now
holds every net to 0.40 ns of slew after the tree and at global route
(``REPAIR_MAX_TRANSITION``), which buffered that wire. Setup then closed at
the tree stage.

The following table gives the worst slack of each stage in its own
session. The flow's figures use placement or global-route parasitics, with
the slow corner for setup and the fast corner for hold.

===========================  ============  ==========  ==========  ============
Stage                        Setup (ns)    TNS (ns)    Hold (ns)   Area (um2)
===========================  ============  ==========  ==========  ============
Detailed placement           -0.025        -0.025                  80,062
Clock tree, before repair    -0.793                    +0.045
Clock tree, first repair     -0.116        -0.127      +0.046      85,816
Clock tree, slew held        0.000         0.000       +0.046      88,657
Global route, before repair  -0.089        -0.233      +0.037
Global route, after repair   -0.046        -0.046      +0.046      89,276
Routed, extracted            +0.186        0.000       +0.042      89,276
===========================  ============  ==========  ==========  ============

Global route had no overflow on any layer (15.7% of the resources used).
Antenna repair found no violation, and the detailed route ended with none
after four passes (323, 246, 4, 0). The stricter copy of the kit's antenna
deck, which does not count a driver that only a higher metal joins, found
no marker in the lane's GDS (1 minute 20 seconds).

4 Sign-off figures
==================

Sign-off extracts the routed lane afresh, with the capacitance 12% above
and below nominal at the slow and fast corners. The following table gives
its worst slack by mode and corner.

========  ================  ============  ===========
Mode      Corner            Setup (ns)    Hold (ns)
========  ================  ============  ===========
func      slow_1p08V_125C   +0.166        +0.190
func      typ_1p20V_25C     +1.159        +0.108
func      fast_1p32V_m40C   +1.429        +0.047
shift     slow_1p08V_125C   +25.166       +0.190
shift     typ_1p20V_25C     +26.159       +0.108
shift     fast_1p32V_m40C   +26.716       +0.047
========  ================  ============  ===========

The first sign-off run failed two checks. The check structure found
``desc_data[0]`` constant, which is bit 0 of both descriptor formats and
zero by Guthrie-PDU Interface, section 6. It is now listed under
``[[allow]]`` with that reason. The check record found no row for the lane
in ``runs/signoff.csv``, which a later run wrote with ``--record``. The
last run, by ``make lane-signoff``, compared its figures with that file.

The worst setup path in ``func`` runs from ``rst_n`` to the enable of
``u_descriptor.u_cmdsn_ttt_gate``. The other figures of the run are listed
below.

=================================  ====================================
Figure                             Value
=================================  ====================================
Cells placed (no fill)             4,419 (89,276 um2)
Utilization of the core            44.1%
Clock latency, skew, slew          1.175 ns, 0.093 ns, 43 ps
Port register skew (slow)          0.037 ns
Power of the workload              3.26 mW
Static drop, VDD and VSS           0.47 mV (0.039%), 0.59 mV (0.049%)
DRC markers, LVS faults            0, 0
Router violations, antenna nets    0, 0
=================================  ====================================

The drop is taken with the supply held at the 55 VDD and 44 VSS points
where the top's TopMetal1 straps cross the lane's straps, 40 um apart along
each.

The layout picture ``runs/pdu_lane_routed.png`` is drawn from the final
database by ``make lane-picture``.

5 Not checked
=============

The kit's density rules were not run. The views were written from the
routed lane one corner a session, but the top has been taken only through
its grid stage on them, and flat timing across both levels was not run. The lane's supply
pins sit under the top's TopMetal1 straps only while the lane stays at
x = 50.40 um in the die and the straps keep their 60 um pitch.
