r01: first synthesis and placement at 32 lanes
==============================================

Commit f3d701a, ``LANES`` = 32, the flow's own stages through legal placement
and timing repair, 8 threads.

The first synthesis mapped every register to a scan-capable ``DFFHQN`` and
gave 81,509 cells, 74,706 without buffers and ties, with 7,071 flops and
16,153 µm² including the 6,680 µm² of SRAM. The planned size was 48,000 cells.
The pursuit alone had been about 60,000 cells before this run, because of its
squaring magnitude units and six multipliers a lane; the version placed here
already shares one multiplier between two lanes and uses the
max-plus-half-min magnitude.

Timing repair made no progress for 20 minutes. The worst path ran from
``scan_en`` to the ``SE`` pin of every scan flop::

   0* | ... | -1768.095 | -73849.7 | -3364212.8 | 6904 | u_pursuit.g_pair[1].u_multiply.u_multiply.kept[34]$_DFFE_PP_/SE

The flow's constraints leave ``scan_en`` free, so that shift hold behind the
clock gates is repaired, but they timed its 7,000-load net at one core cycle.
``scan_en`` only switches at the 10 ns test clock, so the flow's constraints
now bound it with ``set_max_delay 10000``. The sign-off modes hold it by case
analysis and are not affected.
