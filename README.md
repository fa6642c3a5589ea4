# ssw_engine: spiral self-servo-write track-follow engine

The ssw_engine block follows the pre-written spirals of one disk actuator and writes the product servo
wedges. Four demodulator channels take eight 6-bit read-channel samples every cycle, form quadrature
burst sums, their magnitude and early and late window sums, qualify each spiral crossing against a
threshold and time its sync mark. A Kalman estimator with per-zone gains fuses the crossing with the
actuator command, learns the repeatable runout and drives a phase accumulator that sets the 7-bit
write-clock phase code. A wedge generator writes the NRZ pattern from double-buffered SRAM. The block is
flat, on IHP SG13G2, clocked at 117.5 MHz (8.51 ns), with seven single-port SRAM macros. The base
revision is `ssw_engine`; the head-skew revision `ssw_engine_eco` is an ECO on its routed database.
Release 1.1 adds a compact derivative of both revisions, `ssw_engine_compact` and
`ssw_engine_compact_eco`: the same RTL, constraints and layout scripts on a die 23% smaller. Release
1.2 adds a spare-cell base, `ssw_engine_spare`, and the head-skew change made on it in metal only,
`ssw_engine_spare_eco`. Release 1.3 adds the 133 MHz speed grade, `ssw_engine_fast` and its head-skew
revision `ssw_engine_fast_eco`: release 1.0's function, outline and pins closed at 7.5 ns. Release 1.4
adds the high-capacity derivative, `ssw_engine_hc` and its head-skew revision `ssw_engine_hc_eco`: 2,048
spirals and 1,024 wedges on 1,024-word map, state and runout macros, at release 1.0's clock, in its own
outline. Release 1.5 fixes a restart fault of the scheduler on three levels, `ssw_engine_b`,
`ssw_engine_eco_b` and `ssw_engine_spare_eco_b`, as functional changes on released routed databases,
the last in metal only.

<img src="doc/layout.png" width="560" alt="routed ssw_engine block">

The routed base revision of release 1.0 (supply nets hidden), drawn by `make doc/layout.png` from the
layout of the run that recorded its figures (commit 3ce989c; every later release run's DEF is the same
byte for byte). The compact base is drawn the same way by `make compact-picture` in
[doc/layout_compact.png](doc/layout_compact.png), from a layout whose DEF is that of release 1.1's
release run byte for byte.
The spare base is drawn by `make spare-picture` in [doc/layout_spare.png](doc/layout_spare.png), and its
macros and spares alone in [doc/layout_spare_cells.png](doc/layout_spare_cells.png). Both come from the
layout of commit 4420f54, whose final DEF is that of release 1.2's record run byte for byte
(SHA-256 4caf423ea630...).
The speed grade's base is drawn by `make fast-picture` in [doc/layout_fast.png](doc/layout_fast.png),
from the layout of its record run (build C, final DEF SHA-256 3fff519b4941...).
The high-capacity derivative's base is drawn by `make hc-picture` in [doc/layout_hc.png](doc/layout_hc.png),
from the layout of its record run (build D, runs/11_hc.rst), whose final DEF is that of release 1.4's
release run byte for byte (SHA-256 77d15b917f81...).

## Release 1.5

Release 1.5 fixes design review finding T3 on three levels, as functional changes on released routed
databases:

- `ssw_engine_b` is release 1.0's base with the run-restart fix, made on the routed `ssw_engine`.
- `ssw_engine_eco_b` is release 1.0's head-skew revision with the fix, made on the routed `ssw_engine_eco`.
- `ssw_engine_spare_eco_b` is the spare line's head-skew revision with the fix made in metal only, on
  the routed `ssw_engine_spare_eco`, from a spare NOR2 and a spare inverter of the grid.

A stop and a quick restart of the engine could arm a spiral from the map read of the run that was
stopped, against a wedge that no longer exists. The specification's section Scheduler now gives the
rule with its cycles: a spiral is armed or reported only if run is 1 in every cycle from its pair's map
read R to its decision (R+5 for the first spiral, R+6 for the second). The command stream cannot stop
run for fewer than 4 cycles, so one AND term with run on the D input of the scheduler's pair valid,
which samples R+3, is the whole change; no flop is added, and an assertion in the scheduler flags any
stop shorter than 3 cycles. The fix is eco/run_restart.patch, with hunks for the RTL, the model (the
rule as an option, off by default) and the testbench, applied with no fuzz after the head-skew patch
where the level has one (`make check-patches`). The ten earlier levels keep the erratum; the
integration notes' section Run-restart erratum lists them with the workaround (run held at 0 for at
least 6 cycles), and the design review's section Run-restart fix gives F1 to F4.

`make b-...`, `make eco-b-...` and `make spare-eco-b-...` (for example `b-eco-layout`, `b-revision-signoff`)
build the three levels into build/b/, build/eco_b/ and build/spare/eco_b/ from their design descriptions
(eco/b_design.json, eco/eco_b_design.json, eco/spare_eco_b_design.json). runs/13_restart.rst records
them.

Record runs, with the kit's extra DRC rules, in the working checkout from commit 095726b (the
metal-only level from c1d4554), each on its parent rebuilt as released (runs/13_restart.rst):

    SIGNOFF PASS ssw_engine_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_spare_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

| Figure (sign-off) | ssw_engine_b | ssw_engine_eco_b | ssw_engine_spare_eco_b |
|---|---|---|---|
| setup at slow, func (parent) | +0.725 ns (+0.722) | +0.723 ns (+0.721) | +0.897 ns (+0.897) |
| hold at fast (parent) | +0.034 ns (+0.034) | +0.034 ns (+0.034) | +0.026 ns (+0.026) |
| bench, restart_offsets | 8 / 4 / 18 / 4, 6 | 8 / 4 / 18 / 4, 6 | 8 / 4 / 18 / 4, 6 |
| cells added / removed / moved / resized | 2 / 0 / 0 / 0 | 2 / 0 / 0 / 0 | 0 / 0 / 0 / 0 (one grid NOR2 and one grid inverter wired in) |
| masks changed | Metal1 to Metal5, Via1 to Via4, front end | the same | Metal1 to Metal5, Via1 to Via4 |
| pair_valid setup at slow / hold at fast (flow) | +6.445 / +0.476 ns | +6.445 / +0.476 ns | +5.702 / +0.372 ns |
| equivalence with the patched RTL, x kept as x | proved | proved | proved |
| utilisation, power, drop | 52.05%, 28.1 mW, 0.016% | 52.10%, 28.2 mW, 0.016% | 52.87%, 28.4 mW, 0.016% |

Revision B's testbench stops run at offsets 1 to 7 after a map read for 4, 5 and 6 cycles, on an armed
and a skipped pair, and checks every spiral against the model; on release 1.0's scheduler it fails at
exactly the six cases that release 1.0 gets wrong (`make restart-bench-bad`). `make restart-diff-record`
at commit 095726b compared release 1.0 with revision B over seeds 1 to 100: with stops of 6 cycles or
more, 13,448,024 cycles without a difference; with stops of 4 and 5 cycles, every seed's first difference
was a spiral that release 1.0 arms or reports after a fall inside its interval and revision B drops. The
locked testbench passes all 11 runs on revision B's RTL.

Release run: `make release` at commit e6e1e3c, once and uninterrupted, from a clean checkout with an
empty build folder, where sign-off compares the locked limits (21:00 on 25 December to 00:29 UTC, exit 0;
runs/14_release_1_5.rst). It rebuilt all thirteen levels to GDS and gave SIGNOFF PASS with the release
bars for every one: 30 passed on each base of releases 1.0 to 1.4, 31 on each of their head-skew
revisions, and 31 on each of the three new levels, whose lock item compared their locked limits and
whose goals took `bench_restart_offsets` = 6. Every own check passed and every negative case was
refused, and each new level was proved equal to its patched RTL. The ten earlier levels' final DEFs came
out byte for byte as released, and the three new ones as in their record runs (ssw_engine_b
8351e9f5fb3f..., ssw_engine_eco_b 2f7a2291bd3a..., ssw_engine_spare_eco_b 4d0a9aba6e66...).

    SIGNOFF PASS ssw_engine_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_spare_eco_b: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5 is declared at commit e6e1e3c. The commits after it add metal-only trials (the head-skew
room mapping of the fix, and a trial script that now gives every net its wire parasitics) and the
release record, and touch eco/metal.mk's trial targets, flow/eco_metal_trial.tcl, a trial level file, the
README and runs/; none changes what a level's build, sign-off or own checks read. Releases 1.0 to 1.4
stay declared at 5fb5dbd, 232693c, bea7c9d, e9c446c and 77d3cf6, and the release run re-confirmed their
levels in one piece. The ten earlier levels carry the run-restart erratum; the integration notes'
section Run-restart erratum lists them with the workaround.

## Release 1.4

Release 1.4 adds the high-capacity derivative of the block, for drives with more servo wedges per
revolution and a finer spiral pitch:

- `ssw_engine_hc` follows 2,048 spirals over 1,024 wedges. The map banks, u_state and u_rro are
  1,024-word macros, the spiral index has 11 bits and the wedge index 10, PITCH has 12 bits (1 to 4,095)
  so that the measured position keeps its 24 bits, and bist_addr has 10. The clock, margins, latency
  targets, modes, ports and budgets are release 1.0's. Its die is 2,174.88 x 1,447.74 um.
- `ssw_engine_hc_eco` is the derivative's own head-skew patch (eco/hc_head_skew.patch, the skew added
  modulo 2,048) on its routed database, by the same ECO script.

`make LEVEL=ssw_engine_hc ...`, or any target with the prefix `hc-`, builds them from their own design
description (hc/design.json), sources (the eight changed modules in hc/rtl/, the rest from rtl/),
testbench (hc/tb/ssw_hc_tb.sv) and settings (flow/settings_hc.tcl), into build/hc/. The reference model
takes the derivative's widths as parameters whose defaults are release 1.0's. The read registers of the
four deep macros are placed at their pins before global placement, each read bit straight into its
register (`make hc-deep-reads`: the farthest 33.87 um away, no cell between), and the tree clocks those
macros 0.66 to 1.00 ns ahead of the registers at their pins at slow (`make hc-macro-clock`). The routed
census has no failing endpoint, so the fallback read stage is not used and the crossing latency stays 18.
The south pattern row starts at x = 420 um rather than the plan's 390 um, so that u_map_odd's lowest
read registers fit at their pins (design review T2). The specification's, interface's and integration
notes' sections "High-capacity derivative", the design review's section of that name (H1 to H5, T1
to T3) and runs/11_hc.rst describe it; the release record is runs/12_release_1_4.rst.

Record runs, with the kit's extra DRC rules, in the working checkout from commit 2605c73 on build D
(final DEF SHA-256 77d15b917f81... for the base and ff0a62c95c2c... for the revision; runs/11_hc.rst):

    SIGNOFF PASS ssw_engine_hc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_hc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release run: `make release` at commit 77d3cf6, once and uninterrupted, from a clean checkout with an
empty build folder (11:20 to 14:37 UTC, exit 0; runs/12_release_1_4.rst). It rebuilt all ten levels to
GDS and gave SIGNOFF PASS with the release bars for every one (30 passed on each base, 31 on each
head-skew revision), with every own check passed and every negative case refused. The eight earlier
levels' final DEFs came out byte for byte as released, and the derivative's as in their record runs
(ssw_engine_hc 77d15b917f81..., ssw_engine_hc_eco ff0a62c95c2c...).

Release 1.4 is declared at commit 77d3cf6. The commits after it add the differential bench (`make
hc-diff`, below) and design review finding T3, and touch the README, doc/ and runs/; none changes what a
level's build or sign-off reads. Releases 1.0 to 1.3 stay declared at 5fb5dbd, 232693c, bea7c9d and
e9c446c, and the release run re-confirmed their levels in one piece.

`make hc-diff` runs release 1.0 and the derivative side by side in one simulation on the same stimulus,
inside the ranges that both share, and compares all ten outputs every cycle, with the derivative's
CROSSING and SKIPPED words moved back to release 1.0's layout and the memories compared at the end. At
commit 718c65b, seeds 1 to 100 compared 16,199,380 cycles with no difference; CI runs seeds 1 to 8.
`make hc-diff-bad` refuses a scheduler that drops a second SKIPPED word.

Figures of the release run (sign-off), the same as the record runs':

| Target | Specification | ssw_engine (1.0) | ssw_engine_hc | ssw_engine_hc_eco |
|---|---|---|---|---|
| setup at slow, func | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +0.722 ns | +0.859 ns | +0.859 ns |
| hold at slow and fast | 0.05 ns uncertainty | +0.034 ns | +0.062 ns | +0.062 ns |
| shift and capture at 20 ns | setup and hold met | +1.473 ns | +1.731 ns | +1.731 ns |
| bench | 8 samples per cycle, 4 in flight, 18 and 4 cycles | 8 / 4 / 18 / 4 | 8 / 4 / 18 / 4 | 8 / 4 / 18 / 4 |
| indices in the status words | at least 1,024 wedges and 2,048 spirals (1.4) | - | 1,024 / 2,048 | 1,024 / 2,048 |
| utilisation | 52% | 52.05% | 51.90% | 51.94% |
| outline | 1.4: 3,080,000 to 3,260,000 um2, at least 2,150 um wide | 1,922.88 x 1,281.42 um | 2,174.88 x 1,447.74 um (1.50), 3,148,661 um2 | same |
| static IR drop per rail | at most 3% | 0.016% | 0.022% | 0.022% |
| power on the workload (macros' share) | - | 28.1 mW | 29.1 mW (0.33 mW) | 29.2 mW (0.33 mW) |
| placed standard cells | - | 31,670 | 31,623 | 31,718 |
| hold buffers | - | 655 | 152 (55 on an SRAM input) | - |
| crossing latency | 18 cycles (19 only with the fallback read stage) | 18 | 18 | 18 |
| head-skew change | at most 300 moved, proved equal with x kept as x | 130 / 46 / 0 | - | 150 added / 55 removed / 0 moved, 0 resized; proved |
| DRC (with the kit's extra rules in the record runs), LVS, antennas | clean | clean | clean | clean |

## Release 1.3

Release 1.3 adds the 133 MHz speed grade of the block, for drives with a higher servo data rate:

- `ssw_engine_fast` is release 1.0's block closed at clk_core 7.5 ns. Its function is release 1.0's cycle
  for cycle, and its die, pins (every layer and box), macros, supply grid and scan chains are release
  1.0's. Port budgets and uncertainty stay in nanoseconds.
- `ssw_engine_fast_eco` is the eco/ head-skew patch on its routed database, by the same ECO script.

`make LEVEL=ssw_engine_fast ...`, or any target with the prefix `fast-`, builds them from their own design
description (fast/design.json), constraints (constraints/ssw_engine_fast.sdc ahead of the main SDC) and
settings (flow/settings_fast.tcl), into build/fast/. Three things differ from release 1.0:

1. The phase accumulator (fast/rtl/ssw_phase_acc.v) computes its sum with two carry-save rows and a
   Kogge-Stone carry. It keeps every register of release 1.0's module, and is proved equal to it with an
   x kept as x (`make fast-rtl-equiv`).
2. The phase accumulator, the configuration registers that feed it and the wedge timer sit in a placement
   region at the east edge, beside the wr_* pins.
3. Each SRAM's clock is taken from higher in the tree, so that it leads the registers at its pins by at
   least 0.35 ns at slow (0.41 to 0.77 ns in the released base; `make fast-macro-clock`).

A path census of release 1.0's layout at 7.5 ns found 20 failing endpoints: 19 on the phase
accumulator's carry into the wedge timer (-0.291 ns) and one SRAM read (-0.004 ns). The grade has none.
The specification's section "Speed grade", the design review's section "Speed grade" (S1 to S5), the
integration notes' section "Speed grade" and runs/09_fast.rst describe the grade; the release record is
runs/10_release_1_3.rst.

Record runs, with the kit's extra DRC rules (runs/09_fast.rst):

    SIGNOFF PASS ssw_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release run: `make release` at commit e9c446c, once and uninterrupted, from a clean checkout with an
empty build folder (02:37 to 05:19 UTC, exit 0; runs/10_release_1_3.rst). It rebuilt all eight levels to
GDS and gave SIGNOFF PASS with the release bars for every one, with every own check passed and every
negative case refused. The six earlier levels' final DEFs came out byte for byte as released, and the
grade's as in their record runs (ssw_engine_fast 3fff519b4941..., ssw_engine_fast_eco 2e4cc35b7853...).

Release 1.3 is declared at commit e9c446c. The commits after it and before release 1.4's work touched
only the README, doc/ and runs/. Releases 1.0, 1.1 and 1.2 stay declared at 5fb5dbd, 232693c and
bea7c9d, and the release run re-confirmed their levels in one piece.

| Target | Specification | ssw_engine (1.0) | ssw_engine_fast | ssw_engine_fast_eco |
|---|---|---|---|---|
| setup at slow, func | 8.51 ns (1.0), 7.5 ns (1.3); 0.26 ns uncertainty, 5% OCV | +0.722 ns | +0.311 ns | +0.311 ns |
| hold at slow and fast | 0.05 ns uncertainty | +0.034 ns | +0.059 ns | +0.059 ns |
| shift and capture at 20 ns | setup and hold met | +1.473 ns | +2.078 ns | +1.743 ns |
| bench | 8 samples per cycle, 4 in flight, 18 and 4 cycles | 8 / 4 / 18 / 4 | 8 / 4 / 18 / 4 | 8 / 4 / 18 / 4 |
| utilisation in release 1.0's outline | at most 55% (1.3) | 52.05% | 52.08% | 52.13% |
| static IR drop per rail | at most 3% | 0.016% | 0.027% (0.33 mV) | 0.027% |
| power on the workload | - | 28.1 mW at 117.5 MHz | 32.2 mW at 133.3 MHz | 32.2 mW |
| hold buffers | - | 655 | 405 | - |
| head-skew change | at most 300 moved, proved equal with x kept as x | 130 / 46 / 0 | - | 135 added / 53 removed / 0 moved, 0 resized; proved |
| DRC (with the kit's extra rules in the record runs), LVS, antennas | clean | clean | clean | clean |

## Release 1.2

Release 1.2 adds two levels so that the head-skew change can come after the base's masks:

- `ssw_engine_spare` is a spare-cell base. It keeps release 1.0's RTL, constraints, outline, macros,
  pins, grid, clock-tree rules and scan chains, and adds 1,646 spare cells (4.93% of the 33,393 placed
  cells). 65 groups of one mix stand on a grid over the rows, and one room set of 346 cells stands at
  the registers that the head-skew change rewires.
- `ssw_engine_spare_eco` is the head-skew change made on that base in metal only. Every cell, master,
  place and fill stays as in the base. The change alters the Metal1 to Metal5 and Via1 to Via4 masks.

`make LEVEL=ssw_engine_spare ...`, or any target with the prefix `spare-`, builds them. The settings are
flow/settings_spare.tcl, run by the same stage scripts. flow/spares.tcl puts the spares in after the scan
chains are stitched.

The metal-only revision is built in these steps:
1. The eco/ patch is mapped onto the spares, and onto dead gates of the old cones (flow/spare_map.py).
2. Only connections change (flow/eco_metal_edit.tcl).
3. The changed nets are routed while every other net is held as special wiring
   (flow/eco_route_held.tcl, flow/splice_routes.py, eco/metal.mk).

The design review's section "Spare-cell base and metal-only revision" and the integration notes'
section "Spare-cell base" describe both levels. The runs that led here are in runs/07_spare.rst. The
record and the release run are in runs/08_release_1_2.rst.

Record runs, in a clean clone with an empty build folder and the kit's extra DRC rules
(runs/08_release_1_2.rst):

    SIGNOFF PASS ssw_engine_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_spare_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: SPARES PASS (and its negative case refused); XSTATE PASS and SCAN PASS on the revision

Release run: `make release` at commit d038a88, from a clean checkout with an empty build folder.
- It gave SIGNOFF PASS with the release bars for ssw_engine, ssw_engine_eco, ssw_engine_compact,
  ssw_engine_compact_eco and ssw_engine_spare, and the own checks of each.
- The final DEFs of releases 1.0 and 1.1 came out byte for byte as released. The spare base's DEF is
  its record runs' (SHA-256 4caf423ea630...).
- It then stopped in the spare base's hand-off views: a spare flop's clock pin, tied low, has no clock
  arrival (fixed in bea7c9d).
- The remaining steps were run on from bea7c9d in the same clone and build folder: the spare base's
  views, then the metal-only revision's sign-off, checks and views (runs/08_release_1_2.rst). They
  passed, with the revision's DEF byte for byte as in its record run:
  `SIGNOFF PASS ssw_engine_spare_eco: 31 passed; not applicable: rebuilt, levels, faults`.

Release 1.2 is declared at commit bea7c9d: the release run from d038a88, completed from bea7c9d. The only
change to the build between them is the views' insertion-delay report; the other commits between them
touch only the README, doc/, runs/ and tools/README.rst. Releases 1.0 and 1.1 stay declared at 5fb5dbd
and 232693c.

| Target | Specification | ssw_engine_spare | ssw_engine_spare_eco |
|---|---|---|---|
| setup at slow, func | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +0.897 ns | +0.897 ns (the base's worst path); +2.399 ns through the new logic (flow) |
| hold at fast | 0.05 ns uncertainty | +0.026 ns | +0.026 ns; +0.176 ns through the new logic (flow) |
| bench | 8 samples per cycle, 4 in flight, at most 28 and 7 cycles | 8 / 4 / 18 / 4 | 8 / 4 / 18 / 4 |
| utilisation, spares counted as cells | 52%, within 51% to 53% | 52.87% | 52.87% (cells unchanged) |
| static IR drop per rail | at most 3% | 0.015% (0.18 mV) at 28.4 mW | 0.016% (0.19 mV) at 28.4 mW |
| spares | under 5% of placed cells; no row point over 150 um from a full group; tie nets at most 7 pins | 1,646 of 33,393 (4.93%); 142.2 um worst; 7 | 145 gates and 8 flops: 135 gates on spares (118 of them in the room set) and 10 on dead gates; 6 spare buffers; 8 spare flops on existing clock leaves |
| metal-only change | cells added, removed, moved, resized all zero; proved equal to the changed RTL, x kept as x | - | 0 / 0 / 0 / 0; Metal1 to Metal5 and Via1 to Via4 altered; 321 nets rerouted; equivalence proved with x kept as x |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean | clean |

## Release 1.1

Release 1.1 adds the compact derivative for an SoC slot about a quarter smaller: `ssw_engine_compact`
on a 1,686.72 x 1,126.44 um die (1,899,989 um2, 23% below release 1.0) and its head-skew revision
`ssw_engine_compact_eco`, the same eco/ patch and ECO script run on the compact base's routed database.
Function, RTL, testbench, constraints, ports, macros and every target of release 1.0 but utilisation
stay as they are. The utilisation follows from the outline: release 1.0's cells and the macros fill
67.8% of the compact core, against 52% for release 1.0 (doc/design_review.rst, section Compact
derivative). The map banks keep the west column, and the four wide macros stand at the east edge in
facing pairs across a 120 um state channel and a 323.52 um pattern channel (doc/spec.rst, section
Compact derivative; integration notes in doc/integration.rst, section Compact derivative). Both levels
are built by the same stage scripts, each with its settings file (flow/settings.tcl,
flow/settings_compact.tcl) and build folder; `make LEVEL=ssw_engine_compact ...` or a target with the
prefix `compact-` builds the derivative.

Its figures come from the release run at commit 232693c: `make release` from a clean checkout with
an empty build folder, which rebuilt all four levels from the sources to GDS, ran sign-off with its
release bars on each, the project's own checks and the hand-off views (runs/06_release_1_1.rst). The
compact figures were recorded before it by `make compact-signoff-level SIGNOFF_FLAGS=--record` at
ee03a43 in a clean clone. Verdicts of the release run:

    SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    own checks: floorplan targets 27 of 27 (ssw_engine) and 32 of 32 (ssw_engine_compact); XSTATE PASS,
    SCAN PASS and resolved SDCs 24 of 24 (each revision); head-skew equivalence proved with x kept as x
    (both outlines); each negative case refused, on every revision

Release 1.0's two revisions rebuilt in the same run to their release DEFs byte for byte (SHA-256
8078eec26710... and 75e6a7e3c2c2...). The floorplans tried for the derivative, judged at global route,
are in runs/05_compact.rst. The lock check passed in all four sign-off runs. A release run leaves out
the kit's extra DRC rules at this size; the record run ran them on both compact levels and passed.

## Release 1.0

Release 1.0 hands both revisions to chip integration. Its figures come from the release run at commit
5fb5dbd: `make release` from a clean checkout with an empty build folder, which rebuilt both revisions
from the sources to GDS, ran sign-off with its release bars on each, the project's own checks, and wrote
the hand-off views (runs/04_release.rst). The figures were recorded before it, by `make signoff
SIGNOFF_FLAGS=--record` at 3ce989c (base) and af225a2 (head-skew revision), on the same final DEFs byte
for byte. Verdicts of the release run:

    SIGNOFF PASS ssw_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ssw_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: floorplan targets 26 of 26 (base); XSTATE PASS, SCAN PASS and resolved SDCs 24 of 24
    (each revision); head-skew equivalence proved with x kept as x; each negative case refused

The lock check is not applicable in a clean clone, which has no locked folder beside it; it passed in
the record runs. A release run leaves out the kit's extra DRC rules at this size; the record runs ran
them and passed.

What the release hands off, for each revision, is listed in the integration notes (doc/integration.rst,
section Views): routed database and DEF, GDS, abstract, routed netlist, timing views and parasitics of the
slow and fast corners, a resolved SDC for each mode and corner, timing reports of each mode and corner, and
the static drop of each rail.

Closed: every target of the specification below is met in both revisions and signed off; the hand-off
review's six findings (doc/design_review.rst, section Hand-off review) are fixed. Open: nothing is pending
with sign-off; the limits of what was checked are listed under Status.

## Targets and results

Figures of release 1.0 from its release run at commit 5fb5dbd (runs/04_release.rst) and of release 1.1
from its release run at commit 232693c (runs/06_release_1_1.rst), base revisions unless noted.

| Target | Specification | ssw_engine (1.0) | ssw_engine_compact (1.1) |
|---|---|---|---|
| clk_core at slow (1.08 V, 125 C), setup | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +0.722 ns (func); +1.473 ns (shift, capture at 20 ns) | +0.964 ns (func); +2.111 ns (shift, capture) |
| hold at slow and fast | 0.05 ns uncertainty | +0.034 ns worst slack (fast) | +0.032 ns worst slack (fast) |
| port budgets | inputs 3.8 / 3.4 ns, outputs 4.3 / 3.4 ns | met: sign-off sdc and slack checks pass | met: sign-off sdc and slack checks pass |
| samples accepted | 8 every cycle | 8 per cycle (testbench workload) | 8 per cycle |
| crossings in flight | 4 | 4 | 4 |
| window end to phase-code change | at most 28 cycles, identical | 18 cycles on every crossing (min = max) | 18 cycles on every crossing |
| wedge start to first NRZ byte | at most 7 cycles, fixed | 4 cycles on every wedge (min = max) | 4 cycles on every wedge |
| utilisation, cells and macros over the core | 52% (1.0); 67.8% (1.1) | 52.05% (head-skew revision 52.10%) | 67.90% (head-skew revision 67.97%) |
| outline | 1.0: at least 1,880 um wide, 2,460,000 to 2,464,100 um2; 1.1: at most 1,900,000 um2; aspect 1.4 to 1.6 | 1,922.88 x 1,281.42 um (1.50), 2,464,017 um2 | 1,686.72 x 1,126.44 um (1.50), 1,899,989 um2 |
| static IR drop per rail | 3% | 0.016% (0.19 mV) at 28.1 mW, estimate for the macros | 0.022% (0.26 mV) at 28.2 mW, estimate for the macros |
| cells | about 31,000 with four channels; synthesis at most 1.5 times that | 31,670 placed standard cells; 26,136 after synthesis | 31,872 placed standard cells; 26,136 after synthesis |
| head-skew change | about 100 gates and 8 flops, at most 300 cells moved | 104 gates and 8 flops added, 46 dead gates removed; sign-off counts 130 cells added with ties and repair, 46 removed, 0 moved | 104 gates and 8 flops added, 44 dead gates removed; sign-off counts 129 added, 44 removed, 0 moved |
| head-skew change | proved equal to the changed RTL, signed off at the same targets | equivalence proved with x kept as x; SIGNOFF PASS at +0.721 / +0.034 ns | equivalence proved with x kept as x; SIGNOFF PASS at +0.964 / +0.032 ns |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, both revisions | 0 violations, LVS clean, both revisions |

## Status

The thirteen levels of releases 1.0 to 1.5 are signed off and released; release 1.5's release run gave
SIGNOFF PASS for all thirteen in one `make release` (runs/14_release_1_5.rst).

The run-restart fix's own weak points:

- The ten earlier levels keep the erratum (design review T3). Firmware must hold run at 0 for at least
  6 cycles on them; the integration notes list the levels.
- The fix samples run once, in R+3. A stop of 1 or 2 cycles that ends before R+3 would still arm the
  pair; the command stream cannot make one (at least 4 cycles), and the scheduler's assertion
  stop_length flags it in simulation only. The gate-level netlist holds no such check.
- The testbench's restart cases find the map read from wr_gate and the stop from wr_phase, at the pins.
  The differential run reads the schedulers' internal decisions, so it is a project bench, outside
  sign-off's.
- The three lines of the scheduler that push and pop a SKIPPED word in one cycle with two already
  queued are reached by no bench (coverage 99.645% of lines on revision B's sources).
- The locked testbench passes on revision B's RTL because none of its runs stops run for fewer than
  300 cycles; it does not test the rule.
- On ssw_engine_b and ssw_engine_eco_b the new NOR2 takes run's complement from an inverter about 750 um
  away (0.55 ns slew at slow, flow); paths through that net keep +1.18 ns. The ECO script has no
  counterpart of the metal-only mapper's --local-inverse.
- ssw_engine_spare_eco_b takes a grid NOR2 and a grid inverter, not the head-skew room that the plan
  expected. The room mapping, routed as the trial level ssw_engine_spare_eco_b_room, also closes
  (pair_valid +5.430 ns setup at slow and +0.692 ns hold at fast against the released +5.702 / +0.372 ns,
  flow), but was not signed off (runs/14_release_1_5.rst).
- Metal-only trials before commit 56cc8fe timed the unchanged nets without wire parasitics, since the
  global router routed only the changed nets; release 1.2's trial figures in runs/07_spare.rst are of
  that kind. runs/14_release_1_5.rst gives them again with the corrected script.

The high-capacity derivative's own weak points:

- Sign-off's mutant draw on the derivative's sources leaves one survivor of 30 (the bar is 26):
  u_estimator.live[11] stuck at 1, which reloads the timing innovation register `it` every cycle. By
  reasoning no stimulus can show it: the register's sources (t_meas, time_valid, tp and trro) hold from
  a crossing's edge 12 to edge 15, where `it` is read for the last time, and the next crossing loads it
  again at its own edge 12 before any read. Sign-off did not prove it equivalent, so it stays a miss of
  the derivative's testbench, which adds timing innovations saturated at both ends and did not catch it. A second draw
  (`--seed 2`) catches 27 of 30 and 19 of 20; its survivors (the hold of a second SKIPPED word, two
  registers without a reset and the scheduler's read_start) were not reached by the derivative's
  testbench. The differential bench (`make hc-diff`) reaches the hold and refuses a scheduler that drops
  the held word, but it runs outside sign-off's draw.
- The scheduler's hold of a second SKIPPED word (hc/rtl/ssw_scheduler.v, lines 262 to 277) is never
  reached by the derivative's testbench; coverage is 99.4% of lines and 98.4% of branches. The
  differential bench reaches it (245 times in seeds 1 to 100), the same as release 1.0. A third word
  within two cycles, which legal rates never give, is reached by neither.
- The derivative carries the run-restart erratum (design review T3), as release 1.0 does: when run
  falls and rises again within the six cycles after a map read, the spiral can still be armed (233
  times in the differential bench's seeds 1 to 100). The derivative's testbench does not test the
  rule; release 1.5's levels do.
- The stuck bit of the memory test is a wrong word loaded by command between the write and read sweeps,
  since sign-off's design check forbids reaching into the macro from the testbench.
- u_map_odd, u_pat0, u_state and u_rro are clocked 0.98 to 1.01 ns ahead of the registers at their pins
  at slow, more than the 0.45 ns needed, because the tree put them on its root net; their inputs keep
  setup to spare, and the earlier clock halved the hold buffers at the SRAM inputs.
- The census and the views' own timing reports use the flow's nominal extraction (the views' worst
  setup +0.842 ns against sign-off's +0.859 ns).

The speed grade's own weak points:

- Sign-off's mutant draw on the grade's sources leaves one survivor of 30 (the bar is 26):
  u_phase_acc.timer_next[12] stuck at 0. The locked testbench sets wedges of 170 to 300 cycles and one
  of 1,000, so the wedge timer never reaches 4,096, and no run of it can catch the mutant. It stays a
  miss of that testbench. The phase accumulator's proof against release 1.0's module covers it, and the
  project's own comparison of the two modules (`make fast-phase-acc-compare`) runs one long wedge and
  refuses it.
- The path census uses the flow's nominal extraction and keeps only endpoints under 1 ns of slack.
- scan_en and test_mode are held by case analysis in all three of sign-off's modes, so their paths into
  the scan-enable and reset bypass trees are timed only in the flow's own mode (+0.921 ns at 7.5 ns).
- u_state's clock leads its registers by 0.77 ns at slow, more than the 0.35 ns needed, because the
  tree net above its buffer was full under the fanout limit; its inputs keep setup to spare.
- The grade's base needs release 1.0's floorplan DEF, from which it takes every pin, so `make` builds
  release 1.0's floorplan first.

The spare levels' own weak points:

- The uniform grid alone does not carry the head-skew change. Mapped on grid spares and dead gates
  only, the change missed setup by 3.2 to 7.2 ns after global route at commit 56cc8fe
  (runs/14_release_1_5.rst; the first trials, runs/07_spare.rst, gave 2.2 to 5.8 ns without the
  unchanged nets' wire parasitics). The
  change closes because the room set stands at the registers that it rewires, which departs from the
  plan's room sets beside the map banks' pins. A later change far from that room would meet the
  same limit.
- The spare flops that the change makes clock sinks are named one by one in the revision's frozen
  check (signoff/ssw_engine_spare_eco.toml). A different mapping needs that list renewed; sign-off's
  frozen check fails until it is, as it did once in the record run.
- At placement the spares are 5.14% of the cells placed so far. The clock tree and the timing repairs
  then add 1,373 cells, and the finished base has 4.93%. The spare report judges the share on the
  routed base only; at the placed stage, as in CI, it prints the share as not judged.
- The spare base's hold slack at fast is +0.026 ns, against +0.034 ns at release 1.0, on an SRAM
  data input (u_state A_DIN[7]).
- The revision's chains are 597 to 606 flops long: each new flop joins the nearest chain, and since
  all eight sit in the room set, chain 2 takes all of them. The floorplan check's balance item is not run on head-skew revisions, as before.
- A changed net that the held route leaves with an antenna fault takes the free spare diode nearest
  its worst pin, by wiring only, and is routed again with every other wire held (review finding R1).
  The head-skew change has no such fault on its 311 rerouted nets, so its DEF stays as released. The
  step has run on trial faults only (`make spare-eco-antenna-trial`): two nets at antenna ratios of
  252.96 and 269.27 against 200, mended by spare diodes 10.3 and 72.7 um away (runs/07_spare.rst). The
  held route keeps the router's own antenna cure to metal bridges, so a fault that no bridge mends
  reaches the diode step without a new cell. No such fault has been seen: the trial builds its faults
  with the cure left out, because the bridges mend both nets.
- The record run of the spare base ended `SIGNOFF FAIL` on its record check alone, because
  signoff/pending still held that check's row. The row was removed, and the release run compared
  against those figures (runs/08_release_1_2.rst).

The compact derivative's own weak points:

- The status FIFO is placed in the pattern channel, near the four units that push into it, so its 34
  port nets run north to the sts_* pins round the east end of the macro stack, in the 10 um between
  the macros and the die edge. That strip is the most crowded area at global route (499 tracks over the
  router's adjusted capacity, all on free tracks) and routes clean; holding the FIFO at its pins, as
  the plan's review proposed, made global routing fail (runs/05_compact.rst).
- The compact base has 799 hold buffers against release 1.0's 655. 376 of them drive an SRAM input
  and 716 lie on chains that end at one (release 1.0: 361 and 604).
- The floorplan check is run on the base revisions only, as at release 1.0: on a head-skew revision
  its scan balance item fails by design, since the eight new flops join the nearest chains (597 to 599
  flops).
- A die narrowed to the aspect floor of 1.4 (1,577.28 x 1,126.44 um) also routed clean in the flow,
  at 72.7% utilisation, so the derivative's outline is set by its 67.8% target rather than by routing
  or timing; it was not signed off (runs/05_compact.rst, floorplan C).

Release 1.0's figures differ from those of the earlier sign-off (runs/03_signoff.rst) because the stream FIFO's
storage access changed after RTL freeze (hand-off review V1), which gave a different synthesis of the
whole block and a different layout: the worst setup slack fell from +0.943 to +0.722 ns (now on the
phase accumulator's carry into the wedge timer) and the worst hold slack from +0.050 to +0.034 ns, both
still met. runs/signoff.csv holds the new figures.

Known limits of what was checked, in every release:

- The SRAMs are the kit's black boxes in DRC and LVS, and their abstract views hold no supply grid, so
  power and drop are estimates for the macros.
- Sign-off's rtl check rests 21 of 16,003 compare points (u_estimator.p_meas) on 20,000 random cycles
  rather than a proof; its equiv check and the project's equivalence runs are full proofs, with an x of
  the RTL kept as x.
- Mode shift is not searched by sign-off's crossing check, and the reset's entry for the test modes is
  taken on its reason alone.
- The resolved SDCs of the hand-off time outputs up to the reference register's late-early clock gap
  (0.14 ns at slow) worse than the project's constraints, since a port constraint cannot carry the credit
  for a shared clock path; inputs are timed exactly. The hand-off parasitics and the views' own timing
  reports use the kit's nominal extraction rules at both corners, whereas sign-off scales their
  capacitance by 1.12 at slow and 0.88 at fast, so the views' slacks differ from sign-off's (in this
  release 1.0's base -3 ps of setup at slow and +16 ps of hold at fast, and in the compact base -3 ps
  and +38 ps on the same worst paths as sign-off's).
- The mutant draw of each head-skew revision has one survivor of 20 in control logic (sign-off's bar
  is 14): the lost reset of g_channel[0].u_demod.beat_late. By reasoning no test can catch it: beat_late is
  read only when beat_valid is high, and beat_valid is reset and then set only by the same accepted
  beat that writes beat_late, so a stale value is always overwritten before it is read. Sign-off's proof of
  that did not finish within its time limit, so it stays a survivor; the base revisions' draws have none.
  In the record runs of release 1.5 the proof finished on ssw_engine_eco_b and not on
  ssw_engine_spare_eco_b, whose sources are the same, so it survived there again. In release 1.5's
  release run it finished on all three new levels and not on the head-skew revisions of releases 1.0 to
  1.2.
- The placed cell count is 2.2% (compact base 2.8%) above the plan's 31,000 with four channels; three
  channels would miss the four crossings in flight that the specification requires.
- The timing views delivered before release 1.0 held no wire delay (their parasitics were not read back)
  and counted the clock port's driver into every arc; those of release 1.0 are rebuilt without both
  faults.

## Building and checking

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, then for each outline the flow
through placement, the equivalence of the placed netlist with the RTL, sign-off's early check on the
placed DEF, and the floorplan and scan target check with its negative cases (a turned u_gain, a pin
beside a macro); for the spare base also the spare report with its negative case and the mapper's
refusal; for the speed grade also sign-off's design, bench, mutant and coverage checks on its own
sources, the proof and the cycle-by-cycle comparison of its phase accumulator against release 1.0's with
their negative cases, and the pin places against release 1.0's floorplan with a pin one track off; for
the high-capacity derivative also sign-off's design, bench, mutant and coverage checks on its own sources
and testbench, the deep reads at their pins with a moved register, and the differential bench against
release 1.0 with a scheduler that drops a SKIPPED word; for the run-restart fix every patch applied with
no fuzz and a patch that needs fuzz refused, sign-off's design, bench, mutant and coverage checks on
revision B's sources and the bench of its head-skew level, revision B's testbench on release 1.0's
scheduler (exactly six cases must fail), the scheduler's stop assertion on a 2-cycle stop, the locked
testbench on revision B's RTL, and the differential run of release 1.0 against revision B with two wrong
fixes refused; and prints how many of these 51 steps passed. `make signoff` rebuilds all thirteen levels
from the sources to GDS, runs the whole sign-off of each, the project's own checks with their negative
cases and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv); `make signoff-level`
does one level's two revisions, and `make b-revision-signoff`, `eco-b-revision-signoff` and
`spare-eco-b-revision-signoff` one revision of release 1.5 on its built parent. `make release` is the same run with sign-off's release bars, which
compare the figures with runs/signoff.csv. `make finish` builds the base layout alone, `make eco-layout`
the head-skew revision on it, and `make views` and `make eco-views` the hand-off views after a sign-off
run; `make check-views-standalone` reads a revision's views in the static timer alone. Each of these
targets builds release 1.0's level, with the prefix `compact-` (or `LEVEL=ssw_engine_compact`) the
compact derivative's, whose results go to `build/compact/`, with the prefix `spare-` the spare base's
(`build/spare/`), with the prefix `fast-` the speed grade's (`build/fast/`), and with the prefix `hc-`
the high-capacity derivative's (`build/hc/`). `make spare-spare-report` writes the spare report, `make spare-eco-record` the
metal-only change's record, and `make spare-grid-eco-trial` the trial of the grid's reach. A metal-only
level's `eco-trial`, `eco-grid-trial` and `eco-room-trial` time its change after global route on its own
mapping, with the room set barred and with the grid barred (for example `make
spare-eco-b-eco-room-trial`), and `make LEVEL=ssw_engine_spare_eco_b_room eco-layout eco-record` routes
release 1.5's fix on the head-skew room as a trial level.
`make spare-eco-antenna-trial` mends two antenna faults built on the routed spare base with spare diodes,
and `make spare-eco-antenna-bad` checks that the diode step refuses them with a reach of 5 um. `make fast-census` times the speed grade's
routed layout at 7.5 ns and sorts every endpoint by class, `make fast-census-release-1-0` does the same
for release 1.0's layout, and `make fast-macro-clock` reports each SRAM's clock against the registers at
its pins. `make hc-deep-reads` reports the distance and the cells between each deep macro's read pin
and its register, `make hc-macro-clock` each macro's clock lead at slow and fast, and `make hc-census` the
derivative's routed census at 8.51 ns, and `make hc-diff` compares the derivative with release 1.0 cycle
for cycle. `make check-patches` applies every revision's patches to fresh copies of their sources,
`make restart-diff` (and `restart-diff-record`, seeds 1 to 100) compares release 1.0 with revision B
cycle for cycle, `make restart-bench-bad` runs revision B's testbench on release 1.0's scheduler, and
`make restart-locked-bench` the locked testbench on revision B's RTL. The prefixes `b-`, `eco-b-` and
`spare-eco-b-` build release 1.5's levels into `build/b/`, `build/eco_b/` and `build/spare/eco_b/`, for
example `make b-eco-layout` or `make spare-eco-b-eco-record`. `make congestion` sums the global router's
report over the level's judged areas.

CI (.ci/run, which calls `make ci`) passed in a fresh clone at commit 0cd6908, after release 1.5's
release run, with an empty HOME: `ci: 51 of 51 steps passed, 0 failed`, in 14 min 52 s. Before the
release run it had passed at 84ab7a7 in 14 min 21 s and at 095726b in 15 min 5 s, with the same steps. After release 1.4's release run the
suite had 40 steps and passed at 5b539a6 in 15 min 22 s; a run at 0b201f5 had failed the two
differential bench steps (38 of 40), because the bench's source script refused a build folder inside
the checkout, which CI has, and 5b539a6 fixed that. At release 1.4's commit 77d3cf6 the suite had 38
steps, which passed at 9390ff1 in 17 min 48 s, and at release 1.3's commit e9c446c it gave `ci: 30 of
30 steps passed, 0 failed` in 13 min 47 s. The later commits change only
the README.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD
draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs
the testbench as sign-off does. Results go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| fast/ | the speed grade's phase accumulator and its design descriptions |
| hc/ | the high-capacity derivative's changed modules, testbench and design descriptions |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | the project's SDC of the func, shift and capture modes (the hand-off gets resolved copies) |
| flow/ | layout stages from floorplan to GDS, the head-skew ECO, and the settings of each outline |
| levels/ | each level's make settings and floorplan targets |
| tools/ | synthesis script, make includes and tool notes |
| signoff/ | sign-off configuration of the thirteen levels, locked limits, supply feed points |
| eco/ | the revisions: head-skew patches (release 1.0's and the derivative's), the run-restart patch, design descriptions, make rules |
| scripts/, tests/ | the project's own checks: floorplan and scan targets, four-state run, scan flush, differential benches |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |

## RTL freeze

The RTL of the base revision is frozen as of the first full pass (runs/01_first_pass.rst). The outline
was set then from that pass's routed cell area: 1,922.88 by 1,281.42 um, 52% utilisation at an aspect of
1.5. Every later RTL change names its reason in its commit; the one change after freeze guards the
stream FIFO's storage access against pointer values past its last word (hand-off review V1). The
head-skew change is a patch in eco/ applied to a copy, so that the base sources rebuild the base
database, and so is release 1.5's run-restart fix.
