# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Placed top level on an earlier trial core of 2,700 x 1,800 um: lanes in the west column, the three SRAM sandwiches, logic in the streets and columns](runs/guthrie_pdu_placed.png)

The design is not signed off. The lane partition is routed to GDS and its
whole sign-off run passes. The top level is placed and has a first clock
tree, but its placed timing still misses the period by about 2 ns, so it
has not been routed in detail, and the RTL is not frozen.

## Targets and results

The figures below come from the runs named in the last column, on the commit
given there. Placed figures are at the slow corner (1.08 V, 125 C) with 5%
derate, 250 ps of setup uncertainty, ideal clocks and placement parasitics.
Figures of the lane's sign-off run are with extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | bench `workload`, 2f4ada3 |
| Commands per cycle, burst arriving out of order | none set | 0.61 | bench `workload` (first form), 11c1efa |
| Decision latency | at most 10 edges | 8 | bench `latency`, 2f4ada3 |
| Bench runs passing | 10 of 10 | 10 of 10 | `make bench`, 2f4ada3 |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 19 | `make mutants`, 2f4ada3 |
| Mutants caught, lane (all / control) | 26 of 30 / 14 of 20 | 30 / 20 | lane sign-off run, afea8db |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | `make mutants`, 2f4ada3 |
| Cells, top level (flow synthesis, no buffers or ties) | at most 36,000 (1.5 x 24,000) | 42,850 | `signoff --only size`, 2f4ada3 |
| Cells, all levels (Yosys, no buffers or ties) | 32,000 planned | 38,082 | `scripts/count_cells.sh 2`, a2c51e4 |
| `DESC_FIFO_DEPTH` | 2 to 8 | 2 | chosen from the count above |
| Lane sign-off (every check, both modes, three corners) | SIGNOFF PASS | SIGNOFF PASS | `make lane-signoff`, afea8db |
| Lane setup slack, `func`, slow / typical / fast | 0 ns | +0.166 / +1.159 / +1.429 | lane sign-off run, afea8db |
| Lane hold slack, `func`, slow / typical / fast | 0 ns | +0.190 / +0.108 / +0.047 | lane sign-off run, afea8db |
| Lane DRC / LVS | 0 / 0 | 0 / 0 | lane sign-off run, afea8db |
| Lane static IR drop, VDD / VSS | 0.5% share | 0.039% / 0.049% | lane sign-off run, afea8db |
| Top placed setup slack, `func` | -0.40 ns before routing | -1.989 (TNS -168) | timing-driven placement, RTL 2f4ada3, flow 248c841 |
| Top placed setup slack, `shift` | 0 ns | +1.318 | timing-driven placement, 248c841 |
| Top hold slack at placement, fast corner | 0 ns after repair | -0.242 | timing-driven placement, 248c841 |
| Top floorplan check at global / detailed placement | pass | pass / pass (utilization 0.550 / 0.553) | CI clone and timing-driven placement |
| Top setup slack after the clock tree, `func` | 0 ns | -4.249 (TNS -951) | clock tree of f2321b0 |
| Top utilization (all levels' cells and SRAMs over the core) | 56% | 58.4% placed, 65.7% after the tree | `make sta-utilization` on the placement of 2f4ada3 and the tree of f2321b0 |
| Flat timing across both levels, `func` slow, ideal clocks | 0 ns | -3.972 (routed lane, placed top) | `make sta-timing`, 2f4ada3 |
| Top static IR drop per rail | 1.1% share | not run | |
| Top sign-off in every mode | SIGNOFF PASS | not run (no routed database) | |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers. Clock gates open while their domain is in
  reset, so registers behind them take reset from any start.
- The self-checking testbench with its reference model, ten runs, every
  design review finding and every counterexample of the sequencer models
  covered by a named test. Every surviving mutant but one is answered; the
  one left (the locator's access-stage gate enable stuck at 1) changes no
  output, because the stage behind it only loads when the gate already
  opens, but the sign-off command's proof does not finish on it.
- Murphi models of the sequencer's ordering rules.
- The lane partition: Metal5-only grid under the top's TopMetal1 straps,
  scan chains of 212 and 213 flops, clock tree, routing, GDS, views per
  corner, and SIGNOFF PASS in both modes at all three corners.
- The project's own checks (`make sim`, `make sta`): scan shift, four-state
  reset and domain-off simulations, flat timing, utilization, clock skew and
  IR sum, each seen to fail on a bad input. The simulations pass on the
  placed netlists of 0e3ceee; the others fail there, as listed in
  `signoff/pending`.
- The UPF of both domains (`power/guthrie_pdu.upf`). OpenROAD's `read_upf`
  reads its domains and isolation strategy; no tool here reads its supply
  states and power state table.

Open (each miss stands in `signoff/pending` with its figure):
- Placed timing of the top. With timing-driven placement only the session
  control word's paths into the decision stage miss by more than 0.4 ns
  (-1.99 ns, 96 endpoints, and -0.66 ns into the drain engine). The clock
  tree and routing figures below are from the earlier placement.
- The top's clock tree. The tree builder balances the clock gates, SRAMs and
  lanes as one macro tree, so gates sit about 1.7 ns ahead of the registers
  that drive their enables and the SRAMs about 1 ns behind theirs. Repair
  then added 9,865 slew and 4,208 hold buffers, and utilization reached 65.7%
  (76% with the lanes counted by their outlines).
- Routing, GDS and sign-off of the top, which wait for the two items above.
  The first pass stopped at global route with 48,931 overflows, a third of
  them west of the arbiter column between lanes 1 and 2 (run record "Top
  clock tree and global route").
- RTL freeze and the outline. The freeze is not declared, because the top
  has not been routed. From the first tree, the cell area after the tree and
  repair is about 1,354,000 um2 at the top, with 357,000 um2 in the four
  lanes and 1,480,405 um2 of SRAM macros. At 56% that asks for a core of
  about 2,924 x 1,949 um (3:2), which the tree's excess buffers inflate.
- Size: the top level's flow synthesis gives 42,850 logic cells against the
  36,000 that the size check allows.
- Throughput when one session's consecutive commands reach the sequencer out
  of order: 0.61 commands per cycle.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in; the interface document says so.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the command sequencer's ordering rules |
| `constraints/` | SDC by level, for the modes `func`, `sw_off` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan and placement checks, gate-level simulations, cross-level timing, utilization, skew and IR scripts, cell count, layout picture |
| `signoff/` | Sign-off configuration and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |
| `power/` | UPF of the two power domains |

## Running

The test command, which continuous integration runs from a clean checkout:

```
make ci
```

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels, then the lane through placement and its views, the top level through
global placement with its constraint, endpoint, macro and supply checks, the
floorplan and scan check, and the early sign-off run of each level. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels |
| `make mutants` | Mutant and coverage checks of both levels |
| `make model` | Murphi model checks (needs `rumur`), outside CI |
| `make model-faults` | Each wrong rule of the models must be caught |
| `make flow` | The lane to GDS and views, the top through routing to GDS |
| `make lane-signoff` | The lane's whole sign-off run on its routed database |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, then `sim` and `sta` on the final netlists (hours) |
| `make sim` | Gate-level scan shift, four-state reset and domain-off simulations (Icarus) |
| `make sta` | Flat timing, utilization, clock skew and insertion delay, and IR drop summed over both levels |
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
