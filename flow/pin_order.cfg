# ============================================================================
# pin_order.cfg  Port order on each edge of bfc_slice
# ============================================================================
# A section is "#EDGE SPAN". EDGE is W, N, E or S. SPAN is gap, the longest
# stretch of the edge that no macro touches, or centre, the die's centre
# line. Ports run south to north on W and E and west to east on N and S, and
# a bus stands for all its bits, low bit first.

#W gap
smp_valid
smp_ready
smp_first
smp_data

#N gap
wgt_valid
wgt_ready
wgt_first
wgt_swap
wgt_data

#E gap
bm_valid
bm_ready
bm_last
bm_data

#S gap
ring_in_valid
ring_in_first
ring_in
ring_out_valid
ring_out_first
ring_out
ring_clk
ring_rst_n
scan_in
scan_out
scan_en
test_mode
rst_n

#S centre
clk
