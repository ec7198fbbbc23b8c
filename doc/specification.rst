==============================
Guthrie-PDU Specification
==============================

1 Overview
==========

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, built in IHP SG13G2 for a 125 MHz core clock. It sits between the
TCP offload engines and host DMA. Four port lanes, one per Ethernet port,
take the receive byte streams, delineate PDUs, capture the basic header
segment (BHS) and check the CRC32C header and data digests. An arbiter passes
one descriptor per cycle to the command sequencer or to the data-PDU locator.
The sequencer keeps the CmdSN window of every session, parks early commands
until the gap fills and sends commands to host DMA in the order of its
decisions. A write command opens a task, and the R2T generator asks for the
task's data in bursts of the session's MaxBurstLength. The locator finds the
task of each Data-Out PDU by its transfer tag, checks the buffer offset
against the open R2T and sends a placement request to host DMA. Configuration
is APB3.

The main figures are listed below. Every figure in this specification is
planned unless its table names the run that measured it.

.. table:: Main figures

   ===========================  ============================================================
   Item                         Value
   ===========================  ============================================================
   Core clock                   125 MHz (8.0 ns), met at the slow corner (1.08 V, 125 C)
   APB clock                    50 MHz, asynchronous to the core clock
   Port lanes                   4, of which lanes 2 and 3 are on the switched supply
   Sessions                     256
   Parked commands              512
   Tasks                        512
   Command rate                 1 per cycle, back-to-back commands of one session included
   Decision latency             8 edges, limit 10
   SRAM macros                  12
   Standard cells               about 38,000 after synthesis (corrected from 32,000), about 9,000 of them in the lanes
   Core outline                 2,810.40 x 1,874.88 um (die 2,870.88 x 1,935.36 um), fixed at RTL freeze
   Static IR drop               24 mV (2%) per rail at 1.25 times the peak workload's power
   ===========================  ============================================================

The ports, word formats, registers and ordering rules seen at the boundary
are specified in Guthrie-PDU Interface. Where this specification and that
document differ, the interface document holds.

2 Names
=======

The following names are fixed. The limits, RTL, constraints and flow scripts
use them.

.. table:: Fixed names

   ===========================  ============================================================
   Item                         Name
   ===========================  ============================================================
   Top level                    ``guthrie_pdu``
   Lane partition               ``pdu_lane``, hardened once, instances ``u_lane0`` to ``u_lane3``
   Core clock and reset         ``clk`` (8.0 ns), ``rst_n`` (active low, asserted asynchronously)
   APB clock and reset          ``pclk`` (20.0 ns), ``presetn``
   Modes                        ``func`` (all lanes up), ``sw_off`` (lanes 2 and 3 unpowered), ``shift`` (scan shift)
   Supplies                     ``VDD``, ``VDD_SW``, ``VSS``, all at 1.2 V
   Sizing parameter             ``DESC_FIFO_DEPTH`` of ``pdu_lane``
   ===========================  ============================================================

The ports are grouped by interface as shown below. Each group except test
sits on one edge of the die. The budget is the external delay in ``func`` and
``sw_off``, and in ``shift`` for the test group.

.. table:: Port groups

   ================================  ====  =======  ================================================
   Group                             Pins  Budget   Edge
   ================================  ====  =======  ================================================
   ``tcp_rx0_`` to ``tcp_rx3_``      184   3.2 ns   West, lanes 2 and 3 on the southern half
   ``tcp_r2t_``                      67    3.2 ns   West, northern half
   ``dma_command_``, ``dma_place_``  260   4.0 ns   East
   ``apb_``, ``pclk``, ``presetn``   83    8.0 ns   North, timed on ``pclk``
   ``pm_``                           3     3.6 ns   South
   Test, ``clk``, ``rst_n``          58    10.0 ns  South
   ================================  ====  =======  ================================================

3 Units and pipeline
====================

3.1 Port lane
-------------

``pdu_lane`` registers each input beat, packs the bytes whose ``keep`` bits
are set into aligned 32-bit words and follows the framing: BHS, AHS, header
digest, data segment with padding and data digest. CRC32C is computed over
the aligned words. Digest use is set per lane. A change of session tag inside
a PDU, a failed header digest or a DataSegmentLength of 2^20 or more puts the
lane into resynchronisation, which only a lane reset or a lane restart ends,
because the framing can no longer be trusted. A failed data digest only marks
the descriptor, and delineation goes on.

Each PDU gives one 160-bit descriptor (Guthrie-PDU Interface, section 6). A
command PDU without a data segment, which includes every SCSI Command since
ImmediateData=No, gives its descriptor as soon as its header digest has been
checked. A command PDU with a data segment (Text, or NOP-Out with ping data)
gives it after the data digest, because a command whose data digest fails
must leave its CmdSN unconsumed. Such a PDU still gives a descriptor, marked
rejected. Data-Out PDUs give theirs after the data digest. Every PDU carries
a 32-bit sequence number, counted from 0 at each lane reset and restart, which
the host uses to find the full header in the receive ring (Guthrie-PDU
Interface, section 2).

Descriptors wait in a FIFO of ``DESC_FIFO_DEPTH`` entries (2 to 8, set to 2
in section 6). The FIFO is a flop array with a clock gate per entry, and its
head is registered at the partition's output. A full FIFO deasserts
``rx_ready``, and so does a lane in reset. Because the output register holds
one more, a lane absorbs ``DESC_FIFO_DEPTH`` + 1 back-to-back minimum command
PDUs (52 bytes, 13 beats) while the arbiter takes nothing from it. The depth sets how long a lane rides out a busy sequencer and does
not change the throughput.

3.2 Clamps and arbiter
----------------------

Every output of lanes 2 and 3 passes an AND clamp in the always-on domain,
which holds valid, ready and every data bit at 0. The same clamp gates
``tcp_rx2_valid`` and ``tcp_rx3_valid`` into the lanes, and a lane takes a
beat only when the port shows the transfer. Each switched lane's clamps are
driven from a register of their own, placed beside them, that samples
``pm_clamp_enable`` and is set by a core reset. The clamps therefore act one
edge after the pin changes, and the switched lanes stay clamped until the
power manager has been sampled once. POWER_STATUS bit 0 reads the register
of lane 2. The output clamps sit behind the lanes' output registers and add
one gate to the arbiter's input path.

The arbiter issues at most one slot per cycle, registered as stage A of the
pipeline. Drains come first, then configuration operations, then the lanes in
round robin. A lane is skipped while the unit that its head needs cannot
accept it. A command needs a credit for the output FIFO (section 5.3), and a
data descriptor needs ``data_ready`` from the task unit. Each lane's grant is
formed from the eligible lanes ahead of it in the current turn, so the
``desc_ready`` into a lane stays a few gates deep. The arbiter issues no slot
until the reset sweep (section 3.3) has finished. It registers the sweep's
end once more beside its slot registers, so the first slot comes one edge
after the sequencer's sweep ends. The slot bus
carries the fields below to the sequencer and the task unit.

.. table:: Slot bus

   =================  =====  ============================================================
   Signal             Width  Meaning
   =================  =====  ============================================================
   ``slot_valid``     1      A slot is in stage A
   ``slot_kind``      2      0 command descriptor, 1 data descriptor, 2 configuration, 3 drain
   ``slot_lane``      2      Lane of the descriptor
   ``slot_desc``      160    Lane descriptor (Guthrie-PDU Interface, section 6)
   ``slot_table``     4      Table of a configuration operation
   ``slot_write``     1      The configuration operation is a write
   ``slot_index``     9      Table index, or parked slot of a drain
   ``slot_wdata``     32     Write data of a configuration operation
   =================  =====  ============================================================

The other internal streams between the units are listed below.

.. table:: Internal streams

   ===============  ==========  ==========  ==========================================================
   Stream           From        To          Signals
   ===============  ==========  ==========  ==========================================================
   Configuration    Registers   Arbiter     ``cfg_valid``, ``cfg_ready``, ``cfg_table``, ``cfg_write``,
                                            ``cfg_index``, ``cfg_wdata``
   Read results     Sequencer   Registers   ``seq_cfg_rvalid``, ``seq_cfg_rdata`` (tables 0 to 3)
   Read results     Task unit   Registers   ``task_cfg_rvalid``, ``task_cfg_rdata`` (tables 4 to 11)
   Data credit      Task unit   Arbiter     ``data_ready``, a data slot issued now can be taken
   Task open        Sequencer   Task unit   ``task_open_valid``, ``task_open_index``, ``task_open_generation``,
                                            ``task_open_itt``, ``task_open_edtl``, ``task_open_session``,
                                            ``task_open_lane``
   Task release     Task unit   Sequencer   ``task_release_valid``, ``task_release_index``
   ===============  ==========  ==========  ==========================================================

3.3 Command sequencer
---------------------

The sequencer keeps four 32-bit words per session, each in its own SRAM:
ExpCmdSN, MaxCmdSN, a control word (enable, parked-slot base and size k) and a
statistics word (section 4). With the distance d = CmdSN − ExpCmdSN and the
width w = MaxCmdSN − ExpCmdSN, both modulo 2^32, the window is open while
w < 2^31. Each command descriptor takes the first outcome below whose
condition holds.

.. table:: Command decisions

   ==  ========================================================  ==================================================
   No  Condition                                                 Outcome
   ==  ========================================================  ==================================================
   1   Descriptor marked rejected                                Sent with the mark, no window decision
   2   I bit set, or opcode Login or SNACK                       Sent, ExpCmdSN unchanged
   3   Session not enabled                                       Dropped and counted
   4   Window open, d = 0, slot not valid                        Sent, ExpCmdSN advanced by 1
   5   Window open, 0 < d ≤ w, d < 2^k, slot not valid           Parked and counted
   6   Any other                                                 Dropped and counted
   ==  ========================================================  ==================================================

A parked command is written to slot base + (CmdSN mod 2^k) of the parked
store, and its bit is set in a 512-bit valid map held in flops. A command
whose slot is already valid, which is a duplicate or a retry of a parked
command about to drain, is dropped. When ExpCmdSN advances, the sequencer
checks the valid bit of the new ExpCmdSN's slot and on a hit drains the
entry. The valid bit is cleared and the command is sent as if it had just
been accepted, which advances ExpCmdSN again. The look-up runs one slot
ahead, and a run of parked commands drains at one per cycle. An entry holds
only bits 8 to 0 of CmdSN, and the upper bits are taken from ExpCmdSN. An
entry whose session or CmdSN low bits differ from the expected ones is
dropped and counted, and ExpCmdSN stays. A write of a session's control word
clears the valid bits of the range it names, so that a reinstated session
never drains a stale command.

The parked store is a single-port SRAM. A park write and a drain read never
fall on one edge, and the sequencer's pipeline guarantees this by itself. A
drained command must reach stage D like any other slot, because a drained
write takes a task there. The edges of the park write and the drain read are
given in section 3.6. The drain engine learns whether stages S and R hold a
command or configuration slot from one register, loaded from stages A and S
an edge earlier, and only stage A's slot is decoded in the same cycle.

The pipeline stages are listed below, with e the edge at which the slot is
registered at A.

.. table:: Sequencer pipeline

   =====  =====  ===============================================================
   Stage  Edge   Work
   =====  =====  ===============================================================
   A      e      The arbiter registers the slot
   \      e+1    The session SRAMs sample the session tag from the A register
   R      e+2    The session words are registered at the macros
   D      e+3    Window check, task index and decision registered
   W      e+4    ExpCmdSN and statistics written back through port B, command word registered at the output FIFO
   =====  =====  ===============================================================

The SRAMs do not resolve a read and a write of one address on one edge. A
slot reads at e+1 while the write-backs of the three slots ahead of it land
at e+1 or later. Stage D therefore compares its session tag with the results
of those slots (ages 1 to 3, the oldest being the write sampled on the edge
of its own read) and takes the newest match. Ages 2 and 3 are resolved one
edge early, at R, into a single forwarded record, so stage D chooses among
three sources only: age 1, the forwarded record and the SRAM word. The
forwarded record's window test, command slot and following slot are formed
at R as well, and so is a drain's slot. At D the window test is computed for
age 1 and for the SRAM word at once, and the registered match selects the
result, which keeps the late select out of the arithmetic. The slots to look
up are chosen by registers before the valid map, so one look-up of the
command slot and one of the following slot serve every source. Only the
update held in the D register (age 1) is applied to the bits they return.

The valid map's bit arrives last at D. The decision is therefore formed for
a clear slot from the window test alone, and ExpCmdSN and the statistics
word are formed both for a clear and for a taken slot. The bit then only
gates the outcomes and selects between the two words. To keep the slot's
mask out of the look-up, the control SRAM also holds the range mask 2^k − 1
in bits 24 to 16. It is formed from SIZE when the word is written, and a
configuration read returns those bits as 0.

The window test splits the distance at bit 9. The upper bits of d are zero
when CmdSN's upper bits equal ExpCmdSN's and the lower bits give no borrow,
or exceed them by one (modulo 2^23) when they do, and both compares use
registers made at S and R.
With d < 2^9 and the window open, d ≤ w holds exactly when MaxCmdSN − CmdSN
is not negative, so no compare follows a subtraction. The advanced ExpCmdSN
and both advanced statistics counts are formed for each source before the
select, and the decision only chooses among finished words.

A control word changes only by a configuration write, so age 1 gives a
command's slot only when age 1 is a control-word write of the same session.
That write clears the whole range it names, so the command's slot is then
taken as clear. Back-to-back commands of one session decide at one per cycle,
which is the forwarding within one cycle that the window check needs. The
valid map and configuration writes of session words are forwarded in the
same way, and a configuration operation meets the commands around it in
arbiter order.

A SCSI Command with the W bit set and an EDTL above 0 that is sent, at once
or from the parked store, takes a task index at D from up to three spare
indices held in the sequencer. The take is registered with the decision and
removes its index from the spare store one edge later. While it is pending
the next entry is offered, so the decision meets only registered state. The
store is refilled from a 512-bit free map in flops by a registered pull of
one index per cycle. The pull is decided before the take that it follows is
known, so it is made only while fewer than three entries will be held after
the edge, which leaves a place for the index at the edge where it arrives.
Two entries held and one arriving give one index per cycle with a take
pending. The free map therefore sees only a register and never the
decision. The map is kept as sixteen words of 32 indices. Each
word holds its lowest free index in a candidate register, and the index
leaves the word when it is loaded, which keeps any index from being given
out twice. The first group with a candidate gives the next index and
reloads its candidate from its word on the same edge. Every group can
therefore give one index per cycle, and no search spans the whole map. The
free map holds its offered index and one more in registers, and a pull only
shifts them. The sequencer sends ``task_open`` with the index,
the generation (the low 4 bits of the free map's count of indices given out,
which follows the order of task opens), ITT, EDTL, session and lane, and puts
the index in the command word. A write that finds the spare store empty is
sent at once with the mark, and the command path never waits for a task.
``task_release`` returns an index to the free map, and it reaches the spare
store a few cycles later when the store is not full. A returned index is
registered and joins its word after the search. The free map's
``free_valid`` is therefore low in a cycle only if every free index was
returned by a ``task_release_valid`` pulse in one of the three cycles before
it.

Bit 5 of the command word's opcode field is the mark (Guthrie-PDU Interface,
section 3.1). Initiator opcodes have it clear. On a SCSI write command it
means that no task index was free. On any other opcode it means that the PDU
was rejected, either for a failed data digest or because its opcode is not a
command, and its CmdSN was not consumed.

Commands leave through an 8-entry output FIFO in decision order. The arbiter
issues a command or drain slot only while it holds a credit, so
``dma_command_ready`` never stalls the pipeline (section 5.3).

After a core reset the SRAM contents are undefined. The sequencer writes 0 to
all 256 words of each session SRAM, one address per cycle through port B, and
the R2T generator does the same for the open-task counts. The sweep takes 256
cycles, and the arbiter issues its first slot after it. Lanes take beats
meanwhile and hold their descriptors in their FIFOs. Every session is
disabled after the sweep until firmware writes its control word.

3.4 Task table, locator and R2T generator
-----------------------------------------

The task table holds four 32-bit words per task, each in its own SRAM: ITT,
EDTL, progress and the R2T word. Progress is the next expected buffer offset.
The R2T word is {session[7:0], generation[3:0], lane[1:0], field[17:0]}, in
which the field is the open R2T's end offset modulo 2^18 while an R2T is
open, and the task's next R2TSN while it waits for one. DataSN is not
tracked. A 512-bit R2T-pending map in flops marks the tasks that wait for an
R2T. Its bit is set at task open and at burst completion and is cleared when
the R2T is sent or the task closes. An open task whose bit is clear has one
R2T open (MaxOutstandingR2T=1).

The target transfer tag (TTT) is {R2TSN[18:0], generation[3:0], index[8:0]}.
Because firmware negotiates MaxBurstLength between 16 KiB and 256 KiB, a task
has at most 2^18 R2Ts and bit 31 of a TTT is always 0, which keeps every TTT
clear of the reserved value 0xFFFFFFFF. The end of the open R2T is recovered
as progress + r, where r = (field − progress) mod 2^18 and r = 0 stands for
2^18, because an open burst always has 1 to 2^18 bytes left.

A task open writes all four words: ITT, EDTL, progress 0 and the R2T word
with next R2TSN 0. It sets the pending bit and adds 1 to the session's count
of open tasks. A task open cannot be refused, because the sequencer never
waits for the task unit.

The locator reads the task named by a data descriptor's TTT through port A
and checks, in this order, the data digest, unsolicited data (TTT
0xFFFFFFFF, since InitialR2T=Yes and ImmediateData=No), that the index is open
with a matching generation, the session, the ITT, that the buffer offset
equals progress, that the PDU ends inside the open R2T, and (from release
1.3) that its F bit is set exactly when it ends at the open R2T's end. The
first failing check gives the error cause (Guthrie-PDU Interface, section
3.2). A PDU that passes gives a placement request and adds its length to
progress. A PDU that fails gives a placement request marked as an error and
changes no task state.

F marks the last Data-Out PDU of the sequence that answers an R2T
(Internet Small Computer System Interface (iSCSI) Protocol (Consolidated),
RFC 7143, section 11.7.1), and every Data-Out PDU here answers an R2T. A PDU
that ends at the open R2T's end, the PDU that reaches EDTL included, must
carry F = 1, and a PDU that ends short of it must carry F = 0. A PDU that
breaks this, and passes the seven checks before it, fails with cause 8. F
is bit 1 of the data descriptor and passes the Fetch, Access, Check and
Decide stages beside the other descriptor fields, so back-to-back slots
keep their own F. At Decide it is compared with the registered burst-end
compares (the PDU fills the R2T, or it reaches EDTL), which are the same
terms that complete the burst or close the task.

A passing PDU that reaches EDTL carries LAST and closes the task. The index
returns to the sequencer, the pending bit is cleared and the session's count
drops by 1. A passing PDU that reaches the end of the open R2T short of EDTL
completes the burst. The locator then writes the next R2TSN, one more than
the R2TSN in the PDU's TTT, into the R2T word and sets the pending bit.

The R2T generator takes the pending tasks in turn. It reads a task's words
through port A in cycles that the locator leaves free, and the session's
MaxBurstLength from R2T SRAM 0. It sends one R2T as three beats on
``tcp_r2t_`` (Guthrie-PDU Interface, section 3.3) with the length
min(MaxBurstLength, EDTL − progress), writes the new end into the R2T word and
clears the pending bit. A lane gives at most one Data-Out PDU per 13 cycles,
so data slots take at most 4 in 13 cycles of port A and the generator is
never starved.

The generator searches the pending map one group of 32 tasks per cycle. The
flags of the group under its pointer and of the next group are registered,
and the search runs on them a cycle later, so a flag write reaches the search
three edges late. The generator therefore checks the task closes of those
three cycles before it reads a task, and after each R2T or abort it waits one
cycle for the flags of its new group.

Port A is read at a fixed stage of every data slot and of every configuration
read of tables 8 to 11, and the R2T generator reads in the cycles left free.
Port B takes every write: task opens, the locator's progress and R2T-word
writes and the R2T generator's R2T-word writes. A write that has to wait for
port B is kept and forwarded to every read of its address, and the locator
forwards its own pending writes by task index over ages 1 to 3. A port B
write to the address that port A reads on the same edge is forwarded to the
reader.

The locator's stages are listed below, with t the edge at which the arbiter
registers the slot at A. The compares against the table words are
registered at Decide, so the decision itself only combines them with the
results of the three slots ahead, which stand at Update and the two stages
after it. The fourth slot ahead writes port B and the flag map on edge t+2,
the edge of the read, and the table banks and the flag map forward that
write.

.. table:: Locator stages

   ====  ==========  ===================================================================
   Edge  Stage       Event
   ====  ==========  ===================================================================
   t     A           Slot registered by the arbiter
   t+1   Fetch       Descriptor registered, task table and flag map addressed
   t+2   Access      Task table read and flag group sampled
   t+3   Check       Table words, flags and end offset registered
   t+4   Decide      Compares against the table words registered
   t+5   Update      Decision registered, ``task_release_valid`` and ``task_cfg_rvalid``
                     (tables 8 to 11) high in the following cycle
   t+6               Port B write and flag write sampled, placement request in the
                     output FIFO's head register
   ====  ==========  ===================================================================

Reads of tables 4 and 5 pass the locator's stages and then read R2T SRAM 0
or 1, and ``task_cfg_rvalid`` rises after edge t+9.

Firmware closes aborted tasks, and the tasks of a failed connection, with a
write to table 12. A close frees the index, clears the pending bit and lowers
the session's count. A close of an index that is not open does nothing.

3.5 Configuration
-----------------

An APB3 slave on ``pclk`` passes each transfer to the core domain through a
four-phase request and acknowledge handshake, with a ``sync_cell`` on each of
the two handshake signals. Every register lives in the core domain
(Guthrie-PDU Interface, section 4), and a transfer completes once the core
has performed it. After an APB reset no request is raised until the core has
dropped the acknowledge of the previous one.

Table operations leave the register file as the ``cfg_`` stream and pass the
arbiter as slots of kind 2. Tables 0 to 3 belong to the sequencer and tables
4 to 12 to the task unit. A unit answers a read with a one-cycle pulse and a
write with nothing. A table command for an unmapped table, a write to a
read-only table, a read of table 12, or an index of 256 or more for tables 0
to 5 completes with ``apb_pslverr`` high and does nothing.

The lanes take their digest enables and restart from the lane control
registers. A LANE_CONTROL write reaches the lane a few edges after the
register file performs it, and the lane applies it from the beat taken at the
edge that samples it (Guthrie-PDU Interface, section 6). The lanes' error
pulses feed the saturating counters of the lane error registers. The ``pm_``
inputs are synchronous to ``clk``.
``pm_switched_reset`` is registered and drives the reset register of lanes 2
and 3. ``pm_switched_idle`` is driven from a register that samples the
clamped idle outputs of lanes 2 and 3, so it reads 0 while the clamp is
enabled. Each clock domain has its own reset synchronizer (``reset_sync``).

3.6 Sequencer ordering rules
----------------------------

The ordering rules of the sequencer are set out, with the Murphi models that
check them, in Guthrie-PDU Command Sequencer Ordering Rules. Its main points
are the following, with t the edge at which a slot is registered at A.

* The session SRAMs sample the tag at t+1, and a drain slot reads the parked
  store on the same edge. Data is registered at t+2 (R), the decision at t+3
  (D), and write-back, valid-map update and park write happen at t+4 (W).
* A park write at t+4 and a drain read at t+1 of a later slot can never meet,
  because a drain issues only while the slots at A, S and R hold no command
  or configuration slot of any session. Waiting for the chain's own session
  alone let another session's park meet the drain in the model.
* Drained commands take their task index at D like direct ones, so no stage
  is added. Reading drains at W would have moved the task index two edges
  past D and needed ten credits.
* An accept whose new ExpCmdSN slot is valid queues a drain trigger (four
  entries). While a trigger waits, the arbiter issues no lane or
  configuration slot, and drains then run at one per cycle.
* The credit loop is 8 cycles, so 8 credits and 8 FIFO entries sustain one
  command per cycle, and 7 do not.
* The message model runs CmdSN modulo 8 and the cycle model modulo 4 with two
  slots per session, to keep each run under five minutes. They leave out the
  statistics word, configuration reads, the task unit and the reset sweep.

4 Memories
==========

All SRAMs are kit macros behind one wrapper per type (``sram_2p_256x32``,
``sram_2p_512x32``, ``sram_1p_512x64``). The wrapper registers the read data
at the macro's pins with no logic in between, ties the ``_DLY`` pins high and
the BIST pins off, and writes whole words. The table below gives every SRAM
and its use.

.. table:: SRAMs

   ==============  ===============================  =======  ==================================================
   SRAM            Macro                            Index    Contents
   ==============  ===============================  =======  ==================================================
   Session 0       RM_IHPSG13_2P_256x32_c2_bm_bist  Session  ExpCmdSN
   Session 1       RM_IHPSG13_2P_256x32_c2_bm_bist  Session  MaxCmdSN
   Session 2       RM_IHPSG13_2P_256x32_c2_bm_bist  Session  Control word
   Session 3       RM_IHPSG13_2P_256x32_c2_bm_bist  Session  Statistics word
   Parked 0        RM_IHPSG13_1P_512x64_c2_bm_bist  Slot     Parked word, bits 63 to 0
   Parked 1        RM_IHPSG13_1P_512x64_c2_bm_bist  Slot     Parked word, bits 127 to 64
   Task 0          RM_IHPSG13_2P_512x32_c2_bm_bist  Task     ITT
   Task 1          RM_IHPSG13_2P_512x32_c2_bm_bist  Task     EDTL
   Task 2          RM_IHPSG13_2P_512x32_c2_bm_bist  Task     Progress (next expected buffer offset)
   Task 3          RM_IHPSG13_2P_512x32_c2_bm_bist  Task     R2T word
   R2T 0           RM_IHPSG13_2P_256x32_c2_bm_bist  Session  MaxBurstLength
   R2T 1           RM_IHPSG13_2P_256x32_c2_bm_bist  Session  Count of open write tasks
   ==============  ===============================  =======  ==================================================

The ports are used as follows.

.. table:: SRAM ports

   ==============  ================================================  ==================================================
   SRAM            Port A (read)                                     Port B (write)
   ==============  ================================================  ==================================================
   Session 0 to 3  Command, drain and configuration slots at e+1     Write-back at W, configuration, reset sweep
   Parked 0 and 1  One port, a park write or a drain read per edge
   Task 0 to 3     Locator, R2T generator, configuration reads       Task open, locator, R2T generator
   R2T 0           R2T generator, configuration reads                Configuration
   R2T 1           R2T generator, configuration reads                R2T generator at open and close, reset sweep
   ==============  ================================================  ==================================================

ExpCmdSN, MaxCmdSN, ITT, EDTL and progress fill their 32 bits. The words
with fields are laid out below. Reserved bits are written as 0 whatever the
write data, and read as 0.

.. table:: Session control word (session 2)

   =======  ==========  =====================================================
   Bits     Field       Use
   =======  ==========  =====================================================
   31:25    \-          Reserved
   24:16    MASK        2^k − 1, formed from SIZE at the write and read as 0
   15:12    SIZE        k, the range holds 2^k parked slots (0 to 9)
   11:3     BASE        First parked slot of the range, a multiple of 2^k
   2:1      \-          Reserved
   0        ENABLE      The session takes part in the window check
   =======  ==========  =====================================================

.. table:: Session statistics word (session 3)

   =======  ==========  =====================================================
   Bits     Field       Use
   =======  ==========  =====================================================
   31:16    PARKED      Commands parked, saturating
   15:0     DROPPED     Commands dropped, drained entries that disagree included, saturating
   =======  ==========  =====================================================

.. table:: Parked word (parked 1 holds bits 127 to 64, parked 0 bits 63 to 0)

   =======  ==========  =====================================================
   Bits     Field       Use
   =======  ==========  =====================================================
   127:96   SEQUENCE    The PDU's sequence number in its lane
   95:64    ITT         Initiator task tag
   63:32    EDTL        Needed at drain for the task open
   31:23    CMDSN       CmdSN bits 8 to 0, checked at drain
   22:15    SESSION     Session tag, checked at drain
   14:13    LANE        Lane that received the PDU
   12:7     OPCODE      BHS byte 0 bits 5 to 0
   6:0      FLAGS       {I, F, R, W, ATTR[2:0]} as in the descriptor
   =======  ==========  =====================================================

Two stored bits are constant in a parked entry: opcode bit 5, since a
rejected descriptor never parks, and I, since an immediate command never
parks. They are kept so that the fields copy into the command word whole.

.. table:: Task R2T word (task 3)

   =======  ==========  =====================================================
   Bits     Field       Use
   =======  ==========  =====================================================
   31:24    SESSION     Session of the task
   23:20    GENERATION  Generation given at task open
   19:18    LANE        Lane of the command, which carries the R2T
   17:0     FIELD       End of the open R2T modulo 2^18, or the next R2TSN while pending
   =======  ==========  =====================================================

.. table:: R2T state words

   =======  ======  ==============  =============================================
   SRAM     Bits    Field           Use
   =======  ======  ==============  =============================================
   R2T 0    31:18   \-              Reserved
   R2T 0    17:0    MAXBURST        MaxBurstLength in bytes, 16,384 to 262,143, 0 meaning 262,144
   R2T 1    31:10   \-              Reserved
   R2T 1    9:0     OPEN            Open write tasks of the session, 0 to 512
   =======  ======  ==============  =============================================

5 Timing budgets
================

5.1 Period
----------

Read data arrives 5.25 ns (256x32), 6.42 ns (512x64) and 6.56 ns (512x32)
after the clock at the slow corner, at the smallest load of the kit's
Liberty, and nothing but the wrapper's flop follows an SRAM. Logic between
flops is kept to about 20 gate levels. Setup is met at the slow corner (1.08
V, 125 C) with 250 ps of uncertainty and 5% OCV, and hold at the slow and
fast (1.32 V, −40 C) corners with 50 ps.

5.2 Decision latency
--------------------

The latency of a command is counted in edges, from the edge that transfers
the last beat of its header digest at ``tcp_rxN_`` (the last header beat when
header digests are off) to the edge that registers its decision. The limit is
ten. The edges of an uncontended command are the following.

.. table:: Decision latency

   ====  ==========  ============================================================
   Edge  Unit        Event
   ====  ==========  ============================================================
   1     Lane        The last header beat enters the input register
   2     Lane        The aligned word is registered
   3     Lane        Header digest compared, descriptor written to the FIFO
   4     Lane        Descriptor in the partition's output register
   5     Arbiter     Slot registered (A)
   6     Sequencer   Session SRAMs sample the session tag
   7     Sequencer   Session words registered at the macros (R)
   8     Sequencer   Decision registered (D)
   9     Output      Command word registered at the output FIFO's input (W)
   10    Output      Command word in the FIFO's head register, ``dma_command_valid`` high
   11    Output      Command word transferred while ``dma_command_ready`` is high
   ====  ==========  ============================================================

The decision is registered at edge 8, which leaves 2 edges of the limit
spare. A command PDU with a data segment gives its descriptor after the data
digest, and its edges run the same way from the last beat of that digest. The
limit of ten applies to command PDUs without a data segment, which includes
every SCSI Command.

The latency run measures accepted commands one at a time with
``dma_command_ready`` held high. It counts edges from edge 1 to the edge that
transfers the command word and subtracts 3, the edges from D to the transfer,
which this specification fixes. The largest value of the run is printed as
``FIGURE decision_cycles``.

5.3 Throughput and credit loop
------------------------------

The arbiter issues one slot per cycle. Four lanes taking a beat every cycle
deliver at most one minimum command PDU per 13 cycles each, about 0.31
descriptors per cycle in all. The full rate of one command per cycle is
needed for bursts, when the lane FIFOs hold descriptors that waited for the
sequencer or the host. The sequencer's forwarding (section 3.3) keeps that
rate for back-to-back commands of one session, and the output FIFO must keep
it at the port.

The arbiter holds a credit count, set to 8 by reset, that is the number of
free output FIFO entries less the command and drain slots in flight. A slot
that sends a word holds its credit until the word leaves the FIFO. A slot
that drops or parks gives it back from D. The credit of a sent word is held
over the edges below.

.. table:: Credit loop

   ======  ==================================================================
   Edge    Event
   ======  ==================================================================
   e       Slot registered at A, credit count decremented
   e+3     Decision registered at D
   e+4     Command word registered at the output FIFO's input
   e+5     Command word in the head register
   e+6     Command word transferred, the pop registered as a credit return
   e+7     Credit count incremented at the arbiter
   ======  ==================================================================

A credit is therefore out of the count from edge e to edge e+7, and the
first slot that can spend it again is registered at e+8. The loop is 8
cycles long, so 8 credits and 8 entries sustain one slot per cycle with none
to spare (7 credits gave 875 words in 1,000 cycles with the ready held
high). A burst then runs at one command per cycle and ``dma_command_ready``
never stalls the pipeline. Each register added to the loop lengthens it by one
cycle, and a loop longer than 8 cycles needs a deeper FIFO.

The workload run measures the rate in its burst phase. It holds
``dma_command_ready`` low until ``tcp_rxN_ready`` of every lane has fallen
with the lane's FIFO full of in-order commands, several of them back to back
from one session, and offers no further beat. It then holds the ready high
and prints as ``FIGURE commands_per_cycle`` the number of command words
transferred in the burst divided by the number of edges from the first
transfer to the last, both included. The goal is 1.0.

5.4 Long paths
--------------

Paths between street regions (section 9) carry a pipeline register where
they exceed about 600 um. The exceptions below have a whole cycle each.

.. table:: Named long paths

   ====================================================  =======================================
   Path                                                  Length and treatment
   ====================================================  =======================================
   A register to the session SRAM address pins           About 1.5 mm, no logic after A
   Output registers of lanes 2 and 3, clamp, arbiter, A  Lane column to arbiter column, one gate
   D register to the output FIFO's input register        Sequencer street to output column
   Credit return to the arbiter's count                  About 1.9 mm, one bit
   ====================================================  =======================================

The task open and the task release, between the sequencer street and the
locator street, and the R2T generator's reads of task port A, between the
dispatch street and the locator street, cannot cross the SRAM rows. They run
through the arbiter column with a register there.

The sequencer's drain flag has two registers. ``r_drain`` serves the
session words, the drain engine and the CmdSN select in the sequencer
street, and ``r_drain_word`` serves the dispatch word's selects (``d_itt``,
``d_edtl``, ``d_sequence``, ``d_lane``, ``d_flags``, the opcode and the
task request) in the dispatch street. The reason is the path report of
route8 (run record "Drain flag by street, chain removal and kept ECO
rounds", section "Cause"): the one register sat in the sequencer street,
205 of the 288 gates it drove sat in the dispatch street beyond the parked
SRAM row, and its buffer tree ran there and back with slews near 1 ns,
giving the worst setup path of the routed top (-0.771 ns at slow). The
copy loads only with ``s_valid`` and holds between slots; the registers it
selects for load only under ``r_valid``, where both flags are equal.

5.5 Hold
--------

Every SRAM input has 0.3 to 1.0 ns of hold to meet at the slow corner, so
about 1,000 delay cells are expected at the top after placement.

5.6 Placed timing
-----------------

Before routing, placed timing must be within about 5% of the period at the
slow corner (worst slack no worse than -0.40 ns), with scan flops, clock
gates, 5% derate and 250 ps of uncertainty included. The placements so far
are listed below, with ideal clocks and placement parasitics. Both levels
meet the goal from a6ae1ec.

.. table:: Placed worst setup slack at the slow corner (ns)

   ================================  =========  ==========  =========  ==========
   Run and commit                    ``func``   ``sw_off``  ``shift``  TNS func
   ================================  =========  ==========  =========  ==========
   ``pdu_lane``, 0e3ceee             +0.090     n/a         +25.09     0
   ``guthrie_pdu``, first placement  -5.593     -5.593      +0.972     -10,578
   ``guthrie_pdu``, 0e3ceee          -10.921    -10.921     +1.240     -2,169
   ``guthrie_pdu``, f2321b0          -2.929     -2.929      +0.950     -642
   ``guthrie_pdu``, 2f4ada3          -3.259     -3.259      +0.546     -658
   ``guthrie_pdu``, 248c841          -1.989     -1.989      +1.318     -168
   ``guthrie_pdu``, a6ae1ec          +0.083     +0.083      +1.270     0
   ``guthrie_pdu``, a6ae1ec, route3  +0.036     not run     +1.738     0
   ================================  =========  ==========  =========  ==========

The free map's refill, which led at 0e3ceee, was rebuilt as sixteen 32-bit
words with a registered lowest index each, and the locator, the flag map
lookups and the arbiter's inputs were moved onto registers. The paths left
run from the session SRAMs' read registers through the decision stage, from
the drain engine into the arbiter and the lanes, and from the core reset
synchronizer to the reset pins. About half of each is wire and fanout
buffering between the sequencer sandwich and its street (run record "Timing
rework of the top through placement"). From 248c841 the top is placed
timing-driven on a trial core of 2,745 x 1,830 um, and only the session
control word's paths into the decision stage still miss (run record
"Timing-driven placement of the top"). At a6ae1ec the decision stage takes
one valid-map look-up with its slot chosen by registers and applies the
task take one edge late, and no group misses by more than 0.4 ns (run record
"Sequencer decision stage rework"). The same RTL as 2f4ada3 placed 0.6 ns
apart on two placements, so a single placement's figure carries about that
much noise. A second placement of a6ae1ec, with the partial blockage over
the lane gap (run route3), gave +0.036 ns.

6 Size
======

The planned size was 32,000 cells after synthesis, 20,000 of them in the four
lanes, with ``DESC_FIFO_DEPTH`` as the parameter that moves it. The first
synthesis of the whole RTL (``scripts/count_cells.sh`` at commit 11c1efa,
Yosys with the slow library, buffers and ties excluded) gave the counts
below, per unit and per level, at a depth of 2.

.. table:: Cells per unit at the first synthesis, depth 2

   ==============================  ===========
   Unit                            Cells
   ==============================  ===========
   Command sequencer               13,753
   Task unit                       9,628
   Command output FIFO             3,000
   Arbiter                         1,057
   Register file                   923
   Clamps (two lanes)              342
   APB bridge                      139
   Power control                   16
   ``guthrie_pdu`` without lanes   28,858
   ``pdu_lane``, each              2,306
   Four lanes                      9,224
   All levels                      38,082
   ==============================  ===========

The depth moves only the lanes, as the following table shows.

.. table:: Total cells against the descriptor FIFO depth

   =====  ================  ============
   Depth  ``pdu_lane``      All levels
   =====  ================  ============
   2      2,306             38,082
   4      2,790             40,018
   8      3,854             44,280
   =====  ================  ============

``DESC_FIFO_DEPTH`` is set to 2, the value nearest the planned 32,000 cells.
The design is still about 6,000 cells over the plan with the parameter set,
because the plan underestimated the top level. Its three 512-bit flag maps in
flops (parked-slot valid, task free, and the task open and R2T-pending map)
with their search and forwarding logic take about 12,000 cells, and the
8-entry command FIFO 3,000. The lanes came out at half their estimate. The
planned size is therefore corrected to about 38,000 cells, of which about
9,000 are in the lanes. No function was added or removed to move the count.

The flow's own synthesis maps for speed and counts more cells. Its figures
for each level are in the table of runs.

7 Partitions and power domains
==============================

``pdu_lane`` is hardened once and placed four times. Lanes 0 and 1 connect to
``VDD`` and lanes 2 and 3 to ``VDD_SW``, which makes the two southern lane
macros the switched domain. The clamps, the lane reset registers and every
other cell are in the always-on domain. ``VSS`` is one net for both domains.
The UPF describes both domains, the off state of ``VDD_SW`` and the clamps as
isolation on ``pm_clamp_enable``.

The power-down order is the following:

#. The TCP engines stop the streams of ports 2 and 3, and the power manager
   waits for ``pm_switched_idle`` to avoid losing a PDU.
#. ``pm_clamp_enable`` is asserted.
#. ``pm_switched_reset`` is asserted.
#. ``VDD_SW`` is switched off.

The power-up order is the following:

#. ``VDD_SW`` is switched on, with ``pm_switched_reset`` still asserted.
#. ``pm_switched_reset`` stays asserted for at least 16 cycles of a running
   ``clk``.
#. ``pm_clamp_enable`` is released.
#. ``pm_switched_reset`` is released.

Steps 3 and 4 may come in either order. A lane in reset holds ``rx_ready``
low, and the clamp gates the valid into the lane. No beat is taken that the
port does not show as transferred.

8 Resets
========

Each of the three resets can act alone. Their effects are given below.

.. table:: Resets

   ========================  ==============================================================
   Reset                     Effect
   ========================  ==============================================================
   ``rst_n`` (core)          Resets everything in the core domain, the four lanes included,
                             and the handshake of the APB slave (the request, the
                             acknowledge synchronizer and ``apb_pready``), asserted with
                             ``rst_n`` and released through a ``reset_sync`` on ``pclk``.
                             The core side's response (read data and error) is kept. The
                             reset sweep follows
   ``presetn`` (APB)         Resets the APB slave on ``pclk`` only, except its request
                             fields (address, direction and write data), which are kept.
                             The core runs on with its registers and tables kept
   ``pm_switched_reset``     Resets lanes 2 and 3 only. Their partial PDUs and the
                             descriptors in their FIFOs are lost, and their sequence
                             numbers restart at 0. Descriptors already taken by the
                             arbiter, and parked commands, go on
   ========================  ==============================================================

During a core reset ``tcp_rxN_ready``, ``dma_command_valid``,
``dma_place_valid`` and ``tcp_r2t_valid`` are low, and no port accepts a
transfer while the logic behind it is in reset. After the reset the maps are
empty, every task index is free, the registers hold their reset values and
every session is disabled by the sweep. MaxBurstLength and the task words
stay undefined until written.

An APB transfer that meets a core reset waits with ``apb_pready`` low, and
after the reset the slave raises the held transfer's request again. The
transfer is therefore performed after the reset, and once more if it had been
performed before it. Such a write to a read-only register still completes
with ``apb_pslverr`` high. A table command that meets a core reset acts, after
the sweep, on TABLE_ADDRESS and TABLE_WRITE_DATA as the reset left them. A
transfer whose ``apb_pready`` the master has already sampled high is complete
and is not repeated. A transfer cut by an APB reset is performed once or not
at all, with the fields that the master gave.

A beat offered in the first cycle after a lane's reset ends is taken once
``tcp_rxN_ready`` rises. An APB transfer started in the first ``pclk`` cycle
after either reset completes normally.

9 Floorplan
===========

The core is planned at about 2,620 x 1,750 um (3:2), which is 4,585,000 um².
Utilization counts the cells, taps and all macros over the core. At 56% the
cells and macros take 2,567,600 um². The 12 SRAMs take 1,480,405 um², which
leaves 1,087,195 um² for the cells. Scan, the clock tree, repair and about
1,000 SRAM hold buffers are expected to add about 20% to the synthesized
area and bring the cells to 0.99 to 1.04 mm², 54 to 55% in all. The outline
is fixed at RTL freeze from the cell area of the first full pass after clock
tree and repair, not from synthesis.

Macros keep a 40 um halo, and two macros or a macro and the core edge are 40
um apart. The SRAMs keep R0 or MX, because their pins lie on the bottom edge
on Metal2 and a rotation would turn the layer. They are stacked in three
sandwiches whose pins face a shared logic street. No signal crosses an SRAM
row, since Metal1 to Metal4 are blocked there. North-south traffic uses the
arbiter and output columns.

The SRAM views and the lane's abstract carry no antenna figures, so the
router's antenna check sees neither a macro's input gates nor the metal
inside it. Every macro input that no tie cell drives gets an antenna diode
(``sg13g2_antennanp``) beside its pin, just outside the halo, and every gate
that a lane drives gets one beside the gate, because the lane's driver joins
the net only on the lane's pin layer. The diodes are placed before global
routing and again for the gates that each repair adds. The GDS antenna check
of section 13 judges the result.

The columns are listed below, with x from the west edge of the core.

.. table:: Columns

   ===============  ============  ==============================================================
   Column           x (um)        Contents
   ===============  ============  ==============================================================
   Lane column      0 to 520      Lanes at x 20 to 520, and a 20 um always-on strip west of lanes
                                  2 and 3 for the clamps of ``tcp_rx2_ready`` and ``tcp_rx3_ready``
                                  and the valid gates
   Arbiter column   520 to 740    Output clamps of lanes 2 and 3, arbiter, resets, clock gating,
                                  ``pm_`` logic
   Streets          740 to 2,430  The three sandwiches
   Output column    2,430 to      Command and placement output FIFOs at the east pins, APB slave
                    2,620         and register file at the north end
   ===============  ============  ==============================================================

The street width of 1,690 um is set by the widest row. Two parked SRAMs take
2 x 784.48 um with three 40 um spaces, 1,688.96 um. The other rows are
narrower, with 1,525.66 um for two 256x32 macros and 1,490.98 um for two
512x32 macros.

The six macro rows are 3 x 136.97 + 191.34 + 2 x 219.77 = 1,041.79 um high.
With 40 um at the north and south edges and 40 um between the back-to-back
rows of two sandwiches, 548.21 um is left for three streets of 182.74 um,
each with 102.74 um (27 rows) for cells between the halos. The rows are given
below, with y from the south edge of the core and the macros from x 780.

.. table:: Macro rows

   ==================  ==========  =====================  ===========================================
   Row                 Placement   y (um)                 Pins face
   ==================  ==========  =====================  ===========================================
   Session 0, 1        R0          1,573.03 to 1,710.00   Sequencer street
   Sequencer street                1,390.29 to 1,573.03   Window check, forwarding, maps
   Session 2, 3        MX          1,253.32 to 1,390.29   Sequencer street
   Parked 0, 1         R0          1,021.98 to 1,213.32   Dispatch street
   Dispatch street                 839.25 to 1,021.98     Drain, R2T generator, command output
   R2T 0, 1            MX          702.28 to 839.25       Dispatch street
   Task 0, 1           R0          442.51 to 662.28       Locator street
   Locator street                  259.77 to 442.51       Locator, task table ports
   Task 2, 3           MX          40.00 to 259.77        Locator street
   ==================  ==========  =====================  ===========================================

The lane outline is planned at 499.20 x 400.68 um (1,040 sites by 106 rows).
The northern half of the column holds lanes 0 and 1 and a 60 um gap for the
``tcp_r2t_`` pins at y 875 to 935. The southern half holds lanes 3 and 2 and
the end of the ``VDD_SW`` straps at the domain boundary. At the average cell
size of the whole design, about 32 um² after clock tree and repair, a lane of
5,000 cells takes about 160,000 um², 80% of its outline. The lane's own
first full pass decides whether the column can stay at 520 um. A wider
column moves the streets east and widens the core.

9.1 RTL freeze and outline
--------------------------

The RTL is frozen at a6ae1ec, after the first full pass of both levels.
Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since: the sequencer's second drain flag, for the path
report of route8 (section 5.4), and the clock gates of release 1.2, for
the power breakdown of release 1.1 (section 11.2).
The areas below are from that RTL's clock tree and repair on the trial core
of 2,745.12 x 1,829.52 um (run ``route3``, run record "First routed top
level"), with the lanes' cells from their routed database.

.. table:: Areas after clock tree and repair

   =====================================  ==============
   Item                                   Area (um²)
   =====================================  ==============
   Top-level cells                        1,111,256
   Lane cells, four lanes                 357,104
   SRAM macros, twelve                    1,480,405
   Total                                  2,948,765
   Lane outlines, four (for reference)    837,817
   =====================================  ==============

At 56% the total asks for a core of 5,265,652 um². In 3:2 and in whole
sites and rows this is 2,810.40 x 1,874.88 um (5,855 sites by 496 rows,
55.96%), and with the 30.24 um margin for the supply taps the die is
2,870.88 x 1,935.36 um. The trial core holds the same cells at 58.7%.
Counted with the lanes' outlines instead of their cells, the trial core is
at 68.3%. The flow uses this outline from a61653b on, with the supply taps
and the sign-off power sources moved with the die edge.

The outline is locked at this size. The routed design is held to 56% at the
precision the target is stated in, so its utilization must lie between
55.5% and 56.5%. The band applies both ways, because a lower figure means a
die larger than the cost allows and a higher one a core fuller than the
outline was sized for. An excess is recovered at its cause, such as repair
buffers on nets that a better placement makes short, and never by removing
function.

10 Clocking
===========

The clocks are listed below.

.. table:: Clocks

   =========  ========  ======================  ========  ==========================
   Clock      Period    Modes                   Pin edge  Uncertainty (setup, hold)
   =========  ========  ======================  ========  ==========================
   ``clk``    8.0 ns    ``func``, ``sw_off``    South     250 ps, 50 ps
   ``pclk``   20.0 ns   ``func``, ``sw_off``    North     250 ps, 50 ps
   Both       40.0 ns   ``shift``               \         250 ps, 50 ps
   =========  ========  ======================  ========  ==========================

``pclk`` is asynchronous to ``clk``. The only crossing is the APB handshake,
and it passes through ``sync_cell`` alone. The ``pm_`` inputs are synchronous
to ``clk`` and need no synchronizer.

Flops that load under an enable, such as FIFO entries, the 512-bit maps and
register fields, are clock-gated through ``clock_gate``, whose test enable is
driven by ``test_mode``. The top's tree drives each lane's ``clk`` pin, and
each lane has its own tree behind it. No buffer of either tree drives more
than 8 sinks.

The lane's tree (clusters of 8, a buffer every 100 um) has about 1.2 ns of
insertion delay, and its gates sit about 0.8 ns ahead of the registers
behind them.

At the top the clock is distributed from the floorplan. The ``clk`` pin is
on the south edge below the arbiter column. A trunk of ``sg13g2_buf_16``
cells runs north up the column to a hub at the dispatch street, the street
nearest the middle of the core. The clock sinks fall into five regions that
the SRAM rows leave free: the arbiter column, the three streets and the
output column east of the rows. From the hub one branch a region runs up or
down the column to its street and then east along the street's centre line
to a tap at the middle of the region's sinks, so no branch crosses an SRAM
row. Every branch has the same number of buffers, one about every 500 um.
The tree builder then works only below the five taps and below the clock
gates, which keeps its branch points inside their street. Once the trees are
built, a region whose median register arrival is early gets one buffer in
front of its tap for each 0.1 ns of difference, which brings the five
medians within about 0.1 ns of each other at the tree stage (run record
"Clock trunk and repair on global routes (route8)").

The macros' clock pins are taken off before the tree is built. The gates
fed from the clock port and the macros are hung on the register tree by
target arrival: the median arrival of the registers within 200 um, less a lead that is the
gate's own tree latency, a lane's 1.17 ns of internal tree latency, or
0.3 ns for an SRAM, whose read path binds. Each such pin gets a buffer of
its own beside the tree buffer that drives it, so that its wire never loads
the tree. Once the long wires are buffered and the cells legal, every pin
whose arrival misses the target by more than 0.08 ns is moved once more
(run record "Top clock gates hung by target arrival").

The port budgets count from the mean clock arrival of all registers, and
the sign-off command holds every register on a port path within 0.5 ns of
that mean. A gate whose registers lie on a port path (the place FIFO's
entries, the R2T beat register and the APB response and field registers)
is therefore aimed at the mean arrival of the whole tree, with the midrange
of its port registers in place of the median of the registers round it.
Repair and legalization move the gated trees after that correction, so the
pins are corrected a second time once hold is repaired, and hold is
repaired again. In each ECO round a gate whose port registers reach more
than 0.3 ns from the mean at slow, on the extracted tree and the round's
clock slew buffers, has its hanging buffer moved to the tree net that
brings their midrange to the mean.

The ECO also skews single registers. A register whose data input still
misses setup (with repair's aim of 0.15 ns) after the round's repair, and
whose own outputs and data-input hold have room, gets its clock pin behind
one ``sg13g2_buf_4`` beside it for each 0.1 ns it lacks, three at most.
Registers on port paths are never skewed. The room asked for is 0.2 ns of
setup a buffer and 0.1 ns more on every path that the register starts,
and 0.06 ns of hold at fast a buffer and 0.1 ns more at its data input,
from every startpoint but the register itself (its loop through its own
enable multiplexer keeps its hold whatever its clock); a register with
room for fewer buffers than it lacks gets as many as the room allows.

11 Power grid and IR drop
=========================

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
straps, which also cross the SRAMs' Metal4 supply pins, and TopMetal1
(vertical) and TopMetal2 (horizontal) straps. The lane's grid ends on Metal5
with its supply pins there, and the top joins it from TopMetal1. The lane's
Metal5 straps are 4 um wide and upright, each under one of the top's
TopMetal1 straps (``VDD`` at x = 9.6 + 120k um and ``VSS`` at 69.6 + 120k um
in the lane), so they line up only while the lane's west edge stays 50.40 um
from the die's and the top keeps its 60 um strap pitch. The top's SRAM
straps are offset 14.5 um from each macro's edge, which keeps them clear of
the ends of the SRAMs' supply pins. The top's
``VDD_SW`` TopMetal1 straps run north from the south taps over lanes 3 and 2
and stop at the domain boundary, where the ``VDD`` straps over lanes 1 and 0
begin. ``VSS`` is joined in metal across both domains.

The supply taps are fixed by the chip's top on TopMetal2 along the north and
south edges, with the four ``VDD_SW`` taps on the western half of the south
edge under lanes 3 and 2. Their positions are listed in Guthrie-PDU
Integration Notes, section 3.

The limit is 2% (24 mV) of static drop at 1.25 times the power of the peak
workload. Static drop scales with current, which makes the limit 1.6% at the
workload's own power, and it is shared between the levels because their drops
add. The shares below apply to each of ``VDD``, ``VDD_SW`` and ``VSS``.

.. table:: IR drop budget at the workload's own power

   ================  =======  =======
   Level             Share    Drop
   ================  =======  =======
   ``pdu_lane``      0.5%     6.0 mV
   ``guthrie_pdu``   1.1%     13.2 mV
   Total             1.6%     19.2 mV
   ================  =======  =======

The peak workload is all four lanes taking a beat every cycle, minimum
command PDUs mixed with Data-Out PDUs, both digests on and every output
stream ready. Its activity comes from the workload run.

11.1 Measured drop
------------------

The sign-off command measures the static drop of each level at the
workload's own power (its power check on the final netlist, typical corner),
with the top fed at its supply taps alone. The table below gives the worst
drop of each level in route7 (flow 0007bfd) and their sum, all scaled to
1.25 times the power, against the limit. The lane's ``VDD`` figure applies
to lanes 0 and 1 on ``VDD`` and to lanes 2 and 3 on ``VDD_SW``.

.. table:: Static IR drop at 1.25 times the workload's power, route7

   ==========  ============  ===============  ========  ==========  ===========
   Rail        ``pdu_lane``  ``guthrie_pdu``  Sum       Sum (mV)    Limit
   ==========  ============  ===============  ========  ==========  ===========
   ``VDD``     0.049%        0.789%           0.838%    10.05       2% (24 mV)
   ``VDD_SW``  0.049%        0.387%           0.436%    5.23        2% (24 mV)
   ``VSS``     0.061%        0.871%           0.932%    11.18       2% (24 mV)
   ==========  ============  ===============  ========  ==========  ===========

At the workload's own power the top measures 0.631% on ``VDD``, 0.309% on
``VDD_SW`` and 0.697% on ``VSS``, and the lane 0.039% on ``VDD`` and 0.049%
on ``VSS``, so each level is within its share. The worst drop of the top is
at clock buffers in the dispatch street (``VSS``) and east of the task
SRAMs (``VDD``), and on ``VDD_SW`` at the pins of lane 2. Maps of the three
rails are given in Guthrie-PDU Integration Notes, section 12.

11.2 Workload power and clock gating
------------------------------------

The power target of release 1.2 is 60.0 mW: the sign-off command's
``power_mw`` of ``guthrie_pdu``, the four lanes included, on the workload
run at the typical corner (``func``, the whole run, as in release 1.1).
Release 1.1 (route11) measured 71.68 mW, so the target is 16% lower. It is a
goal of the sign-off configuration; the locked limits do not carry it.

Release 1.1's power divides as follows (sign-off figures, typical corner).
The figures by unit and register group come from ``make power-breakdown``
on a rebuild of release 1.1 at commit 2ef2281 (power 71.67 mW). That
rebuild took the lanes' timing views from the placed lane; its power
figures lie within 0.03 mW of route11's. Each register's own power is
counted with its share of the clock tree above it: the power of each clock
buffer and gate is shared among the sinks below it.

.. table:: Release 1.1 power by group

   ====================================  =========
   Group                                 mW
   ====================================  =========
   Whole block (``power_mw``)            71.67
   Clock network (``clock_power_mw``)    31.58
   Registers (``sequential_power_mw``)   24.15
   Lanes and SRAMs (``macro_power_mw``)  13.50
   Combinational logic                   2.45
   ====================================  =========

Of the top's 8,306 registers, 4,531 had no clock gate. They took 23.3 mW
themselves and 26.5 mW of the tree (about 11 uW a register), while the
3,775 gated registers took 0.8 mW and 4.1 mW of the tree. The table below
gives the ungated register sets. The activity is the share of the
workload's 29,344 rising edges at which any bit of a register changes, from
the RTL's workload run (``make power-activity``), weighted by bits: the
least share of edges that a gate on the set must pass.

.. table:: Release 1.1 ungated registers by set

   ============================================  =========  ========  ========  =======  ========
   Set                                           Registers  Activity  Flops mW  Tree mW  Total mW
   ============================================  =========  ========  ========  =======  ========
   Command FIFO input, first, second, store 0-3  896        2.1%      4.58      4.71     9.29
   Free map words and candidates                 608        4.8%      3.26      3.27     6.53
   Valid map words and range matches             560        0.0%      3.02      3.08     6.10
   SRAM read registers                           405        3.6%      2.09      2.46     4.55
   Sequencer stage R                             433        4.2%      2.08      2.33     4.41
   Sequencer stage D                             295        4.7%      1.43      1.64     3.07
   Arbiter slot registers                        209        17.2%     1.18      1.22     2.40
   Sequencer stage S                             192        5.1%      0.93      1.03     1.96
   Task state table                              129        7.5%      0.64      0.83     1.46
   Command FIFO head                             128        5.0%      0.62      0.68     1.30
   Drain engine                                  118        4.0%      0.62      0.61     1.23
   Sequencer age 2                               112        3.8%      0.54      0.58     1.13
   Other                                         446        \         2.30      3.09     5.40
   ============================================  =========  ========  ========  =======  ========

The workload sends every command in order, so it parks none, and the valid
map does not change after reset. A gated register with such activity costs
about 1 uW. The RTL change of release 1.2 gates the sets at the head of the
table through ``clock_gate``, one gate to each entry, word or stage group,
and these gates were added:

.. table:: Clock gates of release 1.2

   ==========================================  =====  =========  ==========================================  ==========
   Gates                                       Count  Registers  Enable                                      Open
   ==========================================  =====  =========  ==========================================  ==========
   Command FIFO store entries                  4      128 each   store write to the entry                    0.08%
   Command FIFO input register                 1      128        ``command_valid``                           5.03%
   Command FIFO first word                     1      128        a word moves in (first will be valid and    5.03%
                                                                 does not keep its word)
   Command FIFO second word                    1      128        the same for second                         0.10%
   Free map groups (word and candidate)        16     38 each    the group's load or a release into it       0.09 to
                                                                                                             5.0%
   Valid map words                             16     32 each    update slot or range in the word            0.08%
   Valid map range matches                     1      48         the range's load                            0.12%
   Sequencer stage S                           1      192        ``slot_session_read``                       6.35%
   Sequencer age 2                             1      112        ``d_valid``                                 6.35%
   ==========================================  =====  =========  ==========================================  ==========

The open share counts the edges at which the gate's enable, or the reset
that opens it, is high, from the same run; a gate opens on the reset's
edges too. Where a gate's enable equals its registers' load enable, the gate
is their only load enable, and their enable multiplexers are gone (about
28,800 um² of synthesised area); the free map's candidates keep theirs,
since their gate also opens for a release alone. First and second
are read only while their valid flags are set, so they are clocked only
when a word moves in; their contents differ from release 1.1 only while
their flags are clear, and no output changes. The bench passes unchanged.

The sequencer's stage R and D registers stay on the free clock. They start
and end the decision path (section 5.2). In the first trial (commit
219a7bd, run record "Clock gating for the workload's power (route12 and
route13)"), with five
more gates on them, the decision path to ``d_task`` missed setup by
0.81 ns after the tree's repair: its data took 0.7 ns longer than in the
rebuild of release 1.1, and its capture clock, behind the dispatch word's
gate, came 0.21 ns earlier, where the rebuild met it with +0.088 ns. The
arbiter's slot registers change at 17% of the edges and feed every unit;
the FIFO head loads under ``dma_command_ready``, a port whose budget is
4.0 ns; the SRAM read registers capture the SRAMs' outputs, whose read path
binds. They are left for a later release.

Each gate's enable meets its setup at the gate's clock pin at the slow
corner with the 250 ps uncertainty: the sign-off command times the gates'
enables as clock gating checks in every mode and corner.

The clean-clone runs of these gates, with the enable multiplexers kept
(route12, commit 5caf2bc) and without them (route13, commit 6571f1e),
measured 49.50 and 49.49 mW at sign-off, but missed setup at the slow
corner after the ECO (-0.856 and -0.142 ns) and the port register offset
(0.537 and 0.603 ns against 0.5 ns). The clocking of section 10 (gates on
port paths aimed at the mean, useful skew at the ECO) closed both: route15
(commit 76524cb) is release 1.2, with SIGNOFF PASS on both levels and
50.50 mW, 21.2 mW (30%) below release 1.1 and 9.5 mW under the target.
Route15's figures by group: clock network 22.50 mW (31.58 in release 1.1),
registers 12.18 mW (24.15), lanes and SRAMs 13.50 mW (13.50), combinational
logic 2.32 mW (2.45). The clock network costs 1.0 mW more than route13's,
for the 216 useful-skew buffers and the trees of the moved gates (run
record "Port-path gates, useful skew at the ECO and release 1.2
(route15)").

12 Test
=======

Every flop but a spare (section 15.3) is a scan flop on a chain. A chain
holds at most 600 flops and stays inside
one power domain and one clock domain. Each lane has its own chains, declared
as ports of ``pdu_lane``. The chains are listed below.

.. table:: Scan chains

   ======  ===========  ========  ==============  ==============================================
   Chains  Domain       Clock     Flops at most   Logic
   ======  ===========  ========  ==============  ==============================================
   0-7     ``VDD``      ``clk``   2,400 a lane    Lanes 0 and 1, lane L on chains 4L to 4L+3
   8-15    ``VDD_SW``   ``clk``   2,400 a lane    Lanes 2 and 3, scan outputs through the clamps
   16-29   ``VDD``      ``clk``   8,400           Core-clock logic of the top level
   30      ``VDD``      ``pclk``  600             APB slave
   ======  ===========  ========  ==============  ==============================================

In ``shift`` both clocks run at 40.0 ns with ``scan_en`` and ``test_mode``
high. ``test_mode`` opens every clock gate and takes every reset straight
from its pin, the lane resets and the clamp included, to avoid resetting a
lane while shifting. Chains 8 to 15 need ``VDD_SW`` on and the clamp
released. No chain ends on the first stage of a synchronizer. A chain takes
the flops of one clock branch (one clock gate, or the ungated clock) one
after another, so that few shift paths run between branches whose clocks
arrive at different times and need hold delay for it. The three
512-bit maps and the command FIFO alone hold 2,560 flops. The first
synthesis gave 7,414 flops at the top level, more than the ten chains first
planned could take, so the top level has fourteen core-clock chains
(16 to 29, 8,400 flops at most) and chain 30 on ``pclk``.

13 Verification
===============

The reference model (``pdu_reference``) follows this specification and the
interface document. The self-checking testbench ``guthrie_pdu_tb`` drives the
top level, lanes included, compares every word at ``dma_command_``,
``dma_place_`` and ``tcp_r2t_`` with the model, and runs once for each test
below. All runs together must stay under 40 seconds.

.. table:: Testbench runs

   ==================  ==============================================================
   Run                 Contents
   ==================  ==============================================================
   ``workload``        Four lanes at full beat rate, minimum commands mixed with
                       Data-Out, both digests on, burst phase, activity for power
   ``latency``         Single commands per lane with digests on and off
   ``ordering``        Windows open, full and closed across the 2^32 wrap, parking,
                       drains, retries, immediate, Login and SNACK commands
   ``digest``          Header and data digest failures, rejected commands and their
                       resends, resynchronisation and lane restart
   ``dataout``         Multi-burst writes, error causes, placement stalls, task reuse
   ``taskfull``        All 512 tasks open, writes without a task, task close
   ``backpressure``    Random ready on every output stream
   ``resets``          Each reset alone in mid-traffic, and an access in the first
                       cycle after each
   ``power``           Power-down and power-up of lanes 2 and 3 in mid-traffic, in
                       both release orders
   ``config``          Registers and table operations with traffic in flight
   ``final``           Data-Out F bit (cause 8): back-to-back PDUs of one task with
                       F on the last of each burst, and a wrong F behind a
                       burst-completing PDU
   ==================  ==============================================================

``FIGURE decision_cycles`` is defined in section 5.2 and ``FIGURE
commands_per_cycle`` in section 5.3. Every run must pass on RTL, on the
synthesized netlist and on the final netlist, from random and all-ones
starts, under ``signoff``, which also judges coverage and mutants.
``signoff`` is configured for ``pdu_lane`` and ``guthrie_pdu`` with the
limits of this specification.

The burst phase of ``workload`` fills every lane FIFO with commands that
reach the sequencer in CmdSN order, and measured 1.00 commands per cycle at
commit 883958b. When the same commands reach the sequencer out of order,
because one session's consecutive CmdSNs wait at the heads of several lanes
and the round robin starts elsewhere, the early ones are parked and drained.
Each then takes a second slot, and lanes wait while a drain trigger is
queued. The first bench measured 0.61 commands per cycle in that case
(commit 11c1efa). This is a known weakness of the drain scheme.

The sequencer's ordering rules are model-checked in Murphi.
``sequencer_messages`` models the messages between initiators, lanes,
sequencer and firmware, and treats a message that a state does not expect as
an error. ``sequencer_pipeline`` models the pipeline of section 3.3 cycle by
cycle. Both check ownership, data, order and deadlock and run with ``make
model`` outside CI. Every bench test that Guthrie-PDU Command Sequencer
Ordering Rules derives from the models' counterexamples is in the bench
(since f2321b0). Each design review finding names its test in Guthrie-PDU Design
Review.

The drain engine writes a trigger's fields into its free queue place on
every edge and counts them only with the trigger. ``make formal`` proves
with SymbiYosys (PDR, unbounded) that fields written without a trigger
never reach a drain request or the hold: two copies of ``seq_drain_engine``
whose fields differ only while the trigger is low, with one set of free
valid-map and in-flight answers, raise the same requests. It assumes the
bound of four queued triggers that Guthrie-PDU Command Sequencer Ordering
Rules argues in section 2.3, and must find a counterexample when the
fields also differ with the trigger high. CI runs both.

The project's own scripts cover what ``signoff`` does not measure, as listed
below.

.. table:: Project checks

   ==============================  ===========================================================
   Check                           Contents
   ==============================  ===========================================================
   Domain-off simulation           Final netlist with ``VDD_SW`` off and the outputs of lanes
                                   2 and 3 unknown. No unknown passes the clamps, lanes 0 and
                                   1 run correct traffic, lanes 2 and 3 run correct traffic
                                   after power returns
   Scan shift simulation           A pattern through every chain
   Four-state reset simulation     Icarus, no control output unknown after reset
   Flat timing                     Both levels from their final netlists and parasitics
   Utilization                     Cell and macro area over the core after the first full pass
   Skew and insertion delay        Port registers and lane clock pins
   ``check_floorplan``             Utilization, keep-outs, pin sides, macro orientation,
                                   chains and routing layers of the placed design, in CI
   GDS antenna check               Both levels' GDS with the macros' cells and metal, by a
                                   copy of the kit's antenna deck in which a diffusion
                                   protects a gate only from the layer that joins them
   ==============================  ===========================================================

The GDS antenna check stands in for the sign-off command's antenna check on
nets that cross a macro's edge, which that check reads from the LEF views
alone. A ratio of at most 220 against the rule of 200 may stand in this copy
of the deck, and every gate over 200 is listed. A top-level run takes
about 18 minutes on four threads.

14 Release 1.3 ECO
==================

This section describes release 1.3 as it was made, at tag ``v1.3``.
Release 1.4 carries the same function in its RTL (section 15), and the
ECO's patches, stages and configuration are no longer on the main line.

Release 1.3 adds the F check of section 3.4 (error cause 8) and reads
0x4750_0101 from the ID register, whose low byte is the functional revision.
Ports, pins and their order, clocks, modes, the lane partition, decision
latency and throughput are those of release 1.2. The change is made as an
ECO on release 1.2's routed top (commit 76524cb), which ``make`` rebuilds
from the frozen RTL and scripts. The RTL and testbench changes are patches
in ``eco/``, which ``make`` applies to a copy under ``build/``.

14.1 What the layout lacks
--------------------------

The F bit leaves every lane on ``desc_data[1]``, but no unit of release 1.2
reads it, so synthesis removed its path. The synthesized and routed
netlists of release 1.2 were read for what remains.

.. table:: Release 1.2 netlist on the F and CAUSE bit 3 path

   ============================================  =====================================================
   Item                                          In the release 1.2 netlist
   ============================================  =====================================================
   Lane 0 and 1 ``desc_data[1]`` pins            On nets without a load
   Lane 2 and 3 clamps, bit 1                    AND gates kept in ``u_clamp2`` and ``u_clamp3``,
                                                 outputs without a load
   Arbiter grant multiplexer and slot bit 1      Removed
   Locator F registers                           None
   CAUSE bit 3, update register to FIFO entries  Removed (the locator's cause never exceeds 7)
   ``dma_place_data[3]``                         Held low by one tie cell
   ============================================  =====================================================

Synthesis of the patched RTL with the frozen settings gives exactly ten
registers more than release 1.2 (8,316 against 8,306), the ones listed in
section 14.2. Two register names differ from release 1.2 without a change
of function: bit 0 of the bridge's read data is now inferred with a
synchronous set in place of a reset, and the merged pair of equal
collision registers of the ITT and EDTL banks keeps the ITT bank's name.

14.2 The patch
--------------

The patch adds the following registers. Each takes the master, reset tie
and scan enable of the register beside it, a clock leaf of that register's
clock (gated or not) with room under the fanout limit of 8, and a place in
that register's scan chain just ahead of it, so the chains of the core
clock grow by the number of new registers in them and stay within one
power domain.

.. table:: New registers

   ============================================  ==========================  ================================
   Register                                      Beside                      Function
   ============================================  ==========================  ================================
   ``u_arbiter.slot_desc[1]``                    ``u_arbiter.slot_desc[2]``  Slot F, the granted lane's bit 1
   ``u_tasks.u_locator.fetch_final``             ``fetch_length[0]``         F at Fetch
   ``u_tasks.u_locator.access_final``            ``access_length[0]``        F at Access
   ``u_tasks.u_locator.check_final``             ``check_length[0]``         F at Check
   ``u_tasks.u_locator.decide_final``            ``decide_failed``           F at Decide
   ``u_tasks.u_locator.update_request_word[3]``  ``update_request_word[2]``  CAUSE bit 3 at Update
   ``u_tasks.u_place_fifo.entry[N].stored[3]``   ``entry[N].stored[2]``      CAUSE bit 3 in entry N (0 to 3)
   ============================================  ==========================  ================================

The logic is inserted at named nets, found by register, port and net
names, because instance names of the repair steps differ between
rebuilds.

* The arbiter's bit-1 multiplexer is a copy of bit 2's gates, with the
  lanes' bit-1 nets (the pins of lanes 0 and 1, the clamp outputs of lanes
  2 and 3) in place of bit 2's, sharing bit 2's grant and enable nets.
* At Decide, F is compared with the registered burst-end compares, F xor
  (``decide_fills`` or ``decide_last``). The result gates the pass term
  where it is formed, ahead of its buffers, which holds back progress,
  burst completion, LAST and the close. It is ORed into the error bit,
  and CAUSE bit 3 is set when it is the only failing check. These are
  exactly the functions of the patched RTL, since the error bit is the OR
  of causes 1 to 7.
* Each FIFO entry's bit-3 logic is a copy of its bit-2 gates, and the
  output buffer of ``dma_place_data[2]`` is copied to drive
  ``dma_place_data[3]``, whose tie cell is removed.
* Read data bit 0 of the configuration bridge is ORed with the ID
  register's address decode, ten address bits all zero.
* A new load on a net already at the fanout limit is taken from the input
  of the buffer that drives that net, which carries the same signal.
* The gates that the pins of lanes 0 and 1 now drive get an antenna diode
  each, as the base flow gives every lane-driven gate, because the lane's
  abstract has no antenna figures.

No other cell is removed: the bit-0 clamp gates and the other dead cells
of release 1.2 stay. The planned patch is 39 cells: 10 registers, 17
copied gates (6 for the slot bit, 10 for the FIFO entries, 1 output
buffer), 5 gates of the F check, 5 of the revision and 2 diodes. The
sign-off goal on ``cells_added`` is at most 49, the planned cells plus
one repair cell (a diode or a buffer) for each new register's nets.

14.3 Placement, routing and repair
----------------------------------

The new cells are placed beside the cells they copy or join and legalized
with every cell of release 1.2 locked. The fill is removed for the
legalization and placed again after routing. Nets whose pins changed lose
their wiring, are routed globally and then in detail, and a changed net
that breaks the antenna rule gets a diode beside the marked gate and is
routed again. No cell of release 1.2 is resized, buffered or moved, and
none of release 1.2's ECO clock steps (clock slew buffers, port-path gate
moves, useful skew) runs. The patch has no repair step of its own.
Paths through the patch must keep 0.03 ns of setup and 0.01 ns of hold
in every mode, the margins of release 1.2's ECO; unchanged paths keep the
slack of the rebuilt base. The route stage extracts the routed database
as the final stage does, times every path through a pin of a new cell in
``func``, ``sw_off`` and ``shift`` at the slow and fast corners, and stops
when one of them misses its margin. It also stops when a cell of release
1.2 other than the removed tie cell is gone, resized or moved, so that
the frozen exceptions can hold only what the patch meant.

14.4 Sign-off of the ECO
------------------------

The ECO has its own ``signoff`` configuration, with the top's limits, the
patched RTL, testbench and synthesis, and a frozen-layout table. It starts
from the rebuilt base database of the same ``make`` and keeps the ports,
pins, pin order, outline, placement and clock tree, and the TopMetal1 and
TopMetal2 layers, which carry only the grid. Its exceptions are the cells
that the patch removes and the new clock sinks, under one reason. Their
names can differ between rebuilds, so the ECO's route stage writes them
for the database it patched, and ``make signoff`` hands that record to
the run; the committed copy is the release run's. The constant-output
allowance for ``dma_place_data[3]`` stays in the base configuration only.
The goals are power at most 60.0 mW, kept from release 1.2, and cells
added at most 49. The configurations of ``pdu_lane`` and ``guthrie_pdu``
stay and must still pass on the rebuilt databases.

15 Layout revision B (release 1.4)
==================================

Release 1.4 is an all-layer revision of release 1.3 for the same socket.
Ports, pins and their order, the outline, the supply taps, the power grid,
the floorplan of both levels, clocks, modes, memories, decision latency and
throughput are release 1.3's. The release adds spare cells on both levels
and a metal-programmable revision byte at the top, and closes the top with
margin.

15.1 Function and RTL
---------------------

The F check of section 14 and the ID register's functional revision are
now in the RTL. The ID register reads 0x4750_0101. CAUSE bit 3 is driven,
so ``dma_place_data[3]`` is no longer a constant output, and the
configuration keeps its constant-output allowance for LENGTH bits 23 to 20
(``dma_place_data[31:28]``) alone. The testbench is release 1.3's patched
bench, unchanged.

RTL changes for timing are allowed where a path report names the cause.
Inside the credit loop of section 5.3, from the slot register at A through
D and the output FIFO to the credit return, a change may only restructure,
duplicate or skew. The loop is 8 cycles for 8 credits, so a register added
there costs a cycle of the loop, and 8/9 = 0.89 commands per cycle misses
the throughput target. A register between A and D would also move the
session write-back one age beyond what the forwarding of section 3.3 and
the pipeline model cover. Pipeline registers may go on the lane side of A
or outside the loop, within the decision latency's room (8 of 10 edges).
The window check and the ExpCmdSN update stay a one-cycle loop with
forwarding to the next command of the same session. Release 1.4 adds no
register and changes no logic for timing.

15.2 Revision byte
------------------

Bits 7:0 of the ID register, the functional revision, come from eight
``revision_bit`` instances in the register file. Each holds a tie-high
and a tie-low cell. The tie of the bit's value drives the bit's gate in
the read-data multiplexer, and the other tie sits beside it without a load.
A metal-only change flips a bit by moving that one gate input from one tie
to the other. The byte is at the top level only, because the lane has no
register to show it, and a lane fix goes into the same masks and raises
the top's byte.

Synthesis would remove the unloaded tie, and the floorplan's tie repair
would replace the used tie with one of its own and delete the other, so
both cells carry a keep attribute and are made dont_touch before tie
repair. After detailed placement each pair is placed beside its gate, the
used tie next to the gate, and the pair and the gate are fixed and held.
The other 24 bits of the ID register are ordinary constants.

15.3 Spare cells
----------------

Spare cells serve metal-only fixes. A group holds the cells below, about
what release 1.3's patch used: registers, small gates, hold delay cells
for a new path at the fast corner and a diode for a new net's antenna.

.. table:: Spare group

   ==========================  =====  ============================================
   Cell                        Count  Inputs
   ==========================  =====  ============================================
   ``sg13g2_sdfrbpq_1``        2      Clock, data, scan and reset on tie-low
   ``sg13g2_nand2_1``          2      Tie-high
   ``sg13g2_nor2_1``           2      Tie-high
   ``sg13g2_inv_1``            2      Tie-high
   ``sg13g2_mux2_1``           1      Tie-high
   ``sg13g2_xor2_1``           1      Tie-high
   ``sg13g2_a21oi_1``          1      Tie-high
   ``sg13g2_o21ai_1``          1      Tie-high
   ``sg13g2_buf_8``            1      Tie-high
   ``sg13g2_dlygate4sd3_1``    2      Tie-high
   ``sg13g2_antennanp``        1      None
   ``sg13g2_tielo``            2      Eight loads at most each
   ``sg13g2_tiehi``            3      Eight loads at most each
   ==========================  =====  ============================================

The 16 spare cells and 5 ties of a group take 315.7 um², and every
instance is named ``spare_gNN_`` followed by its kind and index. Spares
are about 1% of a level's cells. The top's 48,735 synthesized cells give
480 spare cells in 30 groups, one for each tile of about 300 x 300 um of
standard-cell area: six tiles up each of the arbiter and output columns
and six across each of the three streets. No top-level group is placed in
the ``VDD_SW`` region, over a lane or in an SRAM keep-out. Each lane holds
three groups spread along its outline, so lanes 2 and 3 have spares in
their own domain. The lane's 2,785 cells would call for two groups, and
the third gives each third of the lane its own.

.. table:: Spare cells by level

   ============  ======  =====  =========  ===========================
   Level         Groups  Cells  Area um²   Places
   ============  ======  =====  =========  ===========================
   Top           30      630    9,471.2    Columns and streets
   Lane (each)   3       63     947.1      Along the lane's length
   ============  ======  =====  =========  ===========================

With the four lanes and the 16 revision ties (116.1 um²), spares take
13,376 um², 0.25% of the core, which counts against the utilization band
of section 9.1.

Spares are made after global placement, with their inputs tied, and are
legalized with the rest. Gates and ties are dont_touch. The flops are left
free, because the tree builder stops on a dont_touch flop, and their clock
pins are held by a tie, so they join no clock net. Spares are not
scan-stitched and have no activity in the workload, and their leakage is
part of the power figure. The project's floorplan, placed-design, scan
length and power breakdown scripts leave the spares out of their chain and
clock counts and count them against the planned groups instead. Each
stage after placement counts every planned spare and revision tie and
stops when one is gone or has another master.

``make spares-check`` finds every group, spare and revision tie by query
on each level's final database. It fails on a missing group or cell, a
cell of another master, a spare input on anything but its group's ties, a
spare output with a load, a tie with more than eight loads, a used
revision tie that drives anything but its bit's read-data gate, an unused
revision tie with a load, a revision that does not read 0x01, a pair of
revision ties more than 5 um apart or more than 10 um from their gate, and
a top-level spare in the ``VDD_SW`` region.

15.4 Metal-only changes
-----------------------

A metal-only fix clears dont_touch on the spare or gate it changes, makes
its connections, sets dont_touch again, destroys the wiring of each
touched net, routes those nets incrementally (global and then detailed)
and writes new views. No cell is added, removed or moved. ``make
revision-flip`` does this for revision bit 1 on a copy of the top's final
database and simulates the resulting netlist, which must read 0x4750_0103.

15.5 Margins
------------

Release 1.3 passed sign-off with thin margins. Revision B is closed to the
targets below, at sign-off with extracted parasitics. The setup and hold
targets are goals in both levels' sign-off configuration. The command's
``port_skew_ns`` figure also counts ``shift``, whose chain ends are port
registers not aimed at the mean, and its utilization counts the lanes by
outline, so those two and the load and slew ratios are read by ``make
sta``.

.. table:: Margin targets

   ====================================================  ============  ==============  ======================================
   Figure                                                Release 1.3   Target          Measured by
   ====================================================  ============  ==============  ======================================
   Setup, ``func`` and ``sw_off``, slow, both levels     +0.030 ns     +0.100 ns       ``setup_slack_ns`` goal
   Hold, every mode, fast, both levels                   +0.047 ns     +0.030 ns       ``hold_slack_ns`` goal
   Load and slew against the library limit, any corner   99.6%         90% at most     ``make sta``
   Port register offset, ``clk``, ``func``, ``sw_off``   0.424 ns      0.400 ns        Sign-off port-skew items, ``make sta``
   Power on the workload, typical                        50.51 mW      60.0 mW         ``power_mw`` goal
   Utilization, cells of both levels and SRAMs           56.13%        55.5% to 56.5%  ``make sta``
   ====================================================  ============  ==============  ======================================

Each margin was read at its cause on release 1.3's layout before anything
was changed.

* Setup. 78 of the worst 100 endpoints at slow run from the session
  control SRAM's read register into stage D (``d_task``, ``d_exp``,
  ``d_stat``), about 2,900 um across the die, and the read register's
  clock arrives later than stage D's. The routed repair reached these
  endpoints with useful skew (216 buffers on 76 registers) and stopped at
  its goal of 0.03 ns. ``d_task[5]`` was left at +0.030 ns because the
  skew step kept 0.1 ns of hold at its input. The read register's input
  from the SRAM had 2.0 ns to spare, so its 25 flops and the early-slot
  select (``r_use_early``) are now hung on the tree 0.30 ns ahead of the
  registers round them, in groups of up to eight on one buffer within
  450 um, as the SRAM clock pins are. On release 1.3's placement this took
  the tree stage's worst setup from -0.236 to -0.044 ns. The repair
  rounds aim at 0.13 ns of setup and 0.04 ns of hold over up to five
  rounds, and the skew step spends hold down to zero, since hold repair
  follows it in the same round, and does not count a register's own loop
  against its outputs.
* Load and slew. Six drivers above 90% at slow were ``sg13g2_buf_1``
  cells of timing-driven placement, whose routes detour round the SRAM
  rows at 2.3 times their estimates (270 to 299 fF extracted against
  200 to 237 fF estimated at global route), and three SRAM data inputs
  were above 90% of the SRAM's 0.595 ns slew limit. Repair works on
  estimates and the routed rounds acted only on pins over their limit.
  ``sg13g2_buf_1`` is now left out of placement too, the tree stage ends
  with design repair, and the routed rounds buffer every pin above 85%
  of its limit on the extracted parasitics.
* Port offset. Both ends of the 0.424 ns lie in the R2T beat gate's 64
  output registers, spread over 2,242 um with 0.765 ns between them. The
  routed rounds left the gate 0.026 ns from centre, inside their 0.05 ns
  tolerance, which is now 0.015 ns.
* Hold cells. Release 1.3's final top held 2,961 hold delay cells: 1,714
  on scan data inputs (1,622 between registers of different clock gates),
  471 on data inputs between gated and free branches, 331 at SRAM inputs,
  314 ahead of logic, 71 at ports, 54 at lane inputs and 6 others. The chains
  were then stitched by place and crossed the gated branches.

15.6 Results
------------

Route23, the revision with the reset and lane configuration fixes of
section 8 and of Guthrie-PDU Interface, section 6, and with the antenna
diodes of section 9, gave the figures below against the targets of section
15.5 (run record "Antenna diodes at the macros' edges (route23)").

.. table:: Margins reached by route23

   ====================================================  ==============================  ========
   Figure                                                Route23                         Target
   ====================================================  ==============================  ========
   Setup, ``func`` and ``sw_off``, slow, top / lane      +0.248 / +0.125 ns              Met
   Hold, every mode, fast, top / lane                    +0.106 / +0.031 ns              Met
   Load against the library limit                        84.2%                           Met
   Slew against the library limit                        82.8% (SRAM data pin, slow)     Met
   Port register offset, ``clk``, ``func``, ``sw_off``   0.309 ns                        Met
   Power on the workload                                 49.88 mW                        Met
   Utilization                                           56.12%                          Met
   Pins against release 1.3's pin table                  equal                           Met
   ====================================================  ==============================  ========

Flat timing of both final netlists (section 13) misses hold at the fast
corner by up to 0.009 ns on three registers of lane 0's input stage, which
the sign-off figures above, timed through the lane's model, do not show.

The floorplan places every signal pin from release 1.3's pin table. The
routed rounds buffer an SRAM clock pin above 85% of its slew limit beside
the pin, which took the statistics SRAM's clock pin off route20's 93.2%.
Scan chains taken clock branch by clock branch (section 12) left 1,246
delay cells outside the spare groups on route23's final top against
route20's 3,445.
