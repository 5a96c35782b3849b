# ============================================================================
# bfc_slice_crossing.toml  Sign-off of the reset mend, an ECO on change 1
# ============================================================================

# The slice after change 1 and the reset mend of the crossings, patched into
# the final database of ECO 1 by make crossing-final. It has the base's locked
# limits, and the [frozen] table holds it to the final database of ECO 1.
include = ["signoff/bfc_slice.limits.toml", "signoff/bfc_slice.power.toml"]
name    = "bfc_slice-crossing"
design  = "eco/crossing/design.json"

# The flow's work folder; -D work=FOLDER signs off another run of the flow.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/bfc_slice/crossing/1_2_yosys.v"
odb   = "$work/results/asap7/bfc_slice/crossing/6_final.odb"
gds   = "$work/results/asap7/bfc_slice/crossing/6_final.gds"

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
reason = "each reset is sampled by its own domain's two-flop synchronizer, for assertion and for release; ring_rst_n is also sampled by a two-flop synchronizer in the clk domain (u_cdc.u_ring_rst_sync), which holds the configuration acknowledge high while it is low"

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
# Frozen ECO 1
# ----------------------------------------------------------------------------

# Ports, pins and outline of ECO 1, no cell of ECO 1 moved, and its clock
# tree with the new flops of the mend as its only new sinks. The
# swept cells are the only cells of ECO 1 removed; make crossing-except writes
# their names.
[frozen]
start  = "$work/results/asap7/bfc_slice/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cdc.u_ring_rst_sync*", "u_cdc.cnt_settle*",
  # swept cells: begin
  "_42775_", "_42776_", "_42778_", "_42779_", "_42782_", "_42784_", "_42785_", "_42786_",
  "_42787_", "_42788_", "_42789_", "_42790_", "_42791_", "_42792_", "_42793_", "_42794_",
  "_42795_", "_42796_", "_42797_", "_42798_", "_42799_", "_42800_", "_42801_", "_42802_",
  "_42803_", "_42806_", "_42807_", "_42808_", "_42809_", "_42810_", "_42811_", "_42812_",
  "_42813_", "_42814_", "_42815_", "_42816_", "_42817_", "_42818_", "_42819_", "_42820_",
  "_42821_", "_42822_", "_42823_", "_42824_", "_42825_", "_42828_", "_42829_", "_42830_",
  "_42831_", "_42832_", "_42833_", "_42834_", "_42835_", "_42836_", "_42837_", "_42839_",
  "_42840_", "_42841_", "_42842_", "_42843_", "_42844_", "_42846_", "_42847_", "_42848_",
  "_42849_", "_42850_", "_42857_", "_42859_", "_42861_", "_42862_", "_62405_", "_62406_",
  "_62407_", "_62408_", "_62410_", "place10423", "place10499",
  # swept cells: end
]
reason = "the two flops of the synchronizer of ring_rst_n in the clk domain and the two new bits of the counter sender's wait are new sinks of a clock net of the crossing's register group, and the gates that drove only the replaced D inputs are removed; every other cell of ECO 1 keeps its place, and every other clock sink, clock cell and clock wire is that of ECO 1"

# Size of the patch: the nets whose wires differ from those of ECO 1, at most
# 1% of the slice's 43,000 nets, and the cells that the patch and its repair
# add. A new net and a net that the sweep removed count as rerouted, and a
# net of ECO 1 whose pins changed counts only once its wire changed.
[[goal]]
figure = "nets_rerouted"
max    = 430

[[goal]]
figure = "cells_added"
max    = 400

# ----------------------------------------------------------------------------
# Faults in the logic of change 1 and of the reset mend
# ----------------------------------------------------------------------------

# Each patch plants one fault in the changed RTL under build/crossing/src, and the
# bench must fail on it. Two faults of the mend that no zero-delay run with
# ring_clk at 250 MHz can show, a configuration request taken while
# ring_rst_n is low and a counter word loaded 15 cycles after a core reset,
# fail the crossing proof instead (make crossing-proof-selftest).

[[fault]]
patch = "eco/crossing/faults/live_count.patch"   # the input buffer wraps at the core's current count, not the symbol's
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/error_keeps_count.patch"   # a misplaced smp_first keeps the count of the symbol that it breaks
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/flag_ignored.patch"   # the core takes the count of a bundle sent before PRB_COUNT was rewritten
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/flag_kept.patch"   # a ring reset leaves the flag of a PRB_COUNT write set
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/low_bits.patch"   # the write check reads only the low five data bits
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/upper_bound.patch"   # a write of 19 is accepted
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/invalid_sends.patch"   # an ignored write still sends the configuration
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/read_zero.patch"   # PRB_COUNT reads as zero
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/core_reset.patch"   # the core's copy of the count resets to 17
fails = "bench"

[[fault]]
patch = "eco/crossing/faults/ack_reset.patch"   # a configuration request that stood through the core's reset is taken
fails = "bench"


# ----------------------------------------------------------------------------
# Integration views
# ----------------------------------------------------------------------------

# make crossing-views writes them from the final database of ECO 2, and make
# crossing-views-update copies them into eco/crossing/views/.
[[rebuilt]]
committed = "eco/crossing/views/bfc_slice.lef"
built     = "build/crossing/views/bfc_slice.lef"

[[rebuilt]]
committed = "eco/crossing/views/bfc_slice_*.lib"
built     = "build/crossing/views/bfc_slice_*.lib"
