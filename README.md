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

![Placed slice](doc/images/bfc_slice_placed.png)

The placed slice (run `placement`): weight banks in four columns at the west
and east edges and one at the south centre, sample banks centre-west,
compressor banks north-east, logic in the centre.

## Status

The slice is **not signed off**. The RTL, reference model and testbench are
complete at full size. The flow reaches the clock tree on the designed
floorplan with full scan (nine chains), and setup and hold are met after
repair on placement estimates. The clock tree still misses its insertion and
skew targets. One earlier flow (before scan, stock clock tree) was routed to
GDS and judged by sign-off group: DRC and LVS pass, and setup, hold, slew, IR
and one router marker miss. No whole sign-off run exists yet.

The following table gives the targets against the measured figures. Each
figure names its run; the records in runs/ give the commit of each run. This
table was written after commit 949d49a. Figures that rest on the abstract SRAM
models are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cycles per symbol (bench) | at most 27,648 | 27,648 | bench `workload`, 3c0353f | met |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, 3c0353f | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, 3c0353f | met |
| Line and branch coverage | 90% | 100%, 100% | `signoff --only coverage`, 2d41497 | met |
| Logic cells | about 50,000 (estimate) | 32,932 at 8 lanes | runs/synthesis-count.rst | 34% below, stated |
| Starting utilization | 56% | 55.99% | `make ci`, 3c0353f | met |
| Die ratio | 1.6 | 1.6000 (308.0 x 192.5 um) | `make ci`, 3c0353f | met, not frozen |
| Scan chains | 8 on clk, 1 on ring_clk | 452, 451 x 7, 95; shift passes | `make ci`, 3c0353f | met (placed) |
| Setup at SS, placed with scan | 0 ps | -42.1 ps (ideal clocks) | `make ci`, 3c0353f | open |
| Clock insertion, SS / FF | 350 ps | 393 / 293 ps (estimate) | runs/trial-clock-tree.rst, whole flow 949d49a | open |
| Clock skew, SS / FF | 80 ps | 142 / 109 ps (estimate) | runs/trial-clock-tree.rst, whole flow 949d49a | open |
| Setup / hold after clock tree repair | 0 ps | +0.9 ps SS / met FF (estimates) | runs/trial-clock-tree.rst, whole flow 949d49a | met before routing |
| Hold buffers | under 10% of cell area | 1.64% | runs/trial-clock-tree.rst, whole flow 949d49a | met so far |
| SLVT share | at most 28% | 0.52% | runs/trial-clock-tree.rst, whole flow 949d49a | met so far |
| No control output unknown after reset | none | 0 of 9,720 samples | `make check-fourstate`, 3c0353f | met (RTL) |
| Static IR drop (assumed bumps) | 3% per rail | VDD 3.03%, VSS 2.43% (before scan) | runs/first-route.rst | open |
| Setup and hold, routed | 0 ps | -81.0 ps SS, -16.0 ps FF (before scan, stock tree) | runs/first-route.rst | open |
| DRC, LVS | clean | pass, pass (before scan) | runs/first-route.rst | met on that layout |
| Router rules | no marker | 1 M4 spacing marker between the abutting compressor banks (banks now 14 um apart, not routed) | runs/first-route.rst | open |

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
and the scan shift simulation, each with its failing self-test. It took 18
minutes on a clean checkout with 4 threads.

`make final` builds the GDS, and `make signoff` runs the whole sign-off and
the project's scripts on it. `make picture STAGE=3_place` draws a layout
picture, and `make report-weight-select STAGE=3_place` reports the weight
select per bank.

## Open items

Open items stand in `signoff/pending`, which is empty while no full sign-off
run exists. The open work is the clock tree (the far corner banks, see
runs/trial-clock-tree.rst), routing of the current flow, the first full
sign-off run in both modes, static IR and the outline freeze.
