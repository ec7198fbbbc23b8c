======================================
Sequencer third pass through placement
======================================

A third rework of the sequencer was placed from synthesis on the same flow
and core as 2f4ada3, with the placed lane's views. It kept the decoded range
mask in the control SRAM's spare bits 24 to 16, applied configuration writes
ahead of the decision, kept the drain engine's count one-hot, and gave the
arbiter and the lanes their own copies of the drain hold flops.

=========================================  ==============  ================
Group (worst slack in ns, endpoints)       2f4ada3         Third pass
=========================================  ==============  ================
func WNS / TNS                             -3.259 / -658   -3.249 / -798
shift WNS                                  +0.546          -0.427
Control SRAM to the D registers            -3.259 (96)     -2.602 (96)
Control SRAM to the drain trigger flop     -2.338          -2.858
Sequencer to the drain engine's head_next  -2.419 (110)    -3.206 (118)
Drain engine to the arbiter                -2.406 (119)    -3.134 (148)
Drain engine's queue to look_stored        -1.825          -3.201
Drain engine to the lanes' desc_ready      -1.02           above -0.4
=========================================  ==============  ================

The targeted group improved by 0.66 ns, but the new one-hot count and the
hold copies moved the worst paths into the drain engine and its enables
(``s_valid`` through ``pipeline_busy`` into several hundred enables), the
shift mode started to miss, and the total negative slack rose. The change
was not committed; the RTL stays at 2f4ada3. The next attempt should pick
the older source's slot before the 512-way look-up from the registered
matches, and take ``pipeline_busy`` from a single flop, and be judged at
placement before it lands.
