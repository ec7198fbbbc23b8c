==============================
Guthrie-PDU Integration Notes
==============================

1 Block
=======

Guthrie-PDU is delivered as a hard block for the adapter's top level. It has
one core clock, one APB clock, two supply domains on a common ground and the
pins listed in Guthrie-PDU Interface, section 1. Its main figures are the
following.

.. table:: Block summary

   ========================  ==========================================================
   Item                      Value
   ========================  ==========================================================
   Core outline              About 2,620 x 1,750 um, fixed at RTL freeze
   Supplies                  ``VDD`` and ``VDD_SW`` at 1.2 V, ``VSS`` common
   Switched domain           Lanes 2 and 3, on ``VDD_SW``
   Signal layers             Metal1 to Metal5
   Grid layers               Metal5, TopMetal1 and TopMetal2
   Clocks                    ``clk`` 125 MHz, ``pclk`` 50 MHz, asynchronous
   Modes                     ``func``, ``sw_off``, ``shift``
   ========================  ==========================================================

The block uses every layer up to TopMetal2, so no chip-level route crosses
it. Pins sit on the edges given in Guthrie-PDU Specification, section 2.

2 Views
=======

The hand-off views are listed below. The fast corner uses the kit's fast
Liberty of the cells at −40 C and of the SRAMs at −55 C.

.. table:: Views

   ========================  =================  ==========================================
   View                      Format             Corners or modes
   ========================  =================  ==========================================
   Layout                    GDS                \
   Abstract                  LEF                \
   Timing model              Liberty            Slow (1.08 V, 125 C), fast (1.32 V)
   Netlist                   Verilog            Final, with scan
   Parasitics                SPEF               Slow, fast
   Constraints               SDC                ``func``, ``sw_off``, ``shift``
   Power intent              UPF                Both domains and the clamps
   Domain-off simulation     Log and result     Final netlist
   Static IR drop            Report per rail    ``VDD``, ``VDD_SW``, ``VSS``
   ========================  =================  ==========================================

In the ``sw_off`` constraints the clamp is held enabled and lanes 2 and 3 are
not timed. In ``shift`` both clocks run at 40.0 ns.

3 Supplies and taps
===================

The chip's top fixes the supply taps. Each is a 30 x 30 um TopMetal2 pin
centred 15 um inside the die edge. Their positions are listed below, with x
from the west edge of the die and W the die width.

.. table:: Supply taps

   =====  ==========  ===============================================
   Edge   Net         x
   =====  ==========  ===============================================
   North  ``VSS``     0.125 W, 0.5 W, 0.875 W
   North  ``VDD``     0.3125 W, 0.6875 W
   South  ``VDD_SW``  60, 180, 300 and 420 um
   South  ``VSS``     240 um, 0.5 W, 0.875 W
   South  ``VDD``     0.3125 W, 0.6875 W
   =====  ==========  ===============================================

``VDD_SW`` feeds lanes 2 and 3 only, through TopMetal1 straps that run north
from its taps and stop at the domain boundary. ``VSS`` is one net in metal
across both domains, so the chip must not separate the grounds. The block's
budget for static drop is given in Guthrie-PDU Specification, section 11.

4 Power manager and clamps
==========================

The power manager drives the ``pm_`` pins in the power-down and power-up
orders of Guthrie-PDU Specification, section 7. The pins are synchronous to
``clk`` and have a budget of 3.6 ns, as listed below.

.. table:: Power manager pins

   =======================  =====  ============================================================
   Pin                      Dir    Behaviour
   =======================  =====  ============================================================
   ``pm_clamp_enable``      in     Sampled on ``clk``, and the clamp follows one edge later
   ``pm_switched_reset``    in     Sampled on ``clk``, and the lane reset follows two edges later
   ``pm_switched_idle``     out    Registered, high when lanes 2 and 3 hold no partial PDU and
                                   no descriptor, low while the clamp is enabled
   =======================  =====  ============================================================

The clamp holds every output of lanes 2 and 3 at 0, ``tcp_rx2_ready`` and
``tcp_rx3_ready`` included, and gates ``tcp_rx2_valid`` and
``tcp_rx3_valid`` into the lanes. A beat offered while the clamp is enabled is
never taken. A core reset sets the clamp and the switched reset until the
pins have been sampled, so lanes 2 and 3 leave a core reset clamped and in
reset. ``clk`` must run while ``pm_switched_reset`` is held at power-up. The
domain-off simulation checks that no unknown passes the clamps with
``VDD_SW`` off.

Because ``pm_switched_idle`` reads low while the clamp is enabled, the power
manager uses it only before a power-down, to wait until the lanes are empty.
The same status is readable in the POWER_STATUS register.

5 Scan
======

Scan uses the pins below.

.. table:: Scan pins

   ==================  =====  =====  ==========================================================
   Pin                 Dir    Width  Use
   ==================  =====  =====  ==========================================================
   ``scan_en``         in     1      Shift enable
   ``test_mode``       in     1      Opens every clock gate, takes every reset from its pin
   ``scan_in``         in     31     Chain inputs
   ``scan_out``        out    31     Chain outputs, held low outside scan
   ==================  =====  =====  ==========================================================

Chains 0 to 15 run through the lanes, lane L on chains 4L to 4L+3, chains 16
to 29 through the core-clock logic of the top level and chain 30 through the
``pclk`` logic. No chain holds more than 600 flops or leaves its power
domain or clock domain. Shift runs at 25 MHz on both clocks, with
``test_mode`` and ``scan_en`` high and a budget of 10.0 ns on every pin. The
outputs of chains 8 to 15 pass the clamps, so testing lanes 2 and 3 needs
``VDD_SW`` on and ``pm_clamp_enable`` low. In ``test_mode`` the clamp and the
lane resets come straight from their pins.

6 Registers
===========

The APB register map, the table words and their fields are given in
Guthrie-PDU Interface, section 4. A transfer takes a few ``pclk`` cycles
because it crosses to the core clock, and ``apb_pready`` stays low until the
core has performed it. A transfer waits while the core is in reset, and a
table operation waits until the reset sweep of 256 cycles has finished. A
write to an unmapped address, to a read-only register or to a read-only
table, and a table index of 256 or more for tables 0 to 5, complete with
``apb_pslverr`` high and change nothing.

7 Host and firmware
===================

The block relies on the host and firmware for the rules below.

.. table:: Host and firmware rules

   ==========================  =================================================================
   Subject                     Rule
   ==========================  =================================================================
   Login keys                  InitialR2T=Yes, ImmediateData=No, MaxOutstandingR2T=1,
                               DataPDUInOrder=Yes and DataSequenceInOrder=Yes
   MaxBurstLength              Negotiated between 16,384 and 262,144 bytes and written to
                               table 4 before the session is enabled
   MaxRecvDataSegmentLength    Declared below 2^20, since a longer data segment sends the
                               lane into resynchronisation
   Session setup               ExpCmdSN and MaxCmdSN are written first, then the control word
                               with ENABLE set. Writing the control word clears the slot range
   Slot ranges                 Each enabled session gets 2^k parked slots at a base that is a
                               multiple of 2^k, at least as many as its window
                               (MaxCmdSN − ExpCmdSN + 1). Ranges of enabled sessions do not
                               overlap and fit in 512 slots
   MaxCmdSN                    The block never moves it. Firmware writes it as the host frees
                               room for commands
   Receive ring                Keeps the header of every command until its command word has
                               arrived or its session's range has been cleared, since a parked
                               command can wait long. Sequence numbers restart at 0 after a
                               core reset, a lane restart, and for lanes 2 and 3 a switched
                               reset
   No-task mark                A SCSI write command with the mark is answered with the status
                               TASK SET FULL
   Rejected mark               Any other command with the mark is discarded. Its CmdSN was not
                               consumed, and the initiator's resend is decided as usual
   Placement errors            A placement request with ERROR set changed no task state.
                               Firmware recovers the task or aborts it
   Task close                  Aborted tasks and the tasks of a failed connection are closed
                               with a write to table 12
   Resynchronisation           Seen in RESYNC of the lane status register. Once the TCP engine
                               resumes the stream at a PDU boundary, firmware writes RESTART to
                               the lane control register. Digest enables change only there
   Core reset                  Every session is disabled, every task is free, digests are off
                               and MaxBurstLength is undefined. Firmware sets them up again
   Power-down of lanes 2, 3    PDUs still in the lanes are lost. The connections on those ports
                               are failed connections, and their sessions are reinstated later
   ==========================  =================================================================
