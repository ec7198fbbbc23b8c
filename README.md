# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route15 (release 1.2) without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

## Status

Release 1.2 (commit 76524cb, tag `v1.2`) is signed off. Its release run,
route15, is `make -j 2 signoff` in a clean clone with an empty build
folder. It gave SIGNOFF PASS on both levels in the recorded runs and in the
runs with the release bars, and every project check of the run passed.
Release 1.1 (tag `v1.1` on c4a11da) stays buildable from its tag. The run
record "Releases 1.0 to 1.2" gives every release run and its figures.

## Targets and results

The table below gives each target against route15's result. Sign-off
figures are with extracted parasitics and propagated clocks, at slow /
typical / fast.

| Target | Limit | Route15 | Source |
|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | sign-off, bench `workload` |
| Decision latency | at most 10 edges | 8 | sign-off, bench `latency` |
| Bench runs passing, top | all | 14 of 14 items | sign-off |
| Mutants caught, top (all, control) | 85%, 70% | 96.7%, 90% | sign-off |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 98.8% | sign-off |
| Cells, top level (buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 38,979 | sign-off |
| Lane sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, setup +0.166 / +1.159 / +1.429 ns, hold +0.190 / +0.108 / +0.047 ns | sign-off |
| Top sign-off, all modes and corners | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Top setup, `func` and `sw_off` | 0 ns | +0.030 / +1.675 / +2.429 ns | sign-off |
| Top setup, `shift` | 0 ns | +1.253 / +4.070 / +5.554 ns | sign-off |
| Top hold, every mode | 0 ns | +0.284 / +0.173 / +0.099 ns | sign-off |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0 (largest load 298.8 fF against 300 fF at slow) | sign-off |
| Clock slew at register pins, typical | 150 ps | 137.4 ps | sign-off |
| Port register offset from the mean clock arrival, `clk` at slow | 0.5 ns | 0.423 ns | sign-off |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 of 13 / 0 | sign-off |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | sign-off |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 56.11% | `make sta` |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.432% / 0.309% / 0.458%, lane 0.039% / 0.039% / 0.049% | sign-off |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.589% / 0.436% / 0.634% | `make sta` |
| Power on the workload, typical | at most 60.0 mW | 50.50 mW | sign-off |
| Flat timing across both levels, `func` | 0 ns | setup +0.030 / +1.592 / +2.373 ns, hold +0.285 / +0.164 / +0.081 ns | `make sta` |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,510 bits, 404 cycles, 98 commands) | `make sim` |
| Hand-off views, LEF check and model check (50 ps) | both pass | both pass on both levels | `make views-check` |

## Open

Everything else that the block must deliver is closed, and the run records
in `runs/` describe how.
The pending list is empty. The limitations below are covered by no sign-off
check or target:

- The top times the lanes through the lane's own `write_timing_model` view,
  whose check arcs carry no derates. Flat timing of both netlists covers the
  lane boundary and meets setup and hold at every corner.
- The fitted timing models serve `func` and `sw_off`. `shift` is timed from
  the netlists, SPEF and constraints.
- Margins are thin: setup +0.030 ns at slow, the largest load 298.8 fF
  against 300 fF, and the port register offset 0.423 ns against 0.5 ns.
- The tree stage puts in 1,567 hold buffers (706 on a rebuild of release
  1.1), and the scan chains, stitched by location, cross the gated branches.
- The registers of one gate spread over their street (stage S's 191 over
  1,643 x 525 um), and the clock network has 540 buffers more than release
  1.1's rebuild.
- The top's clock arrival spreads from 2.004 to 2.972 ns at slow, and its
  late end hangs below the west and east taps.
- The SRAM read registers (4.55 mW) and the arbiter's slot registers
  (2.40 mW) stay on the free clock.
- Three mutants survive on the gated RTL. Two (the valid map's
  `high_match[26]` inverted and bit 3 of the following slot's `cmdsn & mask`
  inverted) are reached by no run of the locked bench, and the third (the
  locator's access gate enable stuck at 1) changes no output but its proof
  does not finish.
- Throughput is 0.61 commands per cycle when one session's consecutive
  commands reach the sequencer out of order.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in (Guthrie-PDU Interface, section 1).

## Running

Continuous integration runs `make ci` from a clean checkout. It runs the
sign-off command's lock, design, bench, mutant and coverage checks on both
levels, the lane through placement and its views, the top through global
placement with its constraint, endpoint, macro and supply checks, the
floorplan and scan check, the early sign-off run of each level, and the
project's self-tests on cut-down cases. The main targets are these:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels |
| `make mutants` | Mutant and coverage checks of both levels |
| `make model` | Murphi model checks, outside CI |
| `make flow` | Both levels to GDS, the top through its ECO stage |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, the views and their checks, `sim` and `sta` (hours, run as `make -j 2 signoff`) |
| `make views`, `make views-check` | Hand-off views and their checks |
| `make sim` | Gate-level scan shift, four-state reset and domain-off simulations |
| `make sta` | Flat timing, utilization, clock skew and summed IR drop |
| `make power-breakdown` | Power of a sign-off run by unit and register group |
| `make pictures`, `make top-picture`, `make ir-maps` | The pictures in `runs/` |

The self-tests (`make views-check-selftest`, `make views-fit-selftest`,
`make power-selftest`, `make cut-spacing-selftest`, `make model-faults`)
run each check on bad inputs that it must reject, such as a moved pin or a
wrong rule of the models.

Every stage keeps a hash of its inputs and is redone only when their content
changes, so `make signoff` in a clean checkout rebuilds every result from
committed files.

## Views

`make views` writes the hand-off views of both levels under `build/views/`:
GDS with the SRAMs and lanes merged, a LEF abstract, Liberty models per
corner in `func`, netlists with and without supply pins, SPEF per corner,
SDC per mode and the UPF. Each Liberty model is written by
`write_timing_model` and then fitted to flat timing of both levels, derates
included (Guthrie-PDU Integration Notes, section 7). `make views-check`
compares every LEF pin and supply tap with the routed DEF, and each model's
port slacks with flat timing at the same corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the command sequencer's ordering rules |
| `constraints/` | SDC by level, for the modes `func`, `sw_off` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages of both levels |
| `scripts/` | Project checks, gate-level simulations, timing, IR, power and picture scripts |
| `signoff/` | Sign-off configuration and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, ordering rules, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |
| `power/` | UPF of the two power domains |
| `tests/cases/` | Inputs of the self-tests, worked by hand |

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only `SIGNOFF PASS` from a whole `signoff run` counts), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
