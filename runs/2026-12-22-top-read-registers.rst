===========================
SRAM read registers at pins
===========================

The first placed top (on a stand-in netlist with the fixed ports, the 12
SRAMs and the four lanes) missed setup on every SRAM read. Global placement
had pulled the wrappers' read registers towards their loads, and repair
strung wire buffers after the DOUT pins::

    u_task_edtl.u_macro/A_DOUT[29] (RM_IHPSG13_2P_512x32_c2_bm_bist)  6.985
    wire4693/X (sg13g2_buf_4) ... wire4690/X (sg13g2_buf_4)            8.000
    -0.614   slack (VIOLATED)

The clock-to-output of 6.99 ns (derated) leaves no room for wire. Global
placement now starts with every read register fixed in the first rows
outside its SRAM's 40 um halo, under its DOUT pin, one row deeper where a
neighbour is in the way (the 512x64 pins are 11.24 um apart, the scan flop
16.8 um wide). After global placement they are free again for legalization.
417 registers were fixed this way.

=========================================  ==========  ==========
Figure at the slow corner                  Before      After
=========================================  ==========  ==========
Worst SRAM read register slack (ns)        -0.614      +0.50
Buffers between DOUT and register          4           0
=========================================  ==========  ==========

The stand-in's own logic sets the remaining worst paths (-1.51 ns from
``dma_command_ready`` through a 128-bit load enable), so the run table's
figures for this run say nothing about the design.
