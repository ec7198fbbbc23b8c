=================================
Switched supply grid and its taps
=================================

The first top grid gave lanes 2 and 3 a macro grid of their own with
VDD_SW TopMetal1 straps. It failed twice. With the lanes' VDD pin joined to
VDD_SW after ``global_connect``, pdngen refused the grid::

    [ERROR PDN-0224] VDD_SW is not a net in lanes_switched - u_lane2.

With the pin joined, the straps were cut to each lane's outline (56 to 419
and 475 to 838 um), so lane 2's straps did not meet lane 3's, and none
reached the south taps. A single macro grid for all four lanes left lanes 2
and 3 without a strap::

    [WARNING PDN-0232] The grid "lanes - u_lane2" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

The grid now follows the plan's domains. Lanes 2 and 3 form a region with
its own voltage domain (VDD_SW and VSS), whose TopMetal1 straps run
unbroken from the core's south edge to the top of lane 2. The core grid's
straps stop at that boundary and carry VDD over lanes 1 and 0. Each lane
pair has its own macro grid in its domain, joining the lane's Metal5 pins.
The rules of ``add_global_connection`` select lanes 2 and 3 by name, so a
later ``global_connect`` keeps them on VDD_SW.

Every tap is a 30 x 30 um TopMetal2 pin with a TopMetal2 stub to the
nearest TopMetal1 strap of its net and a TopVia2 array where they cross.
The VDD_SW straps sit at 60, 180, 300 and 420 um, exactly under their taps,
and the VSS strap at 240 um under the south VSS tap. A switched strap gets
a TopMetal1 piece from the core's edge out to its tap.

The following table gives the TopMetal1 straps in the lane column.

==========  ================  ======================
Net         Before            After
==========  ================  ======================
VDD_SW      per lane, 8       4, from 0 to 838 um
VDD         none over 0 to 1  every 120 um, 873 um up
VSS         per lane          every 120 um, both
==========  ================  ======================

Not checked here: static IR drop (the ``ir`` check of sign-off) and DRC of
the tap stubs and via arrays.
