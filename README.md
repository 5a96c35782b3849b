# bfc_slice

`bfc_slice` is the uplink beam-combining slice of a 64T64R massive-MIMO radio
unit, hardened once in ASAP7 and placed 16 times on the chip. For each
resource element it multiplies the 64 antenna samples (12-bit I/Q) by
conjugate weights (8-bit I/Q) chosen per PRB and sums them into 16 beams,
which leave as block floating point records. It runs at 1.0625 GHz (941 ps),
covers 18 PRBs per symbol with 8 lanes, and holds 19 SRAM macros: nine
256x256 weight banks, eight 128x64 sample banks and two 256x32 compressor
banks. A byte-wide register ring on its own clock (up to 250 MHz) carries the
configuration and counters.

![Routed slice](runs/crossing-1.png)

The routed slice of ECO 2 (runs/crossing-1.rst, picture
runs/crossing-1.png, `make crossing-picture`): the placed cells of 1.2 with
the cells that ECO 2 added and the nets that it routed again drawn over
them. Weight banks stand in four columns at the west and east edges, their
upper banks turned over, and one at the south centre; sample banks
centre-west, compressor banks centre-east, logic in the centre. The
pictures of the release runs of 1.2 and 1.1 are runs/release-1.2.png and
runs/release-1.1.png.

## Status

The slice with the reset mend of the crossings, **release 1.3**, passed the
sign-off command in run crossing-1 (runs/crossing-1.rst, commit 01b8bc0,
doc/release-1.3.rst): the recorded sign-off run on
the configuration of ECO 2 read SIGNOFF PASS (31 groups, the locked limits
compared and the `[frozen]` checks against the final database of 1.2
passing), the views that it built equal the committed ones under
`eco/crossing/views`, the project's scripts passed, the clock check
included (306 / 56 ps at SS and 239 / 60 ps at FF against 350 / 80 ps), and
the crossing proof and its self-test passed. It is not yet a release run from a
clean checkout, which is open (Open items). Release 1.3 is release 1.2 with
ECO 2, the mend of fault F1: with both resets overlapping, 1.2 could keep a
configuration that the ring reset had withdrawn, at power-up a PRB count
outside 1 to 18 (spec section 11.2, *bfc_slice interface* section 7). ECO 2
is patched into the final database of 1.2, which is itself ECO 1 (change
1) on the database of 1.1, without a new placement or clock tree.

Release 1.2 (commit 169ce50, doc/release-1.2.rst) was signed off by its
release run and is the base of ECO 2; it holds fault F1. In run
crossing-1 its ECO ran twice with the same final netlist and DEF, and its
rebuilt views equal the committed ones of 1.2 under `eco/views`.

Release 1.1 (commit 9c5f670, doc/release-1.1.rst) stays signed off as
the base of 1.2 and 1.3: `rtl/`, the flow's stage inputs and
`signoff/bfc_slice.toml` are still those of 1.1, so `make final` builds
the database of 1.1; the release run of 1.2 rebuilt it with the same final
netlist and DEF, byte for byte. Its release run (one
`make signoff` from a clean checkout of 9c5f670, runs/release-1.1.rst)
read SIGNOFF PASS (28 groups, 29 with `--release`), and its figures are
those of the targets table below unless a row names another.

Release 1.1 changed only the clock tree. Release 1.0 (commit fc2325e)
passed the sign-off command but missed the project's clock check, 393 / 143
ps at SS and 297 / 124 ps at FF, and was not signed off
(doc/release-1.0.rst). The tree of 1.1 places its branch buffers and taps
by script above the leaves, each tap on one side of the bank columns
(`flow/clock.tcl`, spec 6.1 and 6.2), with one delay buffer more on the
gate taps `main_nw` and `main_se` (useful skew, commit 83a356b).

| Step of the release run | Clock insertion / skew, SS | FF | Setup at SS | Hold at FF |
|---|---|---|---|---|
| Global route, estimates | \- | \- | -2.0 ps (flow) | |
| ECO round 1, extracted | 308 / 58 ps | 241 / 63 ps | -28.3 ps (flow) | +8.1 ps |
| ECO round 2, extracted | 306 / 56 ps | 239 / 60 ps | -9.7 ps (flow) | +8.4 ps |
| Sign-off (after the Vt stage) | 306 / 56 ps | 239 / 60 ps | +10.6 ps | +8.4 ps |

The release run does not check the clock at global route; on the same
inputs, the run of 83a356b read 332 / 60 ps at SS and 260 / 66 ps at FF
there (runs/candidate-1.1.rst).

The RTL of 1.1 is frozen (commit a38f684), and so is the outline at 308.016 x 192.510 um; the RTL of change 1 is frozen at edd7868 (below).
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

The targets table below gives the release run of 1.1 (runs/release-1.1.rst:
one `make signoff` from a clean checkout of 9c5f670, then `--release` at
that commit); the table of release 1.2 follows in the next section. "Own script" marks the project's checks inside that
`make signoff`; the others are the sign-off command's groups.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 28 groups (`--record`); 29 with `--release` | 1.1 release run | met |
| Project scripts, clock check at SS and FF | insertion 350 ps, skew 80 ps | 306 / 56 ps SS, 239 / 60 ps FF; every other script passes | 1.1 release run, own script | met |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | 1.1 release run | met |
| Bench runs | all pass | 16 of 16 bench items; gate-level 24 of 24 | 1.1 release run | met |
| Mutants | 85% of 30, 70% of 20 | 90% and 80% | 1.1 release run | met |
| Line and branch coverage | 90% | 100%, 100% | 1.1 release run | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | 1.1 release run | 35% below, stated |
| Outline | die ratio 1.6, at most 59,296.2 um2 | 308.016 x 192.510 um (59,296 um2) | 1.1 release run | met, frozen |
| Setup at SS, routed | 0 ps | +10.6 ps | 1.1 release run | met |
| Hold at TT / FF, routed | 0 ps | +17.4 ps (TT), +8.4 ps (FF, worst corner) | 1.1 release run | met |
| Clock insertion / skew, SS (sign-off parasitics) | 350 / 80 ps | 306 / 56 ps (1.0: 393 / 143 ps) | 1.1 release run, own script | met |
| Clock insertion / skew, FF (sign-off parasitics) | 350 / 80 ps | 239 / 60 ps (1.0: 297 / 124 ps) | 1.1 release run, own script | met |
| Port register skew, clock slew | sign-off's limits | 18.1 ps (limit 47.05); 30.1 ps at TT (limit 60) | 1.1 release run | met |
| Signal slew | 0.32 ns | electrical group passes | 1.1 release run | met |
| Scan port buffers | every port buffered | item passes | 1.1 release run | met |
| Hold buffers | under 10% of cell area | 1.70% (1,289 cells) | 1.1 release run, own script | met |
| SLVT share | at most 28% | 3.01% of cells | 1.1 release run, own script | met |
| Scan shift, all 9 chains | passes | 9 chains shift on the final netlist; floorplan check passes (logic and macros 57.74% placed, 91.91% with fill and taps) | 1.1 release run, own script | met |
| No control output unknown after reset | none | 0 of 9,720 samples | 1.1 release run, own script | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | 2.53% (VDD), 1.95% (VSS) at 165.84 mW | 1.1 release run | met |
| DRC, LVS, routing rules | clean | deck, trace and router checks pass | 1.1 release run | met |
| Equivalence to RTL | proved | equiv passes (scan_en at 0) | 1.1 release run | met |
| Liberty abstract against the slice | within 2 ps | 918 arcs at SS and FF, largest 0.00 ps | 1.1 release run, make check-abstract | met |

## Change 1 and release 1.2

Change 1 lets each slice take 1 to 18 PRBs per symbol (ring register
PRB_COUNT at address 7, reset value 18), so that the last slice of a
carrier computes only its real PRBs and then idles with its clocks gated.
It comes from review finding S5; the review of the change found C1 to C6
(doc/design_review.rst), and the specification's section 11 lists what it
touches.

The change is made the way a signed-off block takes one. The base is the
database that `rtl/` and the flow of 1.1 build (`make final`): `rtl/` is
still the frozen RTL of a38f684 and the flow's stage inputs are those of
9c5f670, so the base is the database of release 1.1, whose release run
repeated an earlier run byte for byte (runs/release-1.1.rst). The
change itself stands as `eco/prb_count.patch` (model, RTL and testbench),
which `make eco-src` applies to a copy under `build/eco/src`. This keeps
the released design buildable from every later commit without the git
history, which a base built from the release commit by its hash would
need. The RTL freeze of a38f684 was lifted for change 1 alone, and the
patch's RTL is frozen again at commit edd7868.

`make eco-final` runs the ECO as stages of the `eco` flow variant, each
saving its database:

| Stage | What it does |
|---|---|
| `eco-synth` | Synthesises the changed RTL with the base's settings; its netlist is the equivalence reference |
| `eco-patch` | Finds the changed register bits on the flattened RTL (36: 22 new flops, `u_ibuf.prb`, `u_ring.ring_out`, `u_ring.cfg_changed`), copies their cones from the new netlist, stopping at base nets of proved equal function, rebuilds copied OR trees with their late inputs last, sweeps the gates left without loads, reads busy base nets through a new buffer, hangs each new flop on the clock net of a flop of its group beside it and stitches the new flops into the chains, buffering long scan links, repairs the new cells and nets on placement estimates with the base held, and places the new cells in free sites that no M1 or M2 wire of an unchanged net comes near, every base cell where it was (`flow/eco_cones.py`, `flow/eco_slack.tcl`, `flow/eco_patch.tcl`) |
| `eco-route` | Routes every net whose pins changed in a scratch design where every other net is held as special wiring, and copies their wires into the patched database; held nets in the router's way or too close to a new cell would be routed too, and the pair run again (`flow/eco_route_scratch.tcl`, `flow/eco_route.tcl`) |
| `eco-repair` | Extracts in a session of its own, then swaps cells between LVT and SLVT with no wire changed, the data paths and capturing registers of paths under the margin (`flow/eco_size.tcl`) |
| `eco-final` | The base's final stage and GDS |

`make eco-signoff` writes the ECO's views, runs `signoff run
signoff/bfc_slice_eco.toml --record` (the base's locked limits, a
`[frozen]` table against the base's final database, goals on rerouted nets
and added cells, and nine planted faults of the new logic) and the
project's scripts on the ECO's database.

The release run of 1.2 (runs/release-1.2.rst: a clean checkout of
169ce50, `make eco-signoff`, then `--release` at that commit) gives the
following figures beside those of the release run of 1.1. "Own script"
marks the project's checks inside `make eco-signoff`; the others are the
sign-off command's groups on the ECO's configuration.

| Figure | Limit or goal | Release 1.1 | Release 1.2 | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 groups (29 with `--release`) | PASS, 31 groups (32 with `--release`) | met |
| `[frozen]` against 1.1: ports, pins, pin order, outline, placement, clock tree | unchanged | \- | 7 of 7 items (22 new sinks and 67 swept cells listed under `except`) | met |
| Bench, 12 runs (each with its PRB-count case) | all pass | 16 of 16 items | 16 of 16; cycles per symbol at 3 PRBs 4,608 | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | met |
| Faults of the new logic | each caught | \- | 9 of 9 | met |
| Equivalence to the new netlist, RTL check, gate-level bench | pass | pass | pass; gate-level 24 of 24 | met |
| Setup at SS | 0 ps | +10.6 ps | +0.27 ps (`smp_valid` to `u_ibuf.prb[4]`) | met, thin |
| Hold at FF | 0 ps | +8.4 ps | +7.8 ps | met |
| Signal slew at SS | 0.32 ns | passes | passes (electrical group) | met |
| Nets rerouted | at most 430 (1% of 43,000) | \- | 411 (344 routed, 67 swept) | met |
| Cells added | at most 400 | \- | 227 (67 swept) | met |
| Clock insertion / skew, SS and FF (own script) | 350 / 80 ps | 306 / 56, 239 / 60 ps | 306 / 56, 239 / 60 ps (3,663 sinks); `ring_clk` 78 / 11 ps at SS | met |
| Hold buffers, SLVT (own scripts) | 10%, 28% | 1.70%, 3.01% | 1.69%, 3.27% | met |
| Scan shift, floorplan check (own scripts) | pass | pass | 9 chains (455/453/107), pass | met |
| Static IR drop (assumed bumps), power | 3% per rail | 2.53% / 1.95%, 165.84 mW | 2.54% / 1.95%, 166.07 mW | met |
| DRC, routing rules, LVS | clean | pass | pass | met |
| Liberty abstract against the slice (own script) | within 2 ps | 918 arcs, 0.00 ps | 918 arcs at SS and FF, 0.00 ps | met |
| Views | equal to the committed ones | pass | pass (`rebuilt`, against `eco/views`) | met |
| ECO stages after synthesis, 8 threads | under 1 hour | \- | 18.8 min (route 11 min, one try) | met |

## Reset mend and release 1.3

ECO 2 mends fault F1 (doc/design_review.rst, spec section 11.2). The core
holds its configuration acknowledge high through its own reset and while
`ring_rst_n` is low, which it samples through a new synchronizer, so it
takes only a bundle whose request rises after both; the counter sender
waits 63 cycles after a core reset, in place of 15, so that the ring has
closed any counter request that the reset cut short. The change is
`eco/crossing.patch` (RTL, bench case `rst_overlap`, crossing proof
harness), applied after `eco/prb_count.patch`, so the sources of ECO 2 are
those of 1.2 with the mend (`make crossing-src`, `build/crossing/src`).
The patch's RTL is frozen at commit 320621f; later commits to it add only
the proof's harness.
`make crossing-final` runs the same ECO stages as ECO 1 in the flow
variant `crossing`, with the final database of ECO 1 as its base, and
`make crossing-signoff` runs the sign-off of `signoff/bfc_slice_crossing.toml`
(the base's locked limits, `[frozen]` against the final database of ECO 1,
the same goals on rerouted nets and added cells, ten planted faults), the
project's scripts, and the crossing proof with its self-test.

The new case fails on the RTL of 1.2 and passes on the mend; the crossing
proof (SymbiYosys, `make crossing-proof`) shows the configuration crossing
takes no stale bundle for any order of the resets and any `ring_clk` from 80
to 250 MHz (unbounded), and the counter crossing changes no word under a
pending capture within 600 ticks (bounded); three planted faults of the mend
each give a counterexample (doc/verification.rst, section 6).

The figures of run crossing-1 (runs/crossing-1.rst), beside those of the
release run of 1.2:

| Figure | Limit or goal | Release 1.2 | Release 1.3 (run crossing-1) | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 31 groups (32 with `--release`) | PASS, 31 groups (`--release` not run) | met |
| `[frozen]` against the final database of 1.2: ports, pins, pin order, outline, placement, clock tree | unchanged | \- | 7 of 7 items (4 new sinks and 77 swept cells listed under `except`) | met |
| Bench, 12 runs, with `rst_overlap` | all pass | 16 of 16 items | 16 of 16; cycles per symbol 27,648, at 3 PRBs 4,608 | met |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | met |
| Mutants | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% (survivors of 1.2) | met |
| Faults under `[[fault]]` | each caught | 9 of 9 | 10 of 10 | met |
| Crossing proof (own script), self-test | pass; three faults fail | \- | C1, C2 unbounded, K1 to 600 ticks, exact and metastable; 3 of 3 faults fail | met (K1 bounded) |
| Equivalence, RTL check, gate-level bench | pass | pass; 24 of 24 | pass; 24 of 24 | met |
| Setup at SS | 0 ps | +0.27 ps | +0.52 ps (`smp_valid` to `u_ibuf.prb[4]`) | met, thin |
| Hold at FF | 0 ps | +7.8 ps | +7.8 ps | met |
| Nets rerouted | at most 430 (1% of 43,000) | 411 | 257 (180 routed, 77 swept) | met |
| Cells added | at most 400 | 227 | 95 (77 swept) | met |
| Clock insertion / skew, SS and FF (own script) | 350 / 80 ps | 306 / 56, 239 / 60 ps | 306 / 56, 239 / 60 ps (3,667 sinks); `ring_clk` 78 / 11 ps at SS | met |
| Hold buffers, SLVT (own scripts) | 10%, 28% | 1.69%, 3.27% | 1.69%, 3.35% | met |
| Scan shift, floorplan check, four-state (own scripts) | pass | pass | 9 chains (457/455/453/107), floorplan check, 0 of 9,720 unknown | met |
| Static IR drop (assumed bumps), power | 3% per rail | 2.54% / 1.95%, 166.07 mW | 2.53% / 1.95%, 166.08 mW | met |
| DRC, routing rules, LVS | clean | pass | pass | met |
| Liberty abstract against the slice (own script) | within 2 ps | 918 arcs, 0.00 ps | 918 arcs at SS and FF, 0.00 ps | met |
| Views | equal to the committed ones | pass | pass (`rebuilt`, against `eco/crossing/views`) | met |
| ECO stages after synthesis, 8 threads | under 1 hour | 18.8 min | 20.2 min (route 12.2 min, two tries) | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking testbench, the four-state bench and the scan shift bench |
| `model/` | Bit-exact Python reference model and case generator |
| `tests/cases/` | Generated test cases (`python3 model/gen_cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings, floorplan, pins, power grid, clock and checks; the ECO stages (`eco.mk`, `eco_*`); `flow/trials/` the trial clock trees and their driver (not part of the flow) |
| `scripts/` | The project's own check scripts |
| `signoff/` | Sign-off configurations of the base and of the two ECOs, locked limits and open items |
| `eco/` | Change 1 (`prb_count.patch`) and the reset mend (`crossing.patch`, which adds the crossing proof's harness under `tb/formal/`) as patches to the sources; the design files, planted faults and views of ECO 1 (`eco/`) and ECO 2 (`eco/crossing/`) |
| `doc/` | Specification, interface, integration notes, review, verification |
| `runs/` | Run table and records |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with ABC and Yices
(the crossing proof), KLayout, Python 3 and patch.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bfc_slice.toml --only lock,design,bench,mutants`,
the four-state simulation, the flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, the floorplan check
(with the frozen outline) and the scan shift simulation, each with its
failing self-test. It then writes the sources of ECO 2, change 1 with the
reset mend (`make crossing-src`), runs `signoff run
signoff/bfc_slice_crossing.toml --only
lock,design,bench,coverage,mutants,faults` on them and the four-state
simulation of their RTL. The groups of ECO 1 (`signoff/bfc_slice_eco.toml`)
left CI with ECO 2, whose sources hold change 1; `make eco-signoff` still
runs them. The crossing proof (`make crossing-proof` and its self-test, about
5 and 11 minutes) runs in `make crossing-signoff` and not in CI. The CI run
of commit 9c5f670, before change 1, passed in 816 s; the CI run of commit
169ce50, with change 1, passed in 1,662 s, above the 20 minutes that CI aims
at (Open items).

`make final` builds the GDS: on 8 threads (release run of 1.1) about 9
minutes of synthesis, floorplan and placement, 2 of clock tree, 14 of
global routing and repair, 49 of detailed routing, 53 and 53 for the two
ECO rounds (each routes every net again), 1 for the Vt stage and 4 for the
final stage. Detailed routing peaks near 30.5 GB. `make signoff` then writes the views (`make views`,
about 3 minutes), runs and records the whole sign-off (about 10 minutes),
the abstract check and the project's scripts; every step runs, and the
target fails at the end if one did. `make picture STAGE=6_final` draws a
layout picture with the clock tree, and `make report-weight-select
STAGE=3_place` reports the weight select per bank. Stages rerun only when
the content of their inputs changes.

`make eco-final` builds the base if needed and runs the ECO of change 1 on
it. In the release run of 1.2 (runs/release-1.2.rst, 8 threads) the
ECO's synthesis took 2 minutes, the patch 2.5, the route of the changed
nets 11 (one scratch route and its splice), the repair 1.3 and the final
stage 4, after 4 h 24 min for the base from an empty build folder.
`make eco-signoff` then runs the ECO's sign-off and scripts, `make
eco-except` writes the swept cells into the ECO's `[frozen]` table after a
new patch, and `make eco-picture` draws the new cells and rerouted nets.
The `crossing-*` targets (`crossing-src`, `crossing-final`,
`crossing-views`, `crossing-views-update`, `crossing-signoff`,
`crossing-except`, `crossing-picture`, `crossing-proof`,
`crossing-proof-selftest`) do the same for ECO 2 on the final database of
ECO 1, which `make crossing-final` builds first. In run crossing-1 the stages
of ECO 2 after synthesis took 20.2 minutes on 8 threads, and the sign-off
steps about 35 minutes with the proof beside them. Two make commands that
write the same ECO's sources must not run at the same time: the sources
are written afresh into one folder.

## Open items

For release 1.1, none of the specification's limits is open, and
`signoff/pending` holds no row for `signoff/bfc_slice.toml`. For release
1.2, none is open either, and it holds no row for
`signoff/bfc_slice_eco.toml`; release 1.2 holds fault F1, which 1.3 mends.

For release 1.3 (ECO 2), none of the specification's limits is open, and `signoff/pending` holds no row for `signoff/bfc_slice_crossing.toml`. What stands:

- no release run from a clean checkout has been made for 1.3. Run
  crossing-1 built the base of 1.1, ECO 1 and ECO 2 from synthesis in the
  working build folder, which started empty, with the flow and sign-off
  files of commit 01b8bc0, but documents changed during the run, and
  the proof ran on a copy of the sources outside make (runs/crossing-1.rst);
  `signoff run signoff/bfc_slice_crossing.toml --release` has not been run.
  A release run takes about 5 h 40 min from an empty build folder;
- the counter crossing's part of the proof (K1) is a bounded result, 600
  ticks from power-up, which covers the first core reset and its wait but
  not a second core reset that cuts a later request; PDR did not decide it
  in ten minutes (doc/verification.rst, section 6.2);
- two parts of the mend, the acknowledge held while `ring_rst_n` is low and
  the 63-cycle counter wait, can fail only at phases and `ring_clk` rates
  that the bench does not reach, so their faults are planted in the proof's
  self-test and not under `[[fault]]`; no bench run uses a `ring_clk`
  slower than 4.0 ns;
- two bench runs were packed into others to add the new case within the
  sign-off's twelve runs: `rst_ring` now follows `rst_both` and `protocol`
  follows `saturate`, after a restart of the slice (doc/verification.rst,
  section 6.1); the power-up part of `rst_overlap` runs at edges 0 and 1
  with two chosen seeds, and edges 2 and 3 only in the seed sweep of the run
  record;
- setup at SS is met by 0.52 ps (1.2: 0.27 ps) on the framing path from
  `smp_valid` into `u_ibuf.prb[4]`, whose data path and capturing register
  are all SLVT: no flavour swap is left on it, and more margin would need
  its cells placed or sized again;
- a metal-only form of either change would need spare cells that the base
  does not hold (runs/eco-1.rst), to be placed in the block's next full run;
- the CI run takes about 25 to 28 minutes on this machine against the 20
  that it aims at, most of its second part in the mutants of ECO 2; the
  crossing proof is not in CI;
- the rule for stopped clocks during the other domain's reset (*bfc_slice
  interface*, section 7) rests on reading `bfc_cdc` and on the proof, whose
  clocks never stop.

The items of release 1.2 that stand (doc/release-1.2.rst, section 6): the
three cases of 1.1 that read every ring address expect 0x12 at address 7,
so they are not byte for byte the tests of 1.1 (doc/verification.rst,
section 5.1).

The weaknesses of 1.1 that stand (doc/release-1.1.rst, section 5):

- the review finding T1 (doc/design_review.rst): the tap delays are set on
  global-route estimates. On the release run the extraction read 21 to
  26 ps less insertion than the estimate of the same inputs and 4 to 6 ps
  less skew, inside the 10 ps that spec 6.2 keeps;
- each ECO round still routes every signal net again, the clock nets
  included. On the release run the reroutes moved the clock figures by 2
  to 3 ps and gave back 34.4 and 14.7 ps of setup against each round's
  prediction, which the second round and the Vt stage won back. Split by
  cause on the same files (runs/trial-eco-giveback.rst), 26.8 and 13.2 ps
  of it are the wires of the nets that each round changed or created,
  which the round times on their pins alone, and 6.0 and -1.0 ps the
  reroute of the untouched nets; timing the changed nets on an estimate of
  their wires is not built. A round that kept the unchanged wires met
  878,000 router violations (runs/trial-eco-reroute.rst); its round had run
  extract_parasitics in the same session, which drops the router's 73,154
  patches from every wire. A trial round 2 that extracts only in another
  session and keeps the untouched wires (runs/trial-eco-keep.rst) routed
  clean after one retry for a pin without access (DRT-1231), read -3.0 ps
  of setup where the flow's round read -9.7 ps, and left the clock at 308 /
  58 ps (SS) and 241 / 62 ps (FF), within 1 ps of round 1; it is not in
  the flow, which would need a new release run;
- the weight select copies of `bfc_seq` are placed beside the sequencer and
  not beside their lanes; the useful skew on two gate taps makes up for the
  wire (runs/candidate-1.1.rst);
- the flow's ECO and Vt figures time `scan_en` as a free input, where
  sign-off holds it at 0 in `func`.
