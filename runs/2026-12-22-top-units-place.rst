=======================================
Top placed with the units landed so far
=======================================

The top level had no integrated RTL yet, so a development netlist wired the
units landed so far to the fixed ports: the four lanes (as the placed
lane's abstract), both clamps, power control, the APB bridge, the register
file, the arbiter, the command sequencer, the command output FIFO and the
task unit. It was never committed. The run went from synthesis through
placed timing and the floorplan check (``make top-timing check-floorplan``,
18 minutes, 14 of them in detailed placement and setup repair).

Synthesis gave 46,793 instances, of which 10,214 are buffers and ties,
7,414 flops and the 12 SRAMs and 4 lanes. That is about 36,600 logic cells
against the top's planned 12,000 and its limit of 24,000 (files.synth may
hold 1.5 times the limit).

The floorplan check stopped on two targets::

    check utilization 0.602 (top cells 857293, SRAMs 1480405, 4 lanes of 106072 um2)
    check FAIL utilization: 0.602 over 0.56
    check FAIL scan chain 16: 601 flops, over 600

The ten core-clock chains of the interface (16 to 25) must carry 7,332
flops, 733 a chain. The stitcher splits them evenly, so every chain is over
the limit of 600. Thirteen chains would be needed at this size. Both misses
follow from the RTL's size, not from the floorplan.

The following table gives placed timing at the slow corner, with ideal
clocks, 5% derate and 250 ps of setup uncertainty.

=======  ==========  ============  ==========
Mode     WNS (ns)    TNS (ns)      Hold (ns)
=======  ==========  ============  ==========
func     -6.749      -11,422.8     -0.343
sw_off   -6.749      -11,364.1     -0.343
shift    +1.338      0.0           -0.343
=======  ==========  ============  ==========

The worst paths lie inside units, each from one register to the next (logic
levels without buffers, arrival at the slow corner):

====================================================  ===================================================  ======  =========  =======
Start                                                 End                                                  Levels  Arrival    Slack
====================================================  ===================================================  ======  =========  =======
``u_sequencer.r_match_2``                             ``u_sequencer.d_exp[31]``                            41      14.14 ns   -6.75
``u_sequencer.r_match_2``                             ``u_sequencer.u_drain_engine.queue_slot[1][1]``      30      14.05 ns   -6.68
``u_task.u_locator.update_close``                     ``u_task.u_state_map`` open flags (512 endpoints)    18      14.03 ns   -6.65
``u_sequencer.r_match_2``                             ``u_arbiter.slot_desc[27]``                          30      13.98 ns   -6.58
``u_task.u_generator.scan_pointer[6]``                ``u_task.u_generator.task_index[0]``                 38      13.87 ns   -6.50
``u_command_fifo.read_pointer[2]``                    ``u_command_fifo.dma_command_data[100]``             9       13.82 ns   -6.46
``u_task.u_locator.fetch_index[0]``                   ``u_task.u_locator.access_open``                     13      13.73 ns   -6.39
``u_task.u_r2t_word.collide_late``                    ``u_task.u_locator.update_request_word[5]``          41      13.59 ns   -6.21
``dma_command_ready``                                 ``u_command_fifo.dma_command_data[119]``             7       13.47 ns   -6.10
``u_power.clamp_register``                            ``u_arbiter.slot_desc[31]`` (149 endpoints)          17      11.49 ns   -4.09
====================================================  ===================================================  ======  =========  =======

The command FIFO's read select drives 1,024 flops' worth of multiplexers
through trees of sg13g2_buf_1, at 0.6 to 0.9 ns a stage. Setup repair
resized 470 cells and stopped while the sequencer's path blocked it. The
asynchronous group misses by 0.37 ns, from ``u_power.u_core_reset.stage2``
to ``u_apb_core.busy``, where the synchronized core reset reaches 7,400
flops across the die through the placement's buffer tree.

Not checked here: the integrated top (its glue may differ), clock tree,
routing and hold, which is read with ideal clocks.
