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

![Routed slice](runs/full-pass.png)

The routed slice (run `full-pass`, flow and RTL of commit a38f684): weight
banks in four columns at the west and east edges, their upper banks turned
over, and one at the south centre; sample banks centre-west, compressor
banks centre-east, logic in the centre.

## Status

The slice is **not signed off**. The RTL is frozen (commit a38f684) and the
outline is frozen at 308.016 x 192.510 um. The whole flow, with full scan
and the designed clock tree, runs from RTL to GDS, and one whole sign-off
run in both modes at SS, TT and FF has been made on that GDS
(runs/full-pass.rst, runs/signoff.csv): SIGNOFF FAIL, with 25 groups
passing (DRC, LVS, routing, IR, equivalence, gate-level simulation among
them) and setup, hold, clock and slew items failing. Every item that fails
stands in `signoff/pending` with its figure and reason.

The following table gives the targets against the measured figures. Each
figure names its run. All figures come from the flow and RTL of commit
a38f684 (the frozen RTL); later commits change only records, documents and
the project's checks, not the flow's inputs. Figures that rest on the
abstract SRAM models are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Whole sign-off, both modes, SS/TT/FF | SIGNOFF PASS | FAIL: 25 groups pass; slack, clocks, electrical fail (all rows in `signoff/pending`) | runs/full-pass.rst, a38f684 | open |
| Cycles per symbol (bench) | at most 27,648 | 27,648 | sign-off run, a38f684 | met |
| Bench runs | all pass | 12 of 12; gate-level 24 of 24 | sign-off run, a38f684 | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | sign-off run, a38f684 | met |
| Line and branch coverage | 90% | 100%, 100% | sign-off run, a38f684 | met |
| Logic cells | about 50,000 (estimate) | 32,428 at 8 lanes (34,685 with buffers and ties) | sign-off run, a38f684 | 35% below, stated |
| Starting utilization | 56% | 55.88% | runs/full-pass.rst, a38f684 | met |
| Outline | die ratio 1.6 | 308.016 x 192.510 um (59,296.2 um2), ratio 1.6000 | runs/full-pass.rst, a38f684 | met, frozen |
| Scan chains | 8 on clk, 1 on ring_clk | 453 x 8, 95; shift passes on the routed netlist | runs/full-pass.rst, a38f684 | met |
| Setup at SS, routed | 0 ps | -37.5 ps, 26 endpoints | sign-off run, a38f684 | open |
| Hold at TT / FF, routed | 0 ps | -2.3 ps (1 endpoint) / -29.2 ps (102 endpoints) | sign-off run, a38f684 | open |
| Clock insertion, SS / FF (extracted) | 350 ps | 473 / 341 ps | runs/full-pass.rst, a38f684 | open |
| Clock skew, SS / FF (extracted) | 80 ps | 215 / 164 ps | runs/full-pass.rst, a38f684 | open |
| Port register skew, clock slew | sign-off's limits | 77.7 ps (47.05), 95.8 ps at TT (60) | sign-off run, a38f684 | open |
| Signal slew, port buffers | sign-off's limits | 57 pins over 0.32 ns at SS; 6 scan ports unbuffered | sign-off run, a38f684 | open |
| Hold buffers | under 10% of cell area | 3.91% | runs/full-pass.rst, a38f684 | met |
| SLVT share | at most 28% | 0.77% | runs/full-pass.rst, a38f684 | met |
| No control output unknown after reset | none | 0 of 9,720 samples | runs/full-pass.rst, a38f684 | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | VDD 2.53%, VSS 1.94% at 165.7 mW | sign-off run, a38f684 | met |
| DRC, LVS, routing rules | clean | pass, pass, 0 violations | sign-off run, a38f684 | met |
| Equivalence to RTL | proved | 3,774 of 3,774 next states (scan_en at 0) | sign-off run, a38f684 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the three SRAM macros |
| `tb/` | Self-checking testbench and the four-state bench |
| `model/` | Bit-exact Python reference model and case generator |
| `tests/cases/` | Generated test cases (`python3 model/gen_cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings, floorplan, pins, power grid, clock and checks |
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
failing self-test. It took 16 minutes (930 s) on a clean checkout of commit c637dc0
(8 threads).

`make final` builds the GDS (about 2 hours on 8 threads: 39 minutes of
global routing and repair, 65 of detailed routing), and `make signoff` runs
the whole sign-off (about 9 minutes) and the project's scripts on it.
`make picture STAGE=6_final` draws a layout picture, and
`make report-weight-select STAGE=3_place` reports the weight select per
bank. Stages rerun only when the content of their inputs changes.

## Open items

Open items stand in `signoff/pending`, one row for each failing item of the
whole sign-off run, with its figure and cause. The open work, in order
(runs/full-pass.rst gives the reasons):

- a scripted ECO stage on the routed database for setup (-37.5 ps), hold
  (-29.2 ps at FF into the weight banks) and slew; three tries repaired
  both on extracted parasitics before rerouting but failed to reroute
  (runs/full-pass.rst), and are not part of the flow;
- the north macro clock trunk, which routed about 110 ps slower than the
  south one, and the port registers' place in the tree (port skew);
- a buffer on each scan port after stitching;
- the clock insertion and skew targets, still missed after routing.
