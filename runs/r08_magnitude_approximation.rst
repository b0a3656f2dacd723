r08: cost of the approximate magnitude
======================================

Commit 766232b, reference model only. No RTL, netlist or bench was run. One
thread, about 27 s wall time::

   python3 model/magnitude_cost.py

The pursuit selects on ``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` in place of
``I² + Q²`` (design review, row D1). The model's pursuit now takes two options,
off by default, that select on ``I² + Q²`` and compare the integer square root
of ``I² + Q²`` with the threshold. ``model/generate_cases.py --check`` still
matches every file of ``tests/cases``. The script first checks the error bound
derived in the Coltsfoot-CHEST specification, section Magnitude error::

   continuous, 3,600,001 angles: ratio 1.000000 to 1.118034, largest at 26.5651 deg
     analytic: 1 at multiples of 90 deg, sqrt(5)/2 = 1.118034 at atan(1/2) = 26.5651 deg
   integer, 4194303 pairs with parts below 2^11: ratio 0.707107 to 1.118034, m - |g| from -0.4142
     |g| >= 2^4: ratio from 0.998053, bound 1 - 1/(2|g|) = 0.968750
     |g| >= 2^8: ratio from 0.999992, bound 1 - 1/(2|g|) = 0.998047
   integer, 4,000,000 random 24-bit pairs: ratio 1.000000 to 1.118034

It then builds 250 frames as the bench run ``workload`` does, from its seed 101,
and stops if the first six differ from ``workload_rx0.hex`` and
``workload_rx1.hex``. Each frame carries 2 to 5 paths a channel, at least two
lags apart, through the front-end pulse of that run, with noise of 3.0 a
sample, threshold 64, cap 24 and shift 11. Each of the 1,000 channels is
pursued three times from the same correlation::

   pursuit       iterations   missed    taps mean    bins mean  bins median   bins worst
   m(d)               3.535       36    -19.75 dB    -29.19 dB    -32.58 dB    -14.26 dB
   exact select       3.536       35    -19.73 dB    -29.07 dB    -32.58 dB    -13.31 dB
   exact              3.516       53    -19.58 dB    -28.06 dB    -32.55 dB    -10.15 dB
   m(d) tap error energy outside the bins: 94.6%
   m(d) against exact select:
     channels with another first lag 40, another selection 80, other tap lags 3
     iterations that select another lag 165 of 3533
     bin error change per channel: mean -0.004 dB, largest +7.770 dB, smallest -7.491 dB
     channels worse by more than 0.1 dB 1, better by more than 0.1 dB 3
   m(d) against exact:
     channels with another first lag 40, another selection 98, other tap lags 20
     iterations that select another lag 165 of 3514
     bin error change per channel: mean -0.233 dB, largest +7.770 dB, smallest -14.680 dB
     channels worse by more than 0.1 dB 1, better by more than 0.1 dB 21

The errors are normalized squared errors against the true paths, whose taps are
their gains times the pulse's correlation at lag 0 (704 − 32j) over 2^11. The
bin error is the one that reaches the equalizer. The tap error is larger
because 94.6% of its energy lies in the half of the spectrum outside the 512
bins, where the two-sample chips and the pulse leave almost nothing in the
correlation. It comes mostly from pairs of paths two lags apart, which the
pursuit takes as one tap between them with either metric.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m(d)`` (the block)
     - ``I² + Q²`` selection
     - ``I² + Q²`` selection and stop
   * - iterations a channel
     - 3.535
     - 3.536
     - 3.516
   * - paths without a tap, of 3,534
     - 36
     - 35
     - 53
   * - bin error, mean of 1,000 channels
     - −29.19 dB
     - −29.07 dB
     - −28.06 dB
   * - bin error, worst channel
     - −14.26 dB
     - −13.31 dB
     - −10.15 dB

Selection alone changes the tap lags of 3 channels and the bin error by more
than 0.1 dB in 4, each with two paths two lags apart. One is 7.8 dB worse with
``m(d)``, and three are better by 0.9 to 7.5 dB. The exact stop test loses 17
more paths, because ``m(i)`` lets the weakest path of a channel pass a threshold
that its true magnitude misses. The approximation therefore costs no accuracy on
these channels. The Coltsfoot-CHEST requirements give no accuracy limit for the
estimate, so none was checked.

The frame guard was seen to fail on a scratch copy of ``workload_rx1.hex`` with
the last digit of one beat changed (``magnitude_cost: frame 1 differs from
tests/cases/workload_rx1.hex``, exit 1). The bound checks fail when the smaller
part is rounded up instead of truncated (ratio up to 1.414). Not covered: other
pulses, rows or thresholds, paths closer than two lags, and any run of the RTL.
The bench's bit-exact comparison already holds the RTL to ``m(d)``.
