.. ============================================================================
.. runs.rst  Table of the implementation runs
.. ============================================================================

==========
Runs
==========

Each run that decided something has a record in this folder. The following
table lists them. Timing is at SS (setup) and FF (hold) with the flow's own
estimates before routing; the GDS rows give the sign-off command's figures
(full-pass) or the flow's final report (first-route). A dash means the stage
did not produce the figure. A plus marks the 4bc108e flow with the ECO
stage of the commit that records it (runs/closure2.rst). A hash marks the
same route with the two ECO rounds, clock splits and Vt stage of the
commit that records it (runs/closure3.rst). The release rows are the
clean-checkout run of release 1.0 (runs/release.rst), which read SIGNOFF
PASS. A trial tree with script-placed taps (runs/trial-tap-tree.rst) was
judged on global-route estimates only and has no row. Nor has runs/trial-eco-giveback.rst, which
splits the ECO rounds' setup give-back by cause on the run of 83a356b
without routing. Nor has runs/interface-probe.rst, a
simulation probe of port timing behind the interface's rules of release 1.2. The tap-tree rows are
the flow run of release 1.1's tree (runs/tap-tree.rst) in the working build
folder; their setup figures time ``scan_en`` as a free input. The cand.
rows are the clean-checkout runs of runs/candidate-1.1.rst: j stopped in
its first ECO round, k ran to sign-off (SIGNOFF FAIL on the views'
comparison alone, every other group passing). The rel. 1.1 rows are the release run of
1.1 (runs/release-1.1.rst), one ``make signoff`` from a clean checkout of
9c5f670, which read SIGNOFF PASS with every project script passing. A star marks the run of 3b7f9b7 whose trunk
nets were given the double-spacing rule by hand before detailed routing.
The detailed-route and ECO rows are the ECO stage's OpenRCX figures; the
ECO row's DRC count is the router's, before the dropped patches.

=====================  ========  ===========  =========  ========  ==========  ========  ======  ==========================
Run                    Commit    Stage        WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC     Cell area (um2)
=====================  ========  ===========  =========  ========  ==========  ========  ======  ==========================
synthesis-count        3c571ed   synthesis    \-         \-        \-          \-        \-      4,083 (Liberty)
placement              85f440e   placement    -13.1      -23.7     -18.9       \-        \-      4,742
placement (scan)       3c0353f   placement    -42.1      -492.6    \-          \-        \-      \-
trial-clock-tree       85f440e   clock tree   -4.3       \-        repaired    \-        \-      5,274 (3,657 hold buffers)
trial-clock-tree (D2)  949d49a   clock tree   +0.5       \-        repaired    \-        \-      1,651 hold buffers
clock tree with scan   949d49a   clock tree   +0.9       \-        +10 margin  \-        \-      5,362.5 (1.64% hold)
first-route            85f440e   GDS          -81.0      -8,456    -19.7       0         1       5,469.2
full-pass (placed)     a38f684   placement    -3.5       -3.5      \-          \-        \-      \-
full-pass (tree)       a38f684   clock tree   +1.9       \-        +10 margin  \-        \-      1.99% hold
full-pass (route)      a38f684   global rt.   -20.7      -714      +10 margin  0         \-      \-
full-pass (sign-off)   a38f684   GDS          -37.5      -394.6    -29.2       0         0       5,657.6
closure (tree)         45d0247   clock tree   +0.7       \-        +10 margin  \-        \-      0.96% hold
closure (route)        45d0247   global rt.   +0.1       0         -143.7      0         \-      \-
closure (detailed)     45d0247   det. route   \-         \-        \-          \-        83      stopped at 46 GB
closure G2 (tree)      3b7f9b7   clock tree   +0.8       \-        +10 margin  \-        \-      1.00% hold
closure G2 (route)     3b7f9b7   global rt.   +0.2       0         -75.8       0         \-      \-
closure G2 (detailed)  3b7f9b7*  det. route   -88.4      -10,310   -67.9       \-        0       \-
closure G2 (ECO)       3b7f9b7*  ECO          -43.3      -592.3    -1.2        \-        0       \-
closure (sign-off)     3b7f9b7*  GDS          -43.3      -363.4    -16.6       0         27,578  5,573.0
closure2 (route)       4bc108e   global rt.   +0.3       \-        -62.4       0         \-      \-
closure2 (detailed)    4bc108e   det. route   -65.6      -3,014    -35.9       \-        0       \-
closure2 (ECO)         4bc108e+  ECO          -28.5      -387.2    +3.7        \-        0       \-
closure2 (sign-off)    4bc108e+  GDS          -28.5      -229.9    -18.3       0         0       5,612.6
closure3 (ECO 1)       4bc108e#  ECO          -22.2      -706.2    -63.2       \-        0       \-
closure3 (ECO 2)       4bc108e#  ECO          -23.6      -31.0     +0.2        \-        0       \-
closure3 (Vt swaps)    4bc108e#  Vt stage     +12.1      0         +4.6        \-        \-      \-
closure3 (sign-off)    4bc108e#  GDS          +12.1      0         +5.1        0         0       5,607.1
release (ECO 1)        5c59544   ECO          -41.5      -1,004.9  -76.0       \-        0       \-
release (ECO 2)        5c59544   ECO          -32.7      -88.2     +3.3        \-        0       \-
release (Vt swaps)     5c59544   Vt stage     +10.4      0         +3.4        \-        \-      \-
release (sign-off)     cedaec1   GDS          +10.4      0         +3.4        0         0       5,609.2
tap-tree (tree)        3c1134d   clock tree   -26.7      \-        +10 margin  \-        \-      981 hold buffers
tap-tree (route)       3c1134d   global rt.   -85.5      -2,634    1 end       0         \-      \-
tap-tree (detailed)    3c1134d   det. route   -148.6     -22,307   -4.0        \-        0       \-
tap-tree (ECO 1)       fd79915   ECO          -51.2      -4,455.9  +9.6        \-        0       \-
tap-tree (ECO 2)       8df3f01   ECO          killed     \-        \-          \-        9 left  \-
cand. j (tree)         131cd6f   clock tree   +1.4       \-        +10 margin  \-        \-      931 hold buffers
cand. j (route)        131cd6f   global rt.   -92.1      -1,523    \-          0         \-      \-
cand. j (detailed)     131cd6f   det. route   -91.6      -1,544    -0.2        \-        \-      stopped in ECO 1
cand. k (tree)         83a356b   clock tree   +2.1       \-        +10 margin  \-        \-      940 hold buffers
cand. k (route)        83a356b   global rt.   -2.0       -9.5      \-          0         \-      \-
cand. k (detailed)     83a356b   det. route   -21.7      -203.7    -4.6        \-        0       \-
cand. k (ECO 1)        83a356b   ECO          -28.3      -126.4    +8.1        \-        0       \-
cand. k (ECO 2)        83a356b   ECO          -9.7       -16.3     +8.4        \-        0       \-
cand. k (Vt swaps)     83a356b   Vt stage     +10.6      0         +8.4        \-        \-      \-
cand. k (sign-off)     83a356b   GDS          +10.6      0         +8.4        0         0       5,527.4
rel. 1.1 (route)       9c5f670   global rt.   -2.0       -9.5      \-          0         \-      \-
rel. 1.1 (detailed)    9c5f670   det. route   -21.7      -203.7    -4.6        \-        0       \-
rel. 1.1 (ECO 1)       9c5f670   ECO          -28.3      -126.4    +8.1        \-        0       \-
rel. 1.1 (ECO 2)       9c5f670   ECO          -9.7       -16.3     +8.4        \-        0       \-
rel. 1.1 (Vt swaps)    9c5f670   Vt stage     +10.6      0         +8.4        \-        \-      \-
rel. 1.1 (sign-off)    9c5f670   GDS          +10.6      0         +8.4        0         0       5,527.4
eco 1b (routed)        5fb53ac   ECO route    -130.5     -901.8    +8.3        \-        0       \-
eco 1b (Vt swaps)      5fb53ac   ECO repair   -35.9      -36.0     +8.3        \-        \-      \-
eco 1b (sign-off)      5fb53ac   GDS          -36.8      -37.8     +8.3        0         0       5,546.9
eco 3 (Vt swaps)       working   ECO repair   -10.1      -10.1     -7.3        \-        0       \-
eco 3 (sign-off)       working   GDS          -8.7       -8.7      -6.8        0         0       5,543.8
eco 5 (routed)         b29a3e0   ECO route    -189.1     -2,981.8  +8.3        \-        0       \-
eco 5 (Vt swaps)       b29a3e0   ECO repair   -120.6     -872.8    +8.3        \-        \-      \-
eco 5 (sign-off)       b29a3e0   GDS          -121.5     -883.5    +8.3        0         0       5,545.0
eco 6 (routed)         455c6b9   ECO route    -36.9      -173.5    +8.4        \-        0       \-
eco 6 (Vt swaps)       455c6b9   ECO repair   -0.7       -0.7      +8.4        \-        \-      \-
eco 6 (sign-off)       455c6b9   GDS          -1.7       -1.7      +8.4        0         80      5,548.6
eco 7 (routed)         0f30472   ECO route    -40.7      -169.0    +8.4        \-        0       \-
eco 7 (Vt swaps)       0f30472   ECO repair   +1.5       0         +7.8        \-        \-      \-
eco 7 (sign-off)       0f30472   GDS          +0.3       0         +7.8        0         0       5,548.6
rel. 1.2 (routed)      169ce50   ECO route    -40.7      -169.0    +8.4        \-        0       \-
rel. 1.2 (Vt swaps)    169ce50   ECO repair   +1.5       0         +7.8        \-        \-      \-
rel. 1.2 (sign-off)    169ce50   GDS          +0.3       0         +7.8        0         0       5,548.6
crossing-1 (routed)    01b8bc0   ECO route    +2.2       0         +7.8        \-        0       \-
crossing-1 (Vt swaps)  01b8bc0   ECO repair   +2.2       0         +7.8        \-        \-      \-
crossing-1 (sign-off)  01b8bc0   GDS          +0.5       0         +7.8        0         0       5,551.3
=====================  ========  ===========  =========  ========  ==========  ========  ======  ==========================

The eco rows are the ECO of change 1 on the routed base (runs/eco-1.rst
to runs/eco-3.rst),
run in the working build folder: the route and Vt rows are the flow's
OpenRCX figures, the sign-off rows the sign-off command's (every group but
DRC, LVS, the views and the record). Run 3 ran the working copy between
5fb53ac and b29a3e0, whose cone reuse was not yet proved; its sign-off
failed equivalence. Run 6's sign-off DRC count is the deck's 28 and the
routing rules' 52 misses, all on the nets that kept their wires. Run 7's
sign-off row is the sign-off command with every group. The rel. 1.2 rows
are the release run of 1.2 (runs/release-1.2.rst), a clean checkout of
169ce50 through ``make eco-signoff`` and ``--release``, SIGNOFF PASS with
every project script passing; its figures equal run 7's.

The crossing-1 rows are ECO 2, the reset mend of the crossings, on the final
database of ECO 1 (runs/crossing-1.rst), in the working build folder that
started empty: the route and Vt rows are the flow's OpenRCX figures, the
sign-off row the sign-off command's with every group (SIGNOFF PASS). It is
not a release run.
