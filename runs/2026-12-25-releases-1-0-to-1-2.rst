=======================
Releases 1.0 to 1.2
=======================

Three releases of Guthrie-PDU have been built by ``make -j 2 signoff`` in
a clean clone with an empty build folder: route9 (release 1.0), route11
(release 1.1) and route15 (release 1.2). This record gives each release
run, the changes between releases and the figures that each release
measured. Nothing was run for it. Every figure below is that of the run
named with it, and the run records cited hold the tools' own lines.

The releases are tagged as follows:

.. table:: Releases

   =======  ======  =======  =======  ============  ============================================
   Release  Tag     Commit   Run      Top level     Run record
   =======  ======  =======  =======  ============  ============================================
   1.0      v1.0    8f60875  route9   SIGNOFF FAIL  "Drain flag by street, chain removal and
                                                    kept ECO rounds"
   1.1      v1.1    c4a11da  route11  SIGNOFF PASS  "Fitted timing models and release 1.1
                                                    (route11)"
   1.2      v1.2    76524cb  route15  SIGNOFF PASS  "Port-path gates, useful skew at the ECO
                                                    and release 1.2 (route15)"
   =======  ======  =======  =======  ============  ============================================

Release 1.0 (route9)
====================

Route9 (tag ``v1.0`` on 8f60875) was the first release built from a clean
clone. Its top level gave SIGNOFF FAIL on hold at fast (-0.008 ns on one
scan data input) and on one LVS short. Its figures are in "Drain flag by
street, chain removal and kept ECO rounds". Route10 took route9's database
up to the detailed route through a changed ECO, which removed both misses,
and is recorded in "Hold aim of the ECO and close via cuts (route10)".
Route10 was not a rebuild from a clean clone, so it is not a release.

Release 1.1 (route11)
=====================

Route11 is ``make -j 2 signoff`` in a clean clone of a322937 with an empty
build folder, begun at 16:58 and ended at 19:47 with exit status 0
(2 h 49 min). It was stopped and started again twice in the same clone,
after pulls that changed only the views' scripts, the flat timing script
and the pending list. At aa78388 the top's detailed route was redone, and
at c4a11da the ECO was redone. Every kept stage had inputs of the same
content, and every stage's result is that of c4a11da, which the tag
``v1.1`` marks. Release 1.1 stays buildable from its tag.

Route11 repeats route10's ECO rounds and sign-off figures exactly. Its
workload power is 71.68 mW. The fitted timing models passed
``make views-check`` on both levels, within 0.033 ns of flat timing in
every group, corner and condition, with the constraints' drivers and
loads and with small drivers and 0.1 pF loads.

Release 1.2 (route15)
=====================

Release 1.2 cuts the workload's power from 71.68 mW (route11) to
50.50 mW, under the goal of 60.0 mW that was set for this release, and
holds every figure that release 1.1 meets. Route15 is ``make -j 2
signoff`` in a clean clone of 76524cb with an empty build folder and an
empty HOME, begun at 09:14 and run once without a stop. It ended at 12:16
with no failed target (3 h 02 min). Every project check of the run
passed: flat timing, utilization, IR, the gate-level simulations and both
view checks.

Before route15, route12 (5caf2bc) and route13 (6571f1e) met the power
goal but failed the top's sign-off on setup at slow and on the port
register offset ("Clock gating for the workload's power (route12 and
route13)"). Route14 (877a630) was stopped in its ECO once route15 had
begun. The stages, ECO rounds and clock spread of route14 and route15 are
in "Port-path gates, useful skew at the ECO and release 1.2 (route15)".

Both release runs gave the same verdicts:

.. table:: Verdicts of route11 and route15

   ===============  ========================  ========================
   Level            Recorded run              Release run
   ===============  ========================  ========================
   ``pdu_lane``     SIGNOFF PASS (26 passed)  SIGNOFF PASS (27 passed)
   ``guthrie_pdu``  SIGNOFF PASS (29 passed)  SIGNOFF PASS (30 passed)
   ===============  ========================  ========================

Changes from release 1.1
------------------------

The function, the testbench and the interface are unchanged. The commits
below changed the RTL, the clock tree stage and the ECO:

.. table:: Commits of release 1.2

   ===========  ===========================  ==============================================
   Part         Commits                      Change
   ===========  ===========================  ==============================================
   RTL          219a7bd, 0ea6b55, 6571f1e    42 clock gates through ``clock_gate`` on the
                                             command FIFO's input, first, second and store
                                             entries, the free map by group, the valid map
                                             by 32-bit word and its range matches, and the
                                             sequencer's stage S and age 2 (Guthrie-PDU
                                             Specification, section 11.2)
   Clock tree   d928b9b, 38c3e36, 877a630    Gates whose registers lie on port paths aim at
                                             the tree's mean arrival, the hung gates are
                                             corrected again after hold repair, and each ECO
                                             round moves a port-path gate whose port
                                             registers reach over 0.3 ns from the mean
                                             (Guthrie-PDU Specification, section 10)
   ECO          d928b9b, d8548ac, 76524cb    Useful skew on registers that still miss setup
                                             and have room on their outputs and their hold,
                                             up to four retries of a detailed route stopped
                                             by DRT-1231, and rounds judged against 0.03 ns
                                             of setup and 0.01 ns of hold
   ===========  ===========================  ==============================================

Figures before and after
------------------------

The table below compares release 1.1 with route15. Figures are at
typical unless a corner is named. Route15's come from its sign-off runs,
``make sta`` and ``make power-breakdown`` on its final database. Release
1.1's power by group and unit is that of its rebuild on this machine
(route11r, commit 2ef2281, run record "Clock gating for the workload's
power (route12 and route13)"), and its timing and clock figures are
route11's unless another run is named.

.. table:: Release 1.1 and release 1.2

   ==============================================  ==========================  ==========================
   Figure                                          Release 1.1                 Release 1.2 (route15)
   ==============================================  ==========================  ==========================
   Workload power, whole block                     71.67 mW (route11r)         50.50 mW (goal 60.0 mW)
   Clock network / registers (mW)                  31.58 / 24.15               22.50 / 12.18
   Lanes and SRAMs / logic (mW)                    13.50 / 2.45                13.50 / 2.32
   ``u_sequencer`` with its tree (mW)              11.14                       9.91
   ``u_command_fifo`` (mW)                         10.79                       2.13
   ``u_free_map`` (mW)                             6.92                        1.17
   ``u_valid_map`` (mW)                            6.10                        1.00
   ``u_arbiter`` (mW)                              2.48                        2.51
   Clock buffers / gates                           2,200 / 61                  2,740 / 103
   Clock wire / capacitance                        496,585 um / 154.40 pF      551,260 um / 168.75 pF
   Setup, ``func`` and ``sw_off`` (ns)             +0.091 / +1.662 / +2.395    +0.030 / +1.675 / +2.429
   Setup, ``shift`` (ns)                           +1.529 / +4.201 / +5.663    +1.253 / +4.070 / +5.554
   Hold, every mode (ns)                           +0.198 / +0.095 / +0.036    +0.284 / +0.173 / +0.099
   Port register offset, ``clk`` at slow           0.336 ns                    0.423 ns (limit 0.5 ns)
   Clock slew at register pins                     130.3 ps                    137.4 ps (limit 150 ps)
   Insertion at slow, top registers (ns)           2.27 to 3.30                2.004 to 2.972
   Insertion at slow, SRAM pins (ns)               2.37 to 2.65                2.036 to 2.380
   Insertion at slow, lane registers (ns)          2.59 to 2.76                2.362 to 2.670
   Insertion spread over all sinks (ns)            1.022                       0.968
   Setup lost, global to detailed route            about 1 ns (route9)         0.16 ns (-0.438 to -0.601)
   Useful-skew buffers on register clock pins      none                        216 ``sg13g2_buf_4`` on 76
                                                                               of the sequencer's
                                                                               registers, by the ECO
   ==============================================  ==========================  ==========================

Between machines
================

A rebuild of release 1.1 on another machine equalled this machine's tree
stage and global route. Route11's machine departed from both at the
incremental repair of global route (3,409,252 against 3,409,667 um2 after
it), and the cause is not found. The sign-off figures then moved by up to
0.015 ns of setup in ``func`` and ``sw_off``, 0.237 ns in ``shift`` and
0.004 ns of hold at fast. The ECO's goals of 0.03 ns of setup and 0.01 ns
of hold are twice that movement. Each stage repeats exactly when run twice
on one machine at the committed thread counts, as route14 and route15 did
at the tree stage and global route.

What release 1.2 contains
=========================

Release 1.2 closes the following items:

* The RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers, frozen at a6ae1ec. Two changes followed:
  a second register for each of the sequencer's drain and valid flags for
  the dispatch street, and the clock gates of release 1.2 (Guthrie-PDU
  Specification, sections 5.4, 9.1 and 11.2).
* The self-checking testbench with its reference model. Every design
  review finding and every counterexample of the Murphi models of the
  sequencer's ordering rules (``make model``) is covered by a named test.
  On release 1.1's RTL every surviving mutant but one was answered, and on
  the gated RTL three survive.
* The lane partition, with a Metal5-only grid under the top's TopMetal1
  straps, scan chains of 212 and 213 flops, clock tree, routing, GDS,
  views per corner and SIGNOFF PASS in both modes at all three corners.
* The top level's flow to GDS. Clock trunk and region taps are built from
  the floorplan, repair's buffer chains are removed at the tree, repair
  runs on the global routes with the extraction's capacitance, and the
  detailed route ends without violation. The ECO runs in rounds and keeps
  only a gaining round. Its hold repair aims above the flow's margin, it
  skews single registers that still miss setup and have room, and no two
  nets' via cuts face each other across 220 nm or less. GDS is written
  with the SRAMs and lanes merged.
* A round of the ECO stops only with no pin over its slew or capacitance
  limit. Route11r kept three drivers at 311 fF against 300 fF and failed
  the electrical check.
* Clock gates on port paths, aimed at the tree's mean arrival at the tree
  stage and in each ECO round. The port register offset went from
  route13's 0.603 ns to route15's 0.423 ns.
* The timing models, written by ``write_timing_model`` and fitted to flat
  timing (``scripts/views/fit_model.py``).
* The project's own checks (``make sim``, ``make sta``,
  ``make views-check``, ``make cut-spacing-selftest``,
  ``make views-fit-selftest``, ``make power-selftest``), each seen to fail
  on a bad input.
* The power breakdown by unit and register group and the workload's
  register and gate activity (``make power-breakdown``,
  ``make power-activity``), and the power goal of 60.0 mW, met and signed
  off on route15.
* The UPF of both domains and the Guthrie-PDU Integration Notes.

Limitations left at release 1.2
===============================

No sign-off check or target covers these, and the pending list is empty.
Figures are route15's.

* The fitted model cannot stand in for the lane's own
  ``write_timing_model`` view in the top's flow and sign-off, because its
  clock-to-output arcs are off in ``shift``.
* Setup at slow ends at +0.030 ns, the ECO's goal, twice the 0.015 ns that
  a rebuild on another machine moved. The largest load at slow is
  298.8 fF against 300 fF, and no margin is kept on loads beyond repair's
  20%, so a rebuild elsewhere that departs at global route, as release
  1.1's did, could cross the load limit.
* The tree stage puts in 1,567 hold buffers (1,194 and 373 in its two hold
  repairs), against 706 on a rebuild of release 1.1 on this machine. The
  scan chains, stitched by location, cross the gated branches.
* The registers of one gate spread over their street: stage S's 191 over
  1,643 x 525 um and the beat gate's 65 over 2,242 x 605 um. Keeping them
  together is not done. The clock network has 540 buffers more than
  release 1.1's rebuild, 216 of them useful-skew buffers.
* The latest tenth of the top's registers (832) hangs mostly below the
  west and east taps (414 and 228), whose paths from the clock port take
  0.24 ns longer than the middle tenth's. The trunk's pads balance the
  regions' medians, not their tails.
* Three mutants survive on the gated RTL (96.7% of all and 90% of the
  control mutants caught), and no project bench beside the locked one
  answers them yet.
