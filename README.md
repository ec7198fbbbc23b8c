# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route16 (release 1.3; route17 drew the same layout) without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

## Status

Release 1.3 (commit ade6f04, tag `v1.3`) adds the Data-Out F check (error
cause 8) and the ID register's functional revision 0x01 to release 1.2 as
an ECO on release 1.2's rebuilt routed top (Guthrie-PDU Specification,
section 14). Its release run, route17, is one uninterrupted
`make -j 3 signoff` of ade6f04 in a clean clone with an empty build folder
and an empty HOME (2 h 41 min). It rebuilt both levels of release 1.2 and
the ECO, gave SIGNOFF PASS for `pdu_lane`, `guthrie_pdu` and the ECO's
configuration `guthrie_pdu_eco` in the recorded runs and in the runs with
the release bars, and every project check (views, `sim`, `sta`) passed on
the ECO's final netlists in the same run. Route17 repeats route16 figure
for figure. Releases 1.1 and 1.2 (tags `v1.1` and `v1.2`) stay buildable
from their tags. Later commits add `make formal`, a fix to
`make sim-faults` and these records, and change no design input. The run
records "The Data-Out F check as an ECO and release 1.3 (route16 and
route17)" and "Releases 1.0 to 1.2" give the runs and their figures.

## Targets and results

The table below gives each target against route17's result for the
top level after the ECO. Sign-off figures are with extracted parasitics
and propagated clocks, at slow / typical / fast.

| Target | Limit | Route17 | Source |
|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | ECO sign-off, bench `workload` |
| Decision latency | at most 10 edges | 8 | ECO sign-off, bench `latency` |
| Bench runs passing, patched top | all | 15 of 15 items (11 runs, `final` among them) | ECO sign-off |
| Mutants caught, patched top (all, control) | 85%, 70% | 96.7%, 95% | ECO sign-off |
| Coverage, patched top (lines / branches) | 90% / 90% | 99.6% / 99.0% | ECO sign-off |
| Cells, top level (buffers and ties aside) | at most 87,000 (1.5 x 58,000) | 39,023 | ECO sign-off |
| Lane sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, setup +0.166 / +1.159 / +1.429 ns, hold +0.190 / +0.108 / +0.047 ns | lane sign-off |
| Release 1.2 top, rebuilt | SIGNOFF PASS | SIGNOFF PASS, route15's figures to the picosecond | base sign-off |
| Top after the ECO, all modes and corners | SIGNOFF PASS | SIGNOFF PASS | ECO sign-off |
| Frozen layout: ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2 | unchanged, but the removed tie cell and the new clock sinks | 0 changes; 1 cell removed, 10 clock sinks added, 0 resized, 0 moved, 173 nets rerouted | ECO sign-off |
| Cells added by the ECO | at most 49 | 37 (40 with the antenna diodes) | ECO sign-off |
| Paths through the patch, every mode, slow and fast | 0.03 ns setup, 0.01 ns hold | setup +0.616 ns, hold +0.140 ns at worst | ECO route stage |
| Top setup, `func` and `sw_off` | 0 ns | +0.032 / +1.675 / +2.430 ns | ECO sign-off |
| Top setup, `shift` | 0 ns | +0.867 / +3.826 / +5.401 ns | ECO sign-off |
| Top hold, every mode | 0 ns | +0.284 / +0.172 / +0.099 ns | ECO sign-off |
| Top slew, capacitance and fanout pins over | 0 | 0 / 0 / 0 (largest load 298.8 fF against 300 fF at slow) | ECO sign-off |
| Clock slew at register pins, typical | 150 ps | 138.1 ps | ECO sign-off |
| Port register offset from the mean clock arrival, `clk` at slow | 0.5 ns | 0.424 ns | ECO sign-off |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 of 13 / 0 | ECO sign-off |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | ECO sign-off |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 56.13% | `make sta` |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | top 0.432% / 0.309% / 0.458%, lane 0.039% / 0.039% / 0.049% | sign-off |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.589% / 0.436% / 0.634% | `make sta` |
| Power on the workload, typical | at most 60.0 mW | 50.51 mW | ECO sign-off |
| Flat timing across both levels, `func` | 0 ns | setup +0.032 / +1.586 / +2.368 ns, hold +0.285 / +0.158 / +0.076 ns | `make sta` |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass (8,779 bits, 404 cycles, 109 commands and 14 Data-Out with 6 of wrong F) | `make sim` |
| Hand-off views, LEF check and model check (50 ps) | both pass | both pass on both levels | `make views-check` |

## Open

Everything else that the block must deliver is closed, and the run records
in `runs/` describe how. The pending list is empty. The limitations below
are covered by no sign-off check or target:

- The top times the lanes through the lane's own `write_timing_model` view,
  whose check arcs carry no derates. Flat timing of both netlists covers the
  lane boundary and meets setup and hold at every corner.
- The fitted timing models serve `func` and `sw_off`. `shift` is timed from
  the netlists, SPEF and constraints.
- Margins are thin: setup +0.032 ns at slow, the largest load 298.8 fF
  against 300 fF, and the port register offset 0.424 ns against 0.5 ns.
  The ECO keeps release 1.2's cells and tree, so it changes none of them.
- The tree stage puts in 1,567 hold buffers (706 on a rebuild of release
  1.1), and the scan chains, stitched by location, cross the gated branches.
- The registers of one gate spread over their street (stage S's 191 over
  1,643 x 525 um), and the clock network has 540 buffers more than release
  1.1's rebuild.
- The top's clock arrival spreads from about 2.0 to 2.97 ns at slow, and its
  late end hangs below the west and east taps.
- The SRAM read registers (4.55 mW) and the arbiter's slot registers
  (2.40 mW) stay on the free clock.
- Two mutants survive on the patched RTL, and `signoff` counts both.
  Bit 3 of the following slot's `cmdsn & mask` inverted changes only a
  value that the drain engine writes without a trigger; `make formal`
  proves that such a value never reaches a drain request, given the
  four-trigger bound of the ordering rules, which it assumes. The
  locator's access gate enable stuck at 1 reloads the Access registers
  while the Check stage does not read them, and changes no output; no
  check proves this.
- Throughput is 0.61 commands per cycle when one session's consecutive
  commands reach the sequencer out of order.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in (Guthrie-PDU Interface, section 1).

## Running

Continuous integration runs `make ci` from a clean checkout. It runs the
sign-off command's lock, design and bench checks on both levels and on the
ECO's patched copy, the mutant and coverage checks on the lane and the
patched copy (the top's RTL is frozen, and `make signoff` runs its own),
the lane through placement and its views, the top through global placement
with its constraint, endpoint, macro and supply checks, the floorplan and
scan check, the early sign-off run of each level and of the ECO's
synthesized netlist, and the project's self-tests on cut-down cases. The
main targets are these:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels and of the ECO |
| `make mutants` | Mutant and coverage checks of the lane and of the ECO's patched RTL |
| `make model` | Murphi model checks, outside CI |
| `make formal` | SymbiYosys proof on the drain engine and its fault, in CI |
| `make flow` | Both levels of release 1.2 to GDS, the top through its ECO stage |
| `make eco-final` | The release 1.3 ECO: patched RTL and testbench, synthesis, patch, route and final database |
| `make signoff` | Every level from a clean checkout to GDS, the ECO included, the sign-off command on each, the views and their checks, `sim` and `sta` on the ECO's netlists (hours, run as `make -j 3 signoff`) |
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

`make views` writes the hand-off views of the lane and of the top after its
ECO under `build/views/`:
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
| `formal/` | SymbiYosys proofs |
| `constraints/` | SDC by level, for the modes `func`, `sw_off` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages of both levels and of the ECO |
| `eco/` | The ECO's RTL and testbench patches against the frozen files |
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
Icarus Verilog, SymbiYosys (`sby`), KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
