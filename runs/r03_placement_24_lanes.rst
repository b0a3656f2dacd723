r03: placement at 24 lanes on the larger outline
================================================

Commit 2274411 (RTL of 032c60f), ``LANES`` = 24, outline 262 x 164 µm,
8 threads.

Three changes went in together, each from a cause read in r02: the pursuit
multiplier in three stages, the magnitude compare beside the absolute values
and the rebuild's rotation in its accumulate stage (the three worst path
groups of r02); 24 correlator lanes, the nearest accepted count to the planned
size; and an outline sized for 50% at the cell area of r02.

The placed check on the database after global placement and stitching found
six cells in the notch and 14,206 unconnected supply pins, since global
placement overlaps the blockage slightly and the repair buffers are connected
only in the placement stage. The check therefore holds the legal placement,
and CI runs the flow through it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (32 lanes, 234 x 146 µm)
     - r03 (24 lanes, 262 x 164 µm)
   * - setup WNS at SS
     - −70.6 ps
     - +5.6 ps
   * - setup TNS at SS
     - −6,585 ps
     - 0
   * - hold WNS at FF, ideal clocks
     - −10.4 ps
     - −9.3 ps
   * - placed cells without taps
     - 83,736
     - 76,634
   * - SLVT share
     - 3.7%
     - 1.6%
   * - cell and macro area
     - 17,320 µm²
     - 16,632 µm²
   * - utilization of the L
     - 61.8%
     - 46.9%
   * - scan chains
     - 8 x 847 to 848, ring 288
     - 8 x 878 to 879, ring 288

Timing repair took 1,022 s and global placement 1,108 s. Hold is repaired
after the clock tree, which is not built yet.

This run's database was overwritten by r04 before the placed-design check ran
on it; its utilization is the cell and macro area of the placement report over
the 35,433 µm² of the L.
