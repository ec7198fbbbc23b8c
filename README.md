# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route9, the run of release 1.0, without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

**The design is not signed off.** Release 1.0 (below) rebuilt both levels
from a clean clone. The lane partition passes its sign-off run. The top
level passes every sign-off check but two: hold at the fast corner misses
by 0.008 ns on one scan data input, and LVS finds one short between two
nets at one cell. The timing models of both levels also miss their own
check against flat timing. Every miss stands in `signoff/pending`.

## Release 1.0

Release 1.0 is route9: `make -j 2 signoff` in a clean clone with an empty
build folder, started at commit 815042c, whose flow and RTL every stage
used. During the run the pending list was brought up to date twice
(e926849, 8f60875), before the top's release run; the tag `v1.0` marks
8f60875, which builds the same results as 815042c. The run rebuilt both
levels to GDS, ran the ECO, the sign-off command on each level with
`--record` and then with the release bars, the view checks, `make sim` and
`make sta`. Its figures are in `runs/signoff.csv` and below; the run record
"Drain flag by street, chain removal and kept ECO rounds" gives the stages.

| Level | Recorded run | Release run |
|---|---|---|
| `pdu_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `guthrie_pdu` | SIGNOFF FAIL: slack (hold at fast) and LVS (one short) | SIGNOFF FAIL: the same, listed as open |

## Targets and results

Each target has one row, with the run that gives its figure and its
commit. Route9 is the release run above (commit 815042c, tag `v1.0`).
Sign-off figures are with extracted parasitics and propagated clocks, at
slow / typical / fast. The history of every figure is in `runs/`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | route9 sign-off, bench `workload` | 815042c |
| Decision latency | at most 10 edges | 8 | route9 sign-off, bench `latency` | 815042c |
| Bench runs passing, top | all | 14 of 14 items | route9 sign-off | 815042c |
| Mutants caught, top (all, control) | 85%, 70% | 100%, 95% | route9 sign-off | 815042c |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | route9 sign-off | 815042c |
| Cells, top level (buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 41,582 | route9 sign-off | 815042c |
| Lane sign-off, every check, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS; setup +0.166 / +1.159 / +1.429, hold +0.190 / +0.108 / +0.047 ns | route9 | 815042c |
| Top sign-off, every check, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: slack and LVS | route9 | 815042c |
| Top setup, `func` and `sw_off` | 0 ns | +0.050 / +1.667 / +2.367 | route9 | 815042c |
| Top setup, `shift` | 0 ns | +1.537 / +4.231 / +5.674 | route9 | 815042c |
| Top hold, every mode | 0 ns | +0.129 / +0.085 / -0.008 (one endpoint, `u_sequencer.u_free_map.free_bits[39]` scan data input) | route9 | 815042c |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0 | route9 | 815042c |
| Clock slew at register pins, typical | 150 ps | 130.4 ps, none over | route9 | 815042c |
| Port register offset from the mean clock arrival, `clk` at slow | 0.5 ns | 0.339 ns | route9 | 815042c |
| Clock insertion at slow, top registers / SRAM pins / lane registers | none set | 2.27 to 3.30 / 2.39 to 2.65 / 2.59 to 2.76 ns, spread 1.03 ns | route9, `make sta` | 815042c |
| Useful-skew delay chains on register clock pins | none (integration) | none | route9 | 815042c |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 12 of 13 (one short) / 0 | route9 | 815042c |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | route9 | 815042c |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 55.72% | route9, `make sta` | 815042c |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.635% / 0.309% / 0.634%, lane 0.039% / 0.039% / 0.049% | route9 | 815042c |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.843% / 0.436% / 0.854% | route9, `make sta` | 815042c |
| Power on the workload, typical | none set | 71.67 mW (clock 31.6 mW) | route9 | 815042c |
| Flat timing across both levels, `func` | 0 ns | setup +0.050 / +1.607 / +2.322, hold +0.129 / +0.085 / -0.008 | route9, `make sta` | 815042c |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,510 bits, 404 cycles, 98 commands) | route9, `make sim` | 815042c |
| Hand-off views: LEF check / model check | both pass | LEF passes on both levels; model check fails by up to 0.285 ns (top) and 1.008 ns (lane) | route9, `make views-check` | 815042c |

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
  GDS with the SRAMs and lanes merged. Setup is met at every corner in every
  mode, with no useful-skew chain.
- Size, utilization, clocks, electrical limits, DRC, antenna, IR and power.
- The project's own checks (`make sim`, `make sta`, `make views-check`),
  each seen to fail on a bad input.
- The UPF of both domains (`power/guthrie_pdu.upf`), and the integration
  notes (`doc/integration.rst`).

Open (each miss stands in `signoff/pending` with its figure):
- Hold at the fast corner: -0.008 ns on one endpoint of route9 (a scan data
  input of `u_sequencer.u_free_map`), in every mode. The ECO's third round,
  which repaired it, stopped in detailed routing on the router's
  connectivity check (DRT-0206) on five nets, also after they were routed
  again, and was dropped for the second round.
- LVS: one short between `_08965_` and `_08987_` at pins B and C of one
  `sg13g2_nor3_1` (2,569 x 930 um). The ECO's detailed route of that round
  reported no violation; the cause is not found. A preview of the same flow
  in the working build has no short.
- The timing model: OpenROAD's `write_timing_model` sets the derates aside
  and gives each output one clock-to-output arc for setup and hold, so the
  model's port slacks differ from flat timing by up to 0.285 ns (top,
  `tcp_r2t_` input setup at slow) and 1.008 ns (lane, `idle` output hold),
  against the check's 50 ps.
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
