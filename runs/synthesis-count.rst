.. ============================================================================
.. synthesis-count.rst  First synthesis count and the lane decision
.. ============================================================================

==================================
Run: first synthesis and LANES
==================================

The full RTL at ``LANES`` = 8 was synthesized for 941 ps at the SS corner
(ORFS Yosys, LVT, empty adder map, ``-noabc``), with RTL of commit 3c571ed and
the flow of commit 85f440e. The sign-off size check was then run on the
netlist (``signoff run signoff/bfc_slice.toml --only size``).

The following lines are from the size check.

.. code-block:: text

   PASS  size         2 of 2 items passed, 13 s
           pass cells: 32932 cells (at most 1.5e+05), buffers and ties aside
   figures: synth_cells=35213 logic_cells=32932 registers=3708

The following table gives the count against the plan.

=========================  ===========  =============================
Figure                     Planned      First synthesis
=========================  ===========  =============================
Logic cells                50,000       32,932
Cells with buffers, ties                35,213
Flip-flops                              3,708 (DFFHQNx1, LVT)
Clock gates                             32 (ICGx1)
Standard-cell area         7,000 um2    4,513 um2 by LEF, 4,083 by Liberty
Macros                     19           19 (28,086 um2)
=========================  ===========  =============================

Decision
========

``LANES`` stays at 8, the largest value accepted. Fewer lanes shrink the
multipliers, the adder tree and the lane registers, so every smaller value
lies further from 50,000 cells. The count is 34% below the estimate with
``LANES`` set, and it stands as measured: no function was added or removed
to move it. The outline is derived from the measured cell area, so the die
comes out smaller than the plan's 320 x 200 um.
