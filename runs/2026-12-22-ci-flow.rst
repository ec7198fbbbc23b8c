=====================
Flow subset for CI
=====================

``make ci-flow`` takes the lane to its views and the top through global
placement, then runs the placed-level checks in every mode, the floorplan
check and both levels' early sign-off. It passed in 16 minutes 47 seconds
on a machine shared with other jobs (load about 11 on 15 cores), of which
top synthesis took 12 minutes::

    check func: constraints, endpoints, 16 macros and 3 supplies clean
    check utilization 0.543 (top cells 837839, SRAMs 1480405, 4 lanes of 79937 um2)
    check floorplan: outline, utilization, SRAMs, keep-outs, lanes, 663 pins, taps, layers and scan meet the targets
    SIGNOFF PARTIAL guthrie_pdu (not signed off): 4 passed; not applicable: placement

The floorplan check legalizes a global placement in its own session before
it holds cells to the SRAM keep-outs. Global placement has no repair buffers
yet, so its utilization reads lower than after detailed placement (0.543
here, 0.599 after detailed placement of the RTL half an hour older). Only
``make flow``, which runs the check on the detailed placement, shows the
miss of the 56% target.

Each check was seen to fail on a bad input. The floorplan check, on a copy
of the top with one session SRAM turned to R180 and ``dma_command_valid``
moved to the west edge, exited 2 with::

    check FAIL sram u_session_exp.u_macro: orientation R180
    check FAIL pin dma_command_valid: on the west edge, not east

The placed-level check, given the lane's constraints with one extra line
naming a port that does not exist, exited 2 with::

    check func FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.
