# ============================================================================
# bfc_slice_eco.toml  Sign-off of change 1, made as an ECO on the base
# ============================================================================

# The slice after change 1 (PRBs per symbol), patched into the routed
# database of the base by make eco-final. It has the base's locked limits,
# and the [frozen] table holds it to the base's final database.
include = ["signoff/bfc_slice.limits.toml", "signoff/bfc_slice.power.toml"]
name    = "bfc_slice-eco"
design  = "eco/design.json"

# The flow's work folder; -D work=FOLDER signs off another run of the flow.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/bfc_slice/eco/1_2_yosys.v"
odb   = "$work/results/asap7/bfc_slice/eco/6_final.odb"
gds   = "$work/results/asap7/bfc_slice/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfc_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is sampled by its own domain's two-flop synchronizer, for assertion and for release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_req", "u_cdc.cfg_ack", "u_cdc.cfg_valid", "u_cdc.cnt_req", "u_cdc.cnt_ack"]
reason = "request, acknowledge and configuration-wanted levels of the four-phase handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cfg_offset_held", "u_cdc.cfg_gain_held", "u_cdc.cfg_prb_count_held", "u_cdc.cfg_count_written_held", "u_cdc.counters_held"]
reason = "bundles held by the sender from its request until the acknowledge, and taken by the receiver on the synchronized request; change 1 adds the PRB count and its flag to the configuration bundle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by SDFH scan flops at the floorplan and stitches the nine chains after global placement, so scan_in is read and scan_out is driven only in the layout; the ECO stitches its new flops into the same chains"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Ports, pins and outline of the base, no base cell moved, and the base's
# clock tree with the new flops as its only new sinks. The swept cells are
# the only base cells removed; make eco-except writes their names.
[frozen]
start  = "$work/results/asap7/bfc_slice/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring.cfg_prb_count*", "u_ring.cfg_count_written*", "u_cdc.cfg_prb_count*",
  "u_cdc.cfg_count_written_held*", "u_ibuf.symbol_last*",
  # swept cells: begin
  "_34808_", "_34809_", "_34810_", "_34811_", "_34816_", "_34817_", "_34818_", "_34819_",
  "_34820_", "_34821_", "_34822_", "_34823_", "_34825_", "_34826_", "_34827_", "_34828_",
  "_34829_", "_34830_", "_34835_", "_34836_", "_34837_", "_34838_", "_34840_", "_34841_",
  "_34842_", "_34843_", "_34845_", "_34846_", "_34847_", "_34849_", "_34850_", "_34852_",
  "_34853_", "_34854_", "_34855_", "_34856_", "_34857_", "_34862_", "_34863_", "_34864_",
  "_34865_", "_34866_", "_34867_", "_34868_", "_34869_", "_34870_", "_34871_", "_34872_",
  "_43279_", "_43280_", "_43281_", "_43282_", "_43283_", "_43284_", "_43285_", "_43286_",
  "_43287_", "_43288_", "_43290_", "_62461_", "_62462_", "_62463_", "_62464_", "_62465_",
  "_62466_", "_62747_", "_62748_",
  # swept cells: end
]
reason = "the 22 flops of change 1 are new sinks of the clock nets of their register groups, and the gates that drove only the replaced D inputs are removed; every other base cell keeps its place, and every other clock sink, clock cell and clock wire is the base's"

# Size of the patch: the nets whose wires differ from the base's, at most 1%
# of the slice's 43,000 nets, and the cells that the patch and its repair
# add. A new net and a net that the sweep removed count as rerouted, and a
# base net whose pins changed counts only once its wire changed.
[[goal]]
figure = "nets_rerouted"
max    = 430

[[goal]]
figure = "cells_added"
max    = 400

# ----------------------------------------------------------------------------
# Faults in the logic of change 1
# ----------------------------------------------------------------------------

# Each patch plants one fault in the changed RTL under build/eco/src, and the
# bench must fail on it.

[[fault]]
patch = "eco/faults/live_count.patch"   # the input buffer wraps at the core's current count, not the symbol's
fails = "bench"

[[fault]]
patch = "eco/faults/error_keeps_count.patch"   # a misplaced smp_first keeps the count of the symbol that it breaks
fails = "bench"

[[fault]]
patch = "eco/faults/flag_ignored.patch"   # the core takes the count of a bundle sent before PRB_COUNT was rewritten
fails = "bench"

[[fault]]
patch = "eco/faults/flag_kept.patch"   # a ring reset leaves the flag of a PRB_COUNT write set
fails = "bench"

[[fault]]
patch = "eco/faults/low_bits.patch"   # the write check reads only the low five data bits
fails = "bench"

[[fault]]
patch = "eco/faults/upper_bound.patch"   # a write of 19 is accepted
fails = "bench"

[[fault]]
patch = "eco/faults/invalid_sends.patch"   # an ignored write still sends the configuration
fails = "bench"

[[fault]]
patch = "eco/faults/read_zero.patch"   # PRB_COUNT reads as zero
fails = "bench"

[[fault]]
patch = "eco/faults/core_reset.patch"   # the core's copy of the count resets to 17
fails = "bench"

# ----------------------------------------------------------------------------
# Integration views
# ----------------------------------------------------------------------------

# make eco-views writes them from the ECO's final database, and make
# eco-views-update copies them into eco/views/.
[[rebuilt]]
committed = "eco/views/bfc_slice.lef"
built     = "build/eco/views/bfc_slice.lef"

[[rebuilt]]
committed = "eco/views/bfc_slice_*.lib"
built     = "build/eco/views/bfc_slice_*.lib"
