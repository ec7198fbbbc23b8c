==================================
Integrated top through placement
==================================

The integrated top (31 scan ports, fourteen core-clock chains) went through
``make flow``: the lane to its views, the top from synthesis to placed
timing, then the floorplan check on the detailed placement. The lane runs
at a descriptor FIFO depth of 2.

Scan replacement gave 7,286 flops at the top. The chains came out at 514
and 515 flops on clk and 82 on pclk, and every chain traces from its
``scan_in`` to its ``scan_out`` pin. The check stopped on one target::

    check utilization 0.582 (top cells 866503, SRAMs 1480405, 4 lanes of 79937 um2)
    check srams: 12 placed, 0 cells in their halos
    check FAIL utilization: 0.582 over 0.56

The top's cells take 0.87 mm2 after design repair, against the 0.5 to 0.55
mm2 that the plan's 56% leaves them, so the outline fixed at RTL freeze will
have to grow or the logic shrink.

No unit has a placement region, yet each settled where the plan puts it.
The following table gives the middle 80% of each unit's cells, in core
coordinates (um).

==================  =======  ==============  ==============
Unit                Cells    x               y
==================  =======  ==============  ==============
u_ready_clamp2, 3   4 each   0 to 9          412 and 832
u_clamp2, u_clamp3  361      524 to 562      45 to 752
u_arbiter           422      577 to 2,358    552 to 1,603
u_sequencer         4,939    622 to 2,277    892 to 1,561
u_tasks             6,745    736 to 2,483    265 to 930
u_command_fifo      2,058    2,294 to 2,596  83 to 1,323
u_registers         243      2,271 to 2,585  1,576 to 1,712
u_apb_pclk, core    200      2,280 to 2,448  1,667 to 1,739
==================  =======  ==============  ==============

The following table gives placed timing at the slow corner (ideal clocks,
5% derate, 250 ps of setup uncertainty; hold at the fast corner).

=======  ==========  ============  ==========
Mode     WNS (ns)    TNS (ns)      Hold (ns)
=======  ==========  ============  ==========
func     -5.593      -10,577.9     -0.224
sw_off   -5.593      -10,464.6     -0.224
shift    +0.972      0.0           -0.224
=======  ==========  ============  ==========

In ``sw_off`` no path is timed through an output of lanes 2 and 3
(``u_lane2/desc_valid``, ``u_lane3/desc_data[40]``, ``u_lane2/idle`` and
``u_lane3/rx_ready`` each have one path in ``func`` and none there).

The worst paths, one line per start and end register group (logic levels
without buffers, arrival at the slow corner):

=====================================================  =====================================================  ======  =========  =======
Start                                                  End                                                    Levels  Arrival    Slack
=====================================================  =====================================================  ======  =========  =======
``u_sequencer.r_match_3``                              ``u_sequencer.credit_release``                         27      12.80 ns   -5.59
``u_sequencer.r_match_2``                              ``u_arbiter.credit_count[3]``                          32      12.86 ns   -5.48
``u_tasks.u_locator.update_close``                     ``u_tasks.u_state_map`` open flags (512 endpoints)     17      12.76 ns   -5.38
``u_tasks.u_r2t_word.collide_late``                    ``u_tasks.u_locator.update_request``                   36      12.61 ns   -5.33
``u_sequencer.u_free_map.free_valid``                  ``u_sequencer.u_free_map.free_index[0]``               19      12.70 ns   -5.32
``u_tasks.u_locator.fetch_length[1]``                  ``u_tasks.u_locator.access_end[29]``                   37      12.08 ns   -4.83
``u_tasks.u_generator.scan_pointer[6]``                ``u_tasks.u_generator.scan_pointer[4]``                18      11.78 ns   -4.58
``u_tasks.u_generator.scan_pointer[5]``                ``u_tasks.u_generator.task_index[0]``                  39      11.15 ns   -3.79
``dma_command_ready``                                  ``u_command_fifo.store`` (768 endpoints)               8       10.65 ns   -3.26
``u_arbiter.credit_count[2]``                          ``u_lane2/desc_ready``                                 13      8.19 ns    -2.56
``u_tasks.u_itt.collide_late``                         ``u_tasks.u_generator.word_remaining[30]``             39      9.95 ns    -2.56
``u_power.clamp_register``                             ``u_lane0/desc_ready``                                 11      7.53 ns    -1.88
``u_command_fifo.read_pointer[0]``                     ``u_command_fifo.dma_command_data[68]``                8       7.85 ns    -0.53
=====================================================  =====================================================  ======  =========  =======

All of these lie in the RTL: more logic between two registers than 8 ns
holds, or a register driving several hundred loads. The descriptor ready
reaches the lanes 8.19 ns into the cycle, where the lane's budget expects it
at 5.0 ns. The asynchronous group (reset recovery) meets with 1.345 ns and
the APB crossings with 0.972 ns.

A global route of the detailed placement (15 minutes) used 41% of the
Metal2 to Metal5 resources, 60% on Metal3, and left an overflow of 341,
at most 12 on any tile::

    Metal3          540847        325076           60.10%            12 /  1 / 159
    Total          1967368        811211           41.23%            23 / 10 / 341

A second run, on the RTL as it stood half an hour later, placed 7,431 scan
flops (chains of 524 and 525), and its cells took more room::

    check utilization 0.599 (top cells 948331, SRAMs 1480405, 4 lanes of 79937 um2)

The following table compares the two runs.

=========================================  ================  ================
Figure                                     First run         Second run
=========================================  ================  ================
Synthesized instances (buffers and ties)   about 46,000      54,339 (11,620)
Scan flops                                 7,286             7,431
Utilization, flat                          0.582             0.599
func WNS / TNS (ns)                        -5.59 / -10,578   -8.60 / -3,435
sw_off WNS (ns)                            -5.59             -8.60
shift WNS (ns)                             +0.97             +2.67
Hold, fast corner, ideal clocks (ns)       -0.224            -0.232
=========================================  ================  ================

In the second run the worst path starts and ends in the free map's own
registers (``u_sequencer.u_free_map`` release and fill slots, lines 95 to 102
of its source, 38 levels, 15.97 ns), followed by
``u_sequencer.r_older_hit`` to ``u_drain_engine.queue_count[2]`` (24 levels,
15.81 ns) and ``u_sequencer.r_drain`` to ``u_free_map.next_index[0]`` (35
levels, 15.14 ns).

Not checked here: detailed routing, clock tree, extracted parasitics and
hold after the tree. The lane's timing enters through its placement-stage
views, which are estimates.
