=====================================
Lane placed on its first complete RTL
=====================================

The port lane went through synthesis, floorplan, scan replacement, grid,
global placement with scan stitching and detailed placement with setup
repair (``make lane-timing lane-abstract``). It fixed the lane's outline at
1,040 sites by 111 rows (499.20 x 419.58 um), which is the height the top's
lane column gives four lanes with the 71.8 um gap between the halves.

Synthesis gave 3,447 cells and 78,089 um2. Scan replacement swapped all
1,171 flops, and the stitcher cut them into four chains of 292 and 293 flops.
After repair the cells take 106,072 um2, 52% of the core.

::

    scan flops: 1171
    scan chain 0 on clk: 292 flops
    Design area 106072 um^2 52% utilization.
    timing pdu_lane func setup 0.084 tns 0.000 hold 0.087
    timing pdu_lane shift setup 25.084 tns 0.000 hold 0.087

The worst functional path runs from the ``restart`` input (5.0 ns budget)
through 14 gates to ``u_fifo.room``. The following table gives the
figures at the slow corner with ideal clocks.

=============  ==========  ==========  ==========
Mode           Setup (ns)  TNS (ns)    Hold (ns)
=============  ==========  ==========  ==========
func           +0.084      0.000       +0.087
shift          +25.084     0.000       +0.087
=============  ==========  ==========  ==========

At the descriptor FIFO depth of 2 that the RTL now uses, the same flow
gave 2,775 cells and 849 flops (four chains of 212 and 213), 79,937 um2
placed (39% of the core), +0.090 ns in ``func`` and +25.090 ns in
``shift``. The worst path then runs from ``header_digest_enable`` (5.0 ns
budget) through 13 gates to ``u_framer.words_left[12]``. The outline stays
as the lane column sets it.

Not checked here: clock tree, routing and extracted timing. Hold is read
with ideal clocks at the fast corner and says little before the tree.
