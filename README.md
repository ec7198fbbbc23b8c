# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route15 (release 1.2) without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

**Status.** Release 1.2 (commit 76524cb, tag `v1.2`) is signed off:
`make -j 2 signoff` in a clean clone with an empty build folder (route15)
ended with SIGNOFF PASS on both levels, in the runs recorded with
`--record` and in the runs with the release bars, and every project check
of the run passed: flat timing, utilization, IR, the gate-level
simulations and both view checks. Its workload power is 50.50 mW
against 60.0 mW (release 1.1: 71.68 mW). Release 1.1 (tag `v1.1` on
c4a11da) stays buildable from its tag. The items under "Open" below are
limitations that no sign-off check or target covers.

## Release 1.2

Release 1.2 cuts the workload's power from 71.68 to 50.50 mW with every
figure that release 1.1 meets held. Route15 is `make -j 2 signoff` in a
clean clone of 76524cb with an empty build folder and an empty HOME, begun
at 09:14 and ended at 12:16 with no failed target (3 h 02 min),
run once without a stop.

| Level | Recorded run | Release run |
|---|---|---|
| `pdu_lane` | SIGNOFF PASS (26 passed) | SIGNOFF PASS (27 passed) |
| `guthrie_pdu` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

What changed from release 1.1:
- RTL (219a7bd, 0ea6b55, 6571f1e): 42 clock gates through `clock_gate` on
  the command FIFO's input, first, second and store entries, the free map by
  group, the valid map by 32-bit word and its range matches, and the
  sequencer's stage S and age 2 (specification, section 11.2). Function,
  bench and interface are unchanged.
- Clock tree (d928b9b, 38c3e36, 877a630): gates whose registers lie on port
  paths aim at the tree's mean arrival, the hung gates are corrected again
  after hold repair, and each ECO round moves a port-path gate whose port
  registers reach over 0.3 ns from the mean (specification, section 10).
- ECO (d928b9b, d8548ac, 76524cb): useful skew on registers that still miss
  setup and have room on their outputs and their hold; up to four retries
  of a detailed route stopped by DRT-1231; rounds judged against 0.03 ns of
  setup and 0.01 ns of hold.

| Figure (typical unless named) | Release 1.1 (rebuild of 2ef2281) | Release 1.2 (route15) |
|---|---|---|
| Workload power, whole block | 71.67 mW | 50.50 mW (goal 60.0 mW) |
| Clock network / registers / lanes and SRAMs / logic | 31.58 / 24.15 / 13.50 / 2.45 mW | 22.50 / 12.18 / 13.50 / 2.32 mW |
| By unit, registers with their tree: `u_sequencer`, `u_command_fifo`, `u_free_map`, `u_valid_map`, `u_arbiter` | 11.14, 10.79, 6.92, 6.10, 2.48 mW | 9.91, 2.13, 1.17, 1.00, 2.51 mW |
| Clock buffers / gates / wire / capacitance | 2,200 / 61 / 496,585 um / 154.40 pF | 2,740 / 103 / 551,260 um / 168.75 pF |
| Setup, `func` and `sw_off`, slow / typ / fast | +0.091 / +1.662 / +2.395 ns (route11) | +0.030 / +1.675 / +2.429 ns |
| Setup, `shift` | +1.529 / +4.201 / +5.663 ns (route11) | +1.253 / +4.070 / +5.554 ns |
| Hold, every mode | +0.198 / +0.095 / +0.036 ns (route11) | +0.284 / +0.173 / +0.099 ns |
| Port register offset, `clk` at slow (limit 0.5 ns) | 0.336 ns (route11) | 0.423 ns |
| Clock slew at typical (limit 150 ps) | 130.3 ps (route11) | 137.4 ps |
| Setup lost between global and detailed route | about 1 ns (route9) | 0.16 ns (-0.438 to -0.601 ns) |
| Useful-skew buffers on register clock pins | none | 216 on 76 of the sequencer's registers, added by the ECO |

The numbers of the last column come from route15's sign-off runs and
`make power-breakdown` on its final database; the power of release 1.1 by
group and unit is that of its rebuild on this machine, route11r (run
record "Clock gating for the workload's power (route12 and route13)").
The run record "Port-path gates, useful skew at the ECO and release 1.2
(route15)" gives the stages, the ECO rounds and the clock spread. Before
route15, route12 (5caf2bc) and route13 (6571f1e) met the power goal but
failed the top's sign-off on setup at slow and on the port register offset,
and route14 (877a630) was stopped in its ECO once route15 had begun.

Between machines. A rebuild of release 1.1 on another machine equalled
this machine's tree stage and global route, and departed from route11's
machine at global route's incremental repair (3,409,252 against
3,409,667 um2 after it); the cause is not found. The sign-off figures then
moved by up to 0.015 ns of setup in `func` and `sw_off`, 0.237 ns in
`shift` and 0.004 ns of hold at fast. The ECO's goals of 0.03 ns of setup
and 0.01 ns of hold are twice that movement; each stage repeats exactly
when run twice on one machine at the committed thread counts (route14 and
route15 gave the same tree stage and global route).

## Release 1.1

Release 1.1 is route11: `make -j 2 signoff` in a clean clone of a322937
with an empty build folder, begun at 16:58 and ended at 19:47 with exit
status 0 (2 h 49 min). It was stopped and started again twice in the same
clone, after pulls that changed only the views' scripts, the flat timing
script and the pending list: at aa78388 (the top's detailed route was
redone) and at c4a11da (the ECO was redone). Every kept stage had inputs
of the same content, and every stage's result is that of c4a11da, which
the tag `v1.1` marks. The run record "Fitted timing models and release
1.1 (route11)" gives the run and the timing model fit.

| Level | Recorded run | Release run |
|---|---|---|
| `pdu_lane` | SIGNOFF PASS (26 passed) | SIGNOFF PASS (27 passed) |
| `guthrie_pdu` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

Route11 repeats route10's ECO rounds and sign-off figures exactly;
route10 took release 1.0's database up to the detailed route and is
recorded in "Hold aim of the ECO and close via cuts (route10)".

Release 1.0 (route9, tag `v1.0` on 8f60875) was the first clean-clone
release. Its top level gave SIGNOFF FAIL on hold at fast (-0.008 ns on one
scan data input) and one LVS short, which route10's ECO removed; its
figures are in "Drain flag by street, chain removal and kept ECO rounds".

## Targets and results

Each target has one row, with the run that gives its figure and its
commit. Route15 is release 1.2 (commit 76524cb). Sign-off figures are with
extracted parasitics and propagated clocks, at slow / typical / fast. The
history of every figure is in `runs/`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | route15 sign-off, bench `workload` | 76524cb |
| Decision latency | at most 10 edges | 8 | route15 sign-off, bench `latency` | 76524cb |
| Bench runs passing, top | all | 14 of 14 items | route15 sign-off | 76524cb |
| Mutants caught, top (all, control) | 85%, 70% | 96.7%, 90% | route15 sign-off | 76524cb |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | route15 sign-off | 76524cb |
| Cells, top level (buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 38,979 | route15 sign-off | 76524cb |
| Lane sign-off, every check, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS; setup +0.166 / +1.159 / +1.429, hold +0.190 / +0.108 / +0.047 ns | route15 | 76524cb |
| Top sign-off, every check, all modes and corners | SIGNOFF PASS | SIGNOFF PASS | route15 | 76524cb |
| Top setup, `func` and `sw_off` | 0 ns | +0.030 / +1.675 / +2.429 | route15 | 76524cb |
| Top setup, `shift` | 0 ns | +1.253 / +4.070 / +5.554 | route15 | 76524cb |
| Top hold, every mode | 0 ns | +0.284 / +0.173 / +0.099 | route15 | 76524cb |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0 (worst load 298.8 fF against 300 fF at slow) | route15 | 76524cb |
| Clock slew at register pins, typical | 150 ps | 137.4 ps, none over | route15 | 76524cb |
| Port register offset from the mean clock arrival, `clk` at slow | 0.5 ns | 0.423 ns | route15 | 76524cb |
| Clock insertion at slow, top registers / SRAM pins / lane registers | none set | 2.004 to 2.972 / 2.036 to 2.380 / 2.362 to 2.670 ns, spread 0.968 ns | route15, `make sta` | 76524cb |
| Useful-skew buffers on register clock pins | none set | 216 `sg13g2_buf_4` on 76 registers, added by the ECO (specification, section 10) | route15 | 76524cb |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 of 13 / 0 | route15 | 76524cb |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | route15 | 76524cb |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 56.11% | route15, `make sta` | 76524cb |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.432% / 0.309% / 0.458%, lane 0.039% / 0.039% / 0.049% | route15 | 76524cb |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.589% / 0.436% / 0.634% | route15, `make sta` | 76524cb |
| Power on the workload, typical | at most 60.0 mW (release 1.2) | 50.50 mW (release 1.1: 71.68 mW) | route15 sign-off | 76524cb |
| Flat timing across both levels, `func` | 0 ns | setup +0.030 / +1.592 / +2.373, hold +0.285 / +0.164 / +0.081 | route15, `make sta` | 76524cb |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,510 bits, 404 cycles, 98 commands) | route15, `make sim` | 76524cb |
| Hand-off views: LEF check / model check (50 ps) | both pass | both pass on both levels; model within 0.033 ns of flat timing in every group, corner and condition | route11, `make views-check` | c4a11da |

## Closed and open

Closed:
- RTL of every unit at full size, with all 12 SRAMs, clock gates and
  synchronizers behind wrappers, frozen at a6ae1ec, with two changes since:
  the sequencer's drain and valid flags have a second register each for the
  dispatch street, and the clock gates of release 1.2 (specification,
  sections 5.4, 9.1 and 11.2).
- The self-checking testbench with its reference model, every design
  review finding and every counterexample of the sequencer models covered
  by a named test. On release 1.1's RTL every surviving mutant but one was
  answered; on the gated RTL three survive (listed under "Open").
- Murphi models of the sequencer's ordering rules (`make model`).
- The lane partition: Metal5-only grid under the top's TopMetal1 straps,
  scan chains of 212 and 213 flops, clock tree, routing, GDS, views per
  corner, and SIGNOFF PASS in both modes at all three corners.
- The top level's flow to GDS: clock trunk and region taps from the
  floorplan, repair's buffer chains removed at the tree, repair on the
  global routes with the extraction's capacitance, detailed route without
  violation, the ECO stage in rounds that keeps only a gaining round, and
  GDS with the SRAMs and lanes merged. Setup and hold are met at every
  corner in every mode; the ECO's hold repair aims above the flow's margin,
  its rounds are judged against 0.03 ns of setup and 0.01 ns of hold, it
  skews single registers that still miss setup and have room, and no two
  nets' via cuts face each other across 220 nm or less.
- Clock gates on port paths aimed at the tree's mean arrival at the tree
  stage and in each ECO round (port register offset 0.423 ns on route15,
  from route13's 0.603 ns).
- The top level's whole sign-off run: SIGNOFF PASS on route15, recorded,
  and with the release bars.
- Rebuilds from a clean clone: release 1.1 (route11), whose figures equal
  route10's, and release 1.2 (route15).
- The timing models: `write_timing_model`'s model fitted to flat timing
  (`scripts/views/fit_model.py`), within 0.033 ns of flat timing with the
  constraints' drivers and loads and with small drivers and 0.1 pF loads.
- Size, utilization, clocks, electrical limits, DRC, LVS, antenna, IR and
  power.
- The project's own checks (`make sim`, `make sta`, `make views-check`,
  `make cut-spacing-selftest`, `make views-fit-selftest`,
  `make power-selftest`), each seen to fail on a bad input.
- The power breakdown by unit and register group and the workload's
  register and gate activity (`make power-breakdown`,
  `make power-activity`), and the power goal of 60.0 mW met and signed off
  on route15 (50.50 mW: clock network 22.50 mW from 31.58, registers
  12.18 mW from 24.15).
- The ECO stops a round only with no pin over its slew or capacitance
  limit (a rebuild of release 1.1 here kept three drivers at 311 fF
  against 300 fF and failed the electrical check).
- The UPF of both domains (`power/guthrie_pdu.upf`), and the integration
  notes (`doc/integration.rst`).

Open (limitations that no sign-off check or target covers; the pending
list is empty):
- The top's flow and sign-off time the lanes through the lane's own
  `write_timing_model` view, whose check arcs carry no derates and whose
  outputs have one clock-to-output arc. Flat timing of both netlists
  (`make sta`) covers the lane boundary and meets setup and hold at every
  corner. The fitted model cannot take its place there, since its
  clock-to-output arcs are off in `shift`.
- The fitted models serve `func` and `sw_off`; `shift` is timed from the
  netlists, SPEF and constraints.
- Margins on route15 are thin in places: setup +0.030 ns at slow (the
  ECO's goal, twice the 0.015 ns that a rebuild on another machine moved),
  the largest load 298.8 fF against 300 fF at slow, and the port register
  offset 0.423 ns against 0.5 ns. A rebuild elsewhere that departs at
  global route, as release 1.1's did, could cross the load limit; no
  margin is kept on loads beyond repair's 20%.
- The tree stage puts in 1,567 hold buffers (1,194 and 373 in its two
  hold repairs), against 706 for a rebuild of release 1.1 here; scan chains
  stitched by location cross the gated branches.
- The registers of one gate spread over their street (stage S's 191 over
  1,643 x 525 um, the beat gate's 65 over 2,242 x 605 um); keeping them
  together is not done. The clock network has 540 buffers more than
  release 1.1's rebuild, 216 of them useful-skew buffers.
- The clock arrival at the top's registers spreads from 2.004 to 2.972 ns
  at slow (route15, `make sta`). Its latest tenth hangs mostly below the
  west and east taps (414 and 228 of 832), whose paths from the clock port
  take 0.24 ns longer than the middle tenth's; the trunk's pads balance the
  regions' medians, not their tails. Not removed.
- The SRAM read registers (4.55 mW) and the arbiter's slot registers
  (2.40 mW) stay on the free clock.
- Mutants on the gated RTL (route15 sign-off, 96.7% / 90%): survivors are
  the valid map's `high_match[26]` inverted and bit 3 of the following
  slot's `cmdsn & mask` inverted, which no run of the locked bench reaches,
  and the locator's access gate enable stuck at 1, which changes no output
  but whose proof does not finish. No project bench beside the locked one
  answers them yet.
- Throughput when one session's consecutive commands reach the sequencer out
  of order: 0.61 commands per cycle.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in; the interface document says so.

## Views

`make views` writes the hand-off views of both levels under `build/views/`
from the final databases: GDS with the SRAMs and lanes merged, a LEF
abstract, Liberty models per corner in `func`, netlists with and without
supply pins, SPEF per corner, SDC per mode and the UPF. Each Liberty model
is written by `write_timing_model` in a session with only its corner and
then fitted to flat timing of both levels' netlists and parasitics: the
block's derates included, constraint tables over the data and the clock
transition, and late and early clock-to-output arcs (the integration
notes, section 7, say how the chip uses them). `make views-check` compares
every LEF pin and supply tap with the routed DEF, and each model's port
slacks with flat timing at the same corner under two drive and load
conditions; `make views-check-selftest` shows both checks failing on a
moved pin and on a model timed against the wrong corner. The integration
notes (`doc/integration.rst`) describe the views, the power sequencing and
the known limitations.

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
close-cut search on drawn cases, the timing model fit on a cut-down model
and the power scripts on cut-down cases. Other targets:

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
| `make power-activity` | The RTL's workload run in Verilator with a value dump, and each register group's changing edges and each clock gate's open edges |
| `make power-breakdown` | A sign-off run's power by unit and register group, the clock tree shared by its sinks, and the clock network's buffers, wire and capacitance |
| `make power-selftest` | Both power scripts on cut-down cases worked by hand, and on a dump and a netlist that each must fail |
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
