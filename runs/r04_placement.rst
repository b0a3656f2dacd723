r04: placement after the selection and tap-list changes
=======================================================

Commit 293554d, ``LANES`` = 24, outline 262 x 164 µm, 6 threads.

r03 met setup, but a stand-alone timing estimate of the pursuit still showed
the selection's final round (index to ``selected_index``, about 980 ps of
logic) and the tap list (threshold compare, slot match and slot update in one
cycle, about 990 ps) above the cycle. They had been −62 and −98 ps after
repair in r02. The stop decision and the slot match are now registered a cycle
before the slot update, and the selection's final round takes two steps. The
iteration grew from 63 to 65 cycles.

After repair::

   worst slack max -11.48
   worst slack min -8.50
   tns max -12.19
   tns min -332.98

The worst setup path is again the pursuit multiplier's slice sums
(``part`` to ``low_product``, 31 cells, mostly SLVT after repair). Hold is
repaired only after the clock tree. The placed-design check passed::

   west arm: 13036 um2 used of 26833 um2, 48.6%
   east arm: 3551 um2 used of 8601 um2, 41.3%
   utilization: 46.8% of 35433 um2
   cells: 75950, SLVT 2088 (2.7%)
   chain 0 to 7: 878 or 879 flops, chain 8: 288 flops
   placed design check: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup WNS at SS
     - +5.6 ps
     - −11.5 ps
   * - setup TNS at SS
     - 0
     - −12.2 ps
   * - hold WNS at FF, ideal clocks
     - −9.3 ps
     - −8.5 ps
   * - placed cells
     - 76,634
     - 75,950
   * - SLVT share
     - 1.6%
     - 2.7%
   * - utilization of the L
     - 46.9%
     - 46.8%

The two runs differ by 17 ps of WNS, within the spread of repair on
different netlists. Both are inside the 50 ps that placement may leave for
the clock tree and routing stages to close. The placement is dense in the
middle of the L and sparse along the west arm's north edge and the east arm's
east end, which the clock-tree and routing stages must still be judged on.

The one-cycle ``idle`` pulse found after this run (see the design review,
row D2) changed one AND term of the frame control; it was not placed again.

The project's own checks were each seen to fail once on a bad input: the
placed-design check on a scratch copy with ``rx0_tdata[5]`` moved to the east
edge (``FAIL rx0_tdata[5] on the east side, wanted west``, exit 1), and the
case check on a scratch copy with one hex digit of ``lags_eq.hex`` changed
(``tests/cases/lags_eq.hex: differs from line 3``, exit 1). The flow stops on
a constraint that matches nothing (``STA-0366 port 'no_such_port' not
found``) and, before the reset ports had their bound, on two unconstrained
endpoints at global placement.
