r12: smaller clock leaves, judged at global route
=================================================

Run r06's setup miss sat on a multiplier path whose launching leaf arrived
about 27 ps after the capturing leaf, under a tree whose sink clusters hold up
to 20 sinks over 40 µm. This run asks whether leaves of half that size share
the clock better between data-connected registers.

Method: revision A's placed database of run r11 (commit dd62fd7, 8 threads),
copied to a build folder of its own, and the clock tree, its repair and global
route run again with one change to ``flow/clock_tree.tcl``::

   -  -sink_clustering_size 20 \
   -  -sink_clustering_max_diameter 40 \
   +  -sink_clustering_size 10 \
   +  -sink_clustering_max_diameter 20 \

The change was not committed. Both runs shared the machine with the other
revision's flow, so their times are indicative only.

.. list-table:: Run r11 (committed tree) against r12 (smaller leaves), revision A
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - leaf buffers
     - 342
     - 677
   * - ``clk`` arrival at the 4,077 ungated registers, SS, placement parasitics
     - 348.4 to 378.0 ps, mean 362.5
     - 323.2 to 377.5 ps, mean 356.9
   * - setup / hold before the tree's repair
     - −43.5 / −53.4 ps
     - −49.1 / −58.8 ps
   * - setup / hold after the tree's repair
     - +5.6 / +7.7 ps
     - +9.9 / +8.3 ps
   * - hold buffers of the tree's repair
     - 2,666
     - 2,802
   * - setup / hold on the global routes, before their repair
     - −104.6 / −14.2 ps
     - −70.7 / −3.8 ps
   * - first repair round on the new routes
     - −79.6 / −1.6 ps
     - −31.5 / +8.9 ps
   * - after global route's repair
     - +5.0 / +10.1 ps
     - +5.0 / +10.1 ps
   * - repair time at global route
     - 673 s
     - 518 s
   * - cells after global route
     - 79,509
     - 79,947
   * - global-route wire length
     - 609,144 µm
     - 608,625 µm

Verdict: both trees end global route at the repair's 5 ps setup margin and
10 ps hold margin with no overflow. The smaller leaves halve the first-pass
loss on the global routes and save about 2.5 minutes of repair, but double the
leaf buffers, add 438 cells (most of them hold buffers), and widen the spread
of the ungated registers' arrival from 30 to 54 ps. With the pursuit's
multiplier kept whole in synthesis (run r09), its paths no longer decide the
slack at global route, so the tree is not the binding cause and the committed
tree was kept for the release run r11. The tree was not built with leaves that
follow the data connections; that remains untried.

Run r11, routed with the committed tree, then missed the clock slew limit at
TT on the far sinks of one leaf of 21 sinks over 40 µm (61.8 ps against
60 ps). The smaller leaves were adopted for that reason, and have not yet been
routed.
