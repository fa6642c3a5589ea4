Release 1.5
===========

What was run
------------

``make release`` ran once, uninterrupted, at commit e6e1e3c, from a clean
clone in a folder where sign-off compares the locked limits, with an empty
build folder, 8 threads and seed 1 in placement and routing. It started at
21:00 UTC on 25 December and ended at 00:29 UTC (3 h 29 min, exit 0). It
rebuilt all thirteen levels from the sources to GDS, ran sign-off with ``--release``
on each, which compares the figures with runs/signoff.csv, then each level's
own checks with their negative cases and the hand-off views. The three
levels of release 1.5 ran as ``make b-revision-signoff``,
``eco-b-revision-signoff`` and ``spare-eco-b-revision-signoff``, after the
ten earlier levels. A ``--release`` run leaves out the kit's extra DRC rules
for a block over 10,000 cells; the record runs of the three new levels ran
them (runs/13_restart.rst).

.. code-block:: text

   SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_fast_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_hc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_hc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare_eco_b: 31 passed; not applicable: rebuilt, levels, faults
   make release: exit 0

In each new level's sign-off the lock item compared the level's locked
limits (3 of 3), the goals item passed all its items (15 on ssw_engine_b
and ssw_engine_eco_b, 18 on ssw_engine_spare_eco_b), among them
``bench_restart_offsets`` = 6 against the locked 6, and the record item
found all 26 figures within the release bars of runs/signoff.csv. An excerpt
of ssw_engine_b's sign-off:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        14 of 14 items passed, 59 s
   PASS  frozen       5 of 5 items passed, 203 s
   PASS  gatesim      22 of 22 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 273 s
   PASS  lvs          13 of 13 items passed, 619 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s

Every own check passed, and every negative case was refused. On the three
new levels these were the four-state run on the final netlist
(``XSTATE PASS``) and its negative case (``XSTATE FAIL: cmd_ready
unknown``), the scan flush (``SCAN PASS``) and its negative case with a flop
taken out of chain 3, the change record (``make eco-change-record`` on
ssw_engine_b and ssw_engine_eco_b; on ssw_engine_spare_eco_b the metal-only
record and its refusal of a room set short of 1.3 times the mapping's
needs), and in each views folder the resolved SDC check's refusal of an SDC
without the clock arrival and the standalone read's refusal of an SDC that
names a pin the netlist lacks. Each new level was proved equal to its
patched RTL with an x kept as x, with scan_en and test_mode held at 0
(the equivalence checker's verdict: equivalent).

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of the final DEF
     - Against the released or recorded DEF
   * - ssw_engine
     - 8078eec26710c29660eba20d487fb4d7e8219ff160a8963b30ba9691197b87d1
     - same as released in 1.0
   * - ssw_engine_eco
     - 75e6a7e3c2c2ca2b77e92760c2589fe940edb07b3f8fd7016297580881db4486
     - same as released in 1.0
   * - ssw_engine_compact
     - a3c742408da9ae84d88518377cd1e60b83cf02428ef62cf9b5db8ca4b5219c0d
     - same as released in 1.1
   * - ssw_engine_compact_eco
     - 8adc6c9db2968e0dd5719d7b207dbb4c0c3b246dfeae1cf6a5f5244144bf7b10
     - same as released in 1.1
   * - ssw_engine_spare
     - 4caf423ea630e9e8c06c03858b8fa52f3c1a15047be7cb691baac2a07bd4c23f
     - same as released in 1.2
   * - ssw_engine_spare_eco
     - 13562ce401193d76e7eed9ea7a5ace9217eb240a5703c05761760b2c9b725524
     - same as released in 1.2
   * - ssw_engine_fast
     - 3fff519b4941f7e094ae2e5ddff0eff2791a2cc9a9a7ec0c37f1ca142daf38d5
     - same as released in 1.3
   * - ssw_engine_fast_eco
     - 2e4cc35b78539115cf0fad53e287cb4150f01646606c17b2ce089d3e5552e68b
     - same as released in 1.3
   * - ssw_engine_hc
     - 77d15b917f81565ae7d5d0a8221b7f181d093d530b1ef3aeb540172e216a4195
     - same as released in 1.4
   * - ssw_engine_hc_eco
     - ff0a62c95c2cc5e970aa4b87ab50829eddf2cb9ba55de3adf6c72b3118422151
     - same as released in 1.4
   * - ssw_engine_b
     - 8351e9f5fb3f44ae1957d231d9179cb3ba2e69a5c9b153ef03594ce4842d4e6e
     - same as its record run
   * - ssw_engine_eco_b
     - 2f7a2291bd3a690b3de9d95e63c369cdd3265e232b9c34c3ee42df9ad54c7c9e
     - same as its record run
   * - ssw_engine_spare_eco_b
     - 4d0a9aba6e6698c39110e9966cab9d092887a77ae933ba9496994fda1b799531
     - same as its record run

The ten levels of releases 1.0 to 1.4 came out byte for byte as released.
The three levels of release 1.5 came out byte for byte as in their record
runs.

Release 1.5's levels against their parents
------------------------------------------

Figures of the release run (sign-off; slacks in ns, the parents' from the
same run).

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine
     - ssw_engine_b
     - ssw_engine_eco
     - ssw_engine_eco_b
     - ssw_engine_spare_eco
     - ssw_engine_spare_eco_b
   * - setup at slow, func (8.51 ns)
     - +0.722
     - +0.725
     - +0.721
     - +0.723
     - +0.897
     - +0.897
   * - hold at fast, func
     - +0.034
     - +0.034
     - +0.034
     - +0.034
     - +0.026
     - +0.026
   * - hold at slow, func
     - +0.178
     - +0.178
     - +0.178
     - +0.178
     - +0.211
     - +0.211
   * - setup at slow, shift and capture (20 ns)
     - +1.473
     - +1.473
     - +1.472
     - +1.471
     - +1.495
     - +1.495
   * - placed cells
     - 31,670
     - 31,672
     - 31,755
     - 31,757
     - 33,393
     - 33,393
   * - utilisation
     - 52.05%
     - 52.05%
     - 52.10%
     - 52.10%
     - 52.87%
     - 52.87%
   * - power on the workload (macros)
     - 28.1 mW (0.31)
     - 28.1 mW (0.31)
     - 28.2 mW (0.31)
     - 28.2 mW (0.31)
     - 28.4 mW (0.31)
     - 28.4 mW (0.31)
   * - static drop per rail
     - 0.016%
     - 0.016%
     - 0.016%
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
   * - coverage, lines and branches
     - 99.41%, 97.26%
     - 99.64%, 97.72%
     - 99.41%, 97.28%
     - 99.65%, 97.73%
     - 99.41%, 97.28%
     - 99.65%, 97.73%
   * - mutants caught, all and control
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 19/20
     - 30/30, 20/20
     - 30/30, 19/20
     - 30/30, 20/20
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean

The bench line is samples per cycle, crossings in flight, crossing latency
and wedge latency. In this run sign-off's mutant draw proved the lost reset
of g_channel[0].u_demod.beat_late equivalent on all three new levels, so each
caught 20 of 20 in control logic (1 proved equivalent, 1 set aside by rule).
The same mutant survived on the head-skew revisions of releases 1.0 to 1.2
(19 of 20) in this run, as in earlier releases, and on
ssw_engine_spare_eco_b in its record run: the proof finishes or not within
sign-off's time limit.

Change records
--------------

The change records of the release run are those of the record runs
(runs/13_restart.rst), line for line in the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine_b
     - ssw_engine_eco_b
     - ssw_engine_spare_eco_b
   * - made on (parent's final DEF)
     - ssw_engine, 8078eec2...
     - ssw_engine_eco, 75e6a7e3...
     - ssw_engine_spare_eco, 13562ce4...
   * - cells added, removed, moved, resized
     - 2, 0, 0, 0 (eco_restart_42792 NOR2, one repair buffer)
     - 2, 0, 0, 0
     - 0, 0, 0, 0; one grid NOR2 and one grid inverter wired in
   * - masks altered
     - Metal1 to Metal5, Via1 to Via4, front end
     - the same
     - Metal1 to Metal5, Via1 to Via4; TopMetal1 and TopVia1 unchanged
   * - nets rerouted
     - 5
     - 5
     - 7, none with an antenna fault
   * - spares left in the head-skew room (NAND2, NOR2, inverters)
     - -
     - -
     - 26, 12, 29
   * - pair_valid setup at slow / hold at fast (flow)
     - +6.445 / +0.476 ns
     - +6.445 / +0.476 ns
     - +5.702 / +0.372 ns
   * - views, worst setup at slow / hold at fast, func (flow)
     - +0.721 / +0.050 ns
     - +0.720 / +0.050 ns
     - +0.932 / +0.062 ns

Sign-off's timing reports of the release run give the record runs' worst
paths: at slow, u_config.cfg_freq[0] into u_phase_acc.timer[7] (+0.725 and
+0.723 ns) on ssw_engine_b and ssw_engine_eco_b, and u_map_even's read into
u_map_even.rdata[31] (+0.897 ns) on ssw_engine_spare_eco_b; at fast, the hold
of u_gain.macro_din[30] into u_gain's macro (+0.034 ns), and of
u_state.macro_din[7] into u_state's macro (+0.026 ns) on the metal-only
level. These are the parents' worst paths; the change's own paths keep more
than 5.7 ns of setup and 0.37 ns of hold.

After the release commit
------------------------

The commits after e6e1e3c touch only trial targets and this record. Commit
2431cce adds ``make <prefix>eco-room-trial`` (eco/metal.mk), which maps a
metal-only change with the grid's spares barred (``--ignore
'spare_g[0-9]+_.*'``), and makes every metal-only trial report the paths into
the level's changed registers. Commit 56cc8fe corrects the trial script
(flow/eco_metal_trial.tcl) and adds the trial level
ssw_engine_spare_eco_b_room. No level's build, sign-off or own check runs
any of these.

Trial script
~~~~~~~~~~~~

The trial times a metal-only change after global route. Its log showed that
the global router had routed only the nets that the edit left without wires
(7 of 29,293 on ssw_engine_spare_eco_b), and that the estimate from global
routes gave the other nets, which keep the base's detailed wires, no wire
parasitics. Every trial before 56cc8fe, those of release 1.2
(runs/07_spare.rst) included, therefore timed the unchanged nets without
their wires. The script now takes the base's detailed wires off every
signal net first (32,700 nets on ssw_engine_spare_eco_b), so that the whole
layout is routed globally and every net has its parasitics. The block's
worst slacks after global route then come near sign-off's:

.. list-table::
   :header-rows: 1

   * - Trial (flow, 8 threads, commit 56cc8fe)
     - Before the correction
     - After
     - Sign-off of the routed level
   * - ssw_engine_spare_eco_b, grid mapping, the block's worst setup / hold
     - +0.681 / +0.087 ns
     - +0.869 / +0.028 ns
     - +0.897 / +0.026 ns
   * - the same, pair_valid setup at slow / hold at fast
     - +5.912 / +0.379 ns
     - +5.950 / +0.388 ns
     - +5.702 / +0.372 ns (flow, routed)

The trials of release 1.2, run again at 56cc8fe with today's mapper (whose
mapping of the released levels is unchanged, as their DEFs show):

.. list-table::
   :header-rows: 1

   * - Trial of the head-skew change (runs/07_spare.rst)
     - Figure then (mapper of its commit, wires without parasitics)
     - At 56cc8fe
   * - ssw_engine_spare, room mapping (``make spare-eco-trial``)
     - +0.635 ns setup, +0.096 ns hold over the block; +2.750 ns through the
       new logic
     - +0.872 ns setup, +0.029 ns hold over the block; +3.006 ns and +0.175 ns
       through the new logic
   * - ssw_engine_spare, room set barred (``make spare-eco-grid-trial``)
     - -4.994 ns setup, +0.096 ns hold
     - -3.234 ns setup (u_scheduler.spiral[0] to u_map_even.macro_addr[8]),
       +0.024 ns hold
   * - ssw_engine_spare_grid, the base without its room set (``make
       spare-grid-eco-trial``)
     - -2.191 ns (mean mapper), -5.785 ns and -0.047 ns hold (median mapper)
     - -7.184 ns setup (spare_g023_flop_0 to u_map_even.macro_addr[8]),
       -0.020 ns hold (spare_g029_flop_0 to g_channel[2].u_demod.late_sum[11])

The conclusion of release 1.2 stands: the uniform grid alone does not carry
the head-skew change, which misses setup by 3.2 to 7.2 ns after global route
without the room set, and the room set carries it.

The fix in the head-skew room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan expected ssw_engine_spare_eco_b's change to take its spares from
the head-skew room beside the scheduler; the mapper took the nearest spares,
on the grid. ``make spare-eco-b-eco-room-trial`` maps it onto the room alone,
and the trial level ssw_engine_spare_eco_b_room (``make
LEVEL=ssw_engine_spare_eco_b_room eco-layout eco-record``) takes that mapping
through the metal-only stage, routed with every other wire held and spliced
into a folder of its own (build/spare/eco_b_room). Both at commit 56cc8fe,
8 threads; flow figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid mapping (released)
     - Room mapping
   * - spares taken
     - spare_g021_nor2_0, spare_g022_inv_0
     - spare_room_head_skew_nor2_22, spare_room_head_skew_inv_33
   * - farthest and mean distance of the spares from their gates' ideal
       places (the middle of what each gate connects)
     - 86.8 um, 57.5 um
     - 431.2 um, 337.4 um
   * - nets changed, antenna faults
     - 7, none
     - 8, none
   * - after global route: pair_valid setup at slow / hold at fast
     - +5.950 / +0.388 ns
     - +5.787 / +0.545 ns
   * - after global route: the block's worst setup / hold
     - +0.869 / +0.028 ns
     - +0.866 / +0.030 ns
   * - routed and extracted: pair_valid setup at slow / hold at fast
     - +5.702 / +0.372 ns
     - +5.430 / +0.692 ns
   * - masks altered
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4

The room carries the fix too, with 0.27 ns less setup and 0.32 ns more hold
on the changed flop after routing. The room mapping was not signed off; the
released level keeps the grid mapping, whose spares stand nearer the gates'
ideal places and leave the room whole for a later change.

What was not run
----------------

- The kit's extra DRC rules, in this run; the record runs of the three new
  levels ran them (runs/13_restart.rst).
- The census and the views' own timing reports use the flow's nominal
  extraction. No census was run on the three new levels.
- Sign-off's rtl check rests 21 of about 16,000 compare points
  (u_estimator.p_meas) on 20,000 random cycles on every level, as in earlier
  releases.
- Sign-off's mutant draw leaves u_estimator.live[11] stuck at 1 on both
  high-capacity levels, u_phase_acc.timer_next[12] stuck at 0 on both levels
  of the speed grade, and the control mutant of
  g_channel[0].u_demod.beat_late on the head-skew revisions of releases 1.0
  to 1.2, as listed in the README.
- The fix on the compact, speed-grade, high-capacity and spare base levels,
  which keep the erratum.
- The three scheduler lines that push and pop a SKIPPED word in one cycle
  with two already queued are reached by no bench. By reasoning, not proof:
  the status stream takes a SKIPPED word in every cycle in which no
  estimator word is offered, so a queue of two drains long before the next
  wedge's decisions.
- The head-skew room mapping of ssw_engine_spare_eco_b was routed as a
  trial level, and not signed off (above).
- Metal fill, and any check inside the SRAMs, as in every release.
