===================
First mutant runs
===================

Once every bench run passed, the mutant check ran on both levels
(``signoff run signoff/NAME.toml --only mutants -j 6``, RTL of commit
11c1efa). Both passed their bars.

===============  ==================  ==================  ==========
Level            All modules         Control logic       Time (s)
===============  ==================  ==================  ==========
``guthrie_pdu``  27 of 30 caught     17 of 20 caught     313
``pdu_lane``     28 of 30 caught     18 of 20 caught     160
===============  ==================  ==================  ==========

The survivors were the following, each a case that no run reaches yet:

* ``seq_valid_map``, bit 2 of the slot-range match on a control-word write.
* ``lane_framer``, bit 16 of the data word count (segments of 256 KiB).
* ``seq_drain_engine``, bit 2 of the drain queue count (four triggers).
* ``cmd_sequencer``, the age-1 forwarding select at R stuck at 0.
* ``r2t_state_table``, a burst-length write meeting a look-up.
* ``reg_file``, the enable of error counter 5.
* ``lane_input``, ``beat_valid`` without its reset.
* ``lane_framer``, bit 3 of the BHS index, the AHS state, and the restart
  qualifier of a live word.

Each survivor is answered by a new test rather than a design change.
