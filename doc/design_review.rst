==============================
Guthrie-PDU Design Review
==============================

1 Readings
==========

The architecture plan of Guthrie-PDU was read against the customer's
requirements before any design work, by readers who had no part in the plan.
They worked concrete cases through it step by step, recomputed its budgets
and reported only faults that they could show with a failing case. Revision 1
had three readings, for ordinary operation, for limits, errors and mode
changes, and for the budgets. A fourth, general reading found no new serious
fault. Their findings, DR-1 to DR-17, were fixed in revision 2. A second
reading of revision 2 found DR-18 to DR-23, and the fixes decided for them
are part of Guthrie-PDU Specification. No requirement was eased.

Each finding names the test or run that covers it. The testbench runs are
``guthrie_pdu_tb`` with ``+test=`` followed by the run's name (Guthrie-PDU
Specification, section 13). ``sequencer_messages`` and
``sequencer_pipeline`` are the Murphi models. ``check_floorplan`` and
``utilization`` are the project's floorplan scripts, and ``placement``,
``macros``, ``grid``, ``ir``, ``lvs`` and ``timing`` are checks of
``signoff``. The status says whether the covering test has run, and at which commit.
Until it has, the status is planned.

2 Findings on revision 1
========================

The findings on revision 1 and their fixes are listed below.

.. list-table:: Findings DR-1 to DR-17
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The command output FIFO is about 1.6 mm from the arbiter, and each
       entry stayed busy 5 to 7 cycles, so 4 entries gave 0.57 to 0.80
       commands per cycle. The stop rule also let a fifth command into 4
       entries.
     - Serious
     - 8 entries, and a credit count at the arbiter (free entries less slots
       in flight) that must be above zero for a command or drain slot. The
       loop is 7 cycles (Guthrie-PDU Specification, section 5.3).
     - ``workload`` (``FIGURE commands_per_cycle``, goal 1.0),
       ``backpressure`` (no overflow while ``dma_command_ready`` toggles at
       random)
     - passed (bench at 883958b, 1.00 per cycle with in-order arrival; see the specification's section 13 for arrival out of order)
   * - DR-2
     - With 512 write tasks open, the next write waited for a task in the
       output stage. The commands behind it filled every lane, and the
       Data-Out PDUs that would close tasks were stuck behind them.
     - Serious
     - The task index is taken at D. A write with no free index is sent at
       once with the mark (DR-23), and the host answers TASK SET FULL.
       Firmware frees aborted tasks with a task close.
     - ``taskfull`` (512 tasks open, a 513th write amid Data-Out traffic,
       the mark and continued placement)
     - passed (bench at 883958b)
   * - DR-3
     - Four Data-Out PDUs of one task issued back to back after a
       ``dma_place_ready`` stall. The second read the progress word before
       the first's write landed and failed its offset check, so the R2T never
       completed. Reads and writes also shared port A.
     - Serious
     - Port A only reads and port B takes every write. The locator forwards
       its pending progress writes by task index over ages 1 to 3, and a
       port B write to the address read on the same edge is forwarded.
     - ``dataout`` (back-to-back Data-Out of one task after a placement
       stall)
     - passed (bench at 883958b)
   * - DR-4
     - Index 5 closed at offset 8,192 and was reopened for a 4,096-byte write
       with its old progress word, so the Data-Out at offset 0 and every
       later one failed. After reset the words are random.
     - Serious
     - A task open writes all four words, with progress 0 and next R2TSN 0.
     - ``dataout`` (one index closed and reopened), gate-level runs from
       random SRAM contents
     - bench passed at 883958b; gate level not run
   * - DR-5
     - With ExpCmdSN 0xFFFFFFFF and MaxCmdSN 0xFFFFFFFE the window is closed
       (w = 2^32 − 1), yet CmdSN 0xFFFFFFFF had d = 0 and was accepted, and
       later commands parked.
     - Serious
     - Accept or park only while w < 2^31.
     - ``sequencer_messages``, ``ordering`` (closed and full windows across
       the 2^32 wrap)
     - passed (models and bench at 883958b)
   * - DR-6
     - A Text request with CmdSN 500 and 1 KB of data was accepted at its
       header digest. Its data digest failed 257 beats later, the host ran it
       on corrupt data, and the resend (d = 2^32 − 1) was dropped.
     - Serious
     - A command PDU with a data segment gives its descriptor after the data
       digest, and a failed one is sent marked rejected with no window
       decision. The ten-cycle bound applies from the header digest to
       command PDUs without a data segment, every SCSI Command included.
     - ``digest`` (Text and NOP-Out with data segments, failed and resent),
       ``latency``
     - passed (bench at 883958b)
   * - DR-7
     - Session 7 had CmdSN 101 to 103 parked when lanes 2 and 3 were powered
       off with 100 in lane 2's FIFO. After reinstatement at ExpCmdSN 2000,
       the stale entries drained at 2005 to 2007 and the real commands were
       dropped.
     - Serious
     - A control-word write clears the session's slot range. The parked
       entry keeps the session and the CmdSN low bits, and a drain that
       disagrees is dropped and counted.
     - ``sequencer_messages``, ``power`` (one session over lanes 1 and 2,
       lanes 2 and 3 powered off in mid-traffic, the session reinstated)
     - passed (models and bench at 883958b)
   * - DR-8
     - With indices 7 and 8 free, write W1 took 7 while the search one cycle
       ahead still saw 7 free, so W2 took 7 as well.
     - Serious
     - The index taken in the current cycle is masked from the search. Since
       f2321b0 an index leaves its group's word when it is loaded into that
       group's register, so no search can see it again.
     - ``taskfull`` (back-to-back writes with two free indices, and an
       assertion that no open index is given out again)
     - passed (bench at 883958b)
   * - DR-9
     - SNACK carries no CmdSN. At ExpCmdSN 0x100 every SNACK was dropped,
       and at ExpCmdSN 0 one was accepted and advanced ExpCmdSN.
     - Serious
     - SNACK and Login pass outside the window check and leave ExpCmdSN
       unchanged.
     - ``ordering`` (SNACK at ExpCmdSN 0 and 0x100)
     - passed (bench at 883958b)
   * - DR-10
     - Lane 2 had no path to the ``VDD_SW`` taps under lane 3, because the
       lane owned TopMetal1 and TopMetal2 runs east-west. Abutting the lanes'
       TopMetal1 would also have shorted lane 1's ``VDD`` to lane 2's
       ``VDD_SW``.
     - Serious
     - The lane grid ends on Metal5 with its pins there, and the top's
       ``VDD_SW`` TopMetal1 straps run north from the taps over lanes 3 and
       2 and stop at the domain boundary.
     - ``grid``, ``ir`` and ``lvs`` on ``VDD_SW``
     - planned
   * - DR-11
     - Two parked SRAMs are 1,568.96 um wide, 1,688.96 um with halos,
       against 1,580 um between the arbiter and output columns.
     - Serious
     - A core of about 2,620 um with the output column at x 2,430, which
       leaves 1,690 um.
     - ``check_floorplan``, ``placement``, ``macros``
     - placement checked by check_floorplan; macros not run
   * - DR-12
     - The 12 SRAMs take 1,480,405 um², and scan, clock tree, repair and
       about 1,000 hold buffers bring the cells to 0.99 to 1.04 mm². That is
       59 to 63% of the 4,162,500 um² core sized from synthesis.
     - Serious
     - The outline is fixed at RTL freeze from the first full pass's cell
       area after clock tree and repair, and a die-area goal joins the
       limits then.
     - ``utilization`` on the first full pass
     - planned
   * - DR-13
     - The ready outputs of lanes 2 and 3 had no route from their clamps,
       east of the lanes, to their pins on the west edge.
     - Minor
     - A 20 um always-on strip west of lanes 2 and 3 holds those clamps and
       the valid gates of DR-19.
     - ``check_floorplan`` (pin sides), domain-off simulation (no unknown on
       ``tcp_rx2_ready`` or ``tcp_rx3_ready``)
     - pin sides checked by check_floorplan; domain-off simulation planned
   * - DR-14
     - Command descriptors of up to 144 bits could not be parked whole in
       128 bits.
     - Minor
     - The parked word is a 128-bit selection of the descriptor's fields,
       listed in DR-18.
     - ``ordering`` (each drained command equals the one parked)
     - passed (bench at 883958b)
   * - DR-15
     - With 11 parked and ExpCmdSN advancing to 11, a retried 11 had d = 0
       and was accepted, and the parked copy went out as well.
     - Minor
     - A command at d = 0 whose slot is valid is dropped.
     - ``sequencer_messages``, ``ordering`` (the retry)
     - passed (models and bench at 883958b)
   * - DR-16
     - Parked commands drained at one per three cycles, and a late drain
       could meet a park on the single-port store.
     - Minor
     - Drains look one slot ahead and run at one per cycle. The edges of
       parks and drains are settled under DR-22.
     - ``sequencer_pipeline``, ``ordering`` (a chain of 16 parked commands)
     - passed (models and bench at 883958b)
   * - DR-17
     - The path from lane 3 through the clamp and the arbiter to the address
       pins of session SRAM 1 was about 2.6 mm in one cycle.
     - Minor
     - The arbiter registers its choice, and the SRAMs sample the address
       from that register one edge later. The decision latency becomes 8 of
       10 edges.
     - ``latency`` (``FIGURE decision_cycles``, at most 10), ``timing``
     - latency passed (8 edges, bench at 883958b); placed timing missed

3 Findings on revision 2
========================

The findings of the second reading and the fixes decided for them are listed
below.

.. list-table:: Findings DR-18 to DR-23
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-18
     - The 9-bit sequence number wraps after 512 PDUs of a lane. A command
       that stays parked longer, for instance while its predecessor is resent
       among Data-Out traffic on the same lane, drains with a number that now
       names a later PDU, and the host builds the command from the wrong
       header.
     - Serious
     - The sequence number is 32 bits. The parked word is {SEQUENCE[31:0],
       ITT[31:0], EDTL[31:0], CmdSN[8:0], session[7:0], lane[1:0],
       opcode[5:0], flags[6:0]}, 128 bits. The upper bits of CmdSN come
       from ExpCmdSN at drain, and an entry whose session or CmdSN low bits
       differ is dropped and counted. The command word drops EDTL, which the
       host reads from the header, and carries the task index.
     - ``ordering`` (a command parked across more than 512 PDUs of its
       lane), ``sequencer_messages``
     - passed (models and bench at 883958b)
   * - DR-19
     - The power-up order released the lanes' reset before the clamp. In
       between, lane 2 saw ``tcp_rx2_valid`` while the clamp held
       ``tcp_rx2_ready`` low at the port. It took beats that the TCP engine
       had not seen transferred and would offer again, and the framing
       broke.
     - Serious
     - The clamp also gates ``tcp_rx2_valid`` and ``tcp_rx3_valid`` into the
       lanes, so a lane takes a beat only when the port shows the transfer,
       and a lane in reset holds ``rx_ready`` low. Power-up is supply on,
       reset held at least 16 cycles with the clock running, clamp released,
       then reset released. Either release order is harmless.
     - ``power`` (both release orders with traffic offered throughout),
       domain-off simulation
     - bench passed at 883958b; domain-off simulation planned
   * - DR-20
     - A task whose burst completed while the R2T generator was busy, with
       ``tcp_r2t_ready`` low or a second burst completing in the next cycle,
       had nowhere to wait, because the locator handed its words straight to
       the generator. That task never got its next R2T and the initiator
       stalled. Newly opened write tasks had the same problem.
     - Serious
     - A 512-bit R2T-pending map in flops, set at task open and at burst
       completion and cleared when the R2T is sent or the task closes. The
       generator reads a pending task's words through task-table port A in
       cycles that the locator leaves free.
     - ``dataout`` (``tcp_r2t_ready`` held low while several tasks open and
       complete bursts), ``taskfull`` (512 tasks waiting)
     - passed (bench at 883958b)
   * - DR-21
     - The task entry held ITT, EDTL, a progress word with offset and
       DataSN, and an R2T word with end, R2TSN and state, besides the
       session, generation and lane that the checks need. That is more than
       the 128 bits of four 512x32 SRAMs.
     - Serious
     - DataSN is not tracked. The entry is ITT, EDTL, progress (the next
       expected offset) and the R2T word {session[7:0], generation[3:0],
       lane[1:0], field[17:0]}. The field is the open R2T's end modulo 2^18
       while an R2T is open and the next R2TSN while the task waits. The TTT
       is {R2TSN[18:0], generation[3:0], index[8:0]}. MaxBurstLength between
       16 KiB and 256 KiB bounds a task to 2^18 R2Ts, and the end is
       recovered from the next expected offset. The generation is the low 4
       bits of a count of task opens.
     - ``dataout`` (multi-burst writes at MaxBurstLength 16 KiB and
       256 KiB), ``config`` (MaxBurstLength at both ends)
     - passed (bench at 883958b)
   * - DR-22
     - Drains took an arbiter slot so that no drain read met a park write.
       A drained command must reach D like any other slot, so its read falls
       on the edge after A, and a park decided for the slot three ahead is
       written on that same edge. The single-port store can take only one of
       them.
     - Serious
     - The sequencer's pipeline guarantees that a park write and a drain read
       never fall on one edge. The timing is settled with the cycle model and
       given in Command Sequencer Ordering Rules.
     - ``sequencer_pipeline``, ``ordering`` (parks and drains interleaved)
     - passed (models and bench at 883958b)
   * - DR-23
     - Rejected commands and writes without a task were to be sent marked,
       but the 128-bit command word had no bit for either mark. The host
       would have run a command whose data digest failed, or waited for data
       on a task that was never opened.
     - Serious
     - Bit 5 of the opcode field, clear in every initiator opcode, is the
       mark. On a SCSI write command it means that no task was free, and the
       host answers TASK SET FULL. On any other opcode it means rejected
       (failed data digest, CmdSN unconsumed).
     - ``digest`` (rejected Text and NOP-Out), ``taskfull`` (the 513th
       write)
     - passed (bench at 883958b)

4 Findings on the timing rework
===============================

The free map, the sequencer's decision stage and drain engine, the locator,
the R2T generator, the clamp registers and the command FIFO were restructured
for placed timing (f2321b0 and 2f4ada3). A reading of the changed
specification against the requirements found no serious fault and the three
minor faults below, all in the documents. In each the RTL behaves as the
corrected text says.

.. list-table:: Findings DR-24 to DR-26
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-24
     - With all 512 tasks open and a write at D every cycle, a close frees
       index 5 in cycle c. The writes decided in c+1 to c+4 are marked as
       having no task although index 5 is free in the map, and the host
       answers TASK SET FULL. The interface did not say when a returned index
       can be given out again.
     - Minor
     - The interface states that the mark means no index was held for the
       write, and that an index returned in cycle c can go to a write decided
       in c+5 or later.
     - ``taskfull`` (the 513th write amid closes)
     - text corrected
   * - DR-25
     - The credit loop was said to need 7 slots in flight with one FIFO
       entry to spare. A credit spent at edge e is usable again only by the
       slot registered at e+8, so with 7 credits the FIFO moved 875 words in
       1,000 cycles with the ready held high.
     - Minor
     - The loop is stated as 8 cycles, covered by 8 credits and 8 entries
       with none to spare.
     - ``workload`` (``FIGURE commands_per_cycle``), ``sequencer_pipeline``
       (the seven-credit fault)
     - text corrected
   * - DR-26
     - With k = 9, ExpCmdSN 0x105 and MaxCmdSN 0x304, a duplicate with CmdSN
       0x100 has equal upper bits, so the text of the bit-9 split gave
       d < 2^9 and parked it, where d = 2^32 - 5 and it must be dropped.
     - Minor
     - The upper bits must be equal only when the lower bits give no borrow,
       and one more (modulo 2^23) when they do, as the RTL does.
     - ``ordering`` (duplicates behind ExpCmdSN)
     - text corrected

5 Reading of the decision stage rework
======================================

The sequencer rework of a6ae1ec (one valid-map look-up with its slot chosen
by registers, the task take applied one edge late from a three-entry spare
store, the decision formed for a clear and a taken slot, and the range mask
in the control word) was read against section 3.3 of Guthrie-PDU
Specification by a reader who had no part in it. The cases worked through
edge by edge were: writes needing an index on every cycle while the free
map runs dry and refills, a pending take with one, two and three entries
held, a reset during a pending take, a control-word write followed by
commands of the same session at ages 1 to 4, a drain after a park of the
same slot, a drain that finds its slot taken by a parked entry that does not
match, and a configuration read of the control word. No fault was found.
The reading was by hand and assumed, without reading it, that the arbiter
never issues a command in the cycle of a drain grant. The bench runs on the
same RTL are listed in the run record "Sequencer decision stage rework".

4 Findings on the release 1.3 change
====================================

The release 1.3 change (Guthrie-PDU Specification, section 14) was read
against the requirements, the frozen design's specification, interface and
RTL, and the sign-off command's frozen-layout check, by one reader with no
part in it, who worked cases through it. The F rule itself gave the frozen
design's outcome for every correct initiator case worked: normal and
partial bursts, the PDU that reaches EDTL, bursts of 2^18 bytes, an R2T end
across the 2^18 wrap, zero-length and over-long PDUs and a burst completed
by the slot ahead. The faults were in where the change lands and in the ECO
method. No requirement was eased.

.. list-table:: Findings DR-24 to DR-28
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-24
     - F was carried through Fetch, Check and Decide but not Access. The
       locator loads those stages on consecutive edges, so with 64-byte
       Data-Out PDUs of one task back to back (EDTL 2,048), PDU 31 (F = 0)
       was checked against PDU 32's F = 1 and failed with cause 8, PDU 32
       then failed with cause 6 and the task never closed.
     - Serious
     - F passes every stage, Fetch, Access, Check and Decide, beside the
       other descriptor fields.
     - ``final`` (back-to-back PDUs of one task with F on the last of each
       burst, and a wrong F right behind a burst-completing PDU)
     - passed (route16, route17)
   * - DR-25
     - New clamp gates for bit 1 in the always-on strip west of the lanes
       would add over 1 mm of wire round lane 3 to the lane-to-slot path,
       whose long-path budget allows one gate. The clamps are kept
       instances, so their bit-1 AND gates already stand in the arbiter
       column with unloaded outputs.
     - Serious
     - The patch loads the existing bit-1 clamp outputs and adds no clamp
       gate.
     - domain-off simulation of the patched final netlist, ``slack`` at slow
       on the lane-to-slot paths
     - passed (route16, route17)
   * - DR-26
     - Sweeping every dead gate also removed base cells outside the patch
       (the bit-0 clamp gates, dead since release 1.0), which the frozen
       placement check counts, and a committed list of exceptions cannot
       name cells whose names differ between rebuilds.
     - Serious
     - Only the patch's own cells are removed (the tie cell on
       ``dma_place_data[3]``). The exceptions come from the ECO run's own
       record of the database it patched.
     - ``frozen`` in the ECO's sign-off of a clean ``make signoff``
     - passed (route16, route17)
   * - DR-27
     - A rebuild elsewhere can start at +0.015 ns on unchanged paths, below
       the ECO goal of 0.03 ns, so repair at that goal would resize base
       cells, whose legalization moves them, and the release 1.2 ECO round
       adds clock slew buffers, moves port-path gates and adds useful-skew
       buffers. Each breaks the placement or clock-tree keep.
     - Serious
     - No base cell is resized or moved, none of the release 1.2 ECO's clock
       steps runs, and paths through the patch are held to 0.03 ns of setup
       and 0.01 ns of hold while unchanged paths keep the base's slack.
     - ``frozen`` (placement and clock tree), ``slack`` in every mode and
       corner
     - passed (route16, route17)
   * - DR-28
     - Smaller points: the frozen table takes one reason for its list; the
       ECO's configuration must not carry the base's constant-output
       allowance for ``dma_place_data[3]``; the revision lands in the
       configuration bridge's read-data cone; a cells-added bound from the
       net synthesized difference would be exceeded by copied logic; the
       placement FIFO has no output register apart from entry 0; new nets
       from lane pins need the diodes that the base gives lane-driven gates;
       a clock leaf at the fanout limit of 8 cannot take a new sink.
     - Minor
     - Each is followed as stated (Guthrie-PDU Specification, section 14).
     - ``structure``, ``frozen``, ``electrical`` and ``goals`` in the ECO's
       sign-off, the run record's list of the patch
     - passed (route16, route17)

5 Findings on the project's departures from the plan
=====================================================

The project's version of the change departs from the plan's in its
method: the new bits' logic is a copy of the neighbouring bit's gates,
the F check gates the pass term at its driver and extends the error bit,
a load at the fanout limit moves to the buffer's input, the fill is left
out of the frozen exceptions and placed again after routing, there is no
timing repair, antenna violations get diodes beside the marked gates, the
exceptions reach the configuration through a path that ``make signoff``
sets, the new registers join the scan chain ahead of their neighbours,
and the revision decodes the address registers afresh. A second reader
with no part in the work worked cases through each departure, with a gate
simulation of the patched netlist against the patched RTL (65,536 random
vectors on the update stage's inputs, 16,384 on each copied bit). The bit
copies, the F check, the fanout moves, the fill, the antenna rounds, the
scan and clock connections and the revision gave no failing case. Three
minor faults were found and fixed.

.. list-table:: Findings DR-29 to DR-31
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-29
     - The frozen exceptions were every base cell found gone, resized or
       moved after routing. A base cell moved by a diode round or a later
       edit of the script would then be excused by the record itself, and
       the placement keep would check nothing.
     - Minor
     - The exceptions are the removed cells that the patch stage records
       and the new registers. The route stage stops when any other base
       cell is gone, resized or moved.
     - ``frozen`` in the ECO's sign-off, the route stage's own check
     - passed (route16, route17)
   * - DR-30
     - The configuration's cells-added goal was 60 while the
       specification derives 49, so a patch of 55 cells would pass.
     - Minor
     - The goal is 49.
     - ``goals`` in the ECO's sign-off
     - passed (route16, route17)
   * - DR-31
     - The margins of 0.03 ns of setup and 0.01 ns of hold on paths through
       the patch were neither repaired nor checked, so a rebuild at +0.02 ns
       on the copied slot-bit path would pass every check.
     - Minor
     - The route stage times every path through a new cell's pin in every
       mode at slow and fast on the extracted routed database and stops on
       a miss.
     - The route stage's patch timing check
     - passed (route16, route17)


6 Findings on layout revision B
===============================

Layout revision B (Guthrie-PDU Specification, section 15) was read against
the requirements, the whole plan and the design as released in 1.3 (its
specification, RTL, stage scripts and project checks) by one reader with
no part in it, who worked cases through it. Three serious and four minor
faults were found. No requirement was eased.

.. list-table:: Findings DR-32 to DR-38
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - DR
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-32
     - About 60 spare scan flops at the top and six in each lane, with
       their clocks on a tie, would be counted by the floorplan and scan
       check as flops off the chains, flagged by the placed-design check
       as unclocked registers, and stop the scan-length script and the
       power breakdown, which trace every register to a chain and a clock.
     - Serious
     - Every spare is named ``spare_gNN_``. Those scripts leave spares out
       of their chain and clock counts and count them against the planned
       groups; the placed check accepts a tied clock pin on a spare only.
       Every flop but a spare is a scan flop on a chain.
     - ``check_floorplan`` and the placed checks in CI, ``make sim`` scan
       lengths, the power breakdown on the release run
     - passed (route23); the power breakdown was not run
   * - DR-33
     - Synthesis removes an unloaded tie cell, and the floorplan's tie
       repair replaces each used tie with a new cell and deletes an
       unused one. The ID would still read 0x4750_0101 and equivalence
       would pass, but a later flip would need a base-layer cell.
     - Serious
     - Keep attribute on all 16 revision ties, dont_touch before tie
       repair, each pair placed and fixed beside its read-data gate. The
       floorplan stage stops unless all 16 survive with eight single
       loads, and a flip run moves one connection on a copy of the final
       database.
     - ``make spares-check``, ``make revision-flip``
     - spare check passed (route23), flip run on route20
   * - DR-34
     - Closing the worst setup path (session SRAM read data into stage D)
       with a register between A and D, or on the wire from D to the
       output FIFO, makes the 8-credit loop 9 cycles long: 0.89 commands
       per cycle, and a session write-back one age beyond the forwarding
       and the pipeline model.
     - Serious
     - Inside the loop only restructuring, duplication or skew. Release
       1.4 adds no register for timing.
     - Bench ``workload`` (commands per cycle), ``make model``
     - bench passed (route23); ``make model`` passed at f6a6123
   * - DR-35
     - With CAUSE bit 3 driven, the base configuration's constant-output
       allowance for ``dma_place_data[3]`` matches nothing, and
       ``structure`` fails on it.
     - Minor
     - The allowance is dropped and LENGTH bits 23 to 20 keep theirs.
     - ``structure``
     - passed (route23)
   * - DR-36
     - Release 1.3's patch needed three hold delay cells and three diodes,
       and a delay cell gives about 0.25 ns at fast, several plain gates'
       worth. A group of logic gates alone would not have served it.
     - Minor
     - Two ``sg13g2_dlygate4sd3_1`` and an antenna diode in every group.
     - ``make spares-check`` (group contents)
     - passed (route23)
   * - DR-37
     - ``port_skew_ns`` is the worst over every mode, corner and clock, so
       it counts ``shift``, whose chain ends are not aimed at the mean;
       the command's utilization counts the lanes by outline (65.24% for
       release 1.3); no figure gives load or slew against the library
       limit.
     - Minor
     - Goals only on setup, hold and power. The port offset is read from
       the command's port-skew items for ``clk`` in ``func`` and
       ``sw_off``, and the ratios and utilization come from ``make sta``.
     - Sign-off goals, ``make sta`` in the release run
     - met (route23); route20 missed slew and utilization
   * - DR-38
     - A revision byte in the lane could not be seen: the lane has no
       register or port for it, its pins are frozen, and it would be
       swept as unloaded logic.
     - Minor
     - The byte is at the top only. A lane fix is in the same masks and
       raises the top's byte.
     - ``make spares-check`` (revision ties at the top only)
     - passed (route23)
