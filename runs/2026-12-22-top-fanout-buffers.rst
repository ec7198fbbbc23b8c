=============================
Fanout trees without buf_1
=============================

On the top placed with the landed units, the command FIFO's read select
missed setup by 6.46 ns through only nine logic levels. Design repair had
built its fanout trees from sg13g2_buf_1::

    2    0.079    0.501    0.452    0.755 ^ fanout14380/X (sg13g2_buf_1)
    5    0.168    1.070    0.930    1.685 ^ fanout14370/X (sg13g2_buf_1)
    ...
                                    13.821   data arrival time

Setup repair works from the worst endpoint, which the sequencer's path
held, and resized only 470 cells. Design repair now runs with sg13g2_buf_1
set aside, so the trees start at sg13g2_buf_2. Both runs below start from
the same global placement and end after setup repair.

========================================  ==============  ==============
Figure at the slow corner                 buf_1 allowed   buf_1 set aside
========================================  ==============  ==============
Command FIFO read select slack (ns)       -6.46           -3.26
WNS (ns)                                  -6.749          -6.693
TNS (ns)                                  -11,422.8       -10,463.1
Endpoints still failing                   3,335           2,707
Placed cell and macro area (um2)          3,175,516       3,197,679
========================================  ==============  ==============

The remaining 3.26 ns of the select path come from its fanout of 1,024
flops, which the RTL sets. Not checked here: hold, which buffering after
the tree will change.
