==============================
Testbench on the integrated top
==============================

The first run of the testbench on the integrated RTL (commit a2c51e4,
``signoff run signoff/guthrie_pdu.toml --only design,bench``) passed nine of
the ten runs. The ``dataout`` run failed on its first error case::

    ERROR at 462612.0 ns, cycle 57827: dma_place got
      5fa2445c000000000000001600020092: expected ...5fa2445c000000000000001600020091

The PDU had a failed data digest and the unsolicited TTT 0xFFFFFFFF. The
specification checks the data digest first, so cause 1 is right, and the
locator gave cause 2 because it tested the TTT first. The locator now tests
the digest first, and the interface document states that the lowest-numbered
cause is given.

=====================================  ============  ============
Figure                                 a2c51e4       11c1efa
=====================================  ============  ============
Runs passing                           9 of 10       10 of 10
``FIGURE decision_cycles``             8             8
``FIGURE commands_per_cycle``          0.58          0.61
=====================================  ============  ============

The burst phase stays at 0.61 commands per cycle against the goal of 1.0.
A trace of the arbiter and sequencer in the burst showed why. The burst
session's consecutive CmdSNs sit at the heads of different lanes, and the
round robin resumed at the lane after its last grant, so the first three
commands arrived ahead of their gap and were parked. Each parked command
then costs a second slot to drain, and while a drain trigger waits the
arbiter issues no lane slot until the pipeline is empty. The figure is a
listed miss. Not checked in this run: gate-level simulation, coverage.
