r10: cost of the flow
=====================

A full run of revision A took about 4.5 hours in run r06, and revision B's
detailed route could not run beside A's. Three causes were looked at: stages
redone after a fresh checkout, the detailed router's time and memory, and CI.

Stages on content
-----------------

The stage rules followed file dates, so a checkout laid anew remade every stage
from synthesis. Each stage now depends on a stamp in ``BUILD/stamps`` that holds
its settings (revision, south band, ``NUM_CORES``, dont-use list, tool versions,
platform) and a hash of every file that the stage reads, rewritten only when
that changes (``flow/stamp.sh``). ``tests/make_stamps.sh`` (``make
stamps-check``, 13 s) builds with stand-in tools and shows that a fresh clone on
the same build folder has nothing to do for ``make -n route``, that an edit of
``flow/eco.tcl`` remakes only eco, final, GDS and the picture, and that an RTL
edit remakes synthesis and every stage after it. With
``tests/cases/stamps_eco_by_date.patch``, which makes the ECO stage date-based
again, the test fails on three checks. The hand-off views still follow dates.

Detailed route
--------------

Run r06 placed 117,651 fill and decap cells before the router. Its detailed
route took 86 minutes on 8 threads and peaked at 28.4 GB, and the ECO's reroute
of 28 nets took 45 minutes at the same memory. The router was run again on
r06's globally routed database without the fill (fill now goes in after
routing, in the final stage, with plain fill only), once on 8 threads and once
on 4, while other jobs loaded the machine:

.. list-table:: Memory of the router in its first iteration (GB)
   :header-rows: 1

   * - Run
     - Threads
     - 10%
     - 20%
     - 70%
   * - r06, fill placed
     - 8
     - 10.2
     - 18.7
     - 23.5
   * - without fill
     - 8
     - 9.3
     - 17.1
     - 21.7
   * - without fill
     - 4
     - 8.6
     - not reached
     - not reached

Both trial runs were stopped in their first iteration. Fill costs about 1 GB
and pin access of the fill-free database took as long (7.5 against 6.6
minutes), so fill is not where the memory goes. The memory grows with the part
of the die routed, nearly independent of the thread count, and the ECO's
reroute of a few nets climbed to the same 26 GB, because each call of the
router walks every tile of the die. Two routers do not fit in 48 GB side by side,
so the routers of the two revisions take turns on a lock file
(``route_lock`` in ``flow/setup.tcl``), while every other stage of the two
revisions runs side by side.

The ECO stage reroutes only the nets whose pins changed, but the router still
visits the whole die, so a round that routes costs about as much as a first
iteration (19 minutes in r06) plus its repair passes.
