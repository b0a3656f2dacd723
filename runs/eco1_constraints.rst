ECO 1 constraints: A's ECO level against the released views of run r21
======================================================================

In the test of the ECO levels on run r21's layouts (``runs/eco1_levels.rst``)
``make eco1-abstract`` failed on A. Both SDC files of the ECO level differed
from the released ones. This record gives the cause, the fix and a test of the
fix on copies of the same builds.

Cause
-----

Every port budget of the released constraints counts from the register that
``at_mean_arrival`` picks, the one nearest the mean clock arrival at every
corner. The 28 cells and 147 rerouted nets of the edit moved the mean of
``clk`` by about 0.02 ps at SS, and the choice moved with it. 692 of the 1,155
lines of each view named another reference pin::

    FAIL chest_func.sdc differs from the released view from line 19:
      released: set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pursuit.u_select.block_magnitude[5][2]$_DFFE_PP_/CLK}] [get_ports {eq_ready}]
      this:     set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_pursuit.u_select.block_magnitude[4][2]$_DFFE_PP_/CLK}] [get_ports {eq_ready}]

In ``shift`` the reference moved from ``magnitude[20]`` to ``magnitude[18]``
of ``u_pursuit.g_pair[0].u_magnitude``. The comparison prints the first
differing line only, and the earlier record took the rest of each file as
equal. It was not: the SRAM derates stood in another order as well, with
``fakeram_256x128`` last instead of first, in both views of A's ECO level.
``write_sdc`` orders these lines by the address of each library cell. The
released views of runs r20, r21 and r22 (A and B, both modes) and B's ECO views
have the order in which the libraries are read, and a session of
``flow/views.tcl`` on A's ECO database outside make gave that order too.

Fix
---

- ``make eco1-constraints`` writes each ECO level's own constraints of both
  modes into its build's ``constraints/``
  (``eco/threshold/released_references.tcl``). Each is the released
  constraints file with every ``at_mean_arrival`` replaced by the
  ``-reference_pin`` that the released view gives for that clock, and with
  every clock propagated on the built tree, which ``at_mean_arrival`` also
  does. A first version without the propagation lost both
  ``set_propagated_clock`` lines from the ECO views.
- The ECO sign-off configurations take their modes from these files. The
  released modes moved unchanged from ``signoff/chest.common.toml`` to
  ``signoff/chest.modes.toml``, which only the released configurations
  include. Merged, the released configurations are key for key what they were.
- The ECO level's views read the ECO constraints, and ``make signoff`` writes
  each revision's views before its level and its ECO level go on.
- ``flow/views.tcl`` puts the SRAM derates in library read order.

How the test ran
----------------

Run r21's A build and the A ECO build of the earlier test were copied into the
empty build folder of a clone at commit e389ac5, with ``make stamps-accept
NUM_CORES=4``. The released SDC views of r21, written before the change of
derate order, were dated after the present scripts for the first steps. Every
job ran at 4 threads beside run r22. In order:
``make eco1-constraints``, the ECO level's views, ``make eco1-abstract``,
sign-off's timing group (``--only slack,corners,clocks,sdc,constrained,exceptions``
at ``-j 4``), and then ``make eco1-views``, which also wrote the released
views again with the derate order, the ECO constraints from them and the ECO
views, then read back the ECO views.

Results
-------

.. list-table:: A's ECO level, before and after
   :header-rows: 1

   * - Step
     - Before (``runs/eco1_levels.rst``)
     - After
   * - ``make eco1-abstract``
     - **FAIL**, both SDC files differ
     - **PASS**, LEF (3,076 lines), pin order (371), ``func`` and ``shift``
       SDC (1,155 each) equal to the released views
   * - ``make eco1-abstract-fail``
     - the three bad inputs failed as they must
     - the same
   * - ``make eco1-constraints-fail``
     -
     - both bad inputs failed as they must
   * - sign-off timing group
     - part of a whole run that passed
     - **PASS**: slack 36 of 36, corners 11 of 11, clocks 16 of 16, sdc 21 of
       21, constrained 19 of 19, exceptions 3 of 3, in 545 s
   * - setup and hold slack, both modes
     - +6.8 ps, +8.1 ps
     - +6.83 ps, +8.09 ps
   * - views read-back (``make views-check`` on the ECO build)
     - passed
     - passed: abstract at SS, TT and FF, netlist, layout, notch, and timing
       within 0.1 ps of sign-off's setup (``func`` +6.8 / +275.1 ps, ``shift``
       +761.6 / +877.2 ps at SS / FF), hold as before (``shift`` at SS 22.9 ps
       against sign-off's 17.2 ps)
   * - released A views written again with the derate order
     -
     - ``func`` and ``shift`` SDC equal to r21's byte for byte

The released sign-off of r21 counts each corner's ports from the register
nearest the mean at that corner, so its budgets are the stated ones exactly.
The ECO level's sign-off now counts them at every corner from the registers of
the released views, as its handed-off SDC does. Against the mean the port
budgets move by the offset of that register, inputs by plus and outputs by
minus the offset:

.. list-table:: Offset of the reference register from the mean arrival of ``clk`` (ps)
   :header-rows: 1

   * - Mode, register
     - SS
     - TT
     - FF
   * - ``func``, ``block_magnitude[5][2]``, ECO level
     - +0.16
     - −0.03
     - −0.03
   * - ``func``, the same register on the released level
     - +0.10
     - −0.07
     - −0.06
   * - ``shift``, ``magnitude[20]``, ECO level
     - −0.96
     - +0.27
     - +0.92
   * - ``shift``, the same register on the released level
     - −0.88
     - +0.35
     - +1.00

``ring_clk`` counts from ``u_ring.u_registers.u_table.word[11]`` in both modes
on both levels, 0.01 to 0.06 ps before its mean. Sign-off's tolerance for a
budget against the mean is 1% of the mean arrival (about 2 ps at FF), and the
``sdc`` check passed on every port.

After this test the ECO build's override was narrowed from every session to
the views alone (``flow/eco1.mk``), because that folder holds no flow
constraints. Its effect was seen only in ``make -n``: the views' sessions get
the ECO constraints and the clock arrival check the committed ones.

Not run
-------

- Revision B: its ECO views already equalled the released ones, and its ECO
  constraints were not written or timed.
- Sign-off's other checks on A's ECO level, its own checks and the proof.
  The constraints that sign-off reads changed only in the reference registers
  and the propagation.
- ``make signoff`` with the four levels, and the ECO edit itself, which reads
  the flow's own constraints and was not run again.
