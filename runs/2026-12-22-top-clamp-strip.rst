==========================================
Receive clamps in the always-on strip
==========================================

The receive clamps of lanes 2 and 3 were first given a placement region
each, the 20 um strip west of their lane. Global placement diverged at once,
because the regions' own bookkeeping counted 2.1 mm2 of fixed area inside
an 8,459 um2 strip::

    [INFO GPL-0019] Utilization:                    -0.003 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The strip holds two gates a lane, so the floorplan now fixes them by script
in the row of their ``tcp_rxN_ready`` pin, at the strip's west end, with
the row's orientation. Detailed placement leaves fixed cells where they
are, so they stay in the always-on strip. The floorplan check holds them
there.

A wider region fails the same way. The arbiter column (x 520 to 740 um,
385,031 um2) with the 166 stage A and grant registers as members gave::

    [INFO GPL-0015] Region area:                385030.800 um^2
    [INFO GPL-0017] Fixed instances area:       2115574.070 um^2
    [INFO GPL-0019] Utilization:                    -0.581 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts every fixed macro in the core against each region, so no
unit region can be used while the SRAMs and lanes are placed. The columns
and streets of the plan come from the macro rows, the halos, the read
registers fixed at the SRAM pins and the pin placement.

============================  ==============  ==============
Run                           Before          After
============================  ==============  ==============
Global placement              GPL-0304        converged
Clamp cells in the strip      none placed     8 of 8
============================  ==============  ==============
