Run-restart fix: revision B
===========================

These runs built and recorded release 1.5's three levels, which fix design
review finding T3: ssw_engine_b on the routed ssw_engine, ssw_engine_eco_b on
the routed ssw_engine_eco, and ssw_engine_spare_eco_b in metal only on the
routed ssw_engine_spare_eco. All were made with 8 threads and seed 1 in
placement and routing. Figures marked "flow" come from the layout tool's
timing with the flow's nominal extraction; the others are sign-off's.

The change
----------

The scheduler's pair valid, which samples read_step[2] in R+3, now takes
``read_step[2] & cfg_run`` (eco/run_restart.patch). Synthesis of the patched
sources maps the term to one NOR2 of two nets that the layout already holds,
the complements of run and of read_step[2], so each layout change is one gate
on the D input of an existing flop. No flop is added and no scan chain
changes.

The parents were rebuilt first, in the working checkout, and came out as
released: ssw_engine 8078eec2..., ssw_engine_eco 75e6a7e3...,
ssw_engine_spare 4caf423e..., ssw_engine_spare_eco 13562ce4....

Testbench and model
-------------------

Revision B's testbench is the locked testbench with the patch applied, after
the head-skew patch on the head-skew levels, so it keeps every released
check and +test=skew. Every restart case sits in +test=map: run is stopped at
offsets 1 to 7 after a map read for 4, 5 and 6 cycles, on a pair whose
spirals would be armed and on a pair whose spirals would be skipped, 42 cases
in all. Each case starts from a reset. The testbench finds the map read from
wr_gate, which rises in W+4, and the stop from wr_phase, and fails a case
whose stop missed its offset or length. Each spiral is then checked against
the model, whose rule is on: armed or not, on which channel, reported or not
and with which reason, and its window through the model's crossing checks.
The control cases at offset 7 also hold a second SKIPPED word behind the
first, which the released testbench never reaches. Only +test=map prints
``FIGURE restart_offsets 6``.

At commit 095726b (``make ci`` steps of the fix, 3 min 7 s together; and
again in CI below):

.. code-block:: text

   check-patches: 5 sets of sources patched with no fuzz
   check-patches refuses a patch that applies only with fuzz
   ssw_engine_b: PASS lock, design (14), bench (14), coverage (3), mutants (2)
     bench_restart_offsets=6 bench_cycles=6983
   ssw_engine_eco_b: PASS lock, design (14), bench (15)
   revision B's testbench fails release 1.0's scheduler at exactly its 6 wrong cases of 42
   the scheduler takes a stop of run of 3 cycles
   stop_length flags a stop of run of 2 cycles
   RESTART LOCKED BENCH PASS: 11 of 11 runs of the released testbench pass on revision B's RTL

Sign-off's mutant draw on ssw_engine_b's sources catches 30 of 30 and 20 of
20 in control logic (2 and 1 of them replaced as proved equivalent, 1 set
aside). Coverage is 99.645% of lines (841 of 844) and 97.717% of branches.
The three lines not reached are the scheduler's push and pop of a SKIPPED
word in one cycle with two already queued, which no legal rate reaches.

The negative case runs revision B's testbench and model on release 1.0's
scheduler (``make restart-bench-bad``). It fails at exactly the three cases
that release 1.0 gets wrong under the rule, on both pairs, and passes the
other 36:

.. code-block:: text

   RESTART offset 1 stop 4 pair armed: MISMATCH spiral 602 armed, dropped in the model; spiral 603 armed, dropped in the model; 2 model errors
   RESTART offset 1 stop 5 pair armed: MISMATCH spiral 603 armed, dropped in the model; 1 model errors
   RESTART offset 2 stop 4 pair armed: MISMATCH spiral 603 armed, dropped in the model; 1 model errors
   RESTART offset 1 stop 4 pair skipped: MISMATCH spiral 702 reported, dropped in the model; spiral 703 reported, dropped in the model; 2 model errors
   RESTART offset 1 stop 5 pair skipped: MISMATCH spiral 703 reported, dropped in the model; 1 model errors
   RESTART offset 2 stop 4 pair skipped: MISMATCH spiral 703 reported, dropped in the model; 1 model errors

The locked testbench, unpatched with its unpatched model, passes all 11 runs
on revision B's RTL (``make restart-locked-bench``). None of its runs stops
run for fewer than 300 cycles, so none reaches a restart that the fix
changes.

Differential run
----------------

``make restart-diff-record`` at commit 095726b ran release 1.0 and revision B
side by side, with identical stimulus, and compared the ten outputs, the
scheduler's arm bus and SKIPPED queue and its decisions every cycle (2 min
10 s with 4 simulations at a time):

.. code-block:: text

   RESTART DIFF long: 100 of 100 seeds passed, 13448024 cycles compared, 0 seeds failed, 10003 stops, 8794 inside the interval
   RESTART DIFF long: stops at offsets 1 to 6 after a read of a pair with a spiral: 1457 1467 1475 1423 1512 1440
   RESTART DIFF short: 100 of 100 seeds passed, 1141830 cycles compared, 0 seeds failed, 443 stops, 100 seeds with a classified difference
   RESTART DIFF short: armed_first 31, armed_second 53, skipped_first 4, skipped_second 12
   RESTART DIFF short: stop offset/length 1/4 37, 1/5 32, 2/4 31, other 0
   RESTART DIFF PASS

With every stop 6 cycles or longer, the two levels never differ. With stops
of 4 and 5 cycles, each seed's first difference is a spiral that release 1.0
arms or reports after a fall inside its interval and revision B drops, and
every one lies at one of the three cases above. Comparison of a seed ends at
its first difference, since the two engines' states part there. ``make
restart-diff-bad`` refuses an arm bus gated with run (a first spiral dropped
at offset 6) and a pair valid that samples run in R+1. CI runs seeds 1 to 6
of each class.

Layouts
-------

The released ECO script ran on each parent's routed database with the
level's own changed register (u_scheduler.pair_valid) and its new cells named
``eco_restart_``, apart from the head-skew change's ``eco_`` cells.

Each level's change record (``make b-eco-change-record``,
``eco-b-eco-change-record``; ``spare-eco-b-eco-record`` for the metal-only
level) compares its final DEF with its parent's. The changed flop's slack is
the flow's, on the routed revision. The metal-only record gives the worst
setup at slow and hold at fast through the new logic; its setup at fast and
hold at slow were read by running flow/eco_change_timing.tcl on the same
routed database by hand, outside make.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine_b
     - ssw_engine_eco_b
     - ssw_engine_spare_eco_b
   * - made on (final DEF of the parent)
     - ssw_engine, 8078eec2...
     - ssw_engine_eco, 75e6a7e3...
     - ssw_engine_spare_eco, 13562ce4...
   * - cells added, removed, moved, resized
     - 2, 0, 0, 0 (eco_restart_42792 NOR2, one repair buffer)
     - 2, 0, 0, 0 (eco_restart_42441 NOR2, one repair buffer)
     - 0, 0, 0, 0; spares used: one grid NOR2 and one grid inverter
   * - nets rerouted
     - 5
     - 5
     - 7
   * - masks altered
     - Metal1 to Metal5, Via1 to Via4, and the front-end masks (12
       component entries differ, fill included)
     - the same
     - Metal1 to Metal5, Via1 to Via4; no component differs
   * - pair_valid at slow, setup and hold (flow)
     - +6.445 / +1.255 ns
     - +6.445 / +1.254 ns
     - +5.702 / +0.979 ns
   * - pair_valid at fast, setup and hold (flow)
     - +7.527 / +0.476 ns
     - +7.527 / +0.476 ns
     - +7.229 / +0.372 ns
   * - equivalence with the patched RTL, x kept as x
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - final DEF, SHA-256
     - 8351e9f5fb3f44ae...
     - 2f7a2291bd3a690b...
     - 4d0a9aba6e6698c3...

The metal-only level's mapper first took one grid NOR2 alone, with run's
complement from the parent's only inverter of it, about 900 um away, which
also starts the phase accumulator's worst path. Its load slowed that path
(worst setup +0.845 ns in the metal stage against the parent's +0.919 ns,
flow). The mapper now makes an inverter's output again near the gate when
the inverter stands more than 300 um away (flow/spare_map.py's option
--local-inverse, off for the released levels): a grid inverter takes run
from the copy that already reaches the scheduler, 126 um away, and the worst
setup returned to the parent's. The first mapping's sign-off also passed;
its report was overwritten by the record run and is not kept. The change
record of the final DEF:

.. code-block:: text

   masks altered: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   components changed: 0
   nets rerouted: 7 signal, 0 special (7 nets changed by the edits)
   spares used and left, by kind (used room/grid/reused; left room/grid):
     inv    used   0/  1/  0  left  29/122
     nand2  used   0/  0/  0  left  26/126
     nor2   used   0/  1/  0  left  12/127
     (aoi21, buf4, delay, flop, mux2, oai21, xnor2: none used, as left by the head-skew change)
   chain lengths: 0: 597, 1: 597, 2: 606, 3: 597, 4: 597, 5: 598, 6: 597, 7: 598
   changed nets and their antennas: 7 nets, 0 failing after the held route; diode step: antenna: 0 faults
   worst setup through the new logic: +5.702 ns (MET) at slow, u_config.cfg_run -> u_scheduler.pair_valid
   worst hold through the new logic: +0.372 ns (MET) at fast, u_scheduler.read_step[2] -> u_scheduler.pair_valid
   room set against the spare-mix mapping's needs, at least 1.3 times (room/needed): inv 29/1, nor2 12/1: PASS

The plan expected a NAND2 and an inverter from the head-skew room. The
mapper takes the nearest spares of the kinds that the synthesized gate
needs, and those were on the grid; the head-skew room keeps 26 NAND2, 12
NOR2 and 29 inverters. The changed nets are eco_restart_42441_Y,
eco_restart_42441_m1_inverse1, net1593, net5248,
u_scheduler.read_step[2] and two spare tie nets, none with an antenna
fault.

Sign-off
--------

Record runs with ``SIGNOFF_FLAGS=--record`` and the kit's extra DRC rules,
in the working checkout from commit 095726b (ssw_engine_spare_eco_b from
commit c1d4554):

.. code-block:: text

   SIGNOFF PASS ssw_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_spare_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine (1.0)
     - ssw_engine_b
     - ssw_engine_eco (1.0)
     - ssw_engine_eco_b
     - ssw_engine_spare_eco (1.2)
     - ssw_engine_spare_eco_b
   * - setup at slow, func
     - +0.722
     - +0.725
     - +0.721
     - +0.723
     - +0.897
     - +0.897
   * - hold at fast
     - +0.034
     - +0.034
     - +0.034
     - +0.034
     - +0.026
     - +0.026
   * - setup at slow, shift and capture
     - +1.473
     - +1.473
     - -
     - +1.471
     - +1.495
     - +1.495
   * - utilisation
     - 52.05%
     - 52.05%
     - 52.10%
     - 52.10%
     - 52.87%
     - 52.87%
   * - power on the workload (macros)
     - 28.1 mW
     - 28.1 mW (0.31)
     - 28.2 mW
     - 28.2 mW (0.31)
     - 28.4 mW
     - 28.4 mW (0.31)
   * - static IR drop
     - 0.016%
     - 0.016%
     - -
     - 0.016%
     - 0.016%
     - 0.016%
   * - bench, restart_offsets
     - 8 / 4 / 18 / 4, -
     - 8 / 4 / 18 / 4, 6
     - 8 / 4 / 18 / 4, -
     - 8 / 4 / 18 / 4, 6
     - 8 / 4 / 18 / 4, -
     - 8 / 4 / 18 / 4, 6

Slacks are in ns. The parents' figures are those of runs/signoff.csv and
their release records. Worst paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup (slow, func)
     - Worst hold (fast, func)
   * - ssw_engine_b
     - u_config.cfg_freq[0] to u_phase_acc.timer[7]
     - u_gain.macro_din[30] to u_gain's macro
   * - ssw_engine_eco_b
     - u_config.cfg_freq[0] to u_phase_acc.timer[7]
     - u_gain.macro_din[30] to u_gain's macro
   * - ssw_engine_spare_eco_b
     - u_map_even's macro to u_map_even.rdata[31]
     - u_state.macro_din[7] to u_state's macro

These are the parents' worst paths, and the change's own paths keep more
than 5.7 ns of setup and 0.37 ns of hold. Sign-off's frozen check found no
change to ports, pins, pin order, outline or clock tree on all three, and
none to the base layers, TopMetal1 or TopVia1 on ssw_engine_spare_eco_b.
Its equiv check proved each final netlist equal to its synthesized netlist
(4,779 registers), and the project's equivalence runs proved each one equal
to its patched RTL with an x kept as x.

Release bars, tried before the release run
------------------------------------------

In a clean clone at commit ad96595, in a folder where sign-off finds no
locked limits (lock not applicable), with the ten parents rebuilt as
released, ``make b-revision-signoff``, ``eco-b-revision-signoff`` and
``spare-eco-b-revision-signoff`` ran with ``SIGNOFF_FLAGS=--release``
(20:00 to 20:43 UTC). Each rebuilt its level to the recorded DEF
(8351e9f5..., 2f7a2291..., 4d0a9aba...), passed its own checks with their
negative cases and wrote and checked its views:

.. code-block:: text

   SIGNOFF PASS ssw_engine_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare_eco_b: 30 passed; not applicable: lock, rebuilt, levels, faults

This is not the release run: its lock item did not compare and the ten
earlier levels were not signed off in it.

What was not run
----------------

- The release run. Release 1.5 is declared only after one uninterrupted
  ``make release`` of all thirteen levels.
- Gate-level simulation of revision B's testbench outside sign-off. Sign-off's
  gatesim check ran it on each level's synthesized and final netlists.
- One mutant survived in the record run of ssw_engine_spare_eco_b: the lost
  reset of g_channel[0].u_demod.beat_late, the head-skew revisions' known
  survivor (README). The same draw on the same sources in the record run of
  ssw_engine_eco_b proved it equivalent, so the proof finished there and not
  within its time limit here. The draw still caught 30 of 30 and 19 of 20
  in control logic (the bars are 26 and 14).
- The fix on the compact, speed-grade, high-capacity and spare base levels,
  which keep the erratum.
- On ssw_engine_b and ssw_engine_eco_b, the new NOR2 takes run's complement
  from an inverter about 750 um away (0.55 ns slew at slow, flow). Paths
  through that net keep +1.18 ns, and the ECO script has no counterpart of
  the metal stage's --local-inverse.
- The mapper took grid spares for ssw_engine_spare_eco_b, about 350 um
  nearer than the head-skew room. A mapping restricted to the room
  (SPARE_MAP_ARGS) was not tried.
- The released levels were rebuilt, not signed off again: in a clean clone
  at commit 095726b all ten final DEFs came out byte for byte as released
  (8078eec2..., 75e6a7e3..., a3c74240..., 8adc6c9d..., 4caf423e...,
  13562ce4..., 3fff519b..., 2e4cc35b..., 77d15b91..., ff0a62c9...), with
  ssw_engine_b and ssw_engine_eco_b as in their record runs (8351e9f5...,
  2f7a2291...). After the mapper's change, the same clone at commit c1d4554
  rebuilt ssw_engine_spare_eco to 13562ce4... and ssw_engine_spare_eco_b to
  its record run's 4d0a9aba....
