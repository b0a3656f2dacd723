Coltsfoot-CHEST design review
=============================

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show with a
failing case. Rows R1 to R18 come from the first review and S1 to S4 from the
second, made on the fixed plan. Row D1 records a change of the architecture
that the first synthesis forced, D2 a fault that a test for a surviving mutant
found, D3 to D6 faults that the first full pass of revision A (run r05)
showed, and D7 the setup miss of run r06. Rows F1 to F4 and the minor points M1 to M3 come from a review of the
requirements and the specification by reading, made after the changes to the
architecture (the magnitude of D1, the pursuit priority of R2, the windows and
lag range of S1 and R3, the derived outline and B's band). Rows E1 to E5 come
from a review by reading of the plan of ECO 1, the finer stop threshold on the
layouts of release 1.3 (Coltsfoot-CHEST change notice for ECO 1), and rows E6
to E9 from a second review by reading, of the changed specification and
interface, by a reviewer who had no part in the change and was given only the
requirements and those sections. It worked every threshold through the
derivation of section Stop level and found no wrong stop. No result of the
tests and runs named for E1 to E9 is recorded yet. Every fix is in the
Coltsfoot-CHEST specification and interface. A bench run is selected with ``+test=`` and the
run name. In the sign-off run of the lock, design, bench and mutant checks on
commit 032c60f the bench runs caught 27 of 30 mutants of the RTL (90%) and 17 of
20 mutants of its control logic (85%).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The chip register still held the previous window's chips at the start
       of window B and of each new pass, so lane ``l`` summed ``l`` wrong terms
       a window, up to 62 of 512. The peak dropped by up to 1.1 dB and the H
       and V separation was lost.
     - serious
     - Every lane's chip is loaded in parallel at the first sample of each
       window and shifts only inside it.
     - bench run ``lags``: single paths at lags 0, 31, 32, 33 and 255 of every
       channel, bit for bit against the model
   * - R2
     - With the pursuit waiting for the whole correlator, 24 lanes at the cap
       took 22,528 + 96 x 45 + 580 = 27,428 cycles a frame.
     - serious
     - The banks are handed over one channel region at a time, so the pursuit
       of channel ``p`` runs beside the correlator's channel ``p + 1``. The plan
       first gave the correlator's writes priority on the bank port, and this
       was reversed. The pursuit has priority and the writes wait for free
       cycles, because a stretched iteration would break the 80-cycle limit,
       while a longer pass costs only the correlator side, which has room at
       24 lanes and above. As built, the pursuit and rebuild side at the cap
       is 23,303 cycles, and at 24 lanes the correlator side of about 23,300
       sets the interval.
     - bench run ``cap``: the iteration cap on every channel of every frame,
       ``frame_cycles`` under 25,000 and ``iteration_cycles`` at most 80
       (23,328 and 65 on commit 59ed8a0)
   * - R3
     - A path one sample early is stored at lag 255 and was rotated as
       ``W^(255k)``, so only bins with ``k`` a multiple of 4 were right.
     - serious
     - A signed lag range, −32 to 223, and every lag sign-extended before
       ``k·τ``.
     - bench run ``range``: taps at lags 0, 1, 127, 128, 223, 224, 254 and
       255 against the model
   * - R4
     - Eight lanes finish on each bank at once, and the 8 write cycles a pass
       were missing from the budget.
     - minor
     - The writes are counted in the pass, which takes 517 + ``LANES``/4
       cycles (523 at 24 lanes).
     - bench run ``workload``: ``frame_cycles`` of the sustained workload
       (23,412 on commit 032c60f)
   * - R5
     - At 48 lanes the last pass holds lags 256 to 287, whose addresses for
       channel 3 wrap onto channel 0.
     - minor
     - ``LANES`` is a multiple of 4 and no lane past lag 255 writes.
     - every bench run at the chosen ``LANES``, because each estimate depends
       on all 256 lags of every channel
   * - R6
     - A full-scale field sums to 512 x 2048 = 2^20, one past a 21-bit range.
     - minor
     - 22-bit accumulators.
     - bench run ``range``: full-scale fields of each sign
   * - R7
     - A quarter-table reload during a frame landed inside the rebuild, which
       reads the table every cycle, and a 16-bit threshold written a byte at a
       time could be read half old.
     - serious
     - Staged settings reach the core only after a commit, at the settings
       point. Table writes are taken only while the core is disabled, idle and
       out of reset, else dropped with a sticky error bit.
     - bench run ``settings``: threshold staged a byte at a time and
       committed during frames, table writes during a frame. Bench run
       ``reset``: table write during a core reset
   * - R8
     - A ring reset cut a passing packet, and the synchronizer lost the first
       cycles after release, so a packet starting then was parsed from its
       second byte.
     - serious
     - After a ring reset the node takes no header until ``ring_in_valid`` has
       been low (extended by S2).
     - bench run ``ring``: ring reset in mid-packet, and packets in the first
       cycle after release and after 1 to 6 idle cycles
   * - R9
     - A core reset released at beat 100 joined two packets into one field,
       and a lost rx1 packet paired frame ``n`` with frame ``n + 1`` for good.
     - serious
     - After a reset or a missing ``tlast`` the capture discards through the
       next ``tlast``, takes a field only with ``tlast`` on beat 255, pairs
       fields within 1,024 cycles and counts every drop.
     - bench run ``capture``: early, late and missing ``tlast`` and lost
       packets. Bench run ``reset``: core reset released mid-packet
   * - R10
     - An equalizer taking one bin every 40 cycles stretched the rebuild to
       20,480 cycles and the worst interval to about 28,700, and the streams
       fell behind every frame.
     - serious
     - The specification gives the stall margin (1,697 cycles with every
       channel at the cap, 6,377 typical, as built), and beyond it fields
       wait between packets, never split. Output buffer of four bins.
     - bench run ``backpressure``: ``eq_ready`` high 8 cycles in 32 costs
       nothing, and 1 cycle in 40 stretches the interval to at least 20,480
   * - R11
     - Removing a centred path leaves ``g(i − 1) = g(i + 1)``, and a
       lane-ordered compare picked by lag mod 4.
     - minor
     - The lowest lag wins a tie.
     - bench run ``limits``: ties across lag 0, a three-way tie and the tie
       after a centred path
   * - R12
     - Stitching B by location would give B another chain order, which the
       requirements freeze.
     - minor
     - A's stitched order is kept in a committed chain order file and both
       revisions stitch from it.
     - the chain check of each revision against the file
   * - R13
     - B runs at 1.06 times A's utilization, and hold buffers, taps and the
       tree add 12 to 24% to the synthesized cell area, which takes B to about
       57%.
     - serious
     - A's outline is recomputed at RTL freeze from the routed area of the
       first full pass.
     - utilization script on both routed revisions
   * - R14
     - The east arm held banks 2 and 3, both quarter tables, the tap SRAM and
       the rebuild, about 73% in A and 79% in B against 42% in the west arm.
     - serious
     - The rebuild, its tables and the tap SRAM moved to the north-east of the
       west arm, and each arm's utilization is checked.
     - floorplan check and the placed density map
   * - R15
     - With ``scan_en`` held at 1 in the flow's SDC no clock passes the gates,
       so flops behind them got no shift hold repair. At FF a chain link with
       more than about 15 ps of skew fails.
     - serious
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off modes hold
       it.
     - ``shift`` hold at FF in the sign-off run
   * - R16
     - The cycle budget ignored the real clock-to-output, setup and gate
       enable setup at SS.
     - minor
     - Budgets of about 780, 700, 640 and 670 ps, derived in the
       specification, and pipelining that follows them.
     - placed timing at SS
   * - R17
     - H/20 is not a whole number of rows, and two 84 µm capture SRAMs cannot
       stand one above the other on B's west edge.
     - minor
     - The band is rounded up to whole rows, and the capture SRAMs stand side
       by side.
     - B's floorplan check
   * - R18
     - The cell ceiling of 96,000 is twice the planned size.
     - minor
     - Not changed. It is a ceiling against runaway synthesis settings, and the
       planned size is reached through ``LANES``.
     - the project's count of placed cells
   * - S1
     - The windows at samples 256 to 511 and 768 to 1023 left no room for
       early paths, so a path at a negative delay was not a cyclic
       correlation.
     - serious
     - The windows read samples 224 to 479 and 736 to 991 and the chip phase
       moves by the same 32 samples. Every path from −32 to 223 samples is
       cyclic.
     - bench run ``range``: paths at −20 and −32 against a model that applies
       the channel as a linear delay
   * - S2
     - After a short ring reset the tail of a passing packet reached the LDPC
       decoder as a new packet.
     - serious
     - ``ring_out`` stays idle after a ring reset until ``ring_in_valid`` has
       been low.
     - bench run ``ring``: ring reset that ends inside a passing packet, whose
       tail must not be forwarded
   * - S3
     - The core's active settings after a reset of the core alone were not
       defined.
     - minor
     - A core reset returns them to disabled defaults (``STATUS`` bit 0 low),
       and a new commit is needed.
     - bench run ``reset``: core resets in mid-traffic, no estimate before a
       new commit
   * - S4
     - A packet with an early ``tlast`` also caused the next, good packet to be
       dropped.
     - minor
     - An early ``tlast`` drops only its own packet.
     - bench run ``capture``: an early ``tlast`` on rx0 followed by a good
       packet that is estimated
   * - D1
     - The squared magnitude ``I² + Q²`` of the selection metric needed
       squaring units and 48-bit compares, and the first synthesis put the
       pursuit at about 60,000 cells, three times its share of the planned
       size.
     - serious
     - The metric is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 24 bits, at
       most 12% above the true magnitude, and the stop test is
       ``m(i) >> 8 < threshold``. The interface, the model and the bench
       follow it.
     - bench run ``limits``: a lag with ``m >> 8`` equal to the threshold is
       taken, and one with ``m >> 8`` one below, its low byte above one
       half, stops the channel. Bench run ``settings``: thresholds staged and
       committed during frames, every estimate bit for bit against the model
   * - D2
     - When the correlator wrote the last word of a lone frame, it dropped
       its busy flag one cycle before channel 3's region was marked full, so
       the core reported idle for one cycle. A commit held in that cycle was
       taken at once, and channel 3 of the frame in process ran on the new
       settings, although a frame must never see part of an update.
     - serious
     - The idle flag also waits while a region is being marked full.
     - bench run ``commit``: a lone frame with a tap-shift change committed
       while its channels 1 and 2 are correlated, every estimate bit for bit
       against the model with the settings it started with
   * - D3
     - The clock tree builder takes macros and clock gates as sinks of a
       separate tree that is balanced only at their own pins. In a trial on
       the r04 placement it did so for the 14 clock gates. An SRAM on that
       tree would be clocked well ahead of its registers, whose budgets
       assume no skew to it.
     - serious
     - The SRAM clock pins are taken off before the tree and each gets a leaf
       buffer of its own beside the nearest leaf of its clock net. In r05
       they lie within +22.5 ps of the register mean at SS.
     - ``make clock-check`` on the routed design, sign-off ``clocks``
   * - D4
     - Hold repair with every delay cell freed put 5,014 ``HB4xp67`` (about
       130 ps at SS) on scan links, some on a QN net that also fed a
       setup-critical path, which lost 30 ps of setup.
     - minor
     - Only ``HB1xp67`` and ``HB2xp67`` are freed for hold repair.
     - run r05, sign-off ``slack`` in both modes
   * - D5
     - No port had a buffer of its own; 22 ports meet logic directly, which
       sign-off's electrical check refuses.
     - minor
     - Placement inserts a buffer at every port after stitching. The routed
       database of r05 predates it.
     - sign-off ``electrical`` at the next pass
   * - D6
     - KLayout's DEF reader split 11 wires whose end segments are 3 nm long
       and lost 8 of those pieces, so the GDS of r05 missed them.
     - serious
     - The GDS is streamed with joined paths, which gives no such warning.
     - sign-off ``lvs`` and ``drc`` on the GDS streamed again
   * - D7
     - Run r06 missed setup at SS by 8.6 ps in the pursuit multiplier of pair
       0. Flat, ABC had let every multiplier stage out to about 1.05 ns,
       the delay of the slowest path that it mapped (the magnitude compare),
       and the sum of the partial products came out as a ripple of 20
       ``MAJx2`` cells.
     - serious
     - Synthesis keeps ``chest_multiply`` and ``chest_magnitude`` whole, so
       that ABC maps each against its own critical path: the multiplier's
       worst stage went from -54.7 to +63.9 ps at SS with ideal clocks, for
       1% more area. No RTL change.
     - run r09 (timing of both netlists); sign-off ``slack`` of run r11
   * - F1
     - The hand-off LEF of revision B gave the same box as A, 257.04 x
       160.65 µm from the origin, with B's south band inside it, and neither
       revision marked the notch except by obstructions. A top level that
       placed the grown LDPC decoder in the band, or the equalizer in the
       notch, got an instance overlap.
     - serious
     - Revision B's LEF counts from its own corner (``SIZE 257.04 BY
       152.55``, ``FOREIGN chest 0 -8.1``), so its box excludes the band. In
       both revisions the L is drawn by obstructions on every layer that the
       block uses, the notch is left free, and the layout's few shapes that
       reach past the notch's edges are added to them. The ``SIZE`` of a LEF
       macro stays a rectangle, so the level above must take the notch from
       the obstructions, as the Coltsfoot-CHEST integration manual, section
       Hand-off views, says. No ``OVERLAP`` layer is written.
     - ``make views-check``: LEF and GDS of each revision read back, the L,
       the notch and B's box checked
   * - F2
     - A commit written over the ring while ``rst_n`` was low started the
       settings transfer, which the core's side acknowledged in reset without
       taking the word. The commit was lost with no ``ERROR`` bit, and the
       core stayed disabled after the reset, although no port may accept a
       transfer while the logic behind it is in reset.
     - serious
     - A commit is refused while ``STATUS`` bit 2 (core out of reset) is low.
       It starts no transfer and sets ``ERROR`` bit 3, cleared by writing a
       one. A commit or table write accepted in the ring cycles before bit 2
       falls still meets the reset without an ``ERROR`` bit, as the interface
       states.
     - bench run ``reset``: a commit written while ``rst_n`` is low sets
       ``ERROR`` bit 3 and leaves the settings inactive
   * - F3
     - A core reset after bin 100 of an estimate ended it without ``eq_last``.
       An equalizer that frames on ``eq_last`` then saw a 612-bin estimate,
       and one that counts 512 bins stayed 100 bins out of step.
     - serious
     - None in the RTL, because the fixed interface has no abort marker. The
       interface and specification state what the link does: the bins sent
       stand, the cut estimate gets no ``eq_last``, ``eq_valid`` stays low in
       reset, and the next estimate, after a new commit, starts at bin −256
       and is whole. The system controller, which must commit again after a
       core reset, resets or re-frames the equalizer link at the same time.
     - bench run ``reset``: a core reset in the middle of an estimate, and the
       next estimate whole with ``eq_last`` on its last bin
   * - F4
     - The block took the whole 3% IR-drop limit from its M7 pins, so any drop
       in the top grid above those pins took the cells over the limit,
       although the drops of the levels add and the limit is shared.
     - serious
     - The block's share is 2.5% of the 0.7 V supply (17.5 mV on each rail),
       r06's 2.34% on VDD and 2.30% on VSS rounded up. The level above keeps
       its own drop to the block's M7 pins within the remaining 0.5%.
     - sign-off ``ir`` against the block's 2.5% (r06: 2.34% and 2.30%), and
       the integration notes
   * - M1
     - The magnitude was said to be never below the true magnitude, and
       within 12% of it. Halving rounds down, so for small values it is
       below (I = Q = 1 gives 1 against 1.414).
     - minor
     - The wording states the floor: at most 12% above and up to 1/2 below.
       The metric itself is defined exactly, so the RTL and the model stay as
       they are.
     - wording only, and the model uses the same rounded formula, against
       which every bench run compares bit for bit
   * - M2
     - In revision B the west arm reached 53.9% at global route in run r07,
       close to the 55% cap on each arm, with hold repair and an ECO still to
       come.
     - minor
     - Not changed. It is not shown to fail, and each arm of B is held to 55%
       on the routed database.
     - ``make layout-check`` on B's routed database
   * - M3
     - A commit refused as busy still leaves the ring marked done (0xC9), so
       the marking does not mean that the commit was taken.
     - minor
     - Not changed. The marking says that the node executed the write, as for
       every register, and a refusal is reported in ``ERROR``.
     - bench run ``settings``: two back-to-back commits, the second accepted
       or refused with ``ERROR`` bit 1
   * - E1
     - The regression of ECO 1 is the released bench runs with every threshold
       multiplied by 4. A level compared with a multiple of 4 decides the same
       whatever its two low bits, so magnitude bits 7:6 never matter. A patch
       that takes bits 21:8 followed by two zeros as the level passes every
       run, yet at threshold 65 it stops on a selected magnitude of 4,160
       (level 65), which must go on. The only frame whose selected magnitudes
       reach 2^22, the fourth of run ``limits``, runs at threshold 0, where
       nothing stops. A patch without the saturation passes too, yet at
       threshold 64 it stops on a magnitude of 2^22 + 320 (level 5), where
       release 1.3 (level 16,385 against 16) goes on.
     - serious
     - The runs times 4 stay as the regression. New runs from the patched
       model add thresholds ``4T + 1`` and ``4T + 3`` with selected magnitudes
       of ``64·threshold − 1`` and ``64·threshold``, threshold 0xFFFF, and a
       saturating frame at a nonzero threshold, in which a magnitude of 2^22
       or more with small bits 21:6 must not stop. The mutants include the
       selection's new expression, and a patch that drops the saturation or
       bits 7:6 is a bad input.
     - bench runs of the patched copy with these cases, mutants of the patched
       RTL, and ``make eco1-checks-fail``, where the patch without the
       saturation or bits 7:6 must fail a bench run
   * - E2
     - The plan routes only the touched nets on both revisions. In run r15
       B's route of changed nets left two nets open
       (``u_correlator.g_group[0].u_group/_00685_`` and
       ``u_correlator.bank_lanes_in_phase[31]``, each with one M1 pin not
       reached) that its router had reported clean, and LVS and parasitics
       failed on them. Since then B's released ECO routes the whole die, 81,273
       nets in r15, about 200 times the goal of 400 rerouted nets.
     - serious
     - After the route of touched nets every signal net is checked for opens,
       and an open net is routed again with its neighbours released. The cause
       of r15's open nets is found before B's ECO level is built. If B cannot
       avoid a whole-die route, its ``nets_rerouted`` figure stands in
       ``signoff/pending`` with its value and cause.
     - the open-net check after the ECO route of ``chest-b-eco1`` (and of
       ``chest-eco1``), sign-off ``routing`` and ``lvs``, and
       ``nets_rerouted`` against its goal
   * - E3
     - The plan places the new cells on free sites beside their fan-in, but the
       released ``final.odb`` of either revision is filled to every site. No
       new cell finds a site, so the placement either stops or moves released
       cells, and ``cells_moved`` leaves its goal of 0.
     - serious
     - The edit removes the fillers first, locks every released instance,
       places the new cells on the freed sites, and fills again at the end
       with the released filler masters. Fill is outside the counts of added
       and moved cells.
     - the ECO's fill step, and sign-off ``frozen`` (placement,
       ``cells_moved``) of both ECO levels
   * - E4
     - Run ``settings`` stages a threshold update a byte at a time, and its
       frames are picked so that old, new and both half-written values give
       four different estimates (0x0180, 0x0060, 0x0160, 0x0080). Multiplied
       by 4 the update goes from 0x0600 to 0x0180, whose half-written values
       are 0x0680 and 0x0100, not 0x0580 and 0x0200. On the run's six frames
       the reference model gives the same estimates at 0x0680 as at 0x0600
       and at 0x0100 as at 0x0180, so the run times 4 would pass a block that
       made a half-written threshold active.
     - minor
     - Run ``settings`` is generated again from ECO 1's byte split, with
       frames that tell apart 0x0600, 0x0180, 0x0680 and 0x0100, and is left
       out of the bit-identical claim. The commit path itself is not edited.
     - run ``settings`` regenerated for the patched copy
   * - E5
     - Many cells in the ``selected_level`` cones, about a third in the
       plan's estimate, also drive the selection's compares (a buffer or
       inverter on a magnitude bit). If such a buffer on
       ``a_magnitude[8]`` is rewired to bit 6 for the new level, the compare
       of the touched blocks sees bit 6 in place of bit 8 as well. A block
       maximum of 256 then loses to one of 255, and the channel selects the
       wrong lag.
     - serious
     - Only pins of cells whose whole fanout lies in the cone of one bit are
       rewired. Bits 7:6 and the saturation are taken from the magnitude
       registers through new cells.
     - the edit's query, which gives the fanout of every cell in the cones,
       and sign-off ``equiv`` of both ECO levels against the patched RTL's
       netlist
   * - E6
     - The interface tied the stop rule to the release (row 0x02: steps of 256
       up to release 1.3 and of 64 in release 1.4), the specification to the
       layout, and neither said which rule ``chest`` and ``chest-b`` of
       release 1.4 carry. Release 1.4 still delivers them with ``m(i) >> 8``.
       A controller of ``chest`` in release 1.4 that follows row 0x02 takes a
       step of 64 and, to stop below a magnitude of 4,096, writes threshold
       64 (0x40, 0x00). The die stops on every magnitude below 16,384, four
       times that level, and the estimate loses taps. No register shows the
       rule, so the documents gave the controller no way to choose.
     - serious
     - Every statement of the rule is keyed by layout. ``chest`` and
       ``chest-b`` carry the released rule in every release, ``chest-eco1``
       and ``chest-b-eco1`` carry ECO 1 from release 1.4 on. The interface
       states that ``ID`` (0xC5), the registers and their reset values are
       the same on all four layouts, so the controller must know the rule from
       the layout that is integrated. ``ID`` stays 0xC5, because ECO 1
       changes no register, reset value or constant of the frozen RTL.
     - sign-off ``bench`` of all four levels in one ``make signoff``,
       ``chest`` and ``chest-b`` on the released vectors (``m(i) >> 8``),
       ``chest-eco1`` and ``chest-b-eco1`` on the patched copy's, and run
       ``ring``'s read of ``ID`` (0xC5) on every level
   * - E7
     - The specification gave the regression as the released bench runs with
       every threshold multiplied by 4, while its own conversion is
       ``min(4T, 0xFFFF)``. At ``T = 0x4000`` the product taken to 16 bits
       is 0, which never stops, where the released rule stops every channel
       at its first selection. No released run is affected, because the
       thresholds that they make active are 0 to 0x0200 (run ``limits``), and
       run ``ring`` writes 0x5AA5 to the threshold registers without
       committing it.
     - minor
     - The specification, section Stop level, and the change notice, section
       Tests, give the regression as the released runs with every threshold
       converted to ``min(4T, 0xFFFF)``, and state that every active threshold
       of those runs is below 2^14, so the converted value is ``4T``.
     - ``make eco1-copy``, which compares the patched copy's vectors with the
       released ones and takes each released threshold to
       ``min(4T, 0xFFFF)``, and the bench runs of the patched copy
   * - E8
     - The interface stated the equivalence only for ``T`` below 2^14 and left
       the conversion to the other documents. A controller working from the
       interface alone extends ``4T`` to ``T = 0x4000``, writes 0x00 and 0x00,
       commits, and no channel stops where the released rule stopped it at
       its first selection.
     - minor
     - The interface, section Matching pursuit, gives the conversion
       ``min(4T, 0xFFFF)`` at every ``T``, the reason for the limit (``4T``
       wraps to 0 at ``T = 0x4000``) and the bytes (bits 7:0 to
       ``THRESHOLD_LO``, bits 15:8 to ``THRESHOLD_HI``, committed after both).
     - the frame of run ``threshold`` of the patched copy at threshold
       0xFFFF, in which every channel stops at its first selection, as at a
       released threshold of 2^14 or more
   * - E9
     - Row 0x02 of the interface said "with the level saturated at 2^22". A
       16-bit level cannot hold 2^22. Read as a magnitude clamped to 2^22 and
       then shifted by 6, ``m = 2^22 + 320`` gives 2^16, which is 0 in 16
       bits and below threshold 64, so a testbench following that reading
       stops the channel. The rule gives 0xFFFF, and the channel goes on.
     - minor
     - Rows 0x02 and 0x03 refer to the level table of section Matching
       pursuit, which gives the level as 0xFFFF for a selected magnitude of
       2^22 or more and ``m(i) >> 6`` below it.
     - the saturating frame of run ``threshold`` of the patched copy, in
       which magnitudes of 2^22 or more with bits 21:6 below the threshold
       must not stop
