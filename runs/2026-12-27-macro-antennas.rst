===========================================================================
Antenna diodes at the macros' edges (route23)
===========================================================================

Route22's GDS broke the antenna rule on nets into and out of the macros,
while the sign-off command's antenna check passed. That check reads
``check_antennas`` on the LEF views, and neither the SRAM views nor the
lane's abstract give the gate area behind an input or the metal inside the
macro. The top now puts an antenna diode beside every macro input that no
tie cell drives and beside every gate that a lane drives, and a GDS check
with a stricter copy of the kit's deck judges the result on both levels.
This record also gives the bench checks for two one-line RTL faults that
every earlier test passed.

GDS antenna check
=================

``make antenna-check`` makes a copy of the kit's antenna deck at run time,
in which a diffusion (a driver or a diode) protects a gate only from the
layer that joins them, and runs it with KLayout on four threads on each
level's GDS with the macros' own cells. ``scripts/antenna/report.py``
lists each gate over the rule by instance, with its worst cumulative ratio
and the first layer over the rule. ``make antenna-selftest`` (in CI)
checks an inverter on 600 um of Metal2, which must be reported at 497 from
Metal2, and the same inverter with a diode joined on Metal2, which must
pass.

The check was first run on a rebuild of route22: ``make -j 3 top-final`` of
b5568c2 in a clean clone. Its routed repair gave route22's figures exactly
(rounds at -0.597 and +0.206 ns, hold +0.096 ns), and its lane's GDS gave no
item. The top's GDS gave the ten nets that the rule was found broken on,
and four more between 200 and 220, in 17 min 6 s:

.. code-block:: text

   antenna guthrie_pdu: fault Ant.b u_lane0 (pdu_lane) at (376.27, 1822.97): 954 from Metal3
   antenna guthrie_pdu: fault Ant.b u_lane0 (pdu_lane) at (541.39, 1854.84): 871 from Metal3
   antenna guthrie_pdu: fault Ant.b place28242 (sg13g2_buf_2) at (676.75, 817.49): 312 from Metal3
   antenna guthrie_pdu: fault Ant.b u_lane1 (pdu_lane) at (538.20, 1418.53): 270 from Metal4
   antenna guthrie_pdu: fault Ant.b u_lane1 (pdu_lane) at (376.27, 1403.39): 249 from Metal3
   antenna guthrie_pdu: fault Ant.b u_sequencer.u_parked_low.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) at (2032.64, 1190.10): 247 from Metal3
   antenna guthrie_pdu: fault Ant.b u_sequencer.u_parked_low.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) at (2032.64, 1192.74): 236 from Metal3
   antenna guthrie_pdu: fault Ant.b u_sequencer.u_control_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (1160.20, 1817.28): 236 from Metal4
   antenna guthrie_pdu: fault Ant.b u_tasks.u_state_table.u_count.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (1906.31, 847.37): 235 from Metal3
   antenna guthrie_pdu: fault Ant.b u_tasks.u_edtl.u_sram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) at (1181.12, 554.76): 221 from Metal4
   antenna guthrie_pdu: stands Ant.b u_sequencer.u_max_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (1136.24, 1469.10): 208 from Metal4
   antenna guthrie_pdu: stands Ant.b u_tasks.u_itt.u_sram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist) at (1879.88, 554.76): 206 from Metal3
   antenna guthrie_pdu: stands Ant.b u_sequencer.u_exp_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (2105.03, 1775.28): 204 from Metal3
   antenna guthrie_pdu: stands Ant.b u_sequencer.u_stat_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) at (2051.99, 1506.65): 201 from Metal4
   antenna guthrie_pdu: FAIL, 10 faults, 14 gates over the rule (4 at most 220 against 200, which stand)

The report names the instance that holds the gate, so a gate inside a
macro is given as the macro. The ratios are within 3 of those first found
on the same nets (957, 872, 314, 273, 251, 247, 237, 237, 237 and 222).

Diodes
======

``flow/macro_diodes.tcl`` collects every input pin of a macro whose net no
tie cell drives, and every gate input on a net that a lane output drives.
A point that has a diode of its own net within reach (100 um for a pin,
whose diode is legalized outside the 40 um halo, and 20 um for a gate) is
left alone, so the step can run again after each repair. The top runs it
before global routing and after global route's repair, and in each round
of the routed repair ahead of the router.

.. table:: Diodes added, route23

   ==========================================  ==========
   Step                                        Diodes
   ==========================================  ==========
   Before global routing (1,570 points)        1,540
   After global route's repair                 3
   Routed repair, rounds 1 to 5                39
   On the final database (``macro_diode_*``)   1,582
   ==========================================  ==========

On the clock tree database, 967 of the first 1,540 diodes were legalized
within 10 um of their pin or gate and 370 at 40 to 60 um, the SRAM pins'
diodes just outside the halo. Two SRAM pins' diodes were legalized 61 and
72 um away. Two more were left 106 and 183 um from the nearest pin of their
net, because global route's repair had buffered their nets and moved the
pin or gate that they served to a new buffer's net. The second pass gives
such a pin or gate a diode of its own.

Route23
=======

Route23 began as ``make -j 3 signoff`` of 10ac11d in a clean clone with an
empty build folder and an empty HOME. The two bench commits (3d213d5 and
acfaad8) were pulled into the clone while the top was at its detailed
placement, before any sign-off run. They change the bench, the Makefile's
CI list and the README, and no input of a layout stage, so the run is the
layout of 10ac11d signed off with the bench of acfaad8. It ran without a
stop or restart.

.. code-block:: text

   macro diodes: 1540 added for 1570 pins and gates
   eco routed   setup -1.172 tns -46.823 hold -0.075 / -0.058 slew 35 cap 10 fanout 12
   eco round 1 setup -0.805 hold 0.074 limits 7 score -1.635 antennas 0
   eco round 2 setup -0.854 hold 0.104 limits 0 score -0.984 antennas 0
   eco round 3 setup -0.103 hold 0.110 limits 0 score -0.233 antennas 0
   eco round 4 setup 0.120 hold 0.110 limits 0 score -0.010 antennas 0
   eco round 5 setup 0.248 hold 0.110 limits 0 score 0.000 antennas 0
   eco route violations 0 unrouted 0 antennas 0 close cuts 0 rounds 5 kept 5
   antenna pdu_lane: pass, 0 gates over the rule (0 at most 220 against 200, which stand)
   antenna guthrie_pdu: pass, 0 gates over the rule (0 at most 220 against 200, which stand)

The routed repair took five rounds against route22's two. Round 2 estimated
its changed nets at +0.351 ns and extracted at -0.854 ns. Its worst path,
from ``u_sequencer.r_match_1`` into ``d_exp[21]``, ran through a new
``sg13g2_buf_2`` (``fanout32006``) that drove 0.405 pF at a slew of 1.28 ns
and a ``sg13g2_buf_8`` (``place22996``) that drove 0.402 pF into one gate,
both routed round an SRAM row. Rounds 3 to 5 repaired on the extracted
nets.

The sign-off command gave SIGNOFF PASS on both levels, in the recorded
runs and in the runs with the release bars. The project checks passed
except flat timing, and ``make signoff`` ended with exit 2:

.. code-block:: text

   SIGNOFF PASS pdu_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pdu_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS guthrie_pdu: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS guthrie_pdu: 30 passed; not applicable: lock, frozen, rebuilt, faults
   sta timing func   fast     setup    2.412  tns      0.000  hold  -0.009  (propagated clocks)
   sta timing func: FAIL (paths in build/sta/timing_func.rpt)
   sta utilization 56.12% (target 55.5% to 56.5%)
   sta port_offset: worst 0.309 ns (guthrie_pdu func slow_1p08V_125C u_sequencer.u_valid_map.valid_bits[146]$_DFF_PN0_/CLK), within 0.400 ns
   spares guthrie_pdu: 30 of 30 groups, 480 cells and 150 ties, 9471.2 um2, 16 revision ties (116.1 um2) at 0x01, placement rules checked
   bits compared 8511, mismatches 0
   commands 109, R2Ts 3, Data-Out 14 with 6 of wrong F, placement requests 14 with 0 wrong, cycles with lanes 2 and 3 off 2124, errors 0, unknowns 0
   signoff: checks did not pass

Flat timing misses hold at the fast corner on three registers of
``u_lane0``'s input stage, in ``func``, ``sw_off`` and ``shift`` alike:

.. code-block:: text

   Startpoint: tcp_rx0_session[7] (input port clocked by clk)
   Endpoint: u_lane0/u_input.beat_session[7]$_DFF_P_
      0.983    0.983   clock network delay (propagated)
      0.047    1.033 v input8868/X (sg13g2_buf_1)
      0.047    1.080 v u_lane0/input825/X (sg13g2_buf_1)
      1.135    1.135   clock network delay (propagated)
      0.050    1.185   clock uncertainty
     -0.096    1.089   library hold time
     -0.009   slack (VIOLATED)

The other two are ``beat_session[5]`` (-0.006 ns) and ``beat_data[5]``
(-0.004 ns). Each path is a top input buffer and a lane input buffer, and
the lane's clock reaches these registers 0.152 ns after the port's
reference. The routed repair and the sign-off command time the lane through
its timing model, whose hold check arcs carry no derates, and read the
top's hold at +0.106 ns, so neither repaired them. They are listed as
``flat_hold`` in the pending list. The lane's LEF and final netlist equal
those of route22's rebuild, so the difference lies at the top.

.. table:: Sign-off, route23 (route22)

   ==========================================  ==============================  ==============================
   Figure                                      Top                             Lane
   ==========================================  ==============================  ==============================
   Setup, ``func``, slow / typical / fast      +0.248 / +1.662 / +2.384 ns     +0.125 / +1.146 / +1.427 ns
                                               (+0.206 / +1.626 / +2.357)      (unchanged)
   Hold, every mode, slow / typical / fast     +0.232 / +0.174 / +0.106 ns     +0.147 / +0.080 / +0.031 ns
                                               (+0.186 / +0.141 / +0.096)      (unchanged)
   Setup, ``shift``, slow                      +2.344 ns (+2.404)              +25.125 ns
   Power on the workload, typical              49.88 mW (49.90)                3.31 mW
   Static IR drop, VDD / VDD_SW / VSS          0.488 / 0.314 / 0.467%          0.068%
   Largest load, largest slew                  84.2%, 82.8% (84.8%, 84.7%)     17.5%, 15.6%
   Clock slew at register pins, typical        132.4 ps (121.8)                38.4 ps
   Port register offset, ``clk``, slow         0.309 ns (0.272)                0.030 ns
   Utilization (``make sta``)                  56.12% (55.99%)
   Summed IR drop at 1.25 times the power      0.659 / 0.440 / 0.668%
   DRC, LVS, antenna (sign-off)                0, 13 of 13, 0                  0, pass, 0
   GDS antenna check                           no gate over 200 (10 faults)    no gate over 200 (none)
   Flat timing, hold at fast                   -0.009 ns (met)
   ==========================================  ==============================  ==============================

The top's cells grew by about 7,300 um2 over route22's, while the 1,582
macro diodes take 8,611 um2, and utilization went from 55.99% to 56.12%.

Route23's top equals route22's rebuilt top and the pin table of release 1.3
(``flow/guthrie_pdu/pins.txt``) on all 663 signal pins, compared by
``scripts/pin_table.tcl`` on both final databases.

Bench checks for two RTL faults
===============================

Both faults passed every bench run and every CI check before. The bench
checks below were written from the specification by another author than
the RTL, and no RTL was changed. ``make mutant-cases`` (in CI) applies each
fault as a patch from ``tests/cases/mutants/`` to a copy of the sources and
passes only when the sign-off command's bench check fails there in the run
that the case list names. It failed on a patch that changes a comment, on
a case listed against the wrong run, on a patch that does not apply, on an
empty patch and on a patch without a row in the list.

.. table:: Faults and their checks

   =====================================================  =====================================================
   Fault                                                  Check
   =====================================================  =====================================================
   ``cmd_sequencer.v`` line 829,                          ``resets``: a read of session 5's control word is the
   ``d_write_control <= config_write | (r_table ==        last table operation before the core reset, and the
   2'd2)``. The word written is the one forwarded for     control words of sessions 1 to 5 are read after the
   the slot's session, so normal traffic never shows      sweep and must be 0 (Guthrie-PDU Specification,
   it. The table field and stage D's words have no        section 3.3)
   reset, so after a core reset the last session's old
   control word is written back once the sweep ends
   ``seq_free_map.v`` line 161, ``position > (1 <<        ``taskfull``: indices 0, 32, ... 480 closed in a full
   level)``. The join at positions 1, 2, 4, 8 and 16 is   table and 16 writes, which must take exactly those
   skipped, so bit 0 of a group word never reaches the    indices, then 481 to 488 closed to fill the spare
   higher positions, and a group that loads while its     store and the offered pair, and three indices closed
   lowest index is free and the next is not loses the     in each of groups 1 to 5 (the one above the lowest,
   lowest index                                           the lowest, and one 2, 3, 5, 9 or 17 above it) before
                                                          23 writes
   =====================================================  =====================================================

On each faulty copy the bench failed with these lines:

.. code-block:: text

   table 2 word 5 reads 00004401, expected 00000000 under mask ffffffff
   dma_command got 6905a1d15fa246550000008c16a15400: expected ...16815400
   16 of 16 writes took no task index after closes of indices 0, 32, ... 480 in a full table

Copies that skip the join at one level only (1, 2, 3 or 4) each pass the
first part of ``taskfull`` and fail the second with ``1 of 23 writes took
no task index``. The ``taskfull`` run grew from 143 to 174 us of simulated
time and ``resets`` from 989 to 991 us. ``make mutant-cases`` takes about
3 minutes, most of it compiling the bench twice.

The checks leave these gaps. The same fault on the statistics word
(``r_table == 2'd3``) would escape, because the last table operation
before the reset is now a table 2 read, and on the ExpCmdSN and MaxCmdSN
words it would escape because the bench takes those as undefined after a
reset. ``d_write_control <= config_write`` alone appears to change no
output, since it rewrites the forwarded word and ``r_config`` is reset, but
that is not proven. The free map's patterns cover the join from bit 0 of a
word. A join left out at another position needs other patterns.

Not run
-------

``make sim-faults``, ``make power-breakdown`` and ``make revision-flip``
were not run on route23, and ``make model`` was not run in this work.
