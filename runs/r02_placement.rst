r02: placement at 32 lanes with scan_en bounded
===============================================

Commit f3d701a with the ``scan_en`` bound of r01. Outline 234 x 146 µm.

Before repair the worst paths were all in two units:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack before repair (ps)
     - After repair (ps)
   * - pursuit multiplier, ``operand_row`` to ``low_product``
     - −490
     - −70
   * - pursuit magnitude, ``absolute_i`` to ``magnitude``
     - −327
     - −60
   * - rebuild lane, ``q_cosine_high`` to ``addend_q``
     - −104
     - −70.6
   * - selection, ``index`` to ``selected_index``
     - −154
     - −62
   * - tap list, ``active_threshold`` to ``tap_used``
     - −98
     - −98

Flat synthesis had also merged the four correlator groups' copies of the
broadcast sample into the flops of group 0, which then drove all 32 lanes
(−343 ps). Keeping the correlator group, pursuit lane and rebuild lane
modules whole through synthesis restored the per-group registers, after which
the correlator had 74 ps of slack.

After repair: WNS −70.6 ps and TNS −6,585 ps at SS, hold −10.4 ps at FF with
ideal clocks, 83,736 placed cells, 3.7% SLVT, 61.8% utilization (west arm
61.6%, east arm 62.6%). The placed-design check failed on utilization
overall and in both arms.

The pursuit multiplier was split into three stages, the magnitude compare was
moved beside the absolute values, and the rebuild's quadrant rotation was moved
into its accumulate stage (commit 032c60f). The iteration grew from 62 to 63
cycles. The lane count was set to 24, the nearest to the planned size, and the
outline was enlarged for 50% utilization (r03).
