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

![Routed slice](runs/closure3.png)

The routed slice of the third closure run (runs/closure3.rst, picture
runs/closure3.png): weight banks in four columns at the west and east edges,
their upper banks turned over, and one at the south centre; sample banks
centre-west, compressor banks centre-east, logic in the centre. Clock
buffers, clock gates and clock wires are drawn over the placed cells.

## Status

The slice is **not signed off**. The RTL is frozen (commit a38f684) and the
outline is frozen at 308.016 x 192.510 um. The flow clones every clock gate
beside its registers and builds one SLVT tree, routes the trunk nets on a
double-spacing rule and buffers the scan ports. On the routed database it
runs two ECO rounds (`flow/eco.tcl`): each splits the clock nets that cross
an input bank column (`flow/clock_split.tcl`), takes out hold buffers that
a late clock had needed, repairs on extracted parasitics and routes again.
A last stage swaps cells between LVT and SLVT with no wire changed
(`flow/eco_vt.tcl`). `make views` writes the integration views.

The figures below come from the third closure run ("closure3",
runs/closure3.rst): the route of the second closure run (flow of commit
4bc108e up to detailed routing, unchanged since) taken through the two ECO
rounds, the Vt stage and the final stage of the flow of commit 3ddfea5
(the files of those stages are unchanged since), then
`make views`, one whole `signoff run signoff/bfc_slice.toml --record`
(runs/signoff.csv) and every project script. It was not a clean-checkout
`make signoff`, and the first ECO round ran with the scripts before their
round parameters were added (same limits).

SIGNOFF FAIL: 26 groups pass. Slack and clocks failed in that run only on
pending rows of the second closure run that had nothing left to hold; with
those rows removed, a run of the slack, clocks and electrical groups read
slack PASS, clocks PASS and electrical OPEN. Electrical is the one open
sign-off group: 14 signal pins over the 0.32 ns slew limit, in
`signoff/pending`. The project's own clock check fails: 373 / 126 ps of
insertion and skew at SS and 280 / 109 ps at FF against 350 / 80 ps. The
gated tree's upper level, built by the tree builder, is what still limits
it (runs/closure3.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | FAIL: 26 groups pass; electrical open (row in `signoff/pending`) | closure3 sign-off | open |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | closure3 sign-off | met |
| Bench runs | all pass | 16 of 16 bench items; gate-level 24 of 24 | closure3 sign-off | met |
| Mutants | 85% of 30, 70% of 20 | group passes | closure3 sign-off | met |
| Line and branch coverage | 90% | coverage group passes (100%, 100% in doc/verification.rst) | closure3 sign-off | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | closure3 sign-off | 35% below, stated |
| Outline | die ratio 1.6, at most 59,296.2 um2 | 308.016 x 192.510 um (59,296 um2) | closure3 sign-off | met, frozen |
| Setup at SS, routed | 0 ps | +12.1 ps | closure3 sign-off | met |
| Hold at TT / FF, routed | 0 ps | +5.1 ps (worst corner) | closure3 sign-off | met |
| Clock insertion / skew, SS (sign-off parasitics) | 350 / 80 ps | 373 / 126 ps | closure3, own script | open |
| Clock insertion / skew, FF (sign-off parasitics) | 350 / 80 ps | 280 / 109 ps | closure3, own script | skew open |
| Port register skew, clock slew | sign-off's limits | items pass | closure3 sign-off | met |
| Signal slew | 0.32 ns | 14 pins over, worst 0.400 ns | closure3 sign-off | open |
| Scan port buffers | every port buffered | item passes | closure3 sign-off | met |
| Hold buffers | under 10% of cell area | 4.12% (3,142 cells) | closure3, own script | met |
| SLVT share | at most 28% | 3.06% of cells | closure3, own script | met |
| Scan shift, all 9 chains | passes | 9 chains shift on the final netlist; floorplan check passes | closure3, own script | met |
| No control output unknown after reset | none | 0 of 9,720 samples | own script | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | 2.53% (VDD) at 164.45 mW | closure3 sign-off | met |
| DRC, LVS, routing rules | clean | deck, trace and router checks pass | closure3 sign-off | met |
| Equivalence to RTL | proved | equiv passes (scan_en at 0) | closure3 sign-off | met |
| Liberty abstract against the slice | within 2 ps | 918 arcs at SS and FF, largest 0.00 ps | closure3, make check-abstract | met |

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
failing self-test. It took 14 minutes (842 s) on a clean checkout of
commit 3ddfea5.

`make final` builds the GDS: on 8 threads about 15 minutes of placement,
4 of clock tree, 40 of global routing and repair, 75 of detailed routing,
about 60 for each of the two ECO rounds (each with a detailed routing of
45 to 51), 4 for the Vt stage and 5 for the final stage. Detailed routing
peaks near 30 GB. `make signoff` writes the views (`make views`, about 3
minutes), runs the whole sign-off (about 15 minutes), the abstract check
and the project's scripts. `make picture STAGE=6_final` draws a layout
picture with the clock tree, and `make report-weight-select STAGE=3_place`
reports the weight select per bank. Stages rerun only when the content of
their inputs changes.

## Open items

Open items stand in `signoff/pending`, one row for each failing item of the
whole sign-off run, with its figure and cause. The open work, in order
(runs/closure3.rst gives the reasons):

- a clean-checkout `make signoff` of this flow (about 4.5 hours) and
  release 1.0; no `v1.0` tag exists. `views/` holds the LEF and Liberty of
  the closure3 database;
- the signal slew misses: 14 pins, worst 0.400 ns, on nets where
  repair_design failed to buffer (RSZ-0075);
- the clock insertion and skew: the gated tree's level-2 net that spans
  the channel and the main region (about 70 ps of wire to its far loads)
  sets the latest registers. The fifth tree design, upper levels placed by
  script as taps and the tree builder only at the leaf level, is not made
  yet.
