# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route10 without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

**Status.** Route10 gives SIGNOFF PASS on both levels in whole sign-off
runs recorded with `--record` (`func`, `sw_off` and `shift`, every corner)
and in their runs with the release bars.
Route10 is not a rebuild from a clean clone: it takes release 1.0's
database up to the detailed route and redoes the ECO and every later stage
with the flow of commit 01c2cba. Release 1.0 (route9, tag `v1.0`) stays the
last clean-clone release, and it is not signed off. The timing models of
both levels still miss their own check against flat timing, which stands
in `signoff/pending`.

## Route10

Route10 is `make -j 2 signoff` in the clone of release 1.0, after commit
01c2cba changed the ECO (`flow/eco.tcl`, `flow/cut_spacing.tcl`): hold
repair aims 60 ps above the flow's margin, and nets whose via cuts face
another net's across 220 nm or less, which the kit's Magic GDS input closes
into one contact, are routed again. Every stage up to the detailed route
kept route9's database (flow 815042c), since their inputs did not change;
the ECO, the final stage, the views, both levels' sign-off runs, the view
checks, `make sim` and `make sta` ran again. The run was stopped once after
the views and restarted at commit d564b92, which removed the top's hold and
LVS rows from the pending list before the top's sign-off run; no stage was
redone. The run record "Hold aim of the ECO and close via cuts (route10)"
gives the causes and the stages. `make signoff` itself ends with an error,
since the timing model check fails (listed as open below); every other
check of the run passes.

| Level | Recorded run | Release run |
|---|---|---|
| `pdu_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `guthrie_pdu` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

## Release 1.0

Release 1.0 is route9: `make -j 2 signoff` in a clean clone with an empty
build folder, started at commit 815042c, whose flow and RTL every stage
used. During the run the pending list was brought up to date twice
(e926849, 8f60875), before the top's release run; the tag `v1.0` marks
8f60875, which builds the same results as 815042c. The lane gave SIGNOFF
PASS; the top gave SIGNOFF FAIL on hold at fast (-0.008 ns on one scan
data input) and one LVS short, both of which route10 removes. Its figures
are in the run record "Drain flag by street, chain removal and kept ECO
rounds".

## Targets and results

Each target has one row, with the run that gives its figure and its
commit. Route10 is the run above (commit d564b92, flow of 01c2cba).
Sign-off figures are with extracted parasitics and propagated clocks, at
slow / typical / fast. The history of every figure is in `runs/`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | route10 sign-off, bench `workload` | d564b92 |
| Decision latency | at most 10 edges | 8 | route10 sign-off, bench `latency` | d564b92 |
| Bench runs passing, top | all | 14 of 14 items | route10 sign-off | d564b92 |
| Mutants caught, top (all, control) | 85%, 70% | 100%, 95% | route10 sign-off | d564b92 |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | route10 sign-off | d564b92 |
| Cells, top level (buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 41,582 | route10 sign-off | d564b92 |
| Lane sign-off, every check, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS; setup +0.166 / +1.159 / +1.429, hold +0.190 / +0.108 / +0.047 ns | route10 | d564b92 |
| Top sign-off, every check, all modes and corners | SIGNOFF PASS | SIGNOFF PASS | route10 | d564b92 |
| Top setup, `func` and `sw_off` | 0 ns | +0.091 / +1.663 / +2.395 | route10 | d564b92 |
| Top setup, `shift` | 0 ns | +1.530 / +4.201 / +5.664 | route10 | d564b92 |
| Top hold, every mode | 0 ns | +0.198 / +0.095 / +0.036 | route10 | d564b92 |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0 | route10 | d564b92 |
| Clock slew at register pins, typical | 150 ps | 130.3 ps, none over | route10 | d564b92 |
| Port register offset from the mean clock arrival, `clk` at slow | 0.5 ns | 0.336 ns | route10 | d564b92 |
| Clock insertion at slow, top registers / SRAM pins / lane registers | none set | 2.27 to 3.30 / 2.37 to 2.65 / 2.59 to 2.76 ns, spread 1.02 ns | route10, `make sta` | d564b92 |
| Useful-skew delay chains on register clock pins | none (integration) | none | route10 | d564b92 |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 of 13 / 0 | route10 | d564b92 |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | route10 | d564b92 |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 55.92% | route10, `make sta` | d564b92 |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.635% / 0.309% / 0.634%, lane 0.039% / 0.039% / 0.049% | route10 | d564b92 |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.842% / 0.436% / 0.853% | route10, `make sta` | d564b92 |
| Power on the workload, typical | none set | 71.68 mW | route10 | d564b92 |
| Flat timing across both levels, `func` | 0 ns | setup +0.091 / +1.602 / +2.350, hold +0.173 / +0.105 / +0.051 | route10, `make sta` | d564b92 |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,510 bits, 404 cycles, 98 commands) | route10, `make sim` | d564b92 |
| Hand-off views: LEF check / model check | both pass | LEF passes on both levels; model check fails by up to 0.254 ns (top) and 1.008 ns (lane) | route10, `make views-check` | d564b92 |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers, frozen at a6ae1ec, with one change since:
  the sequencer's drain and valid flags have a second register each for the
  dispatch street (specification, sections 5.4 and 9.1).
- The self-checking testbench with its reference model, every design
  review finding and every counterexample of the sequencer models covered
  by a named test. Every surviving mutant but one is answered; the one left
  (the locator's access-stage gate enable stuck at 1) changes no output,
  because the stage behind it only loads when the gate already opens, but
  the sign-off command's proof does not finish on it.
- Murphi models of the sequencer's ordering rules (`make model`).
- The lane partition: Metal5-only grid under the top's TopMetal1 straps,
  scan chains of 212 and 213 flops, clock tree, routing, GDS, views per
  corner, and SIGNOFF PASS in both modes at all three corners.
- The top level's flow to GDS: clock trunk and region taps from the
  floorplan, repair's buffer chains removed at the tree, repair on the
  global routes with the extraction's capacitance, detailed route without
  violation, the ECO stage in rounds that keeps only a gaining round, and
  GDS with the SRAMs and lanes merged. Setup and hold are met at every
  corner in every mode, with no useful-skew chain; the ECO's hold repair
  aims above the flow's margin, and no two nets' via cuts face each other
  across 220 nm or less.
- The top level's whole sign-off run: SIGNOFF PASS on route10, recorded.
- Size, utilization, clocks, electrical limits, DRC, LVS, antenna, IR and
  power.
- The project's own checks (`make sim`, `make sta`, `make views-check`,
  `make cut-spacing-selftest`), each seen to fail on a bad input.
- The UPF of both domains (`power/guthrie_pdu.upf`), and the integration
  notes (`doc/integration.rst`).

Open (each miss stands in `signoff/pending` with its figure):
- The timing model: OpenROAD's `write_timing_model` sets the derates aside
  and gives each output one clock-to-output arc for setup and hold, so the
  model's port slacks differ from flat timing by up to 0.254 ns (top,
  `tcp_rx` input hold at slow) and 1.008 ns (lane, `idle` output hold at
  slow), against the check's 50 ps (route10).
- A rebuild from a clean clone with the flow of 01c2cba has not been run:
  route10 reuses route9's stages up to the detailed route. Two runs of one
  flow in different checkouts (route9 and a preview in the working build)
  differed from global route on, so a clean rebuild's figures can differ
  from route10's.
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
floorplan and scan check, the early sign-off run of each level, the ECO's
close-cut search on drawn cases and the timing model fit on a cut-down
model. Other targets:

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
| `make views-check-selftest` | Both view checks on bad inputs (a moved pin, the slow model against fast flat timing), which must fail |
| `make views-fit-selftest` | The timing model fit on `tests/cases/fit_model`, with values worked by hand, and a one-sided path, which must fail |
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
