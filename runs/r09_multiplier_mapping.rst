r09: mapping of the pursuit multiplier
======================================

Run r06 missed setup at SS by 8.6 ps on five paths of the pursuit multiplier of pair 0, from a
partial-product register to ``low_product``. The slack was short at every stage (placement
-12.1 ps, tree -11.0 ps, global route -39.4 ps, before the ECO -20.0 ps), so repair never had
room. Timing of the synthesized netlist alone, with ideal clocks and no wires at SS, shows the
cause: ABC mapped the sum of the four shifted partial products as a ripple of 20 ``MAJx2`` stages,
1.047 ns from clock to D::

   u_pursuit.g_pair[0].u_multiply.u_multiply.low_product[35]$_DFF_P_/D   991.94  1046.59  -54.65
   u_pursuit.g_pair[0].u_magnitude.i_larger$_DFF_P_/D                    991.52  1129.15 -137.63

The speed script maps for the best delay of the whole netlist that it is given and then recovers
area on every path up to that delay. Flat, the slowest path was the magnitude compare at
1.129 ns, so every multiplier stage was let out to about 1.05 ns. A delay target does not reach
that script: with ``ABC_CLOCK_PERIOD_IN_PS = 800`` in place of 1000 the netlist came out
identical, cell for cell (75,133 cells, 15,515.4 um2).

Synthesis now keeps ``chest_multiply`` and ``chest_magnitude`` whole through mapping
(``flow/synth_keep.tcl``), so that ABC maps each against its own critical path. Both were built
from the RTL of commit 84775e1 with the flow's settings otherwise unchanged:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Worst multiplier stage at SS, ideal clock
     - Worst path of the design
   * - flat pursuit (r06)
     - 75,133
     - 15,515.4
     - -54.7 ps (``low_product``)
     - -137.6 ps (magnitude)
   * - multiplier and magnitude kept
     - 76,739
     - 15,676.7
     - +63.9 ps (``low_product``)
     - +63.9 ps (multiplier)

The area grows by 1.0%, which the 50% utilization of revision A's outline takes. The multiplier's
flops are named ``INSTANCE/REGISTER`` once the module stays whole, so the committed scan order was
carried over by ``flow/scan_rename.py``, run on the netlist of commit 2627b45: 954 flops renamed,
three unnamed flops of the selection paired in order, and the new ``error[3]`` of the ring
registers placed after ``error[2]`` in the ring chain (289 flops). The core chains keep their
lengths. That netlist has 76,239 cells and 15,616.6 um2.

A smaller clock-tree cluster (12 sinks over 25 um in place of 20 over 40) was tried on r06's
placed database. After the tree's repair, setup was -10.6 ps against -11.0 ps, and the register
arrivals at SS spread over 49 ps against 31 ps, so the tree was left as it was. Its global route
was not finished.
