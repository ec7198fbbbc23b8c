# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Routed top level of route23 without routing, grid and fill: lanes 0 and 1 and the switched lanes 2 and 3 in the west column, the six SRAM rows with their keep-outs, and the standard cells in the three streets, the arbiter column and the output column](runs/guthrie_pdu_layout.png)

## Status

The current layout is route23, layout revision B (Guthrie-PDU
Specification, section 15) with antenna diodes at the macros' edges. The
SRAM views and the lane's abstract give no gate areas, so the sign-off
command's antenna check could not see nets into and out of the macros, and
route22's GDS broke the rule on ten of them. The top now puts a diode beside
every macro input that no tie drives and beside every gate that a lane
drives, and `make antenna-check` judges both levels' GDS with the macros'
own cells by a stricter copy of the kit's deck. On route23 it found no gate
over the rule. The sign-off command gave SIGNOFF PASS for `pdu_lane` and
`guthrie_pdu` in the recorded runs and in the runs with the release bars,
with the setup and hold goals met on both levels. The bench also catches two one-line RTL faults that every
earlier test passed (`make mutant-cases`). The figures below come from
route23 (run record "Antenna diodes at the macros' edges (route23)"). Flat
timing of both netlists misses hold at the fast corner by 0.009 ns on
three lane input registers, which is open.

Route23 was one `make -j 3 signoff` of commit 10ac11d in a clean clone with
an empty build folder and an empty HOME. It ran without a stop and ended
with exit 2, because `make sta`'s flat timing failed; every other project
check passed. The bench commits 3d213d5 and
acfaad8 were pulled into its clone before the first sign-off run; they
change no input of a layout stage. Commits after acfaad8 change only
documents and records. No release tag was made for route23; release 1.3
(tag `v1.3`, commit ade6f04) stays the release handed over, and releases
1.0 to 1.3 stay buildable from their tags.

## Targets and results

The table below gives each target against route23's result. Sign-off
figures are with extracted parasitics and propagated clocks, at slow /
typical / fast, and the release 1.3 column gives route17's.

| Target | Limit | Release 1.3 | Route23 | Source |
|---|---|---|---|---|
| Commands per cycle, burst in CmdSN order | at least 1.0 | 1.00 | 1.00 | sign-off, bench `workload` |
| Decision latency | at most 10 edges | 8 | 8 | sign-off, bench `latency` |
| Bench runs passing, top | all | 15 of 15 | 15 of 15 items (11 runs) | sign-off |
| Mutants caught, top (all, control) | 85%, 70% | 96.7%, 95% | 96.7%, 95% | sign-off |
| Mutants caught, lane (all, control) | 85%, 70% | | 100%, 100% | lane sign-off |
| Coverage, top (lines / branches) | 90% / 90% | 99.6% / 99.0% | 99.6% / 99.0% | sign-off |
| Lane sign-off, both modes | SIGNOFF PASS | PASS | SIGNOFF PASS | lane sign-off |
| Top sign-off, all modes and corners | SIGNOFF PASS | PASS | SIGNOFF PASS | sign-off |
| Lane setup, slow | at least +0.100 ns | +0.166 ns | +0.125 / +1.146 / +1.427 ns | lane goal |
| Lane hold, fast | at least +0.030 ns | +0.047 ns | +0.147 / +0.080 / +0.031 ns | lane goal |
| Top setup, `func` and `sw_off` | at least +0.100 ns | +0.030 ns | +0.248 / +1.662 / +2.384 ns | top goal |
| Top setup, `shift` | 0 ns | +1.253 ns | +2.344 / +4.599 / +5.811 ns | sign-off |
| Top hold, every mode | at least +0.030 ns | +0.099 ns | +0.232 / +0.174 / +0.106 ns | top goal |
| Largest load against the library limit, any corner | at most 90% | 99.6% | 84.2% (252.5 of 300 fF at slow) | `make sta` |
| Largest slew against the library limit, any corner | at most 90% | 94.5% | 82.8% (0.493 of 0.595 ns at slow, an SRAM data pin) | `make sta` |
| Port register offset, `clk`, `func` and `sw_off`, slow | at most 0.400 ns | 0.424 ns | 0.309 ns | sign-off port-skew items, `make sta` |
| Clock slew at register pins, typical | 150 ps | 137.4 ps | 132.4 ps | sign-off |
| Top DRC / LVS / antenna nets | 0 / 13 of 13 / 0 | 0 / 13 / 0 | 0 / 13 of 13 / 0 | sign-off |
| GDS antenna ratio with the macros' cells, both levels | 200, at most 220 may stand | not run | no gate over 200 on either level (route22's rebuild: 10 nets at 221 to 954, 4 at 201 to 208) | `make antenna-check` |
| Written RTL faults caught by the bench | every listed fault | | 2 of 2 (`tests/cases/mutants/`) | `make mutant-cases` |
| Die area | at most 5,556,200 um2 | 5,556,186 um2 | 5,556,186 um2 | sign-off |
| Utilization, all levels' cells and SRAMs over the core | 55.5% to 56.5% | 56.13% | 56.12% | `make sta` |
| Static IR drop per level, VDD / VDD_SW / VSS | 1.1% top, 0.5% lane | 0.432 / 0.309 / 0.458% | top 0.488 / 0.314 / 0.467%, lane 0.068% | sign-off |
| Static IR drop summed over both levels at 1.25 times the power | 2% | 0.634% | 0.659 / 0.440 / 0.668% | `make sta` |
| Power on the workload, typical | at most 60.0 mW | 50.51 mW | 49.88 mW | top goal |
| Spare groups, top / each lane | 30 / 3 | none | 30 / 3, 480 and 48 cells with their ties, 16 revision ties; pass | `make spares-check` |
| Scan shift, four-state reset, domain-off on the final netlists | pass | pass | scan 8,511 bits, reset 404 cycles, ID 0x4750_0101, domain-off 109 commands, 14 Data-Out with 6 of wrong F, 0 unknowns | `make sim` |
| Hand-off views, LEF check and model check (50 ps) | both pass | both pass | both pass on both levels at every corner | `make views-check` |
| Flat timing of both final netlists, every mode and corner | setup and hold met | met | setup met; hold missed at fast by up to 0.009 ns on 3 lane 0 input registers | `make sta` |
| Pins against release 1.3 | equal | | all 663 signal pins equal to release 1.3's pin table and to route22's rebuild; the lane's LEF and final netlist equal route22's rebuild | run record |

## Open

The pending list (`signoff/pending`) holds two rows of the project's own.
`flat_hold` is a miss of route23. Flat timing of both final netlists
(`make sta`) misses hold at the fast corner by 0.009, 0.006 and 0.004 ns
on three registers of `u_lane0`'s input stage, fed from `tcp_rx0_session[7]`,
`tcp_rx0_session[5]` and `tcp_rx0_data[5]`, in every mode. The routed
repair and the sign-off command time the lane through its timing model,
whose hold check arcs carry no derates, and read +0.106 ns, so
`make signoff` ends on this check. `macro_antennas` has a reason that
starts with `tool:`. The sign-off command's
antenna check reads `check_antennas` on the LEF views, in which the SRAMs
and the lane's abstract have no gate areas, so it passed route22's rebuild
while its GDS broke the rule on ten nets across the macros' edges.
`make antenna-check` stands in for it on both levels' GDS, with the macros'
own cells, and passed on route23. The limitations below are covered by no
sign-off check or target:

- The GDS antenna check is a copy of the kit's deck made at run time by
  three edits. A ratio of at most 220 against the rule of 200 may stand in
  it (Guthrie-PDU Specification, section 13); route23 has no gate over 200.
- The bench's checks of the two written RTL faults leave gaps. The same
  fault on the statistics word's write would escape, since the last table
  operation before the `resets` run's core reset is a control-word read,
  and on the ExpCmdSN and MaxCmdSN words it would escape, since the bench
  takes those as undefined after a reset. `d_write_control <= config_write`
  alone appears to change no output, which is not proven. The free map's
  patterns cover the join from bit 0 of a group word only.
- The top's LEF obstructions were not compared with release 1.3's. Route23's
  pins equal release 1.3's pin table and route22's, and route22's pins,
  supply pins and outline were compared with release 1.3's rebuilt top.
- The routed repair estimates the nets that it changes as Steiner trees.
  Route23's second round estimated +0.351 ns and extracted at -0.854 ns,
  because two buffers on its worst path drive about 0.40 pF each on nets
  that route round an SRAM row. Rounds 3 to 5 repaired on the extracted
  nets, and the fifth, the last that the stage allows, met the goals.
- The top times the lanes through the lane's own `write_timing_model`
  view, whose check arcs carry no derates. Flat timing of both netlists
  covers the lane boundary and meets setup at every corner; its hold miss
  is the `flat_hold` row above.
- The fitted timing models serve `func` and `sw_off`. `shift` is timed from
  the netlists, SPEF and constraints.
- Two mutants of the top survive, and `signoff` counts both. Bit 3 of the
  following slot's `cmdsn & mask` inverted changes only a value that the
  drain engine writes without a trigger; `make formal` proves that such a
  value never reaches a drain request, given the four-trigger bound of the
  ordering rules, which it assumes. The locator's access gate enable stuck
  at 1 reloads the Access registers while the Check stage does not read
  them, and changes no output; no check proves this.
- The bench's lane configuration sweeps see the lane's sampling edge only
  through the outcome, and take the restart and enable fields of one
  LANE_CONTROL write as reaching the lane on the same edge. A lane that
  applied every field two edges late and lost both the finished PDU and
  the next one would pass them.
- The no-task mark's bounds in port events (Guthrie-PDU Interface, section
  3.1) were counted from the pipeline and were not simulated.
- `make sim-faults`, `make power-breakdown` and `make revision-flip` were
  not run on route23.
- Throughput is 0.61 commands per cycle when one session's consecutive
  commands reach the sequencer out of order.
- `scan_out` is the last register of each chain and is unknown until a
  pattern is shifted in (Guthrie-PDU Interface, section 1).

## Running

Continuous integration runs `make ci` from a clean checkout. It runs the
sign-off command's lock, design, bench, mutant and coverage checks on both
levels, the `make formal` proof, the lane through placement and its views,
the top through global placement with its constraint, endpoint, macro and
supply checks, the floorplan and scan check with the spare cells, the early
sign-off run of each level, the bench on each written RTL fault of
`tests/cases/mutants/`, and the project's self-tests on cut-down cases.
The main targets are these:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels |
| `make mutants` | Mutant and coverage checks of both levels |
| `make mutant-cases` | Lock, design and bench checks of the top on a copy with each fault of `tests/cases/mutants/`, which must give SIGNOFF FAIL in the run that its list names |
| `make model` | Murphi model checks, outside CI |
| `make formal` | SymbiYosys proof on the drain engine and its fault, in CI |
| `make flow` | Both levels to GDS |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, the views and their checks, `sim`, `sta`, `spares-check` and `antenna-check` on the final databases (hours, run as `make -j 3 signoff`) |
| `make views`, `make views-check` | Hand-off views and their checks |
| `make sim` | Gate-level scan shift, four-state reset and domain-off simulations |
| `make sta` | Flat timing, load and slew ratios, port register offset, utilization, clock skew and summed IR drop |
| `make spares-check` | Spare groups and revision ties by query on both final databases |
| `make antenna-check` | Antenna ratios of both levels' GDS with the macros' cells, by a copy of the kit's deck in which a diffusion protects a gate only from the layer that joins them (about 20 minutes, run by `make signoff` beside the sign-off runs) |
| `make revision-flip` | One revision bit flipped by metal on a copy of the top's final database, and its netlist simulated |
| `make power-breakdown` | Power of a sign-off run by unit and register group |
| `make pictures`, `make top-picture`, `make ir-maps` | The pictures in `runs/` |

The self-tests (`make views-check-selftest`, `make views-fit-selftest`,
`make power-selftest`, `make spares-selftest`, `make cut-spacing-selftest`,
`make antenna-selftest`,
`make model-faults`) run each check on bad inputs that it must reject,
such as a moved pin, a missing spare or a wrong rule of the models.

Every stage keeps a hash of its inputs and is redone only when their content
changes, so `make signoff` in a clean checkout rebuilds every result from
committed files. Earlier releases are rebuilt from their tags, for example
`git checkout v1.3 && make -j 3 signoff` for release 1.3 with its ECO.

## Views

`make views` writes the hand-off views of the lane and of the top under
`build/views/`:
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
Icarus Verilog, SymbiYosys (`sby`), KLayout and the IHP SG13G2 kit
(`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`).
