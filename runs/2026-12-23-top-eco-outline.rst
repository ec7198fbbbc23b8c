=========================================
ECO stage and the top on the fixed outline
=========================================

ECO stage
=========

``flow/eco.tcl`` repairs the routed top on its extracted parasitics and
routes the change incrementally. A session of its own extracts the routed
database as the final stage does, since extraction in the repairing session
rewrote wiring that the router then refused (DRT-1010). The stage removes
the fillers, opens an incremental global route, estimates changed nets from
placement while the rest keep their SPEF, and runs design repair, setup
repair without buffer removal (a removed buffer merges two routed nets,
which the incremental route cannot do, GRT-0703), hold repair and design
repair again. Unchanged cells are locked around legalization, the wiring of
every net whose pins or cells changed is destroyed, and the incremental
route closes. Diodes go in for the nets that already break the antenna rule
before the one detailed route, and up to three rounds of antenna repair and
detailed route follow. The stage fails on any route violation or unrouted
net.

The first form ran with the test controls free, as the other stages do,
and spent its repair on paths from ``pm_clamp_enable`` into the arbiter
that exist only with ``test_mode`` free, 1.8 ns worse than any path that a
sign-off mode times. The stage now holds ``test_mode`` at its functional
value and leaves only the scan enable free.

Route3 with the ECO
-------------------

The stage ran on route3's detailed route (a6ae1ec, trial core, flow before
a61653b) in ``build/eco3``. The whole sign-off run (``--record``) followed.

=====================================  ===============  ===============
Sign-off figure                        route3           route3 and ECO
=====================================  ===============  ===============
Setup, func and sw_off, slow (ns)      -1.668           -1.073
Setup TNS, slow (ns)                   -168.8           -67.6
Endpoints missing setup                313              163
Hold, slow / typical / fast (ns)       -0.226 / -0.191  +0.020 / +0.072
                                       / -0.172         / +0.036
Slew / capacitance pins over, slow     21 / 38          2 / 6
Antenna nets                           56               1
DRC, LVS                               not ended, 0     0, see below
Static IR drop VDD / VDD_SW / VSS      0.70 / 0.31      0.66 / 0.00
                                       / 0.66%          / 0.59%
Design area (um2)                      3,466,565        3,477,346
=====================================  ===============  ===============

The stage took 49 minutes on 8 threads, of which the main route took 12
and each antenna round 8 to 9. It added 133 buffers for slew and setup and
12 hold buffers, sized 334 cells up and put in 172 diodes. The worst setup
path left runs from the control SRAM's read register into ``d_task`` (about
7.3 ns of logic), and its capture clock arrives 0.87 ns before its launch
clock. A second pass of the stage on its own output reached -0.850 ns and
cleared the antenna net, but routed one SRAM data input shorter than
estimated and missed hold by 0.060 ns there. It is not part of the flow.

The sign-off run found the lane's GDS unjudged (the ``lvs`` item for the
lane and the ``levels`` check fail): the lane's final stage had been rerun
after its sign-off run, which rewrote its GDS with a new time stamp. The
lane's sign-off run was then made again on that GDS and passes. DRC, the
gate-level bench, equivalence, crossings, IR and every other check pass on
this database. The own simulations pass on its final netlist: scan shift
(all 31 chains), the four-state reset (404 cycles) and domain-off (98
commands, 1,588 cycles with lanes 2 and 3 off, no unknown past the clamps).

Route4: the fixed outline
=========================

Route4 is a6ae1ec on the flow of a61653b with the outline fixed at RTL
freeze (core 2,810.40 x 1,874.88 um), taken from synthesis through the
tree with the clock gates hung, global route, detailed route, the ECO stage
and the GDS, in the default build folder.

Global route's incremental route stopped on GRT-0229 (an edge with usage
65535, a count wrapped below zero) as soon as setup repair legalized its
first moves, in two runs. The top's global route stage now repairs on
placement parasitics and routes the whole design afresh after it, which
took 1.5 minutes and left no overflow. The lane keeps the incremental form.

Figures in func mode at the slow corner, from the flow's own sessions with
the test controls held as in sign-off (placement parasitics through the
tree, global-route parasitics after it, extracted parasitics in the ECO):

==================================  ==========  ==========
Step                                Setup (ns)  Hold (ns)
==================================  ==========  ==========
Detailed placement, ideal clocks    -0.139      -0.277
After the tree and repair           -0.574      -0.172 (fast)
After global route and repair       -2.964      -0.609
Routed, extracted, before the ECO   -3.990      -0.360
After the ECO's repair (estimate)   -0.432      +0.050
==================================  ==========  ==========

The tree took 1,349 hold buffers (2,250 in route3). The worst path after
global route runs from the task table's collision flag into the locator's
ITT match through an ``a21oi_1`` driving 239 fF at a 3 ns slew, which the
ECO repaired. Detailed route ended with no violation in 35 minutes and the
ECO's route with none after three antenna rounds, one net left.
