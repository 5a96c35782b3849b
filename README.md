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

![Routed slice](runs/release.png)

The routed slice of release 1.0 (runs/release.rst, picture
runs/release.png): weight banks in four columns at the west and east edges,
their upper banks turned over, and one at the south centre; sample banks
centre-west, compressor banks centre-east, logic in the centre. Clock
buffers, clock gates and clock wires are drawn over the placed cells.

## Status

Release 1.0 (commit fc2325e) is **not signed off**. The sign-off command
passes: the whole `signoff run signoff/bfc_slice.toml --record` read
SIGNOFF PASS (28 groups pass, runs/signoff.csv), and
`signoff run ... --release` passed too. The requirements ("Verification
and sign-off") count the design as signed off only when that run passes
and the project's own scripts pass as well, and the project's clock check
fails: the clock insertion and skew read 393 / 143 ps at SS and
297 / 124 ps at FF against 350 / 80 ps. That item stands open in
`signoff/pending` as a project row, and doc/release-1.0.rst lists it with
the other open items and weaknesses.

Release 1.1 is in progress, and its one job is the clock tree. The flow
now builds a tree whose branch buffers and taps are placed by script above
the leaves, each tap on one side of the bank columns (`flow/clock.tcl`,
spec 6.1 and 6.2). Its flow run (runs/tap-tree.rst, working build folder,
not a clean checkout) meets the clock limits at every step measured so far.
The figures below are from that run, with the commit of each stage given in
the record.

| Step | Clock insertion / skew, SS | FF | Setup at SS, flow (scan_en free) |
|---|---|---|---|
| Global route, estimates | 332 / 54 ps | 260 / 60 ps | -85.5 ps |
| Detailed route, extracted | 307 / 52 ps | 240 / 56 ps | -148.6 ps |
| ECO round 1, extracted | 307 / 53 ps | 240 / 56 ps | -51.2 ps (-18.6 ps with scan_en at 0) |
The second ECO round was killed for memory in its detailed route (a CI
run had been started beside it), so the Vt stage, the final stage and the
clock check on sign-off parasitics of the tap tree have not been made. The
release run, one `make signoff` from a clean checkout of one commit with
rebuilt views, has not been made either, so release 1.1 is not signed off.
runs/tap-tree.png shows the tap tree after the first ECO round. The release 1.0 figures in the table below still stand for the
landed views.

The RTL is frozen (commit a38f684) and the outline at 308.016 x 192.510 um.
The flow clones every clock gate beside its registers, hangs the clones
and the ungated registers on script-placed taps, lets the tree builder
build below the taps only, routes the trunk nets on a double-spacing rule
and buffers the scan ports. On the routed database it runs two ECO rounds (`flow/eco.tcl`):
each buffers signal nets whose routed wire breaks the
slew margin half way along that wire (`flow/slew_split.tcl`), takes out
hold buffers that a late clock had needed, repairs on extracted parasitics
and routes again. A last stage swaps cells between LVT and SLVT with no
wire changed (`flow/eco_vt.tcl`). `make views` writes the integration
views.

The targets table below gives release 1.0, from its release run (runs/release.rst): a fresh
clone with an empty build folder, `make grt` at commit 2f82f51 and
`make signoff` at commit 5c59544 (same inputs up to global routing), the
rebuilt views committed as f1034f6, and the recorded and release sign-off
runs at commit cedaec1. The flow files of cedaec1 differ from 5c59544 only
in a comment of `flow/slew_split.tcl` and in `make signoff` running its
check step with `make -k`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups; `--release` passes | release, cedaec1 | met |
| Project scripts, clock check at SS and FF | insertion 350 ps, skew 80 ps | 393 / 143 ps SS, 297 / 124 ps FF | release sign-off | **missed**: not signed off |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | release sign-off | met |
| Bench runs | all pass | 16 of 16 bench items; gate-level 24 of 24 | release sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 90% and 80% | release sign-off | met |
| Line and branch coverage | 90% | 100%, 100% | release sign-off | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | release sign-off | 35% below, stated |
| Outline | die ratio 1.6, at most 59,296.2 um2 | 308.016 x 192.510 um (59,296 um2) | release sign-off | met, frozen |
| Setup at SS, routed | 0 ps | +10.4 ps | release sign-off | met |
| Hold at TT / FF, routed | 0 ps | +3.4 ps (FF, worst corner) | release sign-off | met |
| Clock insertion / skew, SS (sign-off parasitics) | 350 / 80 ps | 393 / 143 ps | release, own script | open |
| Clock insertion / skew, FF (sign-off parasitics) | 350 / 80 ps | 297 / 124 ps | release, own script | skew open |
| Port register skew, clock slew | sign-off's limits | 30.4 ps; 34.6 ps | release sign-off | met |
| Signal slew | 0.32 ns | no pin over | release sign-off | met |
| Scan port buffers | every port buffered | item passes | release sign-off | met |
| Hold buffers | under 10% of cell area | 4.04% (3,077 cells) | release, own script | met |
| SLVT share | at most 28% | 3.30% of cells | release, own script | met |
| Scan shift, all 9 chains | passes | 9 chains shift on the final netlist; floorplan check passes | release, own script | met |
| No control output unknown after reset | none | 0 of 9,720 samples | release, own script | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | 2.53% (VDD), 1.95% (VSS) at 164.43 mW | release sign-off | met |
| DRC, LVS, routing rules | clean | deck, trace and router checks pass | release sign-off | met |
| Equivalence to RTL | proved | equiv passes (scan_en at 0) | release sign-off | met |
| Liberty abstract against the slice | within 2 ps | 918 arcs at SS and FF, largest 0.00 ps | release, make check-abstract | met |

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
failing self-test. On a clean clone of commit cedaec1 it took 1,774 s,
with two sign-off runs on the machine beside it (842 s alone on commit
3ddfea5).

`make final` builds the GDS: on 8 threads (release run) about 7 minutes of
placement, 2 of clock tree, 30 of global routing and repair, 50 of
detailed routing, 75 and 63 for the two ECO rounds (each routes every net
again), 1 for the Vt stage and 7 for the final stage. Detailed routing
peaks near 30 GB. `make signoff` then writes the views (`make views`,
about 3 minutes), runs and records the whole sign-off (about 15 minutes),
the abstract check and the project's scripts; every step runs, and the
target fails at the end if one did. `make picture STAGE=6_final` draws a
layout picture with the clock tree, and `make report-weight-select
STAGE=3_place` reports the weight select per bank. Stages rerun only when
the content of their inputs changes.

## Open items

`signoff/pending` holds no row of the sign-off command. Its rows are the
project's own clock check of release 1.0, with figure and cause. The open
work, in order:

- the release run of 1.1: one `make signoff` from a clean checkout of one
  commit with build/ empty, the views rebuilt and committed before it, and
  `signoff run --record` and `--release` at that commit;
- the review finding T1 (doc/design_review.rst): the tap delays are set on
  global-route estimates. The flow's tree now has one delay buffer more on
  two register taps and the trunk's rule on its core and branch nets
  (trial j, 333 / 66 ps at SS and 255 / 65 ps at FF on global routes); it
  has not been routed;
- each ECO round still routes every signal net again. A round that kept the
  unchanged wires met 878,000 router violations (runs/trial-eco-reroute.rst).
  On the tap tree the reroute moved the clock figures by at most 1 ps, but
  it costs 30 to 56 ps of setup a round, which the placement estimates of
  the new nets did not cure.
