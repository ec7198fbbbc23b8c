=================================
Cell count and descriptor depth
=================================

``scripts/count_cells.sh`` synthesized the whole RTL at commit a2c51e4 with
Yosys and the slow library, at three descriptor FIFO depths, and counted
logic cells without buffers and ties.

=====  ============  ===============  ============
Depth  Lane, each    Top, no lanes    All levels
=====  ============  ===============  ============
2      2,306         28,858           38,082
4      2,790         28,858           40,018
8      3,854         28,864           44,280
=====  ============  ===============  ============

The plan was 32,000 cells with about 20,000 in the lanes. The lanes came out
at half their estimate and the top level at over twice its 12,000, mostly in
the three 512-bit flag maps with their search and forwarding logic and in
the 8 x 128-bit command FIFO. ``DESC_FIFO_DEPTH`` was set to 2, the depth
nearest 32,000, and the specification's planned size was corrected to about
38,000. The flow's own synthesis maps for speed and gives more cells: about 36,200
logic cells and 10,193 buffers at the top level.
