Coltsfoot-CHEST interface
=========================

Coltsfoot-CHEST takes the training fields of both receive polarizations,
estimates the four polarization channels of each frame and sends the
estimate to the MMSE equalizer as 512 frequency bins. It is configured over
the register ring. This document gives everything that is seen at the ports
and registers, and is the reference for the testbench and the reference
model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rx0_tdata``, ``rx1_tdata``
     - in
     - 96
     - ``clk``
     - four samples a beat
   * - ``rx0_tvalid``, ``rx1_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``rx0_tlast``, ``rx1_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``rx0_tready``, ``rx1_tready``
     - out
     - 1
     - ``clk``
     - beat accepted
   * - ``eq_data``
     - out
     - 128
     - ``clk``
     - one frequency bin of all four channels
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - bin valid
   * - ``eq_last``
     - out
     - 1
     - ``clk``
     - last bin of an estimate
   * - ``eq_ready``
     - in
     - 1
     - ``clk``
     - equalizer takes the bin
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the upstream node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the downstream node (LDPC decoder)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, chain 8 is the ring domain
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Every output comes from a register. ``rx*`` and ``eq_*`` transfer on a rising
edge of ``clk`` at which both valid and ready are high (AXI4-Stream rules).
The block never withdraws ``eq_valid`` or changes ``eq_data`` while a bin waits
for ``eq_ready``.

Training field
--------------

Each receive polarization sends its training field as one packet of exactly
256 beats with ``tlast`` on beat 255. Beat ``b`` carries samples ``4b`` to
``4b+3``. Sample ``4b+k`` lies in ``tdata[24k+23:24k]``, with I in the low 12
bits and Q in the high 12 bits, both two's complement.

The field is A′ A B′ B, 256 samples each (samples 0 to 255, 256 to 511, 512 to
767 and 768 to 1023). A′ and B′ repeat A and B. Each part carries 128 chips of
a Golay complementary pair at two samples a chip.

The pair of length 128 is built by ``a = b = [+1]`` and then, seven times,
``a, b = a‖b, a‖(−b)``. Transmit polarization H sends ``a`` in part A and ``b``
in part B. Polarization V sends ``rev(b)`` in part A and ``−rev(a)`` in part B,
where ``rev`` reverses the order of the chips. For part A of polarization
``t`` the chip of sample ``m`` of the part is ``sA_t[m] = chipA_t[m >> 1]``,
and likewise for part B.

Correlation and lag range
-------------------------

The correlator reads samples 224 to 479 and 736 to 991 of each field. For
receive polarization ``rx``, transmit polarization ``t`` and stored lag ``d``
from 0 to 255 it forms, separately for I and Q::

   corr(d) = sum over k = 0..255 of
             r(224 + k) * sA_t[(224 + k - d) mod 256]
           + r(736 + k) * sB_t[(224 + k - d) mod 256]

Every term is ``+r`` or ``−r``. The sums are exact in 22 bits. A path
delayed by ``τ`` samples appears at stored lag ``d = τ mod 256``. Because the
windows start 32 samples inside the repeated part, the correlation is cyclic
for every path with ``τ`` from −32 to 223. This is the signed lag range: a
stored lag ``d`` stands for ``τ = d`` when ``d < 224`` and ``τ = d − 256``
otherwise.

The four channels are numbered ``p = 2·rx + t``, with ``t = 0`` for H and 1 for
V: 0 is (rx0, H), 1 is (rx0, V), 2 is (rx1, H), 3 is (rx1, V).

Matching pursuit
----------------

Each channel is thinned to at most 16 taps. The residual ``g(d)`` is complex
with 24-bit I and Q, and starts as ``corr(d)``. Its magnitude is
``m(d) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 24 bits unsigned, which is
at most 11.8% above the true magnitude, less than half an LSB below it, and
needs no multiplier. The active settings (see `Settings`_)
give ``threshold`` (16 bits), ``cap`` (the iteration cap, limited to 24) and
``shift`` (4 bits). Each channel starts with no taps and repeats the
following iteration.

1. If ``cap`` iterations have run, stop.
2. Select ``i``, the ``d`` of largest ``m(d)``. On a tie the lowest ``d``
   wins.
3. If the level of ``m(i)`` is less than ``threshold``, stop.
4. If no tap holds lag ``i`` and 16 taps are in use, stop.
5. Add ``g(i) >>> shift`` (I and Q apart) to the tap of lag ``i``, or open a
   new tap for lag ``i`` in the next free slot. Each part of a tap value
   saturates to 10 bits (−512 to 511).
6. For the 32 lags ``j = i − 16`` to ``i + 15`` (mod 256), with
   ``δ = j − i`` and ``R(δ)`` from the row table::

      pI = gI(i)·RI(δ) − gQ(i)·RQ(δ)
      pQ = gI(i)·RQ(δ) + gQ(i)·RI(δ)
      gI(j) = sat24(gI(j) − (pI >>> 21))
      gQ(j) = sat24(gQ(j) − (pQ >>> 21))

   ``g(i)`` here is its value at selection, before this update.

``>>>`` is an arithmetic shift (rounding down) and ``sat24`` saturates to
−2^23 to 2^23 − 1. Taps fill slots 0 to 15 in the order in which their lags
are first selected. Unused slots hold lag 0 and value 0.

The level of step 3 is 16 bits wide, and its rule depends on the layout:

.. list-table::
   :header-rows: 1

   * - Layouts
     - Level of ``m(i)``
     - Step of ``threshold``
   * - ``chest``, ``chest-b``, every release (released rule)
     - ``m(i) >> 8``
     - 256
   * - ``chest-eco1``, ``chest-b-eco1``, from release 1.4 (ECO 1)
     - 0xFFFF when ``m(i) ≥ 2^22`` (bit 23 or 22 set), ``m(i) >> 6``
       otherwise
     - 64

The ports, registers, reset values and ``ID`` (0xC5) are the same on all four
layouts, so no register tells the rules apart. A controller must know the rule
from the layout that is integrated. Under both rules ``threshold`` 0 never
stops a channel, and under ECO 1 a level of 0xFFFF stops it at no threshold.

A released threshold ``T`` becomes ``min(4T, 0xFFFF)`` on an ECO 1 layout,
which stops at exactly the selections at which ``T`` stops under the released
rule, at every value of ``T``, so the estimates are the same. The limit is
needed because ``4T`` taken to 16 bits wraps to 0 at ``T = 0x4000``, and 0
never stops, while ``T`` stops every channel at its first selection. Bits 7:0
of the converted value go to ``THRESHOLD_LO`` and bits 15:8 to
``THRESHOLD_HI``, and the commit follows both writes (see `Settings`_). For
``T = 64`` the bytes are 0x00 and 0x01. The Coltsfoot-CHEST specification
derives the conversion in section Stop level.

The row table holds ``R(δ)`` for ``δ = −16`` to 15 at address ``δ + 16``. A
row-table write at address 32 to 255 writes the word at address bits 4:0. I is
in bits 22:0 and Q in bits 45:23, both 23-bit two's complement, with ``2^21``
standing for 1.0. For the chip sequences alone, with no filters,
``R(0) = 2^21``, ``R(±1) = 2^20`` and all other entries are 0. The user loads
the row that matches the front end's filters.

Rebuild and equalizer link
--------------------------

For every bin ``k`` from −256 to 255 and every channel ``p`` the block
computes ``H_p(k)``, the sum over the 16 slots of ``p`` of ``x·W^(k·τ)``,
where ``x`` is the tap value, ``τ`` its signed lag and
``W = exp(−j2π/1024)``. The phase ``ph = (k·τ) mod 1024`` is the low ten bits
of the two's complement product. Its quadrant ``q = ph[9:8]`` and address
``a = ph[7:0]`` give ``c`` and ``s`` from the quarter table entry ``C, S`` at
``a``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``c``
     - ``s``
   * - 0
     - ``C``
     - ``S``
   * - 1
     - ``−S``
     - ``C``
   * - 2
     - ``−C``
     - ``−S``
   * - 3
     - ``S``
     - ``−C``

Each slot adds ``yI = xI·c + xQ·s`` and ``yQ = xQ·c − xI·s``. The bin value is
``(sum + 2^14) >>> 15`` for I and for Q, which fits in 16 bits.

The quarter table holds ``C`` in bits 15:0 and ``S`` in bits 31:16, unsigned,
with ``2^15`` standing for 1.0. ``C`` and ``S`` are at most 0x8000 (1.0). For
the nominal table, ``C[a] = round(32768·cos(2πa/1024))`` and
``S[a] = round(32768·sin(2πa/1024))``.

The bins of an estimate leave in the order ``k = −256, −255, …, 255``, one bin a
transfer, with ``eq_last`` on bin 255. An estimate cut by a core reset ends
without ``eq_last`` (see `Resets`_). Channel ``p`` sits in
``eq_data[32p+31:32p]``, I in the low half and Q in the high half.

The rebuild produces two bins every 64 cycles into a buffer of four bins,
and pauses while that buffer is full. The equalizer can therefore withhold
``eq_ready`` for any pattern that still takes 512 bins in the 16,384 cycles of
a rebuild without the buffer filling, at no cost. Each cycle in which the
buffer is full adds one cycle to the rebuild and to the frame interval. The
frame budget of 25,000 cycles leaves the margin given in the specification,
section Throughput, for such cycles. Beyond it, the next frame's fields wait
between packets with ``rx*_tready`` low, and are never split.

Frames
------

Capture
~~~~~~~

Each receive polarization has its own capture. With the estimator enabled,
a capture takes a packet from beat 0 into its SRAM. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on beat 255
     - field complete, waits for its partner
   * - ``tlast`` on beat 0 to 254
     - packet dropped and counted, the next packet is taken normally
   * - no ``tlast`` on beat 255
     - packet dropped and counted, beats are discarded up to and including
       the next ``tlast``
   * - after a core reset
     - beats are discarded up to and including the next ``tlast``
   * - estimator disabled at beat 0
     - packet taken and discarded, not counted

A capture that holds a complete field keeps ``tready`` low at the packet
boundary until its field is released, so a field that arrives early waits and
is never split.

Pairing
~~~~~~~

The two fields of a frame must complete within 1,024 cycles of each other,
counted from the handshake of the first ``tlast`` to that of the second. If
the second field is later, the first is dropped, counted in ``PAIR_DROPS``,
and its capture takes the next packet. A paired frame waits for the
correlator. Both captures release their fields together when the correlator
has read the last channel of the frame.

Processing
~~~~~~~~~~

A frame passes through the correlator (channels 0 to 3), the pursuit
(channels 0 to 3, each as soon as its correlations are complete) and the
rebuild. The pursuit of a frame starts only when the rebuild of the previous
frame is done. One estimate leaves for every paired frame, in order.

Settings
--------

Settings are written into staging registers, and a write to ``COMMIT`` sends
them to the core. The core makes them active at the next settings point,
which is the start of the pursuit of a frame, or at once while the core is
idle. A frame therefore never sees part of an update. The active enable
decides whether a capture takes a packet at beat 0. Fields taken before an
enable is cleared are processed to the end.

The 16-bit threshold is staged as two bytes, ``THRESHOLD_LO`` and
``THRESHOLD_HI``, each written by a packet of its own, and a commit sends the
value that the two registers hold at that time. A commit between the two
writes therefore makes a half-written value active, one new byte and one old.
Going from 0x0180 to 0x0060 with the low byte first, that value is 0x0160. The
threshold is then compared with the level of the selected magnitude by the
rule of the layout (see `Matching pursuit`_).

The core is idle when no field is held or being taken, no frame is in
process and no bin waits to leave.

Register ring
-------------

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid`` high. A
packet is a run of consecutive valid bytes, and packets are separated by at
least one idle cycle. Byte 0 is the header: bits 7:4 name the node and bits
3:0 the operation. This node is 0xC.

Every byte passes to ``ring_out`` four ring cycles after it arrived, so a
packet leaves with its own length and spacing. The ring cannot be stalled.

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes
     - Effect
     - Leaves as
   * - write ``0xC1``
     - header, address, data
     - writes the register
     - header ``0xC9``, the rest unchanged
   * - read ``0xC2``
     - header, address, any
     - none
     - header ``0xCA``, byte 2 replaced by the register value
   * - any other header, node 0xC
     - any
     - none, counted in ``RING_DROPS``
     - unchanged
   * - node 0xC, ``0xC1`` or ``0xC2``, not exactly 3 bytes
     - any
     - none, counted in ``RING_DROPS``
     - unchanged
   * - any other node
     - any
     - none
     - unchanged

A read returns the register value at the cycle in which the address byte
arrives.

Registers
~~~~~~~~~

All registers are in the ``ring_clk`` domain. Unlisted addresses and bits that
a register does not define read 0 and ignore writes. The write-only registers
``COMMIT`` and ``TABLE_WRITE`` read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0xC5
     - block identity, the same on every layout
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00
     - bit 0: enable (staged)
   * - 0x02
     - ``THRESHOLD_LO``
     - RW
     - 0x00
     - threshold bits 7:0 (staged), compared with a level of the selected
       magnitude whose rule depends on the layout (see `Matching pursuit`_)
   * - 0x03
     - ``THRESHOLD_HI``
     - RW
     - 0x00
     - threshold bits 15:8 (staged), compared as for ``THRESHOLD_LO``
   * - 0x04
     - ``ITERATION_CAP``
     - RW
     - 0x18
     - bits 4:0, iteration cap; values above 24 act as 24 (staged)
   * - 0x05
     - ``TAP_SHIFT``
     - RW
     - 0x0B
     - bits 3:0, tap shift (staged)
   * - 0x06
     - ``COMMIT``
     - WO
     -
     - any write sends the staged settings to the core
   * - 0x07
     - ``STATUS``
     - RO
     - 0x00
     - bit 0: core enabled, bit 1: core idle, bit 2: core out of reset,
       bit 3: commit busy, bit 4: table write busy
   * - 0x08
     - ``ERROR``
     - RW1C
     - 0x00
     - bit 0: table write refused (core not disabled, idle and out of
       reset), bit 1: commit refused (busy), bit 2: table write refused
       (busy), bit 3: commit refused (core in reset)
   * - 0x09
     - ``TABLE_SELECT``
     - RW
     - 0x00
     - bit 0: 0 for the row tables, 1 for the quarter tables
   * - 0x0A
     - ``TABLE_ADDRESS``
     - RW
     - 0x00
     - word address, rises by one after each accepted table write
   * - 0x0B to 0x10
     - ``TABLE_DATA0`` to ``TABLE_DATA5``
     - RW
     - 0x00
     - word bits 8n+7:8n
   * - 0x11
     - ``TABLE_WRITE``
     - WO
     -
     - any write sends the word to the selected tables
   * - 0x12
     - ``RX0_DROPS``
     - RO
     - 0x00
     - rx0 packets dropped (malformed), saturates at 255
   * - 0x13
     - ``RX1_DROPS``
     - RO
     - 0x00
     - rx1 packets dropped (malformed), saturates at 255
   * - 0x14
     - ``PAIR_DROPS``
     - RO
     - 0x00
     - fields dropped without a partner, saturates at 255
   * - 0x15
     - ``FRAMES``
     - RO
     - 0x00
     - estimates completed, modulo 256, counted at the transfer of each
       estimate's last bin (the one with ``eq_last``)
   * - 0x16
     - ``ITERATION_MAX``
     - RO
     - 0x00
     - longest pursuit iteration in core cycles, saturates at 255
   * - 0x17
     - ``RING_DROPS``
     - RO
     - 0x00
     - ring packets for this node discarded, saturates at 255

A table write goes to all four row tables or to both quarter tables. It is
accepted only while ``STATUS`` shows the core disabled, idle and out of reset,
and no commit or table write is busy. Otherwise it is dropped and sets its
``ERROR`` bit. One refused for both reasons, such as with the core enabled and
a commit busy, sets bits 0 and 2 (``ERROR`` reads 0x05). A commit is accepted
only while ``STATUS`` shows the core out of reset (bit 2) and no commit is
busy. A commit written while ``STATUS`` bit 2 is low is dropped, starts no
transfer and sets ``ERROR`` bit 3. One written while a commit is busy is
dropped and sets ``ERROR`` bit 1. Both bits are set when both hold. Every
crossing completes in under 10 ring cycles, so a controller that writes the
data bytes of each table word never meets a busy refusal.

``RX0_DROPS`` to ``ITERATION_MAX`` are counted in the core since its last reset
and copied into the ring domain continuously. They reach the registers
within 1 µs. An iteration is measured from the first residual read of one
iteration's window to the first of the next, within a channel.

Resets
------

Each reset acts alone. Both are asynchronous at their ports and take effect
through a two-stage synchronizer in their own domain, so a reset acts about
two cycles of its clock after the port falls and ends about two cycles after
it rises.

A core reset alone drops every frame in flight, holds ``rx*_tready`` and
``eq_valid`` low, returns the active settings to disabled (``STATUS`` bit 0
low) and clears the core's counters. The ring registers, the staged settings
and the SRAM contents stay as they are. Estimation resumes only after a new
commit. ``STATUS`` bit 2 falls within three ring cycles after the core reset
starts and rises within three ring cycles after it ends, and a commit or table
write while it is low is refused (see `Registers`_). A commit or table write
accepted before bit 2 falls can still meet the reset. It is completed on the
ring side but not taken by the core, and sets no ``ERROR`` bit. After the reset
each capture discards beats up to and including the next ``tlast``.

A core reset during an estimate cuts it on the equalizer link, which has no
abort marker. The bins already sent stand, ``eq_last`` is not sent for the cut
estimate, and ``eq_valid`` stays low during the reset. The next estimate comes
only after a new commit, starts at bin −256 and is whole, with 512 bins and
``eq_last`` on its last. The system controller must commit again after every
core reset (``STATUS`` bit 0 low), and at the same time it must reset or
re-frame the equalizer link, so that the equalizer discards the bins of the cut
estimate.

A ring reset alone returns every ring register to its reset value and
forwards nothing, so a packet passing through is cut short. After the reset
ends, the node takes no header and forwards nothing until it has seen
``ring_in_valid`` low, so the tail of a packet that was passing is dropped
too. The core goes on with the settings it already holds. A transfer that was
in flight across the clock domains when either side reset is neither repeated
nor invented.
