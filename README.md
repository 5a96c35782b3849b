# bfc_slice

`bfc_slice` is the uplink beam-combining slice of a 64T64R massive-MIMO radio
unit, hardened once in ASAP7 and placed 16 times on the chip. For each
resource element it multiplies the 64 antenna samples (12-bit I/Q) by
conjugate weights (8-bit I/Q) chosen per PRB and sums them into 16 beams,
which leave as block floating point records. It runs at 1.0625 GHz (941 ps),
covers 18 PRBs per symbol with 8 lanes, and holds 19 SRAM macros: nine
256x256 weight banks, eight 128x64 sample banks and two 256x32 compressor
banks. A byte-wide register ring on its own 250 MHz clock carries the
configuration and counters.

![Routed slice](runs/closure2.png)

The routed slice of the second closure run (runs/closure2.rst, picture
runs/closure2.png): weight banks in four columns at the west and east edges,
their upper banks turned over, and one at the south centre; sample banks
centre-west, compressor banks centre-east, logic in the centre. Clock
buffers, clock gates and clock wires are drawn over the placed cells.

## Status

The slice is **not signed off**. The RTL is frozen (commit a38f684) and the
outline is frozen at 308.016 x 192.510 um. The flow clones every clock gate
beside its registers and builds one SLVT tree, routes the trunk nets on a
double-spacing rule, buffers the scan ports, repairs the routed database in
an ECO stage (`flow/eco.tcl`) and writes the integration views
(`make views`).

The figures below come from the second closure run ("closure2",
runs/closure2.rst): the flow of commit 4bc108e with the ECO stage of
`flow/eco.tcl` as it stands since commit dccee9f (database written before
the last extraction), run from its global-route database through the ECO
and final stages to GDS, then `make views`, one whole
`signoff run signoff/bfc_slice.toml --record` (runs/signoff.csv) and every
project script. That flow is the committed flow: the files that made it are
those of this commit. It was not a clean-checkout `make signoff`.

SIGNOFF FAIL: 23 groups pass. Routing, DRC and LVS are clean in this run;
they show as failed in that sign-off run only because their pending rows,
written for the first closure run, had nothing left to hold, and those rows
are now removed. Slack, clocks and electrical stay open, each item in
`signoff/pending` with its figure and cause. All of them come from one cause
in the clock tree: branches of the tree builder that cross the input and
weight bank columns are routed round them, and read up to 464 ps of slew.
A fourth tree design (region roots) was tried at global routing and took
85 ps of insertion and 63 ps of skew off the flow's tree at SS, but still
misses; it is not in the flow (runs/closure2.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | FAIL: 23 groups pass; slack, clocks, electrical open (rows in `signoff/pending`) | closure2 sign-off | open |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | closure2 sign-off | met |
| Bench runs | all pass | 16 of 16 bench items; gate-level 24 of 24 | closure2 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | group passes (7 survivors listed) | closure2 sign-off | met |
| Line and branch coverage | 90% | coverage group passes (100%, 100% in doc/verification.rst) | closure2 sign-off | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | closure2 sign-off | 35% below, stated |
| Outline | die ratio 1.6, at most 59,296.2 um2 | 308.016 x 192.510 um (59,296 um2) | closure2 sign-off | met, frozen |
| Setup at SS, routed | 0 ps | -28.5 ps, 23 endpoints (TNS -229.9 ps) | closure2 sign-off | open |
| Hold at TT / FF, routed | 0 ps | TT passes / -18.3 ps (16 endpoints) | closure2 sign-off | TT met, FF open |
| Clock insertion / skew, SS (sign-off parasitics) | 350 / 80 ps | 410 / 160 ps | closure2, own script | open |
| Clock insertion / skew, FF (sign-off parasitics) | 350 / 80 ps | 331 / 160 ps | closure2, own script | skew open |
| Port register skew, clock slew | sign-off's limits | 121.2 ps (47.05), 406 ps at TT (60) | closure2 sign-off | open |
| Signal slew | 0.32 ns | 23 pins over at SS, worst 0.443 ns | closure2 sign-off | open |
| Scan port buffers | every port buffered | 18 scan ports buffered, item passes | closure2 sign-off | met |
| Hold buffers | under 10% of cell area | 4.28% (3,280 cells) | closure2, own script | met |
| SLVT share | at most 28% | 2.70% of cells | closure2, own script | met |
| Scan shift, all 9 chains | passes | 9 chains shift on the final netlist; floorplan check passes | closure2, own script | met |
| No control output unknown after reset | none | 0 of 9,720 samples | own script | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | 2.54% (VDD) at 164.8 mW | closure2 sign-off | met |
| DRC, LVS, routing rules | clean | deck, trace and router checks pass | closure2 sign-off | met |
| Equivalence to RTL | proved | equiv passes (scan_en at 0) | closure2 sign-off | met |
| Liberty abstract against the slice | within 2 ps | 918 arcs at SS and FF, largest 0.00 ps | closure2, make check-abstract | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking testbench and the four-state bench |
| `model/` | Bit-exact Python reference model and case generator |
| `tests/cases/` | Generated test cases (`python3 model/gen_cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings, floorplan, pins, power grid, clock and checks; `flow/trials/` the trial clock trees and their driver (not part of the flow) |
| `scripts/` | The project's own check scripts |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review, verification |
| `runs/` | Run table and records |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bfc_slice.toml --only lock,design,bench,mutants`,
the four-state simulation, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, the floorplan check
(with the frozen outline) and the scan shift simulation, each with its
failing self-test. It took about 14 minutes on a clean checkout of commit
dccee9f (8 threads, with a sign-off run sharing the machine).

`make final` builds the GDS: on 8 threads about 15 minutes of placement,
4 of clock tree, 40 of global routing and repair, 52 of detailed routing,
and about 60 for the ECO stage, whose second detailed routing takes 46.
Detailed routing peaks near 30 GB. `make signoff` writes the views
(`make views`, about 3 minutes), runs the whole sign-off (about 9 minutes),
the abstract check and the project's scripts. `make picture STAGE=6_final`
draws a layout picture with the clock tree, and
`make report-weight-select STAGE=3_place` reports the weight select per
bank. Stages rerun only when the content of their inputs changes.

## Open items

Open items stand in `signoff/pending`, one row for each failing item of the
whole sign-off run, with its figure and cause. The open work, in order
(runs/closure2.rst gives the reasons):

- the clock tree: branches of the tree builder that cross the input bank
  columns and the south weight bank are routed round them (one leaf-level
  net 311 um long, up to 464 ps of slew). This sets the insertion, skew,
  clock slew, signal slew, port skew and the port hold misses. The fourth
  design (region roots, `flow/trials/clock_regions.tcl`) is better at
  global routing but still misses, and has not been routed; the fifth is
  to place the upper levels by script as taps off the macros and leave the
  tree builder only the leaf level;
- a second ECO round: rerouting every net, clock nets included, took
  33.7 ps of the setup that the repair gained;
- a clean-checkout `make signoff` (about 4 hours) and release 1.0; no
  `v1.0` tag exists. `views/` holds the LEF and Liberty of the closure2
  database.

