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
did not produce the figure.

=====================  ========  ===========  =========  ========  ==========  ========  =====  ==========================
Run                    Commit    Stage        WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC    Cell area (um2)
=====================  ========  ===========  =========  ========  ==========  ========  =====  ==========================
synthesis-count        3c571ed   synthesis    \-         \-        \-          \-        \-     4,083 (Liberty)
placement              85f440e   placement    -13.1      -23.7     -18.9       \-        \-     4,742
placement (scan)       3c0353f   placement    -42.1      -492.6    \-          \-        \-     \-
trial-clock-tree       85f440e   clock tree   -4.3       \-        repaired    \-        \-     5,274 (3,657 hold buffers)
trial-clock-tree (D2)  949d49a   clock tree   +0.5       \-        repaired    \-        \-     1,651 hold buffers
clock tree with scan   949d49a   clock tree   +0.9       \-        +10 margin  \-        \-     5,362.5 (1.64% hold)
first-route            85f440e   GDS          -81.0      -8,456    -19.7       0         1      5,469.2
full-pass (placed)     a38f684   placement    -3.5       -3.5      \-          \-        \-     \-
full-pass (tree)       a38f684   clock tree   +1.9       \-        +10 margin  \-        \-     1.99% hold
full-pass (route)      a38f684   global rt.   -20.7      -714      +10 margin  0         \-     \-
full-pass (sign-off)   a38f684   GDS          -37.5      -394.6    -29.2       0         0      5,657.6
=====================  ========  ===========  =========  ========  ==========  ========  =====  ==========================
