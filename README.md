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

![Routed slice](runs/candidate-1.1.png)

The routed slice of the tap tree's run of commit 83a356b
(runs/candidate-1.1.rst, picture runs/candidate-1.1.png): weight banks in
four columns at the west and east edges, their upper banks turned over, and
one at the south centre; sample banks centre-west, compressor banks
centre-east, logic in the centre. Clock buffers, clock gates, branch and tap
buffers and clock wires are drawn over the placed cells.

## Status

The slice is **not signed off**.

Release 1.0 (commit fc2325e) passes the sign-off command (SIGNOFF PASS, 28
groups; `--release` passes) but misses the project's clock check, 393 / 143
ps at SS and 297 / 124 ps at FF against 350 / 80 ps. The requirements
("Verification and sign-off") count the design as signed off only when the
sign-off run passes and the project's scripts pass as well.
doc/release-1.0.rst lists that release's open items and weaknesses.

Release 1.1 is in progress, and its one job is the clock tree. The flow now
builds a tree whose branch buffers and taps are placed by script above the
leaves, each tap on one side of the bank columns (`flow/clock.tcl`, spec
6.1 and 6.2), with one delay buffer more on the gate taps `main_nw` and
`main_se` (useful skew, commit 83a356b). Its run (runs/candidate-1.1.rst),
`make signoff` in a fresh clone of 83a356b whose build folder was seeded up
to placement from an earlier clean run with the same inputs, read:

| Step | Clock insertion / skew, SS | FF | Setup at SS | Hold at FF |
|---|---|---|---|---|
| Global route, estimates | 332 / 60 ps | 260 / 66 ps | -2.0 ps (flow) | |
| ECO round 2, extracted | 306 / 56 ps | 239 / 60 ps | -9.7 ps (flow) | +8.4 ps |
| Sign-off (after the Vt stage) | 306 / 56 ps | 239 / 60 ps | +10.6 ps | +8.4 ps |

Its sign-off run passed 27 groups and failed one, `rebuilt`, because the
committed views were still release 1.0's; every project script passed, the
clock check included. The views of that run are committed (36b15c3), and
the whole `signoff run signoff/bfc_slice.toml --record` on that run's
database, with the clone moved to the views' commit, read SIGNOFF PASS (28
groups; runs/candidate-1.1.rst), and `--release` after it passed (29
groups). It is not the release run, since the database was built before
the views were committed. What is
still open for 1.1 is the release run: one `make signoff` from a clean
checkout of the views' commit with build/ empty, and `--record` and
`--release` at that commit. Until it passes, 1.1 is not released and the
slice is not signed off.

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

The targets table below gives the run of 83a356b (runs/candidate-1.1.rst)
where it has the figure, and release 1.0 (runs/release.rst) elsewhere, as
its Run column says. Release 1.0's release run was a fresh
clone with an empty build folder, `make grt` at commit 2f82f51 and
`make signoff` at commit 5c59544 (same inputs up to global routing), the
rebuilt views committed as f1034f6, and the recorded and release sign-off
runs at commit cedaec1. The flow files of cedaec1 differ from 5c59544 only
in a comment of `flow/slew_split.tcl` and in `make signoff` running its
check step with `make -k`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | 83a356b run: 27 groups pass, `rebuilt` fails (views of 1.0 committed); the same database with the views of 36b15c3: SIGNOFF PASS, 28 groups | 83a356b run, recorded at 36b15c3 | **open** for 1.1: clean-checkout release run not made |
| Project scripts, clock check at SS and FF | insertion 350 ps, skew 80 ps | 306 / 56 ps SS, 239 / 60 ps FF; every other script passes | 83a356b run | met on that run |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | release sign-off | met |
| Bench runs | all pass | 16 of 16 bench items; gate-level 24 of 24 | release sign-off | met |
| Mutants | 85% of 30, 70% of 20 | 90% and 80% | release sign-off | met |
| Line and branch coverage | 90% | 100%, 100% | release sign-off | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | release sign-off | 35% below, stated |
| Outline | die ratio 1.6, at most 59,296.2 um2 | 308.016 x 192.510 um (59,296 um2) | release sign-off | met, frozen |
| Setup at SS, routed | 0 ps | +10.6 ps | 83a356b run, sign-off | met |
| Hold at TT / FF, routed | 0 ps | +8.4 ps (FF, worst corner) | 83a356b run, sign-off | met |
| Clock insertion / skew, SS (sign-off parasitics) | 350 / 80 ps | 306 / 56 ps (1.0: 393 / 143 ps) | 83a356b run, own script | met |
| Clock insertion / skew, FF (sign-off parasitics) | 350 / 80 ps | 239 / 60 ps (1.0: 297 / 124 ps) | 83a356b run, own script | met |
| Port register skew, clock slew | sign-off's limits | 18.1 ps (limit 47.05); 30.1 ps at TT (limit 60) | 83a356b run, sign-off | met |
| Signal slew | 0.32 ns | electrical group passes | 83a356b run, sign-off | met |
| Scan port buffers | every port buffered | item passes | release sign-off | met |
| Hold buffers | under 10% of cell area | 1.70% (1,289 cells) | 83a356b run, own script | met |
| SLVT share | at most 28% | 3.01% of cells | 83a356b run, own script | met |
| Scan shift, all 9 chains | passes | 9 chains shift on the final netlist; floorplan check passes (logic and macros 57.74% placed) | 83a356b run, own script | met |
| No control output unknown after reset | none | 0 of 9,720 samples | 83a356b run, own script | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | 2.53% (VDD), 1.95% (VSS) at 165.84 mW | 83a356b run, sign-off | met |
| DRC, LVS, routing rules | clean | deck, trace and router checks pass | 83a356b run, sign-off | met |
| Equivalence to RTL | proved | equiv passes (scan_en at 0) | 83a356b run, sign-off | met |
| Liberty abstract against the slice | within 2 ps | 918 arcs at SS and FF, largest 0.00 ps | 83a356b run, make check-abstract | met |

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

`signoff/pending` holds no row: the sign-off command had no open item on
the run of 83a356b beyond the views' comparison, now committed, and the
project's clock check passes there. The open work, in order:

- the release run of 1.1: one `make signoff` from a clean checkout of the
  views' commit with build/ empty, and `signoff run --record` and
  `--release` at that commit; then the release note of 1.1 with that run's
  figures, and the port figures of doc/integration.rst sections 6.4 and 6.5
  read again from its views;
- the review finding T1 (doc/design_review.rst): the tap delays are set on
  global-route estimates. On the run of 83a356b the extraction read 21 to
  26 ps less insertion than the estimate and 4 to 6 ps less skew, inside
  the 10 ps that spec 6.2 keeps;
- each ECO round still routes every signal net again. A round that kept the
  unchanged wires met 878,000 router violations (runs/trial-eco-reroute.rst).
  On the run of 83a356b the reroutes moved the clock figures by 2 to 3 ps
  and gave back 34.4 and 14.7 ps of setup against each round's prediction,
  which the second round and the Vt stage won back. Split by cause on that
  run's files (runs/trial-eco-giveback.rst), 26.8 and 13.2 ps of it are the
  wires of the nets that each round changed or created, which the round
  times on their pins alone, and 6.0 and -1.0 ps the reroute of the
  untouched nets; timing the changed nets on an estimate of their wires is
  not built;
- the weight select copies of `bfc_seq` are placed beside the sequencer and
  not beside their lanes; the useful skew on two gate taps makes up for the
  wire (runs/candidate-1.1.rst).
