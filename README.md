# Guthrie-PDU

Guthrie-PDU is the iSCSI target PDU engine of a quad-port Gigabit storage
adapter, in IHP SG13G2 at 125 MHz. Four port lanes delineate PDUs from the TCP
offload engines' receive streams and check their CRC32C digests. A command
sequencer keeps each session's CmdSN window and sends commands to host DMA in
order, and a task table, data-PDU locator and R2T generator handle write data.
The block holds 12 SRAM macros, and lanes 2 and 3 sit on a switched supply.

![Placed top level](runs/guthrie_pdu_placed.png)

## Status

FIGURES_COMMIT

STATUS_TABLE

## Closed and open

CLOSED_OPEN

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench and its reference model |
| `model/` | Murphi models of the command sequencer's ordering rules |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan and placement checks, cell count |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |

## Running

The test command, which continuous integration runs from a clean checkout:

```
make ci
```

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the flow through global placement of the top level with its checks,
the early sign-off run of each level and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Lock, design and bench checks of both levels |
| `make mutants` | Mutant check of both levels |
| `make model` | Murphi model checks (needs `rumur`), outside CI |
| `make flow` | Both levels through placement, with timing and views |
| `make ci-flow` | The CI subset of the flow |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, and the IHP SG13G2 kit (`$PDK_ROOT`). `make model`
also needs `rumur` (`apt-get install rumur`). Only `SIGNOFF PASS` from a whole
`signoff run` is sign-off.
