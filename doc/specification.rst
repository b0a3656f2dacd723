Coltsfoot-CHEST specification
=============================

Coltsfoot-CHEST is the channel estimator of the dual-polarization backhaul
modem. Once per 25 µs frame it correlates the Golay training field of both
receive polarizations against both transmit pairs, thins each of the four
256-lag correlations to at most 16 taps by matching pursuit, and turns the taps
back into 512 frequency bins for the MMSE equalizer. It is one flat block in
ASAP7 at 1.0 GHz with 13 SRAM macros on an L-shaped outline. Revision B is the
same netlist on the outline less a band along the south edge.

The ports, registers and everything seen at them are given in the
Coltsfoot-CHEST interface. This document describes how the block meets them
and derives its sizes, budgets and floorplan.

Design
------

The estimate follows the matching pursuit of "Implementation of Greedy
Algorithms for LTE Sparse Channel Estimation". Three things are taken from it.
The residual is updated from one stored row of the correlation matrix, which is
Toeplitz, instead of correlating again (Sections III.A and IV.A). The phase
factors come from a quarter-wave table with quadrant swap and sign (Section
IV.A). A channel stops when the magnitude of the newest selected tap falls under
a programmable threshold (Sections III.D and IV). Orthogonal matching pursuit
would not select a lag twice, but it needs a least-squares update of all
selected taps in every iteration ("High-speed FPGA implementation of orthogonal
matching pursuit for compressive sensing signal reconstruction", Section 3). The
block uses plain matching pursuit and merges a reselected lag into its tap.

The work of a frame passes through four stages: capture, correlator, pursuit
with selection, and rebuild. Each stage hands a set of SRAMs to the next. A
register ring node
in its own clock domain holds the settings and loads the two tables. The
correlator of one frame overlaps the pursuit and rebuild of the previous one, so
the frame interval is set by the longer of the two sides (see `Throughput`_).

``LANES``, the number of correlator lanes, is the main size parameter. It may
be any multiple of 4 from 24 to 48, and is set to 24. Below 24 the correlator
alone would overrun the frame (20 lanes take 13 passes a channel, 27,144
cycles). The first synthesis at 32 lanes, flat, gave about 67,700 cells, and
the first placement at 32 lanes about 83,700 placed cells, both far above the
planned 48,000. ``LANES`` was therefore set to the smallest accepted value,
which comes nearest the planned size. At 24 lanes the correlator side sets the
frame interval.

Frame and training field
------------------------

A frame is 25,000 core cycles. Each receive polarization delivers one training
field of 1,024 samples as a packet of 256 beats. The field is A′ A B′ B, 256
samples each, in which A′ and B′ repeat A and B and serve as cyclic prefix. Each
part carries 128 chips of a Golay complementary pair at two samples a chip.
Polarization H sends the pair (a, b) and polarization V sends its mate at the
same time. The periodic cross-correlations of a pair with its mate, summed over
the two parts, cancel at every shift, so each of the four (receive, transmit)
channels is separated exactly. The sum of
the periodic autocorrelations of a and b is zero away from shift 0, so what is
left near lag 0 comes only from the two-sample chips and the front end's
filters. That residue is the correlation row which the pursuit removes tap by
tap.

The correlator reads the windows of samples 224 to 479 and 736 to 991, and the
chip phase is offset by the same 32 samples, so a path with no delay appears at
lag 0. A window sample ``224 + k`` of a path delayed by ``τ`` comes from field
sample ``224 + k − τ``. For ``τ`` from −32 to 223 this lies inside A′ A (or
B′ B) for every ``k`` from 0 to 255, so the correlation is cyclic for every
such path. The stored lag is ``τ mod 256``, and the signed lag range is −32 to
223 (a stored lag from 224 to 255 stands for ``τ − 256``). The rebuild
sign-extends every lag by this rule before it forms a phase. Windows at 256 to
511 and 768 to 1023 would end exactly at the end of each repeated part, so a
path only one sample early would not be cyclic.

The exact sums, chip sequences and sample format are given in the
Coltsfoot-CHEST interface, sections Training field and Correlation and lag
range.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - SRAMs
   * - capture (two)
     - takes one stream, writes four samples a word
     - capture 0 or 1, 256x128
   * - correlator
     - ``LANES`` complex accumulators on one broadcast sample
     - reads capture 0 and 1, writes banks 0 to 3
   * - pursuit (four lanes)
     - residual update of the 8 lags of each window that a lane holds, one
       multiplier and one magnitude unit for each pair of lanes
     - bank and row table of the lane, 256x64 and 32x46
   * - selection
     - eight block maxima, maximum over the blocks, stop test, tap list and
       merge
     - taps, 64x28
   * - rebuild (two lanes)
     - complex multiply-accumulate over the 64 tap slots of a bin
     - quarter 0 and 1, 256x32, reads taps
   * - ring node
     - register ring, settings, table loading, ``ring_clk`` domain
     -
   * - frame control and link
     - frame sequencing, pairing, clock domain crossings
     -

Capture
~~~~~~~

Each capture writes beat ``b`` of its field at address ``b`` of its SRAM, one
word a cycle, so a field takes 256 cycles when the source sends without gaps.
It keeps ``tready`` low at the packet boundary while its SRAM holds a field that
the correlator has not released. Malformed packets and packets after a reset
are handled as in the Coltsfoot-CHEST interface, section Capture. An early
``tlast`` drops only its own packet. A missing ``tlast`` on beat 255, or a core
reset, makes the capture discard beats up to and including the next ``tlast``.
The two fields of a frame are paired if they complete within 1,024 cycles of
each other. A packet that arrives while the estimator is disabled is accepted
and discarded without touching the SRAM, and it does not make the core busy.

Correlator
~~~~~~~~~~

Lane ``l`` of a pass holds lag ``d0 + l``, where ``d0`` is the pass number
times ``LANES``. Every cycle one sample is broadcast to all lanes, and each lane
adds or subtracts it in a 22-bit complex accumulator. A full-scale field can
sum to +2^20 (512 terms of 2048), one past the 21-bit range. The sample
broadcast is registered again for each group of eight lanes.

A pass reads window A and then window B, 512 sample cycles, and takes
517 + ``LANES``/4 cycles with its pipeline and bank writes (523 at 24 lanes).
Each lane needs the chip at ``(224 + k − d0 − l) mod 256`` of the part, so the
chip of lane ``l`` at one sample is the chip of lane ``l − 1`` one sample
earlier. The chip register
therefore shifts by one lane a cycle. It is loaded in parallel at the first
sample of each window from a second chain, which fills while the previous
window runs, so that no lane carries a chip of the other window or the previous
pass into the sums.

At the end of a pass every lane result goes to bank ``lag mod 4`` at address
``p·64 + lag/4`` for channel ``p``. ``d0`` is a multiple of 4, so lane ``l`` always writes bank
``l mod 4`` and each bank takes ``LANES/4`` results. Lanes past lag 255 in the
last pass of a channel write nothing, so a partial pass never reaches the next
channel's region. The channels run in the order 0 to 3: (rx0, H), (rx0, V),
(rx1, H), (rx1, V).

Pursuit and selection
~~~~~~~~~~~~~~~~~~~~~

Pursuit lane ``b`` holds the lags congruent to ``b`` modulo 4 of all four
channels in its bank, and a copy of the row ``R(−16)`` to ``R(15)`` in its row
table. The four row tables are written alike. An iteration follows the
Coltsfoot-CHEST interface, section Matching pursuit.

The lanes work in two pairs, 0 with 1 and 2 with 3. Each pair shares one
multiplier and one magnitude unit, and the odd lane of a pair runs three cycles
behind the even one, so their turns never collide. The multiplier is 25 x 24
bits and forms the complex product ``g(i)·R(δ)`` as three real products::

   k1 = RI·(gI + gQ)    k2 = gI·(RQ − RI)    k3 = gQ·(RI + RQ)
   pI = k1 − k3         pQ = k1 + k2

It takes three pipeline stages, and the third stage also forms the sums. Three
products for each of two lanes fill six cycles, which sets the pace of the
update at one lag a lane every six cycles.

The magnitude is ``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 24 bits. It is
at most 11.8% above the true magnitude (see `Magnitude error`_), and it needs
only absolute values, a compare and an adder. The first version used ``I² + Q²``,
whose squaring units and 48-bit compares made the pursuit about 60,000 cells in
its first synthesis, three times its share of the planned size. The unit takes
two stages. The larger part is found from the signed values beside the
absolute values, so the compare does not wait for the negation.

The selection keeps one set of eight maxima, one for each aligned block of 32
lags of the channel in work, each with the lag that holds it. A channel starts
with a scan in which each lane reads its 64 words, one every two cycles, so the
two lanes of a pair take turns on their magnitude unit. The scan takes 128
cycles, and the first iteration starts 18 cycles after it. On a tie the lowest
lag wins in every compare.

The window ``i − 16`` to ``i + 15`` gives each lane 8 lags. A 32-lag window
touches at most two aligned blocks, and no other block can change. For each of
its 8 window lags a lane reads the row entry, the residual, and one of its 8
other lags in the two touched blocks (the rest). It writes back the updated
residual while it reads the next lag. The read of ``g(i)`` in its own lane goes
to both multipliers. The rest and the written-back values pass through the
magnitude unit, and each pair keeps the largest of each touched block as they
go by. The
pairs are merged into the maxima of the two touched blocks. Meanwhile the six
untouched blocks are compared one a cycle, and the new selection is the larger
of the two touched blocks and the best untouched block. The selection also
registers a 16-bit level of the selected magnitude (``selected_level``), and a
channel stops on the threshold when that level is less than the threshold. The
level is formed by the rule of the layout, as `Stop level`_ gives it.

The schedule of an iteration is given in `Pursuit and rebuild side`_.

The taps of the channel in work are kept in registers, because the merge of a
reselected lag compares ``i`` with all 16 lags at once. A channel stops at the
threshold, at the iteration cap or at a seventeenth distinct lag. Its 16 slots
are then written to the tap SRAM in 16 cycles, unused slots as lag 0 and value
0, because the rebuild sums every slot.

Magnitude error
~~~~~~~~~~~~~~~

Let ``a = max(|I|, |Q|)`` and ``t = min(|I|, |Q|) / a``, so that ``t`` runs
from 0 to 1 as the phase of ``g`` goes from an axis to a diagonal. Without the
truncation the magnitude is ``a·(1 + t/2)`` and the true magnitude is
``|g| = a·√(1 + t²)``. Their ratio is 1 on the axes. Its derivative is zero only
at ``t = 1/2`` (26.57° from an axis), where the ratio has its largest value
√5/2 = 1.1180, and at 45° it is 3/(2√2) = 1.0607. The shift of the smaller part
drops at most half an LSB, and ``a·(1 + t/2)`` is never below ``|g|``, so::

   |g| − 1/2  <  m  ≤  (√5/2)·|g|

The upper bound, +11.80%, is reached exactly when the larger part is twice the
smaller and the smaller is even (``m(4, 2) = 5 = (√5/2)·√20``). The lower bound
matters only for small values. The worst case is ``I = Q = ±1``, where ``m`` is
1 against 1.414. Under the released stop rule (see `Stop level`_) a residual
that passes a threshold of 1 or more has ``m`` of at least 256 and ``|g|``
above 228, so there the truncation costs less than 0.22%. For the pursuit the
bounds have two consequences:

* The selection can take a lag whose true magnitude is up to 10.6% below that
  of another lag (1/1.118 = 0.894).
* Under the released stop rule the stop test passes a residual whose true
  magnitude is as low as ``256·threshold / 1.118``. Against the true
  magnitude, the threshold therefore acts as a value from about
  ``229·threshold`` to ``256·threshold``, depending on the phase of ``g(i)``.

``model/magnitude_cost.py`` checks these bounds over 3.6 million phases, every
pair of parts below 2^11 and 4 million random 24-bit pairs. It also runs the
model's pursuit on 1,000 channels built as in the bench run ``workload`` (250
frames from that run's seed, the first six being its own frames), once as the
block does it and twice with ``I² + Q²`` in its place. The error is the energy
of the difference between the 512 bins and the bins of the true paths, divided
by the energy of the latter. A true path's tap is its gain times the pulse's
correlation at lag 0, over ``2^shift``. The figures are from run r08.

.. list-table::
   :header-rows: 1

   * - Selection, stop test
     - Iterations a channel
     - Paths without a tap, of 3,534
     - Bin error, mean
     - Median
     - Worst channel
   * - ``m(d)``, ``m(i)`` (the block)
     - 3.535
     - 36
     - −29.19 dB
     - −32.58 dB
     - −14.26 dB
   * - ``I² + Q²``, ``m(i)``
     - 3.536
     - 35
     - −29.07 dB
     - −32.58 dB
     - −13.31 dB
   * - ``I² + Q²``, ``|g(i)|``
     - 3.516
     - 53
     - −28.06 dB
     - −32.55 dB
     - −10.15 dB

With exact selection 40 channels start on another lag, and 165 of 3,533
iterations select another lag, but the taps end on other lags in only 3
channels, because a lag that is passed over is taken in a later iteration. The
bin error changes by more than 0.1 dB in 4 channels, each with two paths two
lags apart. One of them is 7.8 dB worse with ``m(d)`` and three are better by up
to 7.5 dB. With the exact magnitude in the stop test as well, 17 more paths go
without a tap, because the weakest path of a channel falls below the threshold
that ``m(i)`` lets it pass. On these channels the approximation therefore costs
no accuracy. The Coltsfoot-CHEST requirements set no accuracy limit for the
estimate.

Stop level
~~~~~~~~~~

The selected magnitude ``m(i)`` has 24 bits and is at most 3·2^22, a larger
part of 2^23 and half of a smaller one. The stop test compares a 16-bit level
of it with the 16-bit threshold, and a channel stops on the threshold when the
level is less than the threshold. The level is formed by one of two rules. The
rule belongs to the layout, not to the release. From release 1.4 on, a release
delivers all four layouts, and ``chest`` and ``chest-b`` keep the released rule
in it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Level of ``m(i)``
     - Step of the threshold
     - Layouts
   * - released
     - bits 23:8 (``m(i) >> 8``)
     - 256
     - ``chest`` (A) and ``chest-b`` (B) in every release, which make builds
       from the frozen RTL
   * - ECO 1
     - 0xFFFF when bit 23 or 22 is set (``m(i) ≥ 2^22``), bits 21:6
       (``m(i) >> 6``) otherwise
     - 64
     - ``chest-eco1`` (A) and ``chest-b-eco1`` (B) from release 1.4 on, made
       from the routed databases of ``chest`` and ``chest-b`` by the ECO

Under both rules threshold 0 never stops a channel, because no level is less
than 0. Under ECO 1 a saturated level never stops one, because no 16-bit
threshold is above 0xFFFF. The level is formed where the selection registers
the winner (``selected_level``), from the same magnitude registers under both
rules. The stop test in the pursuit, the selection's compares on all 24 bits
and the schedule of an iteration are the same. ECO 1 adds no register and
changes no reset value or constant, so ``ID`` reads 0xC5 on all four layouts
and no register tells the rules apart.

ECO 1 makes the step finer. Most runs of the testbench use thresholds of 8 to
64 (the sustained workload 64), where one step of 256 is 12.5% to 1.6% of the
threshold, too coarse to set the threshold just above the noise floor of a
weak channel. ECO 1's step is a quarter of that.

For every threshold ``T`` below 2^14, threshold ``4T`` under ECO 1 stops
exactly where ``T`` stops under the released rule. ``4T`` is at most 65,532,
so it fits the register and equals ``min(4T, 0xFFFF)``. At a selected
magnitude ``m``:

* If ``m`` is below 2^22, the ECO 1 level is ``⌊m/64⌋``. Because ``4T`` is a
  whole number, ``⌊m/64⌋ < 4T`` holds exactly when ``m < 256T``, which is
  exactly when ``⌊m/256⌋ < T``. Both rules stop, or neither does.
* If ``m`` is 2^22 or more, the ECO 1 level is 0xFFFF, above ``4T``, and the
  released level ``⌊m/256⌋`` is at least 2^14, above ``T``. Neither rule
  stops.

The selection does not depend on the rule, so up to the stop both make the same
selections, taps and residuals. Every channel therefore ends at the same
iteration with the same taps, and the estimates are bit-identical.

A 16-bit level cannot hold ``m >> 6`` once ``m`` reaches 2^22, which is why
ECO 1 saturates. Without it such a level would wrap: ``m = 2^22 + 320`` would
give level 5 and stop the channel at threshold 64, where the released rule
(level 16,385 against 16) goes on. The saturation acts only where an update
has driven a residual outside the 22-bit range of the correlation. The
correlator's sums are exact in 22 bits, so each part of a correlation lies in
−2^21 to 2^21 − 1, and its magnitude is at most 2^21 + 2^20 = 1.5·2^21
(3,145,728), below 2^22 (4,194,304). Because ``m`` is at most 1.5 times its
larger part, a magnitude of 2^22 or more needs a part of at least 2^23/3,
which lies outside that range. The first selection of every channel is made on
its correlation and is never saturated.

A controller that moves from a layout of the released rule to one of ECO 1
writes ``min(4T, 0xFFFF)`` in place of a released threshold ``T``. Below 2^14
this stops exactly where ``T`` did, as shown above. From 2^14 on, the released
rule stops every channel at its first selection (unless a cap of 0 stops it
before, under both rules alike), because the magnitude of that selection is
below 2^22 ≤ ``256T``. Threshold 0xFFFF does the same under ECO 1, because that
magnitude is below 65,535·64 = 2^22 − 64, where the level is at most 0xFFFE.
The converted threshold therefore stops where the released one did at every
value. Without the limit, ``4T`` taken to 16 bits would wrap (``T = 0x4000``
would give 0, which never stops). The Coltsfoot-CHEST interface gives the
conversion and its bytes in section Matching pursuit.

Under ECO 1 the bounds of `Magnitude error`_ apply with 64 in place of 256. A
residual that passes threshold 1 has ``m`` of at least 64 and ``|g|`` above
57, where the truncation costs less than 0.9%, and against the true magnitude
the threshold acts as a value from about ``57·threshold`` to
``64·threshold``.

The released bench runs, with every threshold ``T`` converted to
``min(4T, 0xFFFF)``, must give bit-identical estimates on ECO 1, except run
``settings``, which ECO 1 generates again. The thresholds that these runs make
active are 0 to 0x0200 (run ``limits``), all below 2^14, so every converted
threshold is ``4T``. Because each is a multiple of 4, these runs never test
magnitude bits 7:6. They do not test the saturation either, since
the only frame whose selected magnitudes reach 2^22, the fourth frame of run
``limits``, runs at threshold 0. The bench runs that cover both are given in
the Coltsfoot-CHEST change notice for ECO 1, section Tests.

Rebuild
~~~~~~~

The rebuild computes the 512 bins ``k = −256`` to 255 of all four channels.
Lane 0 takes the even bins and lane 1 the odd bins of each pair of bins, and
both use the same tap read. For each slot a lane forms the low ten bits of
``k·τ``, reads its own quarter table at the address ``ph[7:0]``, swaps and
negates by quadrant and adds the rotated tap to the sum of its channel. One bin
of one lane takes the 64 slots, so two bins are ready every 64 cycles and a
whole estimate takes 512 × 64 / 2 = 16,384 cycles of tap reads. With its
pipeline and the output port the rebuild takes 16,397 cycles from its start to
the last bin when ``eq_ready`` stays high. A bin carries all four channels, so
the equalizer gets its 2x2 matrix in one transfer.

Finished bins enter an output buffer of four bins a pair at a time, and leave
through the port register. At the last tap read of a bin pair the rebuild
decides whether the buffer can take the pair, and it waits there while the
buffer holds more than two bins. A pair therefore always finds room when it
arrives.

Register ring
~~~~~~~~~~~~~

The node passes every byte to ``ring_out`` four ring cycles after it arrived.
A packet for this node is three bytes followed by an idle cycle, so when its
header reaches the end of the delay line the node knows whether the packet had
exactly three bytes. An executed packet leaves with its op code marked done
(0xC9 for a write, 0xCA for a read), and a read carries the register value in
place of byte 2. The value is sampled when the address byte arrives. Every
other packet leaves unchanged.

After a ring reset the node forwards nothing and takes no header until it has
seen ``ring_in_valid`` low. The tail of a packet that was passing through is
dropped with the rest of it. Such a tail is not counted in ``RING_DROPS``,
because the node never saw its header.

Hand-over of the SRAM sets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three SRAM sets pass between the stages, and the two kinds of table are written
from the ring. Each SRAM has one owner at a time, except the banks, which serve
two channel regions at once.

.. list-table::
   :header-rows: 1

   * - Set
     - From, to
     - Unit of hand-over
     - Released when
   * - capture 0 and 1
     - capture to correlator
     - a paired frame
     - the correlator has read channel 3, and both are released together
   * - banks 0 to 3
     - correlator to pursuit
     - the region of one channel, addresses ``p·64`` to ``p·64 + 63`` of all
       four banks
     - the pursuit of that channel has written its taps
   * - taps
     - pursuit to rebuild
     - all four channels of a frame
     - the rebuild's last bin pair is in the output buffer
   * - row tables, quarter tables
     - core link to pursuit or rebuild
     - one table word
     - written only while the core is disabled, idle and out of reset

The pursuit of channel ``p`` starts as soon as its region is complete, so it
runs while the correlator works on channel ``p + 1`` in the next region of the
same banks. On the bank port the pursuit has priority. The correlator's
end-of-pass writes wait for cycles in which the pursuit does not use that bank.
The pursuit iteration then never stretches. A pass grows by at most six cycles
at 24 lanes (see `Correlator side`_). The correlator waits before it writes a region that
the previous frame's pursuit still holds.

The pursuit of a frame starts only when the rebuild of the previous frame is
done with the tap SRAM, that is when its last bin pair is in the output buffer. A committed update becomes active at that point (the
settings point), or at once while the core is idle, so all four channels of a
frame use the same threshold, cap and shift.

Memories
--------

All 13 SRAMs are the kit's single-port macros with a registered read, reached
only through the project wrappers. Read data is valid in the cycle after the
read, and only then. Their Liberty views are typical only, so their timing
carries a 10% derate and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Instances
     - Wrapper, macro
     - Address
     - Word
     - Size (µm)
     - Area (µm²)
   * - capture 0, 1
     - ``chest_sram_256x128``, ``fakeram_256x128``
     - beat
     - samples 0 to 3 of the beat in bits 95:0 as on ``tdata``, bits 127:96
       written as zero
     - 16.72 x 84.0
     - 2 x 1,404.5
   * - bank 0 to 3
     - ``chest_sram_256x64``, ``fakeram_256x64``
     - ``p·64 + lag/4`` in bank ``lag mod 4``
     - I in bits 23:0 and Q in bits 47:24, correlation overwritten in place by
       the residual, bits 63:48 zero
     - 16.72 x 42.0
     - 4 x 702.2
   * - row 0 to 3
     - ``chest_sram_32x46``, ``fakeram_32x46``
     - ``δ + 16``
     - ``R(δ)``, I in bits 22:0 and Q in bits 45:23, 2^21 for 1.0
     - 6.08 x 11.2
     - 4 x 68.1
   * - taps
     - ``chest_sram_64x28``, ``fakeram7_64x28``
     - ``p·16 + slot``
     - stored lag in bits 7:0, I in bits 17:8, Q in bits 27:18
     - 14.63 x 6.0
     - 87.8
   * - quarter 0, 1
     - ``chest_sram_256x32``, ``fakeram7_256x32``
     - ``a``
     - ``C`` in bits 15:0 and ``S`` in bits 31:16, unsigned, 2^15 for 1.0
     - 8.36 x 42.0
     - 2 x 351.1
   * - all 13
     -
     -
     -
     -
     - 6,680

Every macro has its pins on its left edge on M4 and obstructions on M1 to M4.
Every input needs 50 ps of hold (55 ps with the derate), at every corner, which
takes hold buffers on the 904 macro inputs (address, data, enable and write of
all 13).

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - captures, correlator, pursuit, selection, rebuild, frame control, core
       side of the link
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node, registers, ring side of the link

The two clocks are asynchronous. Each reset port goes through a two-flop
reset synchronizer in its own domain, and both the start and the end of the
reset pass through it, so every register uses a synchronous reset and the clock
must run for a reset to act. A reset of one domain alone behaves as the
Coltsfoot-CHEST interface, section Resets, states.

A core reset clears every control register of the ``clk`` domain, so the frames
in flight are dropped, ``rx*_tready`` and ``eq_valid`` stay low and the core's
counters return to zero. The active settings return to their disabled defaults
(enable low, the other fields at the reset values of their registers) and
``STATUS`` bit 0 goes low. Estimation resumes only after a new commit. A request
that is still high when the core reset ends belongs to a transfer from before
the reset. The core acknowledges it, so that the ring side can finish, but does
not take its word. A commit or a table word in flight is therefore completed on
the ring side and has no effect in the core. The ring registers, the staged
settings and the SRAM contents are kept.

No port accepts a transfer while the logic behind it is in reset, so the ring
side refuses a commit while the synchronized "core out of reset" flag
(``STATUS`` bit 2) is low. The refused commit starts no settings transfer and
sets ``ERROR`` bit 3, as a table write sets bit 0. The flag falls within three
ring cycles after the core reset starts. A commit or table write accepted
before then is the in-flight case above and sets no ``ERROR`` bit.

A core reset during an estimate cuts it on the equalizer link. The rebuild's
pair counter and the output buffer with the port register are cleared by the
core reset, so the bins already sent stand, ``eq_last`` is not sent for the cut
estimate and ``eq_valid`` stays low. The next estimate follows a new commit and
a new frame, starts at bin −256 and is whole, with 512 bins and ``eq_last`` on
its last. The fixed interface has no abort marker. The system controller must
commit again after a core reset in any case (``STATUS`` bit 0), and it must
reset or re-frame the equalizer link at the same time.

A ring reset returns the ring registers to their reset values, clears the delay
line and drops the ring side's requests. The core keeps running with its active
settings. The counter copies read 0 until the next status transfer, well within
1 µs.

A reset can cut a request that the far side has already seen, and its
acknowledge may still be on the way. After a reset, and after every transfer, a
source therefore raises its next request only when the acknowledge has been low
for a settling time that covers that round trip: 2 ring cycles on the ring side
and 32 core cycles for the status word. A late acknowledge is then never taken
for a new word, so no transfer is repeated or invented.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Bits
     - Scheme
   * - ``rst_n``
     - port to ``clk``
     - 1
     - two-flop reset synchronizer
   * - ``ring_rst_n``
     - port to ``ring_clk``
     - 1
     - two-flop reset synchronizer
   * - settings word (enable, threshold, cap, shift)
     - ring to core
     - 26
     - 4-phase request and acknowledge, word held by the ring while the request
       is high
   * - table word (select, address, data)
     - ring to core
     - 55
     - 4-phase request and acknowledge, word held by the ring while the request
       is high
   * - status word (``RX0_DROPS`` to ``ITERATION_MAX``)
     - core to ring
     - 40
     - 4-phase request and acknowledge, repeated continuously, word held by the
       core while the request is high
   * - requests and acknowledges
     - both
     - 1 each
     - two-flop synchronizer
   * - core enabled, core idle, core out of reset
     - core to ring
     - 3 x 1
     - two-flop synchronizer each

A crossing signal comes straight from a flop in its source domain and goes
straight into a synchronizer. A settings or table transfer takes two
synchronizer passes each way, a register on each side and the settling time,
about eight ring cycles, within the ten that the interface allows. A status
word takes about 100 ns. Crossing paths are bounded by
``set_max_delay`` of 1.0 ns, one core period. That keeps every bit of a held
word settled well before its request has passed the two destination flops.

The three status flags cross one bit each without a handshake. This is safe
because the enable only changes through a commit, which the ring side already
sees as busy, and the core can leave the idle state only while it is enabled.
The only flag that can change under a table write or a commit is "out of
reset", and a table word or settings word that meets a core reset is
acknowledged without effect. The core
also checks that it is still disabled and idle before it writes a table word.

Timing budget
-------------

The budgets below are the logic and wire allowed on each kind of path at the SS
corner, with 30 ps of setup uncertainty and 5% OCV taken on the launch path.
The Liberty gives ``SDFHx1`` 85 to 105 ps from clock to output, about 40 ps of
setup, and 55 to 69 ps of enable setup on ``ICGx1``. The SRAM gives 218 ps from
clock to output and 50 ps of setup, both derated by 10%.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation (ps)
     - Logic and wire
   * - flop to flop
     - (1000 − 30 − 40) / 1.05 − 105
     - about 780 ps
   * - into a clock-gate enable
     - (1000 − 30 − 69) / 1.05 − 105 − 50
     - about 700 ps
   * - from an SRAM read to a register
     - (1000 − 30 − 40) / 1.05 − 240
     - about 640 ps
   * - into an SRAM input
     - (1000 − 30 − 55) / 1.05 − 105 − 95
     - about 670 ps

A gate enable loses about 50 ps because the gate is clocked that much earlier
than the flops behind it, by the buffers between them. An SRAM input loses about
95 ps at SS to the hold buffers that give it 55 ps of hold at FF.

The RTL follows these budgets. Every SRAM read is registered before any
arithmetic, and every SRAM input is driven from registers through at most a 2:1
multiplexer. The pursuit's multipliers take three stages and the rebuild's two.
The magnitude unit takes two stages, and every compare of the selection, on
24-bit magnitudes with their lags, one. The correlator's sample broadcast is
registered for each group of eight lanes. The selected lag is registered at the
selection and again before it is sent to the lanes, and ``g(i)`` is registered
in its own lane before it goes to both multipliers. ``ring_clk`` paths have 10 ns.

The port budgets are referred to the clock at the ``clk`` pin. An ``eq_*``
output path has 1000 − 400 − 30 = 570 ps for the clock insertion delay to its
register, the register and the wire to the pin, so the output registers sit at
the notch and the tree reaches them early. Synthesis maps to RVT and LVT cells,
and only repair may use SLVT, which keeps SLVT to at most 25% of the cells. The
flow times ``func`` and ``shift`` at SS and FF with 5% OCV from the first
placement, and the slack of each run is kept in its run record.

Throughput
----------

The frame interval is the longer of two sides. The correlator side is the
capture of a field (256 cycles) and the correlator. The other side is the
pursuit of four channels and the rebuild, which run one after the other on the
tap SRAM. At 24 lanes the correlator side is the longer one, both in the
typical case and when every channel reaches the iteration cap.

Correlator side
~~~~~~~~~~~~~~~

A channel takes ``ceil(256 / LANES)`` passes of 517 + ``LANES``/4 cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes a channel
     - Pass
     - Correlator (4 channels x passes x pass)
     - With capture
   * - 24
     - 11
     - 523
     - 23,012
     - 23,268
   * - 32
     - 8
     - 525
     - 16,800
     - 17,056
   * - 48
     - 6
     - 529
     - 12,696
     - 12,952

The pursuit uses its bank in at most three cycles of every six during an
iteration and in every other cycle during a scan. The ``LANES``/4 writes of a
pass to one bank therefore take at most twice as many cycles, which adds at
most 6 cycles to a pass at 24 lanes, or 264 to a frame. With these waits and
the cycles that start each frame, the correlator side comes to about 23,300
cycles at 24 lanes.

The testbench measures the interval between the ends of successive estimates
as ``FIGURE frame_cycles`` in the sustained workload (run ``workload``) and in
the run that reaches the cap on every channel (run ``cap``), and the longest
iteration as ``FIGURE iteration_cycles``. Both runs keep ``eq_ready`` high, and
the figure is the longest interval of the run.

.. list-table::
   :header-rows: 1

   * - Bench run, commit 59ed8a0
     - ``frame_cycles``
     - ``iteration_cycles``
   * - ``workload``
     - 23,413
     - 65
   * - ``cap``
     - 23,328
     - 65

An estimate ends a fixed time after the pursuit of its channel 3, which in the
workload takes a different number of iterations in every frame. The intervals
of run ``workload`` therefore spread around the correlator side, from about 23,160 to
23,413 cycles, while those of run ``cap`` stay at about 23,330.

Pursuit and rebuild side
~~~~~~~~~~~~~~~~~~~~~~~~

An iteration is measured from the first window read of one iteration to the
first of the next, and may take at most 80 cycles. It takes exactly 65 on a
fixed schedule, which the data cannot change. Because the pursuit has priority
on the bank port, no correlator write can stretch it either. The schedule of
one lane pair, with cycle 0 the cycle in which the lanes take the selected lag,
is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Of the iteration
   * - read of ``g(i)`` in its own lane, and the untouched blocks compared one
       a cycle from here on
     - 1
     - 0
   * - eight lags of the even lane, six cycles each: row entry, rest and window
       value read, the lag before written back
     - 48
     - 1 to 48
   * - write-back of the even lane's last lag
     - 4
     - 49 to 52
   * - the odd lane's last write-back, three cycles behind
     - 3
     - 53 to 55
   * - SRAM write and magnitude of the last value, pair maximum
     - 4
     - 56 to 59
   * - merge into the maxima of the two touched blocks
     - 1
     - 60
   * - touched blocks against the best untouched block
     - 1
     - 61
   * - selected lag and level chosen
     - 1
     - 62
   * - selection registered, stop test and slot match
     - 1
     - 63
   * - tap update
     - 1
     - 64
   * - iteration
     - 65
     -

A channel starts with its scan and ends with the write-out of its taps, so at
``n`` iterations it takes 128 + 18 + 65n + 18 + 3 cycles. After the stop
decision the 16 tap slots are written and ``done`` follows through two
registers, 18 cycles in all, and the next channel's scan starts 3 cycles after
``done``. The rebuild takes 16,397 cycles to its last bin. The next frame's
pursuit starts as soon as the last bin pair is in the output buffer, a cycle
before the last bin leaves, and the rebuild starts a cycle before a fifth
channel would, so the hand-overs overlap by 2 cycles.

.. list-table::
   :header-rows: 1

   * - Part
     - Typical, 6 iterations a channel
     - Cap, 24 iterations on every channel
   * - scan
     - 128
     - 128
   * - to the first iteration
     - 18
     - 18
   * - iterations of 65 cycles
     - 390
     - 1,560
   * - tap write-out and done
     - 18
     - 18
   * - done to the next channel's scan
     - 3
     - 3
   * - channel
     - 557
     - 1,727
   * - four channels
     - 2,228
     - 6,908
   * - rebuild, start to last bin
     - 16,397
     - 16,397
   * - overlap of the hand-overs
     - −2
     - −2
   * - pursuit and rebuild side
     - 18,623
     - 23,303

Both cases stay under the correlator side at 24 lanes, so the interval is about
23,300 cycles in either, as the bench runs above show. At 32 and 48 lanes this
side would set the interval. Every case stays under the frame budget of 25,000
cycles. The typical figures agree with the estimate of the Coltsfoot-CHEST
block implementation specification (section Function), which is 524,288 /
``LANES`` cycles, or the rebuild's 16,384 if that is longer, plus about 2,000,
or 23,845 at 24 lanes.

Margin for equalizer stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above assume that ``eq_ready`` is high whenever a bin waits. Each
cycle in which the rebuild waits for room in the output buffer adds a cycle to
the rebuild, and so to the pursuit and rebuild side. The correlator side is not
affected, so the margin is the frame budget less the pursuit and rebuild side
at every lane count.

.. list-table::
   :header-rows: 1

   * - Case
     - Pursuit and rebuild side
     - Margin for stall cycles
   * - typical, 6 iterations a channel
     - 18,623
     - 25,000 − 18,623 = 6,377
   * - cap, 24 iterations on every channel
     - 23,303
     - 25,000 − 23,303 = 1,697

At 24 lanes the stalls lengthen the interval only once they bring this side
past the correlator side. Beyond the margin the interval grows past 25,000
cycles and the next frame's fields wait between packets with ``rx*_tready``
low, as the Coltsfoot-CHEST interface states in section Rebuild and equalizer
link. Run ``backpressure`` checks the stall behaviour.

Floorplan
---------

Outline
~~~~~~~

The outline is sized from the instance area at 50% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (µm²)
   * - 13 macros, from the table in `Memories`_
     - 6,680
   * - 48,000 cells: 8,000 scan flops at 0.36 µm² and 40,000 others at about
       0.10 µm², no smaller than the platform's smallest allowed gates
     - 7,000
   * - tap cells, hold buffers on 904 macro inputs, scan hold buffers and the
       clock tree, about 15% of the cells
     - 1,050
   * - instance area
     - 14,730
   * - L at 50% utilization
     - 29,460

The L is about 1.6 times as wide as tall with a north-east notch of 35% of the
width by 40% of the height, so its area is 1.6 H² (1 − 0.35 x 0.40) = 1.376 H².
That gives H = 146 µm and W = 234 µm. The bounding box is 234 x 146 µm
(34,164 µm²) and the notch is 82 x 59 µm (4,838 µm²), which leaves 29,326 µm².
The first placement (run r02) held about 11,400 µm² of cells, taps and repair
buffers, well above this estimate, and filled that outline to 61.8%. The
outline of the first full pass is therefore 262 x 164 µm with a notch of
91.7 x 65.6 µm, an L of about 36,000 µm² (35,433 µm² of core), which run r05
fills to 48.1% after routing.

At RTL freeze the outline is derived again from the routed area of run r05,
so that revision A routes at 50% with every buffer and tap in. The core keeps
a margin of 2.16 µm on every side, its height is a whole number of 0.27 µm
rows, and its width a multiple of 0.432 µm (sites and M4 and M5 tracks).

.. list-table:: Routed instance area of run r05
   :header-rows: 1

   * - Item
     - Area (µm²)
   * - 80,706 cells: logic, scan flops, clock tree (502 buffers), about 3,190
       hold delay cells and repair buffers
     - 10,189
   * - 5,404 tap cells
     - 158
   * - 13 macros
     - 6,680
   * - instance area, fill and decap cells aside
     - 17,027
   * - L core at 50% utilization
     - 34,054

With W = 1.6 H, the core of the L is (W − 4.32)(H − 4.32) − (0.35 W − 2.16)
(0.40 H − 2.16). It reaches 34,054 µm² at H = 160.65 µm (579 rows and the two
margins) and W = 257.04 µm, with a notch of 90.0 x 64.3 µm. That L holds the
routed instance area of r05 at 50.0%. The 368 port buffers that placement now
adds take about 30 µm², or 0.1 points. Revision A is placed on this outline
from run r06 on, and its routed L is held within one point of 50%.

.. code-block:: text

    north: clk, ring_clk, resets, scan
    +----------------------------------------+
    | C0 C1   correlator lanes   rebuild Q0  |  notch 82 x 59
    |         (sample broadcast  Q1 taps     |  (equalizer pins on
    | west     eastward)         output      |   its west and south
    | pins                       buffer      |   edges)
    |                                        +----------------------+
    |                                   sel   pursuit lanes 2, 3    |
    |  pursuit lanes 0, 1                     banks 2, 3            |
    |  banks 0, 1, rows 0, 1                  rows 2, 3             |
    +---------------------------------------------------------------+
     south: ring in and out near the middle

Arms
~~~~

.. list-table::
   :header-rows: 1

   * - Arm
     - Size (µm)
     - Area (µm²)
     - Macros
     - Macro area (µm²)
     - Logic
   * - west
     - 164.9 x 156.3
     - 25,781
     - capture 0, 1, banks 0, 1, rows 0, 1, quarter 0, 1, taps
     - 5,139
     - captures, correlator, pursuit lanes 0 and 1, selection, rebuild, ring
       node, frame control
   * - east, under the notch
     - 87.8 x 94.2
     - 8,274
     - banks 2, 3, rows 2, 3
     - 1,541
     - pursuit lanes 2 and 3

Sizes are those of the core in each arm. The east arm can only hold two
pursuit lanes. With macros taking 19% of it, 50% leaves about 2,600 µm² for
their cells. The floorplan check therefore measures each arm as well as the
whole L, and holds each arm to at most 55%.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed by script relative to the core edges found by query, flush
with an edge where they touch one, in orientations that keep their M4 pins on a
vertical side. Channels between macros are sized from the pins that they carry,
with room beside every macro's pins for its hold buffers.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Reason
   * - capture 0, 1
     - side by side at the west edge, in the north of the west arm, pins facing
       east
     - samples enter from the west, and two 84 µm macros cannot stand one above
       the other on the west edge. The sample wires cross them on M6.
   * - banks 0, 1 and rows 0, 1
     - south edge of the west arm, below the correlator, pins facing the lane
       logic between them
     - the correlator writes down into them, and the selection is close
   * - banks 2, 3 and rows 2, 3
     - south edge of the east arm, pins facing the lane logic between them
     - the east arm holds only these lanes
   * - quarter 0, 1 and taps
     - north-east of the west arm, against the notch's west edge
     - the rebuild sits next to the equalizer pins, and the east arm has no room
       for them

The selection sits at the inner corner of the L, between the two pairs of
pursuit lanes, so that its index and value reach both arms in one registered
cycle. The correlator fills the middle of the west arm, and its sample broadcast
runs eastward from the captures.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
   * - ``rx0_*``, ``rx1_*``
     - 198
     - west, above 15% of A's height and the core margin (26.3 µm)
     - M6
   * - ``eq_*``
     - 131
     - notch's west edge and south edge, in bit order around the inner corner,
       with ``eq_valid``, ``eq_last`` and ``eq_ready`` at the corner
     - M4 on the west edge, M3 on the south edge
   * - ``ring_in_*``, ``ring_out_*``
     - 18
     - south, near the middle (119 to 138 µm from the west edge)
     - M3
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 23
     - north, over the west arm, ``clk`` 77.7 µm from the west edge
     - M3
   * - east edge
     - none
     -
     -

The sample pins use M6 because the capture macros stand flush with the west edge
and obstruct M4 there. The lowest one stands at 26.6 µm, which also clears the
southern tenth of B (up to 23.4 µm in A's coordinates). Every
output comes from a register and every input goes to a register near its pin.

Clocking
--------

``clk`` enters at the north edge. The flow builds its tree with TritonCTS on
SLVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``, a ``BUFx16f`` root), with
leaf clusters of at most 10 sinks within 20 µm (with 20 within 40 µm, the far
sinks of a leaf saw 62 ps of clock slew at TT), and estimates the clock wires
on M5 (``set_wire_rc -clock -layer M5``) because the trunks are routed there.
SLVT costs about 500 cells, which is well inside the SLVT limit, and shortens
the insertion delay and with it the share that the 5% derate takes from each
path.

The sinks are the flops, the clock gates and the clock pins of the 13 macros.
The tree builder would give the macros a tree of their own, which in this kit
arrives well ahead of the flops. The clock tree script therefore takes the
macro clock pins off their nets before CTS, and afterwards gives each macro a
leaf buffer of its own, a BUFx16f fed from the net that feeds the nearest leaf
buffer of the same clock net and placed halfway between that leaf and the
macro's clock pin, so that neither the feeding net nor the macro's own net
carries the whole distance. A macro then sits at the depth of the flops around
it, but arrives after them: its buffer's wire and its 25 fF clock pin made the
pursuit lanes' SRAMs 10 to 20 ps later than the registers of their lanes at SS
in runs r16 (A) and r16b (B), and on B the SRAM of pursuit lane 0 ended 52.9 ps
after the register mean, outside the 50 ps that the project's clock arrival
check allows a macro. So the script also tries each macro buffer one level
higher, on the input net of the tree buffer that drives its feeding net (never
above a clock gate or the root), and keeps the depth at which the macro's
arrival at SS lies nearer the register mean on placement's estimate. On run
r16's placed databases this lifts four macros of A and three of B, and brings
every macro estimate within 12 ps of the mean except A's pursuit lane 3 at
+28.8 ps, which has no better depth. In run r18, which made the same choices,
the routed macros lie −17.0 to +22.3 ps (A) and −10.1 to +7.2 ps (B) from the
register mean at SS, B's pursuit lane 0 at +2.1 ps. An earlier macro clock costs
setup margin into the macro (76 ps at least in r16b) and widens the hold
margin into it (8.6 to 29 ps at FF in r16b). The budgets from and into an SRAM
assume no skew between the macro and its registers.

The tree builder also leaves a few registers on trunk nets, which drive tree
buffers or clock gates, so that they are clocked a level or more ahead of the
leaves: in run r15 the first stage of the core reset synchronizer hung on a
trunk buffer of ``clk_regs`` and arrived 38.5 ps (A) and 33.0 ps (B) ahead of
the mean, outside the 30 ps that the project's clock arrival check allows a
port register. After the tree, the clock tree script moves each such register
to the nearest leaf buffer below its trunk net when that buffer is within the
leaf diameter of 20 µm; otherwise the register gets a leaf buffer of its own
(``BUFx4``, SLVT, named ``clkbuf_trunk_*``) beside it, fed from the trunk net,
since the nearest leaf can be far (75 µm for the ring reset synchronizer's
first stage on B's placed database of run r16's first start). The builder's
dummy loads (``clkload*``, no output) and the SRAMs' own buffers are neither
trunk branches nor registers for this rule. On the placed databases of run r16
it moved 3 registers of A and 1 of B to leaves and gave 1 of A and 3 of B a
buffer of their own.

The tree builder can leave a leaf buffer of a gated tree far from its
registers, with an SRAM between them (revision B, run r15: 32 µm, and 64.6 ps
of clock slew at TT on 11 registers). The ECO stage therefore moves any leaf
buffer with a register over the clock slew limit of 60 ps (judged at SS) to
the centre of its registers, legalizes it and routes its nets again. The tree
builder's dummy loads on such a leaf's net (``clkload*``, a buffer or inverter
whose output drives nothing) move with the leaf: in run r16 one of them made a
far leaf of B look like a trunk, and the ECO left it, with 82.4 ps of clock
slew at TT on 9 registers.

Clock gates are only the ``chest_clock_gate`` wrapper, an ``ICGx1`` whose SE
pin is ``scan_en``. They gate the correlator lanes, the pursuit lanes and the
rebuild lanes while those are idle. Each enable comes from a register, within
the 700 ps of `Timing budget`_. The row SRAM of each pursuit lane is clocked
behind its lane's gate, and the other macros hang on the ungated tree. In
``shift`` every gate passes the clock.

The sign-off modes hold ``scan_en`` by case analysis, 0 in ``func`` and 1 in
``shift``. The flow's own SDC leaves ``scan_en`` free. With SE held at 1 the
timer passes no clock through the gates and the flow would repair no shift hold
on the flops behind them.

``ring_clk`` has its own small tree over the ring node and the ring side of the
link. After the tree the SDC is read again with the tree marked as built, so
that the port budgets count from the registers' mean arrival, and timing and
hold are repaired on the propagated clocks. The insertion delay of each gated
group and of every macro is written to ``clock_tree_latency.rpt``, and the
project's clock arrival check measures skew and insertion delay at the port
registers and the macros on the routed design.

.. list-table:: Clock insertion delay at SS after CTS (run r05, placement parasitics)
   :header-rows: 1

   * - Sinks
     - Count
     - Insertion delay (ps)
   * - ``clk``, ungated flops
     - 4,077
     - 336 to 371, mean 348
   * - ``clk``, behind the 14 clock gates
     - 2,965
     - 325 to 367
   * - ``clk``, the 13 macros
     - 13
     - 348 to 371
   * - ``ring_clk``
     - 288
     - 166 to 177

Power grid
----------

The grid uses the kit's stock strategy for the lower layers: M1 and M2 rails on
every row, and pairs of M5 straps 0.12 µm wide and of M6 straps 0.288 µm wide,
each at a 5.4 µm pitch. Above them, pairs of M7 straps 0.544 µm wide at a
10.8 µm pitch are the block's supply pins, and M8 and M9 are left to the top
level. Every macro gets M5 straps at a 1.08 µm pitch over its M4 supply bars,
joined to the M6 straps above.

Static IR drop is limited to 3% of the supply on each rail. The sign-off ir
check takes the workload's power at the typical corner and counts the drop as a
share of that corner's 0.7 V supply, so 3% is 21 mV. The drops of the levels of
the hierarchy add, so the limit is shared between them. The block takes 2.5%
(17.5 mV on each rail), counted from its M7 pins to the cells. That is the drop
measured in run r06, 2.34% (16.4 mV) on VDD and 2.30% (16.1 mV) on VSS, rounded
up. The level above must keep its own drop, from its supply down to the block's
M7 pins, within the remaining 0.5% (3.5 mV) on each rail. The sign-off bar
stays at the whole 3%, so the block's share is held by comparing the ir check's
figure with 2.5%. The macro powers are those of the block implementation
specification, section Targets.

.. list-table::
   :header-rows: 1

   * - Macros
     - Each
     - Total
   * - capture 0, 1 and banks 0 to 3 (6)
     - 6 mW
     - 36 mW
   * - rows 0 to 3, taps, quarter 0, 1 (7)
     - 3 mW
     - 21 mW
   * - all 13
     -
     - 57 mW

At 0.63 V the macros alone draw about 90 mA. The cell power comes from the
activity of the sustained workload in the testbench, and the sign-off IR run
adds it to the macro powers. The measured drop is kept in its run record.

Test
----

Synthesis maps every flop to a plain ``DFFHQNx*``. After the floorplan a script
swaps each for the ``SDFHx*`` of the same drive, which keeps the D to QN
function and adds SE and SI, so no logic changes. After revision A's global
placement the flops are stitched by location into nine chains: eight core
chains of about equal length on ``scan_in[7:0]`` and one ring chain on
``scan_in[8]``. Every chain stays inside one clock domain. A synchronizer's
first stage drives only its second stage and a short scan link, so no chain
ends on one, where it would also drive a port.

The order of run r05 is committed in ``flow/scan_chains.txt``. Both revisions
stitch from that file, so B has A's chains although its cells are placed
elsewhere. The placed-design check traces each revision's chains from
``scan_in`` to ``scan_out`` and compares them with the file, and a shift
simulation of the layout's netlist runs a pattern through all nine chains at
once and checks its delay and polarity at each ``scan_out``. The flow repairs
hold on the scan links with ``HB1xp67`` and ``HB2xp67`` delay cells, about 3,150
of them in r05.

Revision B
----------

Revision B cedes a band along the whole south edge of H/20, rounded up to whole
rows of 0.27 µm. On the outline derived at RTL freeze that is 160.65 / 20 =
8.03 µm, rounded up to 30 rows or 8.10 µm, so B's die is 257.04 x 152.55 µm with
the notch of A at the same place.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B
   * - RTL and chain order
     - as in A
   * - netlist
     - proved equivalent to A's
   * - west, north, east and notch pins
     - same layer, position and order as in A
   * - south pins
     - moved up with the edge, same order and x offsets
   * - banks 0 to 3, rows 0 to 3
     - moved up by 8.64 µm, onto the first 2.16 µm macro grid line above B's core
       edge
   * - captures
     - at 57.5% of B's height, 2.16 µm higher than in A
   * - quarter tables, taps
     - as in A
   * - cells
     - re-placed, and resized or added where timing or hold needs it

The band takes 8.10 x 252.72 = 2,047 µm² of core, which leaves 32,008 µm² for B.
With A's routed instance area of run r05 (17,027 µm²) the utilization of B is
53.2%, below its limit of 56%. The east arm, 87.8 µm wide, shrinks from 94.2 to
86.1 µm in height; with r05's 3,667 µm² in it, it rises from 44.3% to 48.5%.
B is signed off to the same limits as A.

B keeps A's coordinates, so its die runs from y = 8.10 µm to 160.65 µm and its
core from 10.26 µm. The band is no whole number of M4 or M6 pitches, so the
floorplan script cuts B's track patterns back to A's tracks inside B's die, and
the power grid counts the M6 strap offset from A's core edge. Pins, tracks and
straps then stand exactly where they stand in A. The floorplan check compares
every pin with ``flow/pins.txt``, the south pins raised by 8.10 µm.
