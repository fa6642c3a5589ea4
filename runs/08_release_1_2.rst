Release 1.2
===========

What was run
------------

All runs used the same RTL, with 8 threads and seed 1 for placement and
routing.

1. Record run of the spare base, in a clean clone at commit 4420f54 with an
   empty build folder, by ``make spare-signoff-level SIGNOFF_FLAGS=--record``.
   It synthesised the RTL, built ssw_engine_spare to GDS, and ran sign-off
   with the kit's extra DRC rules (drc took 2,762 s). The run wrote the base's
   figures to runs/signoff.csv. Its verdict was ``SIGNOFF FAIL
   ssw_engine_spare (not signed off): 29 passed; failed: record``. The only
   failure was ``nothing fails under the pending row ssw_engine_spare:record:
   remove the row``: the row had been left in signoff/pending. The row was
   removed (commit 37cb135). The base's sign-off was then run again with
   ``--record`` in a second clean clone at commit a4c9633, whose build folder
   was linked to the first's. It gave ``SIGNOFF PASS ssw_engine_spare: 29
   passed; not applicable: frozen, rebuilt, levels, faults, record`` and
   wrote the same 23 figures, value for value.
2. Record run of the metal-only revision, in the same clone and build
   folder, by ``make spare-eco-signoff SIGNOFF_FLAGS=--record``.

   - A first try at commit afe8491 was stopped after its frozen check
     failed. The except list still named the spare flops of an earlier
     mapping (``fail clock_tree: 6 changes`` and ``fail listed: 6
     frozen.except names that match no change``).
   - The list now names the eight room flops that the mapping makes the
     skew register (commit a4c9633). The run there rebuilt the revision from
     the patched RTL, because the patched copy takes the project's doc/
     folder, which had changed. It came to the same final DEF byte for byte.
   - It gave ``SIGNOFF PASS ssw_engine_spare_eco: 30 passed; not
     applicable: rebuilt, levels, faults, record`` (drc with the kit's extra
     rules in 2,907 s).
   - The target's next step, the four-state run, stopped: the metal-only
     stage wrote no scan chain file. The stage now writes it (commit
     f1f32e4). The four-state run and the scan flush were then run on the
     same revision's DEF (SHA-256 13562ce40119..., built in a separate build
     folder from commit a4c9633). They gave XSTATE PASS and SCAN PASS.

   Both levels' rows of runs/signoff.csv come from these runs (commit
   d038a88).
3. ``make release`` at commit d038a88, in a new clean clone with an empty
   build folder: the release run. It rebuilds all six levels from the
   sources to GDS. For each level it runs sign-off with its release bars
   (``--release``), the project's own checks with their negative cases and
   the hand-off views. For the spare base these include the spare report and
   its negative case and the mapper's refusal. For the metal-only revision
   they include its change record and that record's negative case. It ran
   from 21:14 to 22:56 UTC.

   - It passed the four earlier levels and the spare base's sign-off and own
     checks.
   - It then stopped in the spare base's hand-off views (``12_views.tcl, 245
     domain error: argument not in valid range``). The insertion-delay
     report averaged the clock arrival over every register's clock pin. A
     spare flop's clock pin is tied low and has no arrival. The report now
     takes the registers of the mode's clock only (commit bea7c9d), which
     leaves the other levels' reports as they were.
   - The release run's remaining steps were then run in the same clone,
     brought forward to bea7c9d, with the same build folder and
     ``SIGNOFF_FLAGS=--release``: the spare base's views and their checks,
     then the metal-only revision's sign-off, own checks and views
     (23:15 to 23:52 UTC). They passed: the spare base's views with the
     resolved-SDC check, its negative case and the standalone read; the
     metal-only revision's sign-off with the release bars; its equivalence with the changed RTL (proved, x kept as x), XSTATE PASS, SCAN PASS and the change record (room set PASS), each with its negative case refused; and its
     views with the same checks.

Verdicts of the release run
---------------------------

.. code-block:: text

   SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare_eco: 31 passed; not applicable: rebuilt, levels, faults (continuation)
   own checks: floorplan targets 27 of 27 (ssw_engine, ssw_engine_spare) and 32 of 32
   (ssw_engine_compact); SPARES PASS; XSTATE PASS and SCAN PASS on each revision run;
   every negative case refused (turned u_gain, pin beside a macro, other outline's
   utilisation, four-state run without reset, broken chain, resolved SDC without
   the clock arrival, spare grid of every second group, mapper with 40 um reach)

Final DEFs of the release run, SHA-256:

.. code-block:: text

   ssw_engine               8078eec26710c29660eba20d487fb4d7e8219ff160a8963b30ba9691197b87d1
   ssw_engine_eco           75e6a7e3c2c2ca2b77e92760c2589fe940edb07b3f8fd7016297580881db4486
   ssw_engine_compact       a3c742408da9ae84d88518377cd1e60b83cf02428ef62cf9b5db8ca4b5219c0d
   ssw_engine_compact_eco   8adc6c9db2968e0dd5719d7b207dbb4c0c3b246dfeae1cf6a5f5244144bf7b10
   ssw_engine_spare         4caf423ea630e9e8c06c03858b8fa52f3c1a15047be7cb691baac2a07bd4c23f
   ssw_engine_spare_eco     13562ce401193d76e7eed9ea7a5ace9217eb240a5703c05761760b2c9b725524

The release run gave these hashes for the first five levels. The four earlier
levels' DEFs are those of releases 1.0 and 1.1, byte for byte. The spare
base's DEF is that of its record runs, byte for byte. The metal-only
revision's hash is that of its record run; the continuation rebuilt it to the same DEF, byte for byte.

Figures of the new levels
-------------------------

These are the sign-off figures of the record runs. The release run compared
against them with its release bars (section Verdicts).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ssw_engine_spare
     - ssw_engine_spare_eco
   * - setup at slow, func
     - 8.51 ns, 0.26 ns uncertainty, 5% OCV
     - +0.897 ns, u_map_even A_DOUT[31] to u_map_even.rdata[31]
     - +0.897 ns, the same path
   * - setup at slow, shift and capture
     - 20 ns test clock
     - +1.495 ns
     - +1.495 ns
   * - hold at fast
     - 0.05 ns uncertainty
     - +0.026 ns, u_state.macro_din[7] to u_state A_DIN[7]
     - +0.026 ns, the same path
   * - port budgets
     - inputs 3.8 / 3.4 ns, outputs 4.3 / 3.4 ns
     - met (sdc, constrained and slack checks)
     - met
   * - slew, capacitance, fanout
     - the library's limits, fanout 8
     - met (electrical, 28 items)
     - met (electrical, 28 items)
   * - bench
     - 8 samples per cycle, 4 crossings in flight, at most 28 and 7 cycles
     - 8 / 4 / 18 / 4
     - 8 / 4 / 18 / 4
   * - utilisation, spares counted as cells
     - 52%, within 51% to 53%
     - 52.87%
     - 52.87%
   * - outline
     - 1,922.88 x 1,281.42 um
     - the same (goals)
     - the same, frozen
   * - static IR drop per rail
     - at most 3%
     - 0.015% (0.18 mV) at 28.4 mW
     - 0.016% (0.19 mV) at 28.4 mW
   * - DRC with the kit's extra rules, LVS, antennas
     - clean
     - clean (drc 2,762 s)
     - clean (drc 2,907 s)
   * - spares
     - under 5% of placed cells; 150 um reach; ties at most 7 pins
     - 1,646 of 33,393 (4.93%); 142.2 um; 7 (spare report)
     - -

Spare report of the record base (``make spare-spare-report``, on the same final DEF)::

   count: 1646 spares of 33393 placed cells (4.93%), 18583 of 570714 um2 (3.26%), limit under 5% of cells: PASS
   groups: 65 groups, 65 full (g001 to g065), not full: none: PASS
   reach: worst 142.2 um at (1764.00, 502.74) in ROW_129_1 to group g026, 0 um of row edge over 150 um, 65 full groups and 1 room sets: PASS
   ties: 403 tie nets, largest fanout 7 (spare_room_head_skew_tielo_9_net), 0 over 7: PASS
   leaves head_skew: 436 clk_core leaves ungated (0 more with a load other than a flop, gate or macro), 436 with a free sink, 429 of those drive no macro clock pin, 18 within 150 um of a spare flop, 12 spare flops: PASS
   SPARES PASS

The metal-only change
---------------------

Sign-off's counts for ssw_engine_spare_eco: cells added 0, removed 0,
resized 0, moved 0; nets rerouted 321. Frozen check: base layers, ports,
pins, pin order, outline, TopMetal1 and TopVia1 unchanged. In the clock tree,
only the 8 listed spare flops changed. Equivalence with the changed RTL was
proved with an x of the RTL kept as x. Its change record (``make
spare-eco-record``, build/spare/eco/change_record.txt)::

   masks altered: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   components changed: 0
   nets rerouted: 321 signal, 0 special (307 nets changed by the edits)
   spares used and left, by kind (used room/grid/reused; left room/grid):
     aoi21  used  19/  1/  0  left   9/ 64
     buf4   used   5/  1/  0  left   7/ 64
     delay  used   0/  0/  0  left   8/ 65
     flop   used   8/  0/  0  left   4/ 65
     inv    used  31/  7/  5  left  29/123
     mux2   used   0/  0/  0  left   2/ 65
     nand2  used  22/  4/  0  left  26/126
     nor2   used  16/  2/  1  left  12/128
     oai21  used  18/  2/  4  left  16/ 63
     xnor2  used  12/  1/  0  left   8/ 64
   chain lengths: 0: 597, 1: 597, 2: 606, 3: 597, 4: 597, 5: 598, 6: 597, 7: 598
   worst setup through the new logic: +2.399 ns (MET) at slow, u_phase_acc.wedge_start$_DFF_PP0_ -> u_map_odd.macro_addr[2]$_DFF_P_
   worst hold through the new logic: +0.176 ns (MET) at fast, spare_room_head_skew_flop_0 -> spare_room_head_skew_flop_6
   room set against the spare-mix mapping's needs, at least 1.3 times (room/needed): aoi21 28/20, buf4 12/6, flop 12/8, inv 60/43, nand2 48/26, nor2 28/19, oai21 34/24, xnor2 20/13: PASS

Mask layers altered, from the two DEFs (masks_changed.txt)::

   NETS         Metal1       802 shapes removed,    870 added,   319 nets
   NETS         Metal2      1897 shapes removed,   2994 added,   321 nets
   NETS         Metal3      1223 shapes removed,   2589 added,   307 nets
   NETS         Metal4       327 shapes removed,   1140 added,   158 nets
   NETS         Metal5        96 shapes removed,    289 added,    73 nets
   NETS         Via1         470 shapes removed,    647 added,   319 nets
   NETS         Via2         550 shapes removed,    932 added,   307 nets
   NETS         Via3         127 shapes removed,    484 added,   158 nets
   NETS         Via4          55 shapes removed,    172 added,    73 nets
   components: 111573 in the base, 111573 in the revision, 0 entries differ
   nets rerouted: 321 signal, 0 special
   masks altered: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The mapping took 145 gates of the spare mix and 8 flops. Of the gates, 135
went on spares, 118 of them in the room set, and 10 on dead gates of the old
cones, each reused only when every load of its output lies in those cones.
Six spare buffers split signals past the fanout limit. The 8 new flops are
room flops on existing ungated clk_core leaves, each of which now has 8
sinks. Each flop joined the nearest scan chain, chain 2 for all eight. The held-wiring route closed in 2
rounds: the second also routed 4 neighbouring nets. No hold fix was needed,
so no spare delay cell or buffer was used for hold. The global route's
estimate named 3 nets with antenna faults, but the detailed route left none.
The antenna check found 0, so no spare diode was connected. The stage has no
step that would connect one (README, Status).

Worst paths through the new logic, from the revision's own timing check after
the splice (flow extraction, build/spare/eco/eco_new_setup.rpt and
eco_new_hold.rpt):

- Setup at slow: +2.399 ns, u_phase_acc.wedge_start to
  u_map_odd.macro_addr[2]. The path ends in spare_room_head_skew_oai21_30.
- Hold at fast: +0.176 ns, spare_room_head_skew_flop_0 to
  spare_room_head_skew_flop_6, along the scan chain.

In sign-off's whole-design timing, the revision's worst setup and hold paths
are the base's own (+0.897 ns and +0.026 ns), which the change does not
touch.

What was not run, or ran with less
----------------------------------

- The release run leaves out the kit's extra DRC rules for a block over
  10,000 cells. The record runs ran them on both spare levels and passed,
  on the same final DEFs.
- The record run's first sign-off of the spare base ended in FAIL on its
  record check alone, because of the stale pending row (section What was
  run). Its second run, after the row was removed, passed with the same
  figures.
- The floorplan and scan target check runs on the base revisions only. The
  metal-only revision's chains are 597 to 606 flops long, so its balance item
  would fail by design.
- The grid-reach trials are timed after global route only. They are not
  routed in detail or signed off, and the trial stage fixes no hold
  (runs/07_spare.rst).
- Metal density is not checked, because the block carries no metal fill.
- The worst paths through the new logic come from the flow's extraction, not
  sign-off's. Sign-off reports only the design's worst paths.
- ``make ci`` is not part of the release run. Its result on the final commit
  is in the README.
