============================================
Guthrie-PDU Command Sequencer Ordering Rules
============================================

1 Design
========

The command sequencer decides every command descriptor against its
session's CmdSN window, parks early commands in the parked store and drains
them when the gap fills. Its rules are model-checked in Murphi. The models
and the RTL were written side by side: the RTL's drain and forwarding logic
follows an early draft of the cycle model, and the schedule that the final
models settled (section 3) was compared with the RTL's and found the same.
Two models are kept in ``model/``. The message model
(``sequencer_messages.m``) checks the rules one message at a time, with any
interleaving of lanes, drains and firmware. The cycle model
(``sequencer_pipeline.m``) checks the pipeline of Guthrie-PDU
Specification (section 3.3) edge by edge against a sequential reference kept
inside the model. ``make model`` builds both with rumur and runs them, and
``make model-faults`` runs each wrong rule of section 6 and requires its
property to fail. Neither target is part of CI.

Both models check the same four kinds of property, named by the prefix of
each assertion: ownership (a parked slot holds its own session's command, a
command is sent at most once, the parked store takes one access per edge),
data (a drained command equals the one parked), order (non-immediate
commands of a session leave in CmdSN order without a gap, and every decision
of the pipeline equals the sequential one) and deadlock (no parked command is
stranded while its gap can still fill). A message or slot that the receiving
state does not expect is an error.

2 Rules
=======

2.1 Window decision
-------------------

The distance is d = CmdSN − ExpCmdSN and the width w = MaxCmdSN − ExpCmdSN,
both modulo 2^32, and the window is open while w < 2^31. The following table
gives the decision for a command of an enabled session. The first row that
matches applies.

.. table:: Window decision

   ====================================================  ============================================
   Command                                               Outcome
   ====================================================  ============================================
   Immediate, SNACK, Login, or marked rejected           Sent, no session word changes
   Window open, d = 0, slot not valid                    Accepted, sent, ExpCmdSN advanced by 1
   Window open, 0 < d ≤ w, d < 2^k, slot not valid       Parked in slot ``base + (CmdSN mod 2^k)``
   Any other                                             Dropped and counted
   ====================================================  ============================================

A command at d = 0 whose slot is valid is a retry of the parked command
that is about to drain, so it is dropped. The parked copy leaves by its
drain. This is the only case in which a valid slot is found at d = 0.

2.2 Firmware rules
------------------

The models hold only under the following firmware rules, which the
specification must state.

* MaxCmdSN is written forward only (in serial arithmetic), and the window
  never holds more commands than the slot range (w < 2^k).
* The slot ranges of enabled sessions are disjoint.
* A session is reinstated only after every lane that carried it has been
  lost or restarted.
* At session setup ExpCmdSN and MaxCmdSN are written while the session is
  disabled, then the control word with ENABLE set. An enabled session is
  first disabled by a control-word write, which also clears its slot range.

With these rules a drained entry always carries the expected session and
CmdSN. The RTL still compares the drained entry's session and CmdSN low bits
with the expected ones and drops and counts a mismatch, as a guard against a
firmware fault. No trace of either model reaches that path.

2.3 Drains
----------

ExpCmdSN advances only by an accept or a drain. When an accept at D leaves
ExpCmdSN on a valid slot, a drain trigger {session, ExpCmdSN, base, k} is
registered with the decision into the drain queue. A drain never triggers,
because the look-ahead that issues the next drain of a chain is exact
(section 3).

While the drain queue holds a trigger, the arbiter issues no lane slot and no
configuration slot. The drain engine issues a drain slot for the head
trigger's CmdSN when all of the following hold, and then moves the head to
the next CmdSN.

* The slots at A, S and R (the three issued before) hold no command and no
  configuration operation, whatever their session. Drains and data
  descriptors may be there.
* The output FIFO credit count is above zero.
* The look-ahead finds the slot valid: the valid map bit, with a park, drain
  or control-word write in the D register forwarded, and taken as clear when
  a drain of the same slot stands at A, S or R.

When the look-ahead finds the slot clear, the chain ends and the head is
popped. A control-word write that cleared the range while the trigger waited
ends the chain in the same way.

One trigger comes from each accept at most, and none from a session whose
trigger is queued (its next command at d = 0 is a dropped retry). After the
first trigger no lane slot is issued, so only the three slots already between
A and D can add triggers. The queue therefore needs four entries.

3 Pipeline schedule
===================

The following table gives the edge at which each step takes place, counted
from the edge t at which a slot is registered at A. It keeps one command per
cycle, with the task index taken at D for direct and drained commands alike.

.. table:: Pipeline schedule

   =====  ========  ==========================================================================
   Edge   Stage     Step
   =====  ========  ==========================================================================
   t      A         Arbiter or drain engine registers the slot
   t+1    S         Session SRAMs sample the session tag, and a drain reads the parked store
   t+2    R         Session words and the parked word are registered at the macros
   t+3    D         Decision registered, task index taken, drain trigger registered
   t+4    W         ExpCmdSN and statistics written through port B, valid map updated, park
                    written, output word in the transport register, drop or park credit returned
   t+5              Output FIFO write
   t+6              Earliest pop; the pop is registered in the output column
   t+7              Credit return in the transport register beside the arbiter
   t+8              First slot that can spend the returned credit
   =====  ========  ==========================================================================

A drain reads the parked store at t+1, so the word is at R in time for the
decision and the task index at D. A park is written at the W edge of its own
slot, which is t+1 for a slot issued at t−3. The rule of section 2.3 keeps
every command out of the three slots before a drain, so the two never meet
on one edge. Reading the drain at W instead would have moved the task index of
drained commands two edges after D, lengthened the output path and the
credit loop by two cycles (ten credits), and still needed the wait, because
the look-ahead is exact only behind it.

The session words are forwarded to D from the D register (age 1) and two
copies of it (ages 2 and 3) by session tag, and the newest match wins. Age 3
is the write sampled on the edge of the slot's own SRAM read, which returns
the old value. The valid map is a flop array written at W. A look-up at D
(the SRAM word's slots) sees the writes of ages 2 and 3 landed and forwards
only the D register. A look-up at R (the slots of ages 2 and 3 and a drain's
slot) forwards the D register, which then holds age 2, and its result gets
the D register forwarded once more at D, which then holds age 1. Both give
the bit that a look-up at D would give.

The drain engine keeps the head's valid bit in a register. Every cycle it
looks up whichever slot becomes the head at the next edge (the same head,
the next slot of the chain or the next trigger's slot) and forwards the D
register, and at use it forwards the D register once more. The bit is the
one that the look-up of section 2.3 gives, so the drain slots and their
edges are those of the models.

The next slot of the chain is held in a register beside the head and moves
with it, so its look-up starts from a flop. A trigger's entry is written at
its D edge, and the trigger itself is counted from a flag set on that edge.
The count the engine uses adds the flag, so it equals the count after the D
edge and the hold and the drain edges do not change.

The first drain of a chain is registered at A one edge after the trigger's
D edge when the three slots behind the triggering command hold no command,
and four edges after it when they all do. The chain then drains one command
per cycle. Commands that need no drain run at one per cycle with no wait.

A credit spent at t returns for the slot at t+8, so the credit loop is eight
cycles long. Eight credits and an 8-entry FIFO therefore sustain one command
per cycle while ``dma_command_ready`` stays high, and seven do not. The
arbiter adds the returns to its count combinationally, which keeps the loop
at eight. Each credit is always in exactly one place: the count, a slot
between A and D that can send, the transport register, the FIFO, or one of
the three return registers.

4 Models
========

The following table gives the size of each model. Both were cut to finish
within five minutes on four threads. The first message model, at CmdSN
modulo 16 with two-entry lanes, passed 90 million states without finishing.
The cycle model with both sessions fully free passed 30 million, and with a
random ``dma_command_ready`` and more than two FIFO entries it did not
finish either.

.. table:: Model sizes

   ==========================  ======================  ======================  ======================
   Parameter                   Message model           Cycle model             Cycle model, stalls
   ==========================  ======================  ======================  ======================
   Sessions                    2                       2                       2
   Lanes                       2, one entry each       arbiter choice          arbiter choice
   CmdSN modulus, half range   8, 4                    4, 2                    4, 2
   Slot range per session      4 (k = 2)               2 (k = 1)               2 (k = 1)
   Largest window              4 commands              2 commands              2 commands
   Output FIFO and credits     not modelled            8                       2
   ``dma_command_ready``       not modelled            always high             free
   ==========================  ======================  ======================  ======================

In the message model an initiator may send any CmdSN from one below
ExpCmdSN to two above it, at any time and over either lane, which covers new
commands, retries, duplicates and commands beyond MaxCmdSN. A lost lane
drops its queued commands. Firmware may move MaxCmdSN forward and reinstate
a session at any ExpCmdSN. Commands that take no window decision (immediate,
SNACK, Login and rejected) change no state, so their decision is checked in
every state instead of being queued. At half range 4 the closed window at
the wrap (MaxCmdSN = ExpCmdSN − 1) is reached.

In the cycle model the arbiter may issue, each cycle, a command at the
sequential ExpCmdSN or one above it for either session, a MaxCmdSN write
that opens the window or a control-word write for session 0, or nothing. The
sequential reference decides every slot as it is issued, and D must reach
the same decision and the same ExpCmdSN. Each SRAM returns the old word when
it is read and written on one edge. The stall run lets
``dma_command_ready`` drop in any cycle, so chains and commands wait for
credits, and checks that the FIFO never overflows.

The models leave out the following, which the testbench must cover.

* The session enable bit, the statistics word, configuration reads and
  configuration writes of ExpCmdSN (the latter use the same forwarding as
  the MaxCmdSN write that the cycle model does include).
* The task unit: the free map, the no-task mark and task opens.
* Lane framing, digests and the lane FIFOs, the core reset sweep of the
  session table, and the drop path for a drained entry that does not match.
* The drain queue at four entries. The models reach two (one per session).
* Configuration slots of session 1 in the cycle model.
* The 8-entry credit loop with a random ``dma_command_ready``. The full-rate
  run holds it high, and the stall run has two credits. Two credits are too
  few for the look-ahead hazard of section 2.3 (a chain longer than the slot
  range), which went unseen until the full-rate run was made, so both runs
  are kept.

5 Results
=========

The following table gives the results of the ``make model model-faults``
run recorded here, on four threads. The two targets took 9 minutes 42
seconds together, compilation included.

.. table:: Model results

   ==============================  ==========  ==============  ========  =========
   Model                           States      Rules fired     Seconds   Result
   ==============================  ==========  ==============  ========  =========
   Message model                   5,096,668   47,199,584      228       No error
   Cycle model                     9,608,816   67,261,712      157       No error
   Cycle model, stalls             1,724,376   24,141,264      41        No error
   ==============================  ==========  ==============  ========  =========

6 Wrong rules
=============

Each property was seen to fail on a deliberately wrong rule. The edits are
kept in ``model/faults.tsv`` and are applied to copies by
``make model-faults``, which fails if a property misses its fault. The
following table lists them with the property that failed in the recorded
run. The first nine change the message model, the rest the cycle model.

.. table:: Wrong rules

   ================================  =======================================================  ==========================================================================
   Fault                             Wrong rule                                               Failed property
   ================================  =======================================================  ==========================================================================
   ``accept_taken_slot``             Accept at d = 0 although the slot is valid               ownership: a parked slot holds its own session's command
   ``closed_window_accepts``         Accept without the window-open test                      window: command beyond MaxCmdSN
   ``snack_through_window``          SNACK and Login take the window decision                 order: SNACK, Login, immediate and rejected commands pass the window
   ``rejected_through_window``       Rejected commands take the window decision               order: SNACK, Login, immediate and rejected commands pass the window
   ``reinstate_keeps_slots``         Control-word write leaves the slot range set             deadlock: a parked command at ExpCmdSN always has its drain queued
   ``reinstate_drains_stale_slots``  As above, and the stale slot is drained                  ownership: a parked slot holds its own session's command
   ``drain_without_look_ahead``      A drain does not look at the next slot                   deadlock: a parked command at ExpCmdSN always has its drain queued
   ``look_ahead_without_valid``      Every advance queues a drain                             unexpected message: drain of an empty slot
   ``park_beyond_width``             Park without d ≤ w                                       deadlock: every parked command lies in an open window, so its gap can fill
   ``pipeline_accept_taken_slot``    Accept at d = 0 although the slot is valid               unexpected message: drain slot issued for a CmdSN that is not due
   ``no_age_3_forwarding``           Session words not forwarded from age 3                   order: decision differs from the sequential reference
   ``valid_map_not_forwarded``       Valid map not forwarded from the D register              order: decision differs from the sequential reference
   ``look_ahead_ignores_drains``     Look-ahead ignores drains at A, S and R                  unexpected message: drain slot issued for a CmdSN that is not due
   ``chain_starts_after_two``        Chain waits for A and S only                             unexpected message: drain slot issued for a CmdSN that is not due
   ``chain_waits_for_own_session``   Chain waits for its own session's slots only             ownership: park write and drain read on one edge of the parked store
   ``accept_without_trigger``        Accept registers no drain trigger                        deadlock: no parked command at ExpCmdSN is left without a drain
   ``seven_credits``                 Seven credits for the eight-cycle loop                   credit: with dma_command_ready high the arbiter never waits for a credit
   ``fifo_shorter_than_credits``     FIFO one entry shorter than the credits (stall run)      credit: output FIFO overflow
   ``accept_returns_credit``         Accepted commands also return a credit at D (stall run)  credit: credits and FIFO entries add up to the FIFO depth
   ================================  =======================================================  ==========================================================================

7 Bench tests from the counterexamples
======================================

Each counterexample found while the models were written is given below as a
test for the top-level testbench. The first run of the message model also
stopped on a parked command that sat at ExpCmdSN while its drain was queued.
That state is legal, and the retry that can arrive in it is the first test.
CmdSN values are those of the 32-bit design. Every session is enabled, with
a slot range of at least 4 slots (k ≥ 2) and a window no larger than it,
unless a test says otherwise. The following table gives the tests.

.. list-table:: Bench tests
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Stimulus
     - Expected outcome
   * - ``seq_retry_during_drain``
     - ExpCmdSN 0xFFFFFFFE, MaxCmdSN 0x00000001. CmdSN 0xFFFFFFFE on lane 0, 0x00000000 on lane 1 (parked), 0xFFFFFFFF on lane 0, then a retry of 0x00000000 on lane 1 in the next slot.
     - Words 0xFFFFFFFE, 0xFFFFFFFF, 0x00000000, each once and in that order. The retry is dropped (statistics: 1 parked, 1 dropped).
   * - ``seq_closed_window_wrap``
     - ExpCmdSN 0xFFFFFFFF, MaxCmdSN 0xFFFFFFFE. CmdSN 0xFFFFFFFF and 0x00000000, then a MaxCmdSN write of 0x00000002 and the same two CmdSNs again, then 0x00000001.
     - No word before the MaxCmdSN write (2 dropped, none parked). Then 0xFFFFFFFF, 0x00000000 and 0x00000001 in order.
   * - ``seq_snack_login_outside_window``
     - SNACK (CmdSN field 0), Login and an immediate command at ExpCmdSN 0, then the same at ExpCmdSN 0x100, each followed by the command at ExpCmdSN.
     - Every SNACK, Login and immediate command is sent. ExpCmdSN (table 0) is unchanged by them, and each following command is accepted.
   * - ``seq_rejected_data_digest``
     - Text request at CmdSN = ExpCmdSN = 500 with a 1 KB data segment and a bad data digest, then its resend with a good digest, then CmdSN 501.
     - A word with the mark (opcode bit 5) for the first, ExpCmdSN still 500 after it, then words 500 and 501 unmarked.
   * - ``seq_reinstate_with_parked_commands``
     - One session with k = 2 over lanes 1 and 2. CmdSN 101 to 103 parked, 100 queued in lane 2, lane 2 powered off. Control-word write, ExpCmdSN 2000, MaxCmdSN 2003, control-word write. Then 2001 to 2003 on lane 1, then 2000.
     - Words 2000 to 2003, each once and in order. No word with CmdSN 100 to 103 ever leaves.
   * - ``seq_drain_chain_of_16``
     - k = 5, window of 32. CmdSN 1 to 16 parked, then 0, with dma_command_ready high.
     - Words 0 to 16 in order. The 16 drained words leave on consecutive cycles.
   * - ``seq_park_beyond_width``
     - ExpCmdSN 10, MaxCmdSN 11. CmdSN 12, then 10 and 11, then a MaxCmdSN write of 13 and CmdSN 12 again.
     - The first 12 is dropped and never drained. Words 10, 11 and then 12 from the resend.
   * - ``seq_accept_with_parked_successor``
     - CmdSN e+1 parked, then e, then e+2 with nothing parked after it.
     - Words e, e+1, e+2, and no other word.
   * - ``seq_duplicate_park_back_to_back``
     - Two copies of CmdSN e+1 in consecutive slots from two lanes, then e.
     - Words e and e+1 once each (statistics: 1 parked, 1 dropped).
   * - ``seq_same_session_three_apart``
     - Sessions A and B in consecutive slots: B at its ExpCmdSN e, A one ahead of its ExpCmdSN (parked), one empty slot, B at e+1.
     - B's e+1 is accepted. Words B e, B e+1.
   * - ``seq_control_write_behind_trigger``
     - k = 2, ExpCmdSN 200, MaxCmdSN 203. CmdSN 201 (parked), then 200, with a control-word write of the same session landing in the next one to three slots (repeat for each offset), then CmdSN 201 again.
     - Word 200, then word 201 from the resend. The parked 201 is never drained.
   * - ``seq_chain_start_beside_other_park``
     - Sessions A and B in consecutive slots: B one ahead of its ExpCmdSN (parked), B at its ExpCmdSN, A one ahead of its ExpCmdSN (parked). Then A at its ExpCmdSN.
     - Words B e, B e+1, A e, A e+1. Each drained word equals the parked command field for field.
   * - ``seq_drain_chain_across_slot_range``
     - k = 1, ExpCmdSN 100, MaxCmdSN 101. CmdSN 101 (parked), 100, a MaxCmdSN write of 102 landing in one of the next two slots (repeat for each), then CmdSN 102.
     - Words 100, 101, 102, each once. No further drain (statistics: 2 parked).
   * - ``seq_credit_burst``
     - The burst phase of the workload with dma_command_ready high.
     - FIGURE commands_per_cycle 1.0 over the burst.
   * - ``seq_random_ready``
     - Mixed accepts, parks, duplicates and drains of four sessions with dma_command_ready random at 50%.
     - Every word once and in decision order. No word is lost, and dma_command_valid never drops a held word.
