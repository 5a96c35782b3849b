.. ============================================================================
.. placement.rst  First placement on the designed floorplan
.. ============================================================================

==================================
Run: placement on the floorplan
==================================

The synthesized netlist of commit 3c571ed was placed with the flow of commit
85f440e (``make place``, 4 threads): the outline derived by the floorplan
script, the 19 macros as the plan's table gives them, pins from the pin order
file, the M1 to M9 grid and taps. Scan flops are not in yet; they add about
18 ps to a slow-corner path on this kit, which the placed slack leaves room
for. Timing is at SS with ideal clocks, OCV derates and uncertainty in.

.. image:: placement.png
   :width: 600

The following lines are from the floorplan check on the globally placed
database.

.. code-block:: text

   PASS     floorplan_outline  die 308.016 x 192.510 um (59296.2 um2), ratio 1.6000, core margins 1.08 1.08 1.08 1.08 um
   PASS     floorplan_utilization  starting 55.99% (cells 4512.9 um2, macros 28086.4 um2, core 58219.7 um2), placed 56.81%
   PASS     floorplan_macros  19 of 19 macros by plan
   PASS     floorplan_spacing  closest non-flush pair 14.000 um

The following table gives the placed figures.

==============================  ===============================
Figure                          Placed (3_place)
==============================  ===============================
Setup WNS at SS                 -13.1 ps
Setup TNS at SS                 -23.7 ps (3 endpoints)
Worst hold at FF                -18.9 ps (compressor bank address)
Cells                           37,670 (4,742 um2), no SLVT
Utilization                     56.8%
Early sign-off run              lock, placement, sdc, constrained,
                                exceptions pass in both modes
==============================  ===============================

The three failing endpoints are sample-port paths from ``smp_valid`` into the
input buffer's PRB counter, 13 ps short of the 376 ps input budget. The
shortfall is within 5% of the period, so the RTL was left as it is for now.
Repair after the clock tree closed the path to -4 ps in the stock tree run.

Weight select
=============

The following lines give the worst setup slack from each weight bank's clock
pin at SS (``make report-weight-select STAGE=3_place``). The farthest
read-data pins are banks 1, 3, 5 and 7, about 220 um from the far side of the
lane area.

.. code-block:: text

   weight select: bank 0 worst slack 470.5 ps to g_lane[5].u_lane.weight_pair[27]$_DFF_P_/D
   weight select: bank 1 worst slack 368.6 ps to g_lane[5].u_lane.weight_pair[23]$_DFF_P_/D
   weight select: bank 2 worst slack 484.4 ps to g_lane[5].u_lane.weight_pair[23]$_DFF_P_/D
   weight select: bank 3 worst slack 377.1 ps to g_lane[5].u_lane.weight_pair[23]$_DFF_P_/D
   weight select: bank 4 worst slack 453.8 ps to g_lane[0].u_lane.weight_pair[25]$_DFF_P_/D
   weight select: bank 5 worst slack 383.3 ps to g_lane[5].u_lane.weight_pair[27]$_DFF_P_/D
   weight select: bank 6 worst slack 475.1 ps to g_lane[5].u_lane.weight_pair[27]$_DFF_P_/D
   weight select: bank 7 worst slack 383.6 ps to g_lane[5].u_lane.weight_pair[27]$_DFF_P_/D
   weight select: bank 8 worst slack 466.0 ps to g_lane[0].u_lane.weight_pair[24]$_DFF_P_/D

Every bank keeps more than 360 ps, so the select is not the limiting path at
placement. The placer pulled the bank gating cells to the centre instead of
next to the bank pins, so about 2,300 select wires cross the channels. That
is a routing risk to be read at global route.

With scan
=========

Commit 3c0353f swaps the flops for SDFH scan flops at the floorplan and
stitches the nine chains after global placement. The clean-checkout CI run of
that commit placed the slice globally with scan. The following lines are from
its reports and checks.

.. code-block:: text

   global place report_wns:  wns max -42.12
   global place report_tns:  tns max -492.64
   PASS     floorplan_utilization  starting 55.99% (cells 4512.9 um2, macros 28086.4 um2, core 58219.7 um2), placed 57.29%
   PASS     floorplan_scan  chain lengths 452 451 451 451 451 451 451 451 95
   SCAN SHIFT PASS: 9 chains

The scan flops' 28 ps setup (16 ps for the plain flop) and their larger cells
take about 29 ps from the worst path, which is still the ``smp_valid`` path
into the PRB counter. The slice stays within 5% of the period at placement.
Repair after the clock tree reached +0.5 ps in the clock tree tries.

Not checked here
================

The clock tree, routing, hold at FF after repair and the shift mode's slack
were not judged in this run.
