===============================
Lane views with a session tree
===============================

The first timing views of the placed lane put every lane output before the
clock edge at the top. The view's clock pin carried a tree path of 2.04 ns,
the delay of the lane's unbuffered clk net into 1,171 flops, while the
output arcs were measured without it. With ideal clocks the top takes the
tree path off each output arc::

    pin("clk") ... max_clock_tree_path  values("2.03642")
    0.000    0.000 ^ u_lane3/clk (pdu_lane)
   -1.023   -1.023 ^ u_lane3/desc_valid (pdu_lane)

The clk pin also loaded the top's clock with 0.52 pF. Setting the clock
propagated before ``write_timing_model`` changed no arc. The views are now
written after a clock tree is built in the abstract session alone (fanout 8
at the leaves, sg13g2_buf_4 and sg13g2_buf_8). Arcs and tree path then
agree, and the later clock-tree stage of the lane replaces the tree.

The following table gives the slow view before and after.

=======================================  ==========  ==========
Figure (slow corner)                     Before      After
=======================================  ==========  ==========
clk pin capacitance (pF)                 0.522       0.083
max_clock_tree_path (ns)                 2.036       1.210
clk to desc_valid at 1 fF (ns)           0.918       2.082
desc_valid as seen by the top (ns)       -1.023      +0.87
=======================================  ==========  ==========

Not checked here: the views against the routed lane. They rest on a
placement-stage estimate of wire parasitics and are estimates.
