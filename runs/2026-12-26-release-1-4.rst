===========================================================================
Layout revision B and release 1.4 (route18 to route20)
===========================================================================

Release 1.4 is an all-layer revision of release 1.3 on the same pins,
outline and supply taps (Guthrie-PDU Specification, section 15). Release
1.3's two RTL patches became the RTL, both levels got spare cells, the top
got a metal-programmable revision byte, and the top was closed again with
margin. This record gives the reading of release 1.3's margins, the
trials, the two release runs that stopped, and route20, the release run.

Release 1.3's margins
=====================

Release 1.3's top (route17) was read at the tree, at global route and at
sign-off before anything was changed, one corner a session with the
sign-off's libraries, constraints and parasitics (its figures reproduce the
sign-off's to the picosecond).

* Setup. 78 of the worst 100 endpoints at slow ran from the control SRAM's
  read register into stage D, 0.030 to 0.322 ns. The path crosses about
  2,900 um, and its launch clock arrived 0.18 to 0.29 ns after its capture
  clock. The tree stage had it at -0.236 ns. The routed repair reached it
  with 216 useful-skew buffers on 76 registers and stopped at its goal of
  0.03 ns; without them 66 endpoints would fail.

  .. code-block:: text

     2.6299 ^ u_sequencer.u_control_sram.read_data[16]$_DFF_P_/CLK
     ... _43880_/Y (sg13g2_nand3_1) 0.95 ns, five sg13g2_buf_16 0.61 ns
    10.1448   data arrival time  -> u_sequencer.d_task[5]/D
     0.0296   slack (MET)
     eco useful skew: u_sequencer.d_task\[5\]$_SDFFCE_PN0P_ (0.025 ns) left, outputs 5.489 ns, hold 0.150 ns at fast

* Load and slew. Six drivers were above 90% of their capacitance limit at
  slow, all ``sg13g2_buf_1`` from timing-driven placement (``place25063``
  298.8 of 300 fF, ``place26642`` 295.8, ``place29254`` 291.7, then 280.6,
  275.5 and 270.8 fF). Their routes detour round the SRAM rows at about
  2.3 times their half-perimeter, and global route estimated them at 199
  to 237 fF, below design repair's 80% threshold. Three SRAM data inputs
  were at 91 to 95% of the SRAM's 0.595 ns slew limit.
* Port offset. The 0.424 ns came from the R2T beat gate's 64 output
  registers, spread over 2,242 um, whose arrivals spanned 0.765 ns. The
  routed rounds had left the gate 0.026 ns off centre, inside their
  0.05 ns tolerance.
* Clock spread. 8,224 registers arrived from 2.005 to 2.972 ns at slow.
  The late tenth sat below the west tap (the free register subtree and six
  valid-map gates, which inherit the west branch's six pad buffers) and
  below the east tap, behind the routed rounds' clock slew and skew
  buffers.
* Hold cells. The final top held 2,961 hold delay cells (1,567 from the
  tree stage): 1,714 on scan data inputs, 1,622 of them between registers
  of different clock gates, 471 on data inputs between gated and free
  branches, 331 at SRAM inputs, 314 ahead of logic, 71 at ports, 54 at
  lane inputs and 6 others.

Trials
======

Each trial below ran on its own build folder, outside ``make signoff``.

.. table:: Trials

   ===================  ======================================================  ==============================================
   Trial                Change                                                  Result
   ===================  ======================================================  ==============================================
   x1                   Release 1.4 RTL, release 1.3 flow, routed repair goals  Routed repair stopped at -0.274 ns after
                        0.13 / 0.04 ns and up to five rounds                    round 2 (-0.366, -0.274, -0.282 ns)
   Early read register  Control SRAM read registers and ``r_use_early`` hung    Tree stage on release 1.3's placement: worst
                        0.30 ns ahead of their neighbours (tree stage only)     setup -0.236 to -0.044 ns, TNS -2.27 to
                                                                                -0.24 ns, hold at fast 0.021 to 0.031 ns
   Skew rule            Skew step spends hold to zero and leaves out a          On x1's routed database: -0.376 and -0.337 ns
                        register's own loop (routed repair only)                after rounds 1 and 2
   ===================  ======================================================  ==============================================

In x1 the skew step left most stage D registers alone because 0.11 to
0.15 ns of hold at fast did not allow a buffer under release 1.3's rule,
and left ``d_exp[1]`` at -0.264 ns because its outputs had 0.243 ns. Its
worst input path starts at ``u_control_sram.read_data[18]`` and its worst
output path ends at ``r_older_exp_next[31]``, the forwarding to the next
command, so the register cannot be skewed and the slack has to come from
the read register's launch. That trial decided the early read registers.
A lead of 0.50 ns was also tried at the tree; it hung one group of read
registers on a tree buffer 1,187 um away, whose slow edge took back most
of the gain, so groups are held within 450 um of their tree buffer.

Release runs that stopped
=========================

Route18 (``make -j 3 signoff`` of 0d7dc4f, with the routed-repair changes
but no early read registers) was stopped by hand at its tree stage once x1
had shown that the skew step alone could not close stage D.

Route19 (9544350, with the early read registers) failed twice:

.. code-block:: text

   Error: detail.tcl, 113 detail.tcl: u_registers.revision_bits\[6\].u_bit.u_high is 6.24 um from _58172_
   SIGNOFF FAIL pdu_lane (not signed off): 27 passed; failed: antenna
   2 nets break an antenna rule: net827 on Metal3 at output828/A (ratio 220.82, at most 200.00),
   scan_in[2] on Metal3 at scan_chain2_in_buffer/A (ratio 232.93, at most 200.00)

The revision ties had been left movable through legalization, which moved
one off its gate. They are now fixed before legalization, beside the gate
on whichever side is free of another revision gate or pair; on route19's
own global placement every tie then sat 0.00 or 1.92 um from its gate.
The lane had no antenna repair after detailed route, and its spare cells
changed its routes. It now gives each net still over the rule a diode and
routes again, up to three rounds; on route19's own global route that
inserted two diodes and ended with none over the rule.

Route20, the release run
========================

Route20 is one uninterrupted ``make -j 3 signoff`` of d85b912 in a clean
clone with an empty build folder and an empty HOME, 00:48:59 to 03:31:13
(2 h 42 min). Make exited 2, because the project checks did not all pass.

.. code-block:: text

   SIGNOFF PASS pdu_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pdu_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS guthrie_pdu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS guthrie_pdu: 30 passed; not applicable: lock, frozen, rebuilt, faults
   eco round 1 setup -0.083 hold 0.045 limits 1 score -0.313 antennas 0
   eco round 2 setup 0.117 hold 0.103 limits 1 score -0.113 antennas 0
   eco round 3's detailed route failed (146 violations) and is not kept
   sta slew_ratio: FAIL, guthrie_pdu func 93.2% at fast on u_sequencer.u_stat_sram.u_macro/B_CLK, over 90%
   sta utilization: FAIL, 56.57% outside 55.5% to 56.5%
   sta port_offset: worst 0.283 ns (guthrie_pdu func slow_1p08V_125C u_power.pm_switched_idle$_DFF_PN0_/CLK), within 0.400 ns
   spares guthrie_pdu: 30 of 30 groups, 480 cells and 150 ties, 9471.2 um2, 16 revision ties (116.1 um2) at 0x01, placement rules checked
   DOMAIN FAIL

The tree stage started at +0.024 ns of setup at slow on placement
parasitics (release 1.3: -0.236 ns), global route's repair ended at
-0.932 ns in the flow's own report (-1.325 ns), and the routed repair
started at -0.394 ns (-0.601 ns). Its second round met the goals with no
useful-skew buffer at all and was kept; the third round's detailed route
failed and was dropped.

The sign-off figures of both levels are below, against route17's.

.. table:: Sign-off, route20 (route17)

   =======================  ===========================  =============================
   Figure                   Top                          Lane
   =======================  ===========================  =============================
   Setup, func and sw_off   +0.117 / +1.649 / +2.417 ns  +0.149 / +1.150 / +1.429 ns
                            (+0.030 / +1.675 / +2.429)   (+0.166 / +1.159 / +1.429)
   Setup, shift             +0.581 / +3.653 / +5.398 ns  +25.15 / +26.15 / +26.71 ns
   Hold, every mode         +0.209 / +0.155 / +0.073 ns  +0.192 / +0.108 / +0.046 ns
                            (+0.285 / +0.173 / +0.099)   (+0.190 / +0.108 / +0.047)
   Power                    50.40 mW (50.50)             3.27 mW (3.27)
   Port skew, clk, slow     0.283 ns (0.423)             0.042 ns
   Clock skew, slow         0.801 ns (0.968)
   IR drop, worst rail      0.501% (0.458%)              0.050% (0.049%)
   DRC, LVS, antenna        0, 13 of 13, 0               0, pass, 0
   Mutants, coverage        96.7% / 95%, 99.6% / 99.0%   100%, 100%
   =======================  ===========================  =============================

The project checks of the same run gave the following.

* ``make sta``: flat timing in ``func`` +0.117 / +1.625 / +2.392 ns of
  setup and +0.209 / +0.146 / +0.068 ns of hold; the largest load 256.8
  of 300 fF (85.6%, ``u_sequencer.d_slot[5]`` at slow); the largest slew
  0.354 of 0.380 ns (93.2%) on the statistics SRAM's ``B_CLK`` at fast,
  over 90%; the port offset 0.283 ns; utilization 56.57%, over the band's
  56.5%; summed IR drop at 1.25 times the power 0.675 / 0.435 / 0.628%.
* ``make sim``: scan shift 8,531 bits over 31 chains with no mismatch,
  four-state reset 404 cycles with ID 0x4750_0101. The domain-off
  simulation failed on its first check and every one after.
* ``make views-check``: LEF within 0.005 um and every model group within
  0.050 ns on both levels.
* ``make spares-check``: 30 of 30 groups at the top and 3 of 3 in the
  lane, revision 0x01, every placement rule met.

The domain-off failure was the check's own. Its clamp tracing counted as a
clamp output every net that leaves the clamp instances, and design repair
had put a buffer (``wire33785``) between an inverter and a NOR of
``u_clamp3``, so the inverter's net, unknown with the lane off, was taken
for an output (341 outputs against 340). The tracing now follows buffers
that lead back into the clamps. On route20's own final netlist it found
340 outputs and the simulation passed (commands 109, Data-Out 14 with 6 of
wrong F, placement requests 14 with 0 wrong, unknowns 0). That rerun was
by hand, not in a ``make signoff`` run, and ``make sim-faults`` was not run.

Margins reached
===============

* Setup. The stage D group no longer binds: the worst path is +0.117 ns
  from stage R's ``r_match_1`` into ``d_exp[23]``, no endpoint is below
  +0.100 ns, and no useful-skew buffer is left (216 in route17). Two of the
  five early-hung groups (``read_data[12:17]`` and ``r_use_early``) ended
  with no lead after the tree's later corrections and start the next worst
  paths (+0.123 and +0.145 ns).
* Load. 85.6% at worst, from 99.6%.
* Slew. The three SRAM data inputs are below 90%, but the statistics
  SRAM's clock pin is at 93.2% at fast. It hangs on its own buffer, and the
  routed rounds' clock slew step looks at register clock pins only. Listed
  as pending.
* Port offset. 0.283 ns, from 0.423 ns. The worst port register is now
  the power control's ``pm_switched_idle`` (2.725 ns against a mean of
  2.442 ns); the beat gate's spread was not measured again.
* Clock spread. 0.801 ns, from 0.968 ns (2.043 to 2.844 ns at slow). The
  late end is ``clkbranch_west_4`` with two valid-map gates and the
  locator's update gate below the east branch.
* Hold cells. 3,445 at the end (1,919 at the tree, 2,485 after global
  route), against 2,961: 1,966 on scan data inputs (1,468 between two
  gates, 490 between gated and free registers), 688 on data inputs between
  two gates, 58 between gated and free branches, 333 at SRAM inputs, 231
  ahead of logic, 94 at ports, 72 at lane inputs and 3 others. Scan
  stitching by location still crosses the gated branches.
* Utilization. 56.57%: the top's cells grew by 20,232 um2 over route17,
  9,587 um2 of it spares and revision ties, the rest repair and hold
  cells. Listed as pending.

Spares and the revision flip
============================

``make spares-check`` found 30 groups (480 spare cells and 150 ties,
9,471.2 um2) at the top and 3 groups (48 and 15, 947.1 um2) in each lane,
with the 16 revision ties at 0x01, every used tie 0.00 um and every unused
tie 1.92 um from its gate.

``make revision-flip`` on a copy of route20's final top moved the read
gate ``_58230_/A1`` of bit 1 from ``u_low`` to ``u_high`` and routed the
two touched nets again (run by hand after route20).

.. code-block:: text

   revision flip: cells added 0, removed 0, moved 0
   revision flip: nets rerouted 2 (u_registers.revision_bits\[1\].u_bit.high u_registers.revision_bits\[1\].u_bit.value)
   revision flip: router DRC 0, antenna violations 0, close cut pairs on rerouted nets 0, nets left unrouted 0
   revision flip: wall time 350.4 s, of which change and route 316.1 s, on 63702 routed nets
   spares guthrie_pdu: 30 of 30 groups, 480 cells and 150 ties, 9471.2 um2, 16 revision ties (116.1 um2) at 0x03, placement rules checked
   ID read 47500103

The two netlists differ in that one pin, and the unflipped one reads
0x4750_0101.

LEF against release 1.3
=======================

Both levels' LEF of route20 were compared with route17's, pin by pin and
shape by shape. The lane's is equal. The top's outline, every pin name,
direction and use, the supply pins (``VDD`` 47 and ``VSS`` 48 shapes on
TopMetal1 and TopMetal2, ``VDD_SW`` 4 on TopMetal2) and the obstructions
(the whole die on Metal1 to TopMetal2) are equal, but 71 east-edge pins
are not: ``dma_place_data`` (69 bits), ``dma_place_ready`` and
``dma_place_valid`` sit in other slots, and ``dma_place_data[51]`` moved
from Metal3 to Metal5.

.. code-block:: text

   pin dma_place_data[3] shapes: 1 only in new [('Metal3', ('RECT', 2870.16, 991.94, 2870.88, 992.14))] ; 1 only in old [('Metal3', ('RECT', 2870.16, 29.3, 2870.88, 29.5))]
   pin dma_place_data[40] shapes: 1 only in new [('Metal3', ('RECT', 2870.16, 993.2, 2870.88, 993.4))] ; 1 only in old [('Metal3', ('RECT', 2870.16, 991.94, 2870.88, 992.14))]

Release 1.2, whose floorplan placed release 1.3's pins, held
``dma_place_data[3]`` low with a tie cell, and the pin placer put it at
the south end beside the other constant bits. Driven now, it takes its
place among the data bits and the rest shift by one slot. The floorplan
needs release 1.3's pin positions as a table, so revision B is not yet a
drop-in, and the miss is in the pending list.

What was not run
================

``make sim-faults`` was not run on route20. ``make power-breakdown`` was
not run. The domain-off rerun and the revision flip were by hand, after
the make.
