# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level (run route7, RTL a6ae1ec, route4's detailed route rebuilt from synthesis and taken through the ECO rounds of 0007bfd, core 2,810.40 x 1,874.88 um): the four lanes in the west column, the three SRAM sandwiches with their streets, the output column on the east](runs/guthrie_pdu_routed.png)

The design is not signed off. The lane partition is routed to GDS and its
whole sign-off run passes. The top level is routed to GDS on the outline
fixed at RTL freeze, with its clock gates and macros hung on the register
tree by target arrival and an ECO stage that repairs, edits the clock and
the limits that repair leaves, reroutes and extracts the routed database in
rounds. Route7, the latest, meets hold at every corner and the slew and
capacitance limits, and misses setup at the slow corner by 0.063 ns on two
endpoints and the typical corner's clock slew limit by 4 ps on two register
clock pins; utilization is 56.17% against 56% (`signoff/pending`). The RTL
is frozen at a6ae1ec. The figures below are from commit 0007bfd and
earlier, as each row names.

## Targets and results

The figures below come from the runs named in the last column. Placed
figures are at the slow corner (1.08 V, 125 C) with 5% derate, 250 ps of
setup uncertainty, ideal clocks and placement parasitics. Figures of the
sign-off runs are with extracted parasitics and propagated clocks. The runs
of the top all carry the RTL of a6ae1ec:

- route3: the flow of 4680d9c on the trial core of 2,745.12 x 1,829.52 um
  (run record "First routed top level").
- route3 with ECO: route3's detailed route through the ECO stage of a61653b
  (run record "ECO stage and the top on the fixed outline"), with a whole
  sign-off run (recorded then; route7's run has since replaced its row in
  `runs/signoff.csv`).
- route4: the flow of a61653b from synthesis on the fixed core of 2,810.40 x
  1,874.88 um, with the sign-off checks of the routed layout (every check
  but DRC, the gate-level bench and the RTL checks, which route3 with ECO
  passes on the same RTL).
- route5: route4's detailed route through the ECO stage in rounds of
  600c69b and the final stage (run record "ECO rounds on the routed top
  (route5)"), with a whole sign-off run.
- route6: route4's detailed route, rebuilt from synthesis on the flow of
  a61653b, through the ECO rounds of 281d6f1 and the final stage (run
  record "Clock and limit edits in the ECO rounds (route6, route7)"), with
  a whole sign-off run.
- route7: the same detailed route through the ECO rounds of 0007bfd (same
  run record), with a whole sign-off run recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | bench `workload`, a6ae1ec |
| Commands per cycle, burst arriving out of order | none set | 0.61 | bench `workload` (first form), 11c1efa |
| Decision latency | at most 10 edges | 8 | bench `latency`, a6ae1ec |
| Bench runs passing | 10 of 10 | 10 of 10 | `make bench`, a6ae1ec |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 19 | `make mutants`, a6ae1ec |
| Mutants caught, lane (all / control) | 26 of 30 / 14 of 20 | 30 / 20 | lane sign-off run, a61653b |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | `make mutants`, a6ae1ec |
| Cells, top level (flow synthesis, no buffers or ties) | at most 36,000 (1.5 x 24,000) | 41,104 | top sign-off run, route3 with ECO |
| Cells, all levels (Yosys, no buffers or ties) | 32,000 planned | 38,082 | `scripts/count_cells.sh 2`, a2c51e4 |
| `DESC_FIFO_DEPTH` | 2 to 8 | 2 | chosen from the count above |
| Lane sign-off (every check, both modes, three corners) | SIGNOFF PASS | SIGNOFF PASS | `make lane-signoff`, a61653b |
| Lane setup slack, `func`, slow / typical / fast | 0 ns | +0.166 / +1.159 / +1.429 | lane sign-off run, 4680d9c (same layout) |
| Lane hold slack, `func`, slow / typical / fast | 0 ns | +0.190 / +0.108 / +0.047 | lane sign-off run, 4680d9c (same layout) |
| Lane DRC / LVS | 0 / 0 | 0 / 0 | lane sign-off run, a61653b |
| Lane static IR drop, VDD / VSS | 0.5% share | 0.039% / 0.049% | lane sign-off run, afea8db |
| Top placed setup slack, `func` / `shift` | -0.40 ns / 0 ns | -0.139 / +1.120 | route4 placement |
| Top setup slack, `func` and `sw_off`, slow | 0 ns | -0.063 (TNS -0.096, 2 endpoints); -0.101 (TNS -0.729, 26 endpoints); -0.601 (TNS -37.3, 80 endpoints); -1.073 (TNS -67.6, 163 endpoints); -1.771 (TNS -55.9, 158 endpoints) | route7; route6; route5; route3 with ECO; route4 |
| Top setup slack, `func`, typical / fast; `shift`, slow | 0 ns | +1.628 / +2.374; +1.046 | route7 |
| Top setup slack, `func`, typical / fast; `shift`, slow | 0 ns | +1.595 / +2.375; +0.718 | route5 |
| Top hold slack, every mode, slow / typical / fast | 0 ns | +0.067 / +0.051 / +0.011 | route7 |
| Top hold slack, every mode, slow / typical / fast | 0 ns | +0.054 / +0.050 / +0.010 | route5 |
| Top setup slack, `func`, typical / fast | 0 ns | +1.322 / +2.213 | route3 with ECO |
| Top hold slack, every mode, slow / typical / fast | 0 ns | +0.020 / +0.072 / +0.036 | route3 with ECO |
| Top hold slack, every mode, slow / typical / fast | 0 ns | +0.042 / +0.050 / +0.009 | route4 |
| Top setup slack, `func`, typical / fast; `shift`, slow | 0 ns | +1.590 / +2.371; +0.573 | route4 |
| Top global route overflow / detailed-route violations | 0 / 0 | 0 / 0 | route3, route4, route5, route6, route7 (every ECO round) |
| Top DRC | 0 | 0; 0; 0; 0 | route7; route6; route5; route3 with ECO |
| Top LVS | 0 | 13 of 13 items pass, with the lane's GDS judged by its own run | route7, route6, route5, route4 |
| Top static IR drop, VDD / VDD_SW / VSS | 1.1% share | 0.631% / 0.309% / 0.697%; 0.630% / 0.309% / 0.697%; 0.628% / 0.309% / 0.696%; 0.658% / 0.00% / 0.588% | route7; route5; route4; route3 with ECO |
| Top antenna nets | 0 | 0; 0; 0; 1; 1 | route7; route6; route5; route3 with ECO; route4 |
| Top slew / capacitance pins over Liberty's limits, slow | 0 / 0 | 0 / 0; 0 / 0; 11 / 6; 2 / 6; 25 / 12 | route7; route6; route5; route3 with ECO; route4 |
| Flat timing across both levels, `func`, slow / typical / fast | 0 ns | setup -0.063 / +1.481 / +2.258, hold +0.067 / +0.051 / +0.011; setup -0.601 / +1.453 / +2.260, hold +0.054 / +0.050 / +0.010 | `make sta` on route7; on route5 |
| Clock insertion across both levels, slow (top registers / SRAM pins / lane registers) | none set | 2.44 to 3.81 / 2.71 to 3.04 / 2.60 to 3.21 ns, spread 1.36 ns (the later end is the ECO's useful skew); 2.44 to 3.40 / 2.71 to 3.04 / 2.60 to 3.21 ns, spread 0.96 ns | `make sta` on route7; on route5 |
| Clock slew at register pins, typical | 150 ps | 154.1 ps on 2 pins; 149.3 ps, none over; 329 ps on 42 pins; 430 ps on 46 | route7; route6; route5 and route4; route3 with ECO |
| Utilization, all levels' cells and SRAMs over the core | 56% | 56.17%; 56.12%; 56.04% (fixed core); 59.67% (trial core) | `make sta` on route7; on route5; `make sta-utilization` on route4; `make sta` on route3 with ECO |
| Static IR drop summed over both levels at 1.25 times the power, VDD / VDD_SW / VSS | 2% | 0.838% / 0.436% / 0.932% (sums 0.670% / 0.349% / 0.746%); 0.836% / 0.436% / 0.932% | `make sta` on route7; on route5 |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass / pass / pass (8,512 bits, 404 cycles, 98 commands) | `make sim` on route7, route6 and route5 |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers, frozen at a6ae1ec. The freeze, the areas
  after the tree and repair and the outline that they ask for are in
  section 9.1 of the specification: 2,948,765 um2 of cells and SRAMs in
  all, a core of 2,810.40 x 1,874.88 um and a die of 2,870.88 x
  1,935.36 um at 56%. The flow uses that outline from a61653b on.
- The self-checking testbench with its reference model, ten runs, every
  design review finding and every counterexample of the sequencer models
  covered by a named test. Every surviving mutant but one is answered; the
  one left (the locator's access-stage gate enable stuck at 1) changes no
  output, because the stage behind it only loads when the gate already
  opens, but the sign-off command's proof does not finish on it.
- Murphi models of the sequencer's ordering rules (`make model` passes on
  a6ae1ec).
- The lane partition: Metal5-only grid under the top's TopMetal1 straps,
  scan chains of 212 and 213 flops, clock tree, routing, GDS, views per
  corner, and SIGNOFF PASS in both modes at all three corners.
- The top level's full pass: clock tree with gates and macros hung by
  target arrival (run record "Top clock gates hung by target arrival"),
  global route without overflow, detailed route without violation, the
  ECO stage in rounds of repair, clock and limit edits, incremental route
  and extraction (run records "ECO rounds on the routed top (route5)" and
  "Clock and limit edits in the ECO rounds (route6, route7)"), GDS with the
  SRAMs and lanes merged, and a whole recorded sign-off run of route7 in
  which DRC (0), LVS (13 of 13), the gate-level bench, IR, antenna (0 nets),
  equivalence, crossings, routing, power, the slew, capacitance and fanout
  limits and hold at every corner pass.
- The project's own checks (`make sim`, `make sta`), each seen to fail on a
  bad input. Flat timing and clock skew now read the routed top. Scan
  shift, the four-state reset and the domain-off simulation pass on the
  final netlists.
- The UPF of both domains (`power/guthrie_pdu.upf`). OpenROAD's `read_upf`
  reads its domains and isolation strategy; no tool here reads its supply
  states and power state table.

Open (each miss stands in `signoff/pending` with its figure):
- Setup of the routed top: -0.063 ns at slow in `func` and `sw_off` on
  route7 (TNS -0.096, 2 endpoints): the R2T word SRAM's early clock gate
  enable from the generator's task index, and the sequencer's `d_exp[28]`
  from `u_sequencer.r_use_early`, whose clock arrives late in the tree
  (3.525 ns at the tree stage against a median of 3.19 ns) and whose
  capturing register's own paths leave no room to clock it later. Typical,
  fast and `shift` are met. Route6, without the ECO's higher setup aim,
  read -0.101 ns (26 endpoints).
- Clock slew at the typical corner: 154.1 ps on 2 of 8,304 register clock
  pins on route7, against 150. The ECO buffers a clock net where its
  register pins exceed 0.19 ns at slow, a rule that left these two pins
  over at typical. Route6 read 149.3 ps on the same rule.
- The ECO's useful skew widens the clock spread across both levels to
  1.36 ns at slow (0.96 ns on route5): 70 registers are clocked up to
  0.72 ns later through chains of up to 7 `sg13g2_buf_2` cells on their
  clock pins. Hold is met at every corner with them.
- Utilization of route7: 56.17% against 56%, the ECO rounds' buffers,
  resized cells and diodes being the excess (route4 had 56.04% before the
  ECO). Power recovery on the routed top, tried once, recovered 2,626 of
  the 6,300 um2 needed and broke timing and slew limits.
- Estimates from global routes stopped the ECO's repair in two trials
  (RSZ-0074, a route that reaches one pin of several), so the top's repair
  estimates changed nets from placement at global route and in the ECO;
  the top's incremental global route stops on GRT-0229, and a fresh route
  stands in after repair at global route.
- Size: the top level's flow synthesis gives 41,104 logic cells against the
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
| `make flow` | The lane to GDS and views, the top through routing, the ECO stage and GDS |
| `make lane-signoff` | The lane's whole sign-off run on its routed database |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, then `sim` and `sta` on the final netlists (hours) |
| `make sim` | Gate-level scan shift, four-state reset and domain-off simulations (Icarus) |
| `make sta` | Flat timing, utilization, clock skew and insertion delay, and IR drop summed over both levels |
| `make pictures` | The placed layout pictures in `runs/` |
| `make routed-picture` | The routed top's picture in `runs/` |

Every stage keeps a hash of its inputs and is redone only when their content
changes. The pictures in `runs/` are made by `make pictures`
(`scripts/layout_picture.tcl`).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only `SIGNOFF PASS` from a whole `signoff run` counts), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
