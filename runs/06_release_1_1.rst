Release 1.1
===========

What was run
------------

All runs on the same RTL, with 8 threads and seed 1 for placement and routing:

1. ``make compact-signoff-level SIGNOFF_FLAGS=--record`` in a clean clone at commit ee03a43 with an
   empty build folder. It synthesised the RTL, built the compact base to GDS, signed it off, ran the
   project's own checks and views on it, then built the head-skew revision on its routed database and
   signed that off, and wrote the compact levels' rows of runs/signoff.csv (commit 232693c). It took
   31 minutes. Release 1.0's rows were kept from its own record runs, since its final DEFs are
   unchanged.
2. ``make release`` at commit 232693c, in a new clean clone with an empty build folder: the release
   run. It rebuilt all four levels from the sources to GDS and ran, for each level, sign-off with its
   release bars (``--release``) on the base revision, the floorplan and scan target check on the routed
   base with its three negative cases, the four-state run and scan flush with their negative cases,
   the hand-off views with the resolved-SDC check, its negative case and the standalone read, then the
   head-skew revision: its layout on the base's routed database, its equivalence with the patched RTL,
   sign-off with the release bars, the netlist checks with their negative cases, and its views with
   the same checks. It took 32 minutes.

Verdicts of the release run:

.. code-block:: text

   SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: 27 passed, 0 failed
   XSTATE PASS, SCAN PASS, resolved SDCs 24 of 24 ok (base revision)
   SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   equivalence of the head-skew revision's routed netlist: proved, x kept as x
   XSTATE PASS, SCAN PASS, resolved SDCs 24 of 24 ok (head-skew revision)
   SIGNOFF PASS ssw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: 32 passed, 0 failed
   XSTATE PASS, SCAN PASS, resolved SDCs 24 of 24 ok (compact base)
   SIGNOFF PASS ssw_engine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   equivalence of the compact head-skew revision's routed netlist: proved, x kept as x
   XSTATE PASS, SCAN PASS, resolved SDCs 24 of 24 ok (compact head-skew revision)

The lock check passed in all four sign-off runs, against the locked limits and testbench of this
release. Every negative case was refused, on each level: the floorplan check refused a turned u_gain,
pes_valid moved beside a macro (FAIL pin_sides and FAIL pin_openings) and the routed base held to the
other outline's utilisation (``FAIL utilisation: 67.90%, target 52% within 1 at the routed design`` on
the compact base). The four-state run without a reset (``XSTATE FAIL: cmd_ready unknown in reset``),
the scan flush through a netlist whose chain 3 skips a flop (``SCAN FAIL: chain 3 has 596 flops, the
layout stitched 597``), the resolved SDC without the clock arrival and an SDC naming a pin that the
netlist lacks were refused on every revision, the head-skew revisions included.

Final DEFs of the release run, SHA-256:

.. code-block:: text

   ssw_engine               8078eec26710c29660eba20d487fb4d7e8219ff160a8963b30ba9691197b87d1
   ssw_engine_eco           75e6a7e3c2c2ca2b77e92760c2589fe940edb07b3f8fd7016297580881db4486
   ssw_engine_compact       a3c742408da9ae84d88518377cd1e60b83cf02428ef62cf9b5db8ca4b5219c0d
   ssw_engine_compact_eco   8adc6c9db2968e0dd5719d7b207dbb4c0c3b246dfeae1cf6a5f5244144bf7b10

Release 1.0's two revisions came out byte for byte as at release 1.0 (runs/04_release.rst), and the
compact levels as in the record run.

What was not run, or ran with less:

- A ``--release`` run of a block over 10,000 cells leaves out the kit's extra DRC rules. The record
  run ran them on both compact levels and passed (drc in 770 s for the base and 808 s for the head-skew revision), on the same DEFs.
- The record check was not applicable in the record run, which wrote the figures; the release run
  compared its figures with them.
- Metal density was checked in no run, because the block carries no metal fill (integration notes,
  section Metal fill).
- The floorplan and scan target check runs on the base revisions only, as at release 1.0; the
  head-skew revisions' new flops join the nearest chains, so their chains are 597 to 599 flops long and
  the balance item would fail by design.
- ``make ci`` is not part of the release run; its result on the final commit is in the README.

Figures
-------

Sign-off's figures of the release run, release 1.0's base revision against both compact revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine 1.0
     - ssw_engine_compact
     - ssw_engine_compact_eco
   * - setup slack, func, slow (ns)
     - +0.722
     - +0.964
     - +0.964
   * - setup slack, shift and capture, slow (ns)
     - +1.473
     - +2.111
     - +2.111
   * - hold slack, worst of all modes and corners (ns)
     - +0.034
     - +0.032
     - +0.032
   * - clock latency, mean at slow (ns); skew (ns)
     - 1.449; 0.169
     - 1.442; 0.127
     - 1.442; 0.127
   * - cells after synthesis
     - 26,136
     - 26,136
     - 26,140
   * - placed standard cells
     - 31,670
     - 31,872
     - 31,957
   * - cell area (um2)
     - 551,102
     - 553,537
     - 554,756
   * - die (um); area (um2)
     - 1,922.88 x 1,281.42; 2,464,017
     - 1,686.72 x 1,126.44; 1,899,989
     - the same
   * - utilisation
     - 52.05%
     - 67.90%
     - 67.97%
   * - power, workload, typical (mW)
     - 28.1
     - 28.2
     - 28.2
   * - static drop, worst rail
     - 0.016% (0.19 mV)
     - 0.022% (0.26 mV)
     - 0.022% (0.26 mV)
   * - wire length (m)
     - 1.861
     - 1.839
     - 1.851
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - lines and branches covered
     - 99.4% and 97.3%
     - 99.4% and 97.3%
     - 99.4% and 97.3%
   * - mutants caught, all and control
     - 100% and 100%
     - 100% and 100%
     - 100% and 95%
   * - head-skew change: cells added, removed, moved (sign-off's count)
     -
     -
     - 129, 44, 0

The compact base keeps every target but utilisation, which is 67.90% against the derivative's
67.8%. Its worst setup slack is 0.24 ns better than release 1.0's. The worst path of release 1.0, the
phase accumulator's carry into the wedge timer, is not among the compact base's worst paths: in the
flow's routed timing (its own extraction) the timer's worst input has +1.13 ns in the compact base
against +0.72 ns in release 1.0. The placer put the configuration registers and the phase accumulator
within about 150 um of each other in the middle region. The
tree has 0.04 ns less skew. The head-skew change added 112 cells (104 gates and 8 flops) and removed 44
dead gates, 129 and 44 by sign-off's count with ties and repair, and moved no cell of the compact base;
its eight flops joined clock leaves 214, 233 and 236, which then drive 7 or 8 sinks, and the nearest
scan chains. The head-skew revision's control mutant draw has the same survivor as release 1.0's
(README, Status).

Worst paths
-----------

Worst setup path, func mode, slow corner (sign-off's timing/func/slow_1p08V_125C/setup.rpt of the
compact base), slack +0.964 ns:

.. code-block:: text

   start  u_rro.g_macro.u_macro        A_CLK at 1.320 ns
   end    u_rro.rdata[2]               D pin; capture clock 9.874 ns (1.364 after the edge)
   SRAM access to A_DOUT[2]            6.780 ns   (8.099)
   repair buffer, wire to the register 0.228 ns   (8.327)
   required 9.291 ns = 9.874 - 0.260 uncertainty + 0.042 common path - 0.366 setup

The 512x64 SRAM's read takes 6.78 ns at slow, which leaves 1.2 ns for the wire to the read register
after uncertainty and setup, as the plan budgets. The read register of u_rro sits in the state channel
at the macro's pins, so the wire is one buffer long. The clock reaches the read register 0.044 ns
later than the macro, which is credit here. The path holds no logic to shorten, so a shorter period would
first need more clock delay at the read register.

Worst hold path, fast corner (all three modes give it), slack +0.033 ns:

.. code-block:: text

   start  u_map_odd.macro_din[16]      clock at CLK 0.583 ns
   end    u_map_odd.g_macro.u_macro    A_DIN[16] of the SRAM; its clock at A_CLK 0.557 ns
   clock to Q 0.223, repair buffer 0.109, wire 0.003    arrival 0.919 ns
   required 0.886 ns = 0.557 + 0.050 uncertainty - 0.018 common path + 0.297 library hold time

As in release 1.0, the SRAM's hold time at fast is met by the register clocked later than the macro and
by hold buffers on its inputs. ``make compact-hold-buffers`` on the release run's DEF:

.. code-block:: text

   build/compact/flow/final.def: 799 hold buffers, 376 drive an SRAM input, 716 on chains that end at one
   build/flow/final.def: 655 hold buffers, 361 drive an SRAM input, 604 on chains that end at one

Global route and congestion
---------------------------

The release run's global route of the compact base is that of floorplan A (runs/05_compact.rst): no
overflow, with 877 tracks used of the capacity that the layer adjustments keep back, all on free
tracks. ``make compact-congestion`` on the release run's report:

.. code-block:: text

   build/compact/flow/8_congestion_repaired.rpt: 383 entries over the adjusted capacity, excess in tracks
   area                             entries  horizontal  vertical
   whole die                            383         221       656
   state channel west mouth              79          98         9
   pattern channel west mouth            20          18         3
   u_map_even pin edge                    2           0         2
   u_map_odd pin edge                     2           0         2
   east stack east end                   52           1       499

The state channel's west mouth and the east end of the stack, where the status port nets run north to
their pins, are the crowded areas; the map banks' pin edges are nearly free.

What limits a smaller outline
-----------------------------

The derivative's die height is set by the east stack: the two 512x64 and two 256x64 macros with the
120 um state channel, 40 um of spacing and a pattern channel of at least 320 um take 1,100.24 um, which
292 rows hold. At the aspect floor of 1.4 that height allows a die down to 1,577 um wide, about
1,777,000 um2. That die was routed in floorplan C of runs/05_compact.rst, with no overflow, 0 DRC and
+1.071 ns of flow slack, so neither routing nor timing limits the outline before the aspect rule does;
it was not signed off. A smaller die needs a lower stack, that is another macro arrangement, with the
pattern channel narrowed from its 320 um (where the wedge generator and the status FIFO sit) or a
wide macro pair moved out of the stack, and then the nets between the channels, which already crowd
the state channel's west mouth, become the first limit to judge.
