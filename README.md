# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route8 (RTL a6ae1ec, flow 130578f) without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

The design is not signed off. The lane partition passes its whole sign-off
run. The top level is routed to GDS on the outline fixed at RTL freeze, and
its best routed database is still route7 (flow 0007bfd), which misses setup
at slow by 0.063 ns on two endpoints and the typical corner's clock slew
limit by 4 ps on two pins, and reaches them through the ECO's useful-skew
chains. Route8 (flow 130578f) replaces the tree builder's stock topology
with a clock trunk designed from the floorplan and lets repair see the
global routes and the extraction's capacitance before detailed routing:
its detailed route reads -0.729 ns against route7's -3.990 ns, with no skew
chain, but its ECO rounds do not trim the rest (-0.771 ns after two rounds).
Every miss stands in `signoff/pending`. A clean `make signoff` at this
commit rebuilds route8; route7 is rebuilt by the flow of 0007bfd.

## Targets and results

Each target has one row, with the run that gives its figure and the commit
of the flow that made that run. The top's runs all carry the RTL of
a6ae1ec. Route7 is route4's detailed route rebuilt from synthesis and taken
through the ECO rounds of 0007bfd (run record "Clock and limit edits in the
ECO rounds (route6, route7)"), with a whole sign-off run recorded in
`runs/signoff.csv`. Route8 is the flow of 130578f from synthesis (run record
"Clock trunk and repair on global routes (route8)"), with a whole sign-off
run that is not recorded, since route7 stays the best. Sign-off figures are
with extracted parasitics and propagated clocks, at slow / typical / fast.
The history of every figure is in `runs/`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | bench `workload` | a6ae1ec |
| Decision latency | at most 10 edges | 8 | bench `latency` | a6ae1ec |
| Bench runs passing | 10 of 10 | 10 of 10 | `make bench` | a6ae1ec |
| Mutants caught, top / lane (all, control) | 26 of 30, 14 of 20 | 30, 19 / 30, 20 | `make mutants`, lane sign-off | a6ae1ec, a61653b |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | `make mutants` | a6ae1ec |
| Cells, top level (flow synthesis, buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 41,104 (size check passes) | route8 sign-off | 130578f |
| `DESC_FIFO_DEPTH` | 2 to 8 | 2 | cell count | a2c51e4 |
| Lane sign-off, every check, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS; setup +0.166 / +1.159 / +1.429, hold +0.190 / +0.108 / +0.047 ns | `make lane-signoff` | a61653b |
| Top sign-off, every check, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: route7 slack and clocks; route8 slack and one capacitance pin | route7; route8 | 0007bfd; 130578f |
| Top setup, `func` and `sw_off` | 0 ns | -0.063 / +1.628 / +2.374 (2 endpoints, TNS -0.096); route8 -0.771 / +1.593 / +2.366 (89 endpoints, TNS -36.4) | route7 | 0007bfd |
| Top setup, `shift` | 0 ns | +1.046 / +3.930 / +5.495; route8 +0.895 / +3.884 / +5.487 | route7 | 0007bfd |
| Top hold, every mode | 0 ns | +0.067 / +0.051 / +0.011; route8 +0.108 / +0.089 / +0.044 | route7 | 0007bfd |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0; route8 0 / 1 / 0 (`u_sequencer.u_parked_low.read_data[28]`, 351 fF against 300) | route7 | 0007bfd |
| Clock slew at register pins, typical | 150 ps | 133.4 ps, none over | route8 | 130578f |
| Clock insertion at slow, top registers / SRAM pins / lane registers | none set | 2.14 to 2.83 / 2.14 to 2.48 / 2.42 to 2.66 ns, spread 0.69 ns; route7 2.44 to 3.81 / 2.71 to 3.04 / 2.60 to 3.21 ns, spread 1.36 ns | route8, `make sta` | 130578f |
| Useful-skew delay chains on register clock pins | none (integration) | none; route7 had 107 buffers on 70 pins | route8 | 130578f |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 of 13 / 0 | route8 (route7 the same) | 130578f |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | route7 sign-off | 0007bfd |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 55.73% (route7 56.17%) | route8, `make sta` | 130578f |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.626% / 0.309% / 0.656% (route7 0.631% / 0.309% / 0.697%), lane 0.039% / 0.039% / 0.049% | route8 and lane sign-off | 130578f, afea8db |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.832% / 0.436% / 0.881% (route7 0.838% / 0.436% / 0.932%) | route8, `make sta` | 130578f |
| Flat timing across both levels, `func` | 0 ns | setup -0.063 / +1.481 / +2.258, hold +0.067 / +0.051 / +0.011; route8 setup -0.771 / +1.547 / +2.337, hold +0.108 / +0.089 / +0.044 | route7, `make sta` | 0007bfd |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,512 bits, 404 cycles, 98 commands) | route8 and route7, `make sim` | 130578f, 0007bfd |
| Hand-off views and their checks | both checks pass | LEF check passes; model check fails by up to 0.234 ns (top) and 1.008 ns (lane) | route8, `make views-check` | ab03519 |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers, frozen at a6ae1ec. The freeze, the areas
  after the tree and repair and the outline that they ask for are in
  section 9.1 of the specification: a core of 2,810.40 x 1,874.88 um and a
  die of 2,870.88 x 1,935.36 um at 56%, held to 55.5% to 56.5% when routed.
- The self-checking testbench with its reference model, ten runs, every
  design review finding and every counterexample of the sequencer models
  covered by a named test. Every surviving mutant but one is answered; the
  one left (the locator's access-stage gate enable stuck at 1) changes no
  output, because the stage behind it only loads when the gate already
  opens, but the sign-off command's proof does not finish on it.
- Murphi models of the sequencer's ordering rules (`make model`).
- The lane partition: Metal5-only grid under the top's TopMetal1 straps,
  scan chains of 212 and 213 flops, clock tree, routing, GDS, views per
  corner, and SIGNOFF PASS in both modes at all three corners.
- The top level's flow to GDS: clock trunk and region taps from the
  floorplan, clock gates and macros hung by target arrival, repair on the
  global routes with the extraction's capacitance, detailed route without
  violation, the ECO stage in rounds, and GDS with the SRAMs and lanes
  merged. Route7 passes every sign-off check but slack and clocks.
- Size: the top's 41,104 logic cells are within the limit of 58,000 cells
  and its 1.5 times.
- The project's own checks (`make sim`, `make sta`, `make views-check`),
  each seen to fail on a bad input.
- The UPF of both domains (`power/guthrie_pdu.upf`).

Open (each miss stands in `signoff/pending` with its figure):
- Setup of the routed top at slow, `func` and `sw_off`: -0.063 ns on route7
  (two endpoints), reached through 107 skew buffers in chains of up to
  seven on 70 register clock pins. Route8, without the chains, reads
  -0.729 ns after detailed routing and -0.771 ns after two ECO rounds; its
  worst path starts at `u_sequencer.r_drain`, one register whose net tree
  runs from the sequencer street down to the dispatch street and back, and
  whose buffers carry 0.3 pF with 1 ns slews. Repair's changed nets route
  longer than its estimate, so the second round read worse than the first.
- Route7, the best database, misses the clock slew limit at typical (154.1 ps
  on two pins, against 150); route8 meets it (133.4 ps).
- One capacitance pin over on route8 (`u_sequencer.u_parked_low.read_data[28]`,
  351 fF against 300 at slow).
- The timing model: OpenROAD's `write_timing_model` sets the derates aside
  and gives each output one clock-to-output arc for setup and hold, so the
  model's port slacks differ from flat timing by up to 0.234 ns (top,
  `tcp_r2t_` input hold at slow) and 1.008 ns (lane, `idle` output hold),
  against the check's 50 ps.
- Placement of the sequencer's decision registers and the locator's
  decision registers in the street of their inputs: four trials overflowed
  global route at the streets' mouths and are not taken.
- Throughput when one session's consecutive commands reach the sequencer out
  of order: 0.61 commands per cycle.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in; the interface document says so.

## Views

`make views` writes the hand-off views of both levels under `build/views/`
from the final databases: GDS with the SRAMs and lanes merged, a LEF
abstract, Liberty models per corner in `func`, netlists with and without
supply pins, SPEF per corner, SDC per mode and the UPF. `make views-check`
compares every LEF pin and supply tap with the routed DEF, and each
model's port slacks with flat timing at the same corner;
`make views-check-selftest` shows both checks failing on a moved pin and on
a model timed against the wrong corner. The integration notes
(`doc/integration.rst`) describe the views, the power sequencing and the
known limitations.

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
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each with `--record`, then with the release bars, the views and their checks, and `sim` and `sta` on the final netlists (hours; `make -j 2 signoff` runs the lane's sign-off beside the top's flow) |
| `make views` | Hand-off views of both levels under `build/views/` |
| `make views-check` | The LEF against the routed DEF and the timing models against flat timing |
| `make sim` | Gate-level scan shift, four-state reset and domain-off simulations (Icarus) |
| `make sta` | Flat timing, utilization, clock skew and insertion delay, and IR drop summed over both levels |
| `make ir-maps` | Drop maps of the three rails in `runs/` from both levels' sign-off runs |
| `make pictures` | The placed layout pictures in `runs/` |
| `make top-picture` | The routed top's picture in `runs/`, without routing and grid |

Every stage keeps a hash of its inputs and is redone only when their content
changes, so `make signoff` in a clean checkout rebuilds every result from
committed files. The pictures in `runs/` are made by `make pictures`,
`make top-picture` (`scripts/layout_picture.tcl`) and `make ir-maps`
(`scripts/ir_maps.py`).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only `SIGNOFF PASS` from a whole `signoff run` counts), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
