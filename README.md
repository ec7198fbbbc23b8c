# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Placed top level (first placement of the integrated top, 2,620 x 1,750 um core): lanes in the west column, the three SRAM sandwiches, logic in the streets and columns](runs/guthrie_pdu_placed.png)

The design is not signed off. The RTL, testbench, models, constraints and the
flow through placement exist for both levels; placed timing of the top level
misses the period by several nanoseconds, and nothing is routed yet.

## Targets and results

The figures below come from the runs named in the last column, on the commit
given there. Placed figures are at the slow corner (1.08 V, 125 C) with 5%
derate and 250 ps of setup uncertainty, ideal clocks and placement
parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | bench `workload`, 883958b |
| Commands per cycle, burst arriving out of order | none set | 0.61 | bench `workload` (first form), 11c1efa |
| Decision latency | at most 10 edges | 8 | bench `latency`, 883958b |
| Bench runs passing | 10 of 10 | 10 of 10 | `make bench`, 0e3ceee |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 29 / 19 | `make mutants`, 0e3ceee |
| Mutants caught, lane (all / control) | 26 of 30 / 14 of 20 | 30 / 20 | `make mutants`, 0e3ceee |
| Cells, all levels (Yosys, no buffers or ties) | 32,000 planned | 38,082 | `scripts/count_cells.sh 2`, a2c51e4 |
| `DESC_FIFO_DEPTH` | 2 to 8 | 2 | chosen from the count above |
| Lane placed setup slack, `func` | 0 ns (-0.40 ns before routing) | +0.090 | `make flow`, 0e3ceee |
| Top placed setup slack, `func` | 0 ns (-0.40 ns before routing) | -10.92 (TNS -2,169) | `make flow`, 0e3ceee |
| Top placed setup slack, `shift` | 0 ns | +1.24 | `make flow`, 0e3ceee |
| Utilization at placement (trial core 2,700 x 1,800 um) | 56% | 56.0% at global placement (CI), 56.5% after detailed placement | `make ci` and `make flow`, 0e3ceee |
| Murphi models | no error | 5.1 M and 9.6 M states, no error; 19 of 19 wrong rules caught | `make model`, 08f6df8 |
| Static IR drop per rail | 24 mV (2%) | not run | |
| Sign-off in every mode | SIGNOFF PASS | not run | |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers.
- The self-checking testbench with its reference model, ten runs, every
  design review finding covered by a named run, and every surviving mutant of
  the top level answered by a test.
- Murphi models of the sequencer's ordering rules, with the schedule they
  settled in Guthrie-PDU Command Sequencer Ordering Rules.
- Constraints for `func`, `sw_off` and `shift` at both levels, the lane
  partition placed with its views, and the top level placed on the designed
  floorplan with scan chains stitched.

Open:
- Placed timing of the top level. The sequencer's decision stage, the task
  unit's locator and flag maps, the arbiter's credit loop and the command
  FIFO's ready fan-out carried 9 to 13 ns of logic and wire on the first
  placement (run record "Integrated top through placement"). The task unit
  (41c19b6) and the sequencer, arbiter and command FIFO (1fdf27b) have since
  been pipelined without moving the decision stage; the placed figures above
  are from the run on 0e3ceee. Total negative slack fell from -10,578 to
  -2,169 ns, but the free map's new refill loop (a 512-bit search a cycle
  behind the take) is now the worst path at -10.9 ns and must be split.
- Throughput when one session's consecutive commands reach the sequencer out
  of order: 0.61 commands per cycle, because parked commands drain through a
  second slot and lanes wait while a drain trigger is queued.
- Two mutants of the top level survive on the pipelined RTL and need better
  tests: bit 17 of the R2T generator's registered EDTL stuck at 0, and the
  sequencer's control-word write flag inverted in one of its uses.
- Two of the fifteen bench tests that the sequencer models' counterexamples
  call for are not in the bench: a control-word write one to three slots
  behind a drain trigger cannot be placed from APB, and the drain chain across
  a slot range is swept over delays without showing at the ports which slot
  the write met.
- Gate-level simulation from random starts: flops behind closed clock gates
  miss their reset when a reset starts low, so every clock-gate enable must
  be forced open during reset before gatesim can pass.
- Size: the design is about 6,000 cells over the planned 32,000 with the
  parameter at its smallest, and the top level's flow synthesis gives about
  36,200 logic cells (about 43,000 on the pipelined RTL) against the limit
  file's 24,000, of which 1.5 times is allowed.
- The lane's power grid uses Metal4 straps as well as Metal5, where the
  requirements put the grid on Metal5, TopMetal1 and TopMetal2 only; pdngen
  leaves 128 vias out where a Metal5 strap only touches an SRAM pin's edge.
- `[files]` in the sign-off configurations name the final database and GDS,
  which no stage writes yet, so a whole `signoff run` fails until routing.
- Clock trees, routing, GDS, sign-off in every mode, IR drop, the UPF, the
  domain-off, scan-shift and four-state simulations, flat timing and coverage
  are not done.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the command sequencer's ordering rules |
| `constraints/` | SDC by level, for the modes `func`, `sw_off` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan and placement checks, cell count, layout picture |
| `signoff/` | Sign-off configuration and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |

## Running

The test command, which continuous integration runs from a clean checkout:

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, then the lane through placement and its views, the top level through
global placement with its constraint, endpoint, macro and supply checks, the
floorplan and scan check, and the early sign-off run of each level. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels |
| `make mutants` | Mutant check of both levels |
| `make model` | Murphi model checks (needs `rumur`), outside CI |
| `make model-faults` | Each wrong rule of the models must be caught |
| `make flow` | Both levels through detailed placement, with timing and views |
| `make pictures` | The layout pictures in `runs/` |

Every stage keeps a hash of its inputs and is redone only when their content
changes. The pictures in `runs/` are made by `make pictures`
(`scripts/layout_picture.tcl`).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only `SIGNOFF PASS` from a whole `signoff run` counts), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
