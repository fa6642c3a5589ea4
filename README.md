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
the last in metal only. Release 1.6 mends three faults of the RTL in every level and lays every level
out again from the mended sources.

<img src="doc/layout.png" width="560" alt="routed ssw_engine block">

The routed base revision (supply nets hidden), drawn by `make doc/layout.png` from the layout of release
1.6's record run (final DEF SHA-256 9414a673c6c0...). The other bases are drawn the same way from the
layouts of their release 1.6 record runs: the compact base by `make compact-picture` in
[doc/layout_compact.png](doc/layout_compact.png) (58500ac04184...), the spare base by `make spare-picture`
in [doc/layout_spare.png](doc/layout_spare.png), with its macros and spares alone in
[doc/layout_spare_cells.png](doc/layout_spare_cells.png) (00d0efdf1f4f...), the speed grade's base by
`make fast-picture` in [doc/layout_fast.png](doc/layout_fast.png) (6c3db83554e0...), and the
high-capacity derivative's base by `make hc-picture` in [doc/layout_hc.png](doc/layout_hc.png)
(3911817b0b4d...).

## Release 1.6

Release 1.6 mends three faults that every level's RTL carried, found at the ports of released levels:

- **Prefetch against the writer's read-ahead.** When the wedge generator's prefetch read at the mark
  and the writer's read-ahead fell on one pattern buffer in one cycle, both took the macro's port at
  address 0, and NRZ bytes with wr_gate high came from word 0. A pattern of legal length can run past
  the mark once FREQ makes the wedge timer step by 2. The read-ahead now keeps the port and the
  prefetch read follows in the next cycle, at least 5 cycles before the next wedge start needs it.
- **A dropped FLAGS word.** The command unit clears the sticky flags when it executes FLAGS. A FLAGS
  word that then found the status FIFO full was dropped, and the flags that it carried were lost. The
  drop now sets them again (the interface's row "FLAGS while a FIFO overflows in the same cycle").
- **The run-restart erratum.** The ten levels of releases 1.0 to 1.4 could arm a spiral after a stop
  of 4 or 5 cycles that ended before its decision (design review T3). Release 1.5's run term on the
  scheduler's pair valid is now in the RTL of every level, release 1.0's and the high-capacity
  derivative's alike.

The latencies that the interface states are kept: 4 cycles from wedge start to the first NRZ byte and
18 cycles from window end to phase code. The mends add one flop (the deferred prefetch) and a few
gates. Every level was built again from the sources to GDS by the same stage scripts, and each head-skew
revision by its ECO or metal-only script on the new base. Release 1.5's three names keep their limits
and their testbench with the restart cases, and are now signed off on their parents' layouts, since
the fix that they carried is in every level. Three layouts needed a fix at the routed stage, each
confined to its level by its settings: the spare base's route clearing takes up to four rounds (a tie
net's short at u_map_even's pins cleared in the third), the high-capacity base moves one tie cell off a
deep read register's Q pin (a Metal1 spacing fault that only sign-off's tiled check saw), and the compact
base keeps its port buffers out of the repair after the clock tree and keeps a routed repair round that
mends one load limit (runs/15_faults.rst).

`make faults-bench` drives the engine at its ports with the inputs that show each fault and checks the
outputs against the interface, on release 1.0's, the speed grade's and the high-capacity sources (12
runs); `make faults-bench-bad` takes each mend back (tests/unmended/) and sees each of its cases fail
(8 runs). Every level's sign-off names these cases as an extra bench, so that coverage and mutants
count them. The restart cases of release 1.5's testbench are tests/restart_cases.patch, and fail the
scheduler without the run term at exactly its six wrong cases (`make restart-bench-bad`).

Record runs, with the kit's extra DRC rules, by `make signoff-level` and `revision-signoff` with
`SIGNOFF_FLAGS=--record`, each line of levels in a clean clone: ssw_engine and ssw_engine_eco at commit
b6fd2fc, the speed grade and the derivative at 6c63f46, the compact levels and release 1.5's
ssw_engine_b and ssw_engine_eco_b at cf90058, and the spare levels at 2fdef0e (runs/15_faults.rst).
The commits between them change only other levels' settings and stages that those levels do not set;
at cf90058 the final DEFs of ssw_engine, ssw_engine_eco, ssw_engine_fast and ssw_engine_hc came out
byte for byte as recorded.

    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_spare_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_hc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_hc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_eco_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssw_engine_spare_eco_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

| Level | setup at slow, func (1.5) | hold (1.5) | shift and capture at slow | utilisation | placed cells | power | drop | mutants (all, control) | change: added / removed / moved |
|---|---|---|---|---|---|---|---|---|---|
| ssw_engine | +1.088 ns (+0.722) | +0.026 ns (+0.034) | +1.755 ns | 52.10% | 31,573 | 28.0 mW | 0.016% | 30/30, 20/20 | - |
| ssw_engine_eco | +1.088 ns (+0.721) | +0.026 ns (+0.034) | +1.753 ns | 52.15% | 31,665 | 28.1 mW | 0.016% | 30/30, 20/20 | 135 / 43 / 0 |
| ssw_engine_b | +1.088 ns (+0.725) | +0.026 ns (+0.034) | +1.755 ns | 52.10% | 31,573 | 28.0 mW | 0.016% | 30/30, 20/20 | - |
| ssw_engine_eco_b | +1.088 ns (+0.723) | +0.026 ns (+0.034) | +1.753 ns | 52.15% | 31,665 | 28.1 mW | 0.016% | 30/30, 20/20 | - |
| ssw_engine_compact | +0.684 ns (+0.964) | +0.032 ns (+0.032) | +0.682 ns | 67.99% | 32,126 | 28.4 mW | 0.018% | 30/30, 20/20 | - |
| ssw_engine_compact_eco | +0.689 ns (+0.964) | +0.032 ns (+0.032) | +0.681 ns | 68.06% | 32,218 | 28.5 mW | 0.018% | 30/30, 20/20 | 133 / 41 / 0 |
| ssw_engine_spare | +0.991 ns (+0.897) | +0.033 ns (+0.026) | +1.899 ns | 52.80% | 33,068 | 28.2 mW | 0.018% | 30/30, 20/20 | - |
| ssw_engine_spare_eco | +0.988 ns (+0.897) | +0.033 ns (+0.026) | +1.896 ns | 52.80% | 33,068 | 28.3 mW | 0.019% | 30/30, 20/20 | 0 / 0 / 0 |
| ssw_engine_spare_eco_b | +0.988 ns (+0.897) | +0.033 ns (+0.026) | +1.896 ns | 52.80% | 33,068 | 28.3 mW | 0.019% | 30/30, 20/20 | - |
| ssw_engine_fast | +0.313 ns (+0.311) | +0.048 ns (+0.059) | +2.266 ns | 51.98% | 31,624 | 31.6 mW | 0.029% | 29/30, 20/20 | - |
| ssw_engine_fast_eco | +0.313 ns (+0.311) | +0.049 ns (+0.059) | +2.254 ns | 52.03% | 31,715 | 31.7 mW | 0.029% | 29/30, 19/20 | 137 / 46 / 0 |
| ssw_engine_hc | +0.710 ns (+0.859) | +0.049 ns (+0.062) | +1.373 ns | 51.92% | 31,423 | 28.8 mW | 0.018% | 29/30, 20/20 | - |
| ssw_engine_hc_eco | +0.710 ns (+0.859) | +0.049 ns (+0.062) | +1.361 ns | 51.96% | 31,514 | 28.9 mW | 0.018% | 29/30, 20/20 | 148 / 57 / 0 |

Setup is at each level's own period (7.5 ns for the speed grade, 8.51 ns for the others), hold is the
worst of every mode and corner, and the figure in brackets is release 1.5's record. Sign-off counts a
change against the parent's layout; release 1.5's names are their parents' layouts and have none.

The release run is still to be made. Kept from release 1.5 and run at its commit e6e1e3c, outside the
build and CI: eco/run_restart.patch (the fix as a patch of release 1.0's RTL, model and testbench), the
differential run of release 1.0 against revision B (tests/restart_diff.mk, tests/restart_diff_tb.sv and
scripts/restart_diff_sources.py; `make restart-diff`, `restart-diff-record`, `restart-diff-bad`), the
ECO stage of the three names (`make b-eco-layout` and the like), the metal-only mapper's
`--local-inverse` option, which only release 1.5's spare level used, and the room trial level
levels/ssw_engine_spare_eco_b_room.mk (at commit 56cc8fe).

## Release 1.5

Release 1.6 puts this fix into the RTL of every level, and the three names below are now signed off on
their parents' layouts (section Release 1.6). This section describes release 1.5 as declared at commit
e6e1e3c.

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
where the level has one (`make check-patches`). The ten earlier levels kept the erratum until release
1.6, and the design review's section Run-restart fix gives F1 to F4.

At commit e6e1e3c, `make b-...`, `make eco-b-...` and `make spare-eco-b-...` (for example
`b-eco-layout`) built the three levels into build/b/, build/eco_b/ and build/spare/eco_b/.
runs/13_restart.rst records them.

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
levels in one piece.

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

Figures of release 1.6's record runs (runs/15_faults.rst), base revisions unless noted, for release 1.0's
block and the compact derivative. The other levels' figures are in section Release 1.6.

| Target | Specification | ssw_engine | ssw_engine_compact |
|---|---|---|---|
| clk_core at slow (1.08 V, 125 C), setup | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +1.088 ns (func); +1.755 ns (shift, capture at 20 ns) | +0.684 ns (func); +0.682 ns (shift, capture) |
| hold at slow and fast | 0.05 ns uncertainty | +0.026 ns worst slack (fast) | +0.032 ns worst slack (fast) |
| port budgets | inputs 3.8 / 3.4 ns, outputs 4.3 / 3.4 ns | met: sign-off sdc and slack checks pass | met: sign-off sdc and slack checks pass |
| samples accepted | 8 every cycle | 8 per cycle (testbench workload) | 8 per cycle |
| crossings in flight | 4 | 4 | 4 |
| window end to phase-code change | at most 28 cycles, identical | 18 cycles on every crossing (min = max) | 18 cycles on every crossing |
| wedge start to first NRZ byte | at most 7 cycles, fixed | 4 cycles on every wedge (min = max) | 4 cycles on every wedge |
| utilisation, cells and macros over the core | 52% (1.0); 67.8% (1.1) | 52.10% (head-skew revision 52.15%) | 67.99% (head-skew revision 68.06%) |
| outline | 1.0: at least 1,880 um wide, 2,460,000 to 2,464,100 um2; 1.1: at most 1,900,000 um2; aspect 1.4 to 1.6 | 1,922.88 x 1,281.42 um (1.50), 2,464,017 um2 | 1,686.72 x 1,126.44 um (1.50), 1,899,989 um2 |
| static IR drop per rail | 3% | 0.016% (0.19 mV) at 28.0 mW, estimate for the macros | 0.018% (0.21 mV) at 28.4 mW, estimate for the macros |
| cells | about 31,000 with four channels; synthesis at most 1.5 times that | 31,573 placed standard cells; 26,008 after synthesis | 32,126 placed standard cells; 26,008 after synthesis |
| head-skew change | about 100 gates and 8 flops, at most 300 cells moved | 108 gates and 8 flops added; sign-off counts 135 cells added with ties and repair, 43 removed, 0 moved | 109 gates and 8 flops added; sign-off counts 133 added, 41 removed, 0 moved |
| head-skew change | proved equal to the changed RTL, signed off at the same targets | equivalence proved with x kept as x; SIGNOFF PASS at +1.088 / +0.026 ns | equivalence proved with x kept as x; SIGNOFF PASS at +0.689 / +0.032 ns |
| DRC (with the kit's extra rules), LVS, antennas | clean | 0 violations, LVS clean, both revisions | 0 violations, LVS clean, both revisions |

## Status

The thirteen levels are signed off with release 1.6's mends in their record runs (runs/15_faults.rst);
the release run is still to be made. Releases 1.0 to 1.5 stay declared at 5fb5dbd, 232693c, bea7c9d,
e9c446c, 77d3cf6 and e6e1e3c with the faults above. The weak points of each level below were found on
the layouts of its own release; where a figure was not measured again on release 1.6's layouts, it is
marked with its release.

The fault mends' own weak points:

- The restart term samples run once, in R+3. A stop of 1 or 2 cycles that ends before R+3 would still
  arm the pair; the command stream cannot make one (at least 4 cycles), and the scheduler's assertion
  stop_length flags it in simulation only. The wedge generator's assertion prefetch_alone, which flags a
  writer read on the prefetch's buffer in the deferred cycle, is likewise simulation only.
- The locked testbench reaches none of the three faults, so each level's own bench does not test the
  mends. The directed cases do (an extra bench of every level's sign-off, not counted at a release), and
  so do the 42 restart cases, which only release 1.5's three names run in their bench.
- The directed restart case makes one stop in R+1 to R+4, with stops after the decisions as controls;
  the other offsets and lengths are covered by the restart cases on release 1.0's sources only.
- The directed bench measures the delay from a CTRL header on the pins to run changing (7 cycles) and
  the CROSSING word's exit (E+17 here, accepted to E+30), since the interface gives neither exactly.
- The reference model sets the position-error overflow again only for a FLAGS word that it knows was
  dropped; a FLAGS word offered while the status FIFO holds 6 or 7 words, which the model treats as maybe
  dropped, is not modelled, and no run of the locked testbench makes one.
- The three lines of the scheduler that push and pop a SKIPPED word in one cycle with two already
  queued are reached by no bench.
- The differential run of release 1.0 against revision B, which read the schedulers' internal
  decisions, compares sources of release 1.5 and runs at its commit only.
- Metal-only trials before commit 56cc8fe timed the unchanged nets without wire parasitics, since the
  global router routed only the changed nets; release 1.2's trial figures in runs/07_spare.rst are of
  that kind. runs/14_release_1_5.rst gives them again with the corrected script.

The high-capacity derivative's own weak points:

- Sign-off's mutant draw on the derivative's sources leaves one survivor of 30 (the bar is 26), in
  release 1.6's record run as before: u_estimator.live[11] stuck at 1, which reloads the timing innovation register `it` every cycle. By
  reasoning no stimulus can show it: the register's sources (t_meas, time_valid, tp and trro) hold from
  a crossing's edge 12 to edge 15, where `it` is read for the last time, and the next crossing loads it
  again at its own edge 12 before any read. Sign-off did not prove it equivalent, so it stays a miss of
  the derivative's testbench, which adds timing innovations saturated at both ends and did not catch it. A second draw
  (`--seed 2`, release 1.4) caught 27 of 30 and 19 of 20; its survivors (the hold of a second SKIPPED word, two
  registers without a reset and the scheduler's read_start) were not reached by the derivative's
  testbench. The differential bench (`make hc-diff`) reaches the hold and refuses a scheduler that drops
  the held word, but it runs outside sign-off's draw.
- The scheduler's hold of a second SKIPPED word (hc/rtl/ssw_scheduler.v) is never reached by the
  derivative's testbench; coverage in release 1.6's record run is 99.4% of lines and 98.4% of branches. The
  differential bench reaches it (245 times in seeds 1 to 100), the same as release 1.0. A third word
  within two cycles, which legal rates never give, is reached by neither.
- The stuck bit of the memory test is a wrong word loaded by command between the write and read sweeps,
  since sign-off's design check forbids reaching into the macro from the testbench.
- The seven macros are clocked 0.49 to 0.75 ns ahead of the registers at their pins at slow in release
  1.6's record run (u_map_odd 0.71 ns and u_rro 0.75 ns), more than the 0.45 ns needed; their inputs
  keep setup to spare.
- The census and the views' own timing reports use the flow's nominal extraction (the views' worst
  setup +0.707 ns against sign-off's +0.710 ns, release 1.6's record run).

The speed grade's own weak points:

- Sign-off's mutant draw on the grade's sources leaves one survivor of 30 (the bar is 26), in release
  1.6's record run as before: u_phase_acc.timer_next[12] stuck at 0. The locked testbench sets wedges of 170 to 300 cycles and one
  of 1,000, so the wedge timer never reaches 4,096, and no run of it can catch the mutant. It stays a
  miss of that testbench. The phase accumulator's proof against release 1.0's module covers it, and the
  project's own comparison of the two modules (`make fast-phase-acc-compare`) runs one long wedge and
  refuses it.
- The path census uses the flow's nominal extraction and keeps only endpoints under 1 ns of slack.
- scan_en and test_mode are held by case analysis in all three of sign-off's modes, so their paths into
  the scan-enable and reset bypass trees are timed only in the flow's own mode (+0.921 ns at 7.5 ns,
  release 1.3).
- u_pat0, u_pat1 and u_rro are clocked 0.72 to 0.73 ns ahead of the registers at their pins at slow in
  release 1.6's record run, more than the 0.35 ns needed; their inputs keep setup to spare.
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
  frozen check fails until it is, as it did in the record runs of releases 1.2 and 1.6.
- At placement the spares were 5.14% of the cells placed so far at release 1.2. The clock tree and the
  timing repairs then add cells, and the finished base of release 1.6's record run has 4.82% (1,593 of
  33,068). The spare report judges the share on the
  routed base only; at the placed stage, as in CI, it prints the share as not judged.
- The spare base's hold slack at fast is +0.033 ns in release 1.6's record run (+0.026 ns at release
  1.2, on an SRAM data input).
- The revision's chains are 597 to 605 flops long in release 1.6's record run: each new flop joins the nearest chain, and since
  all eight sit in the room set, chain 2 takes all of them. The floorplan check's balance item is not run on head-skew revisions, as before.
- A changed net that the held route leaves with an antenna fault takes the free spare diode nearest
  its worst pin, by wiring only, and is routed again with every other wire held (review finding R1).
  The head-skew change has no such fault on the 306 nets that its edits change (release 1.6's record
  run), so no diode is taken. The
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
  router's adjusted capacity, all on free tracks, release 1.1) and routes clean; holding the FIFO at its pins, as
  the plan's review proposed, made global routing fail (runs/05_compact.rst).
- At release 1.1 the compact base had 799 hold buffers against release 1.0's 655; 376 of them drove an
  SRAM input and 716 lay on chains that end at one (release 1.0: 361 and 604). They were not counted
  again on release 1.6's layouts.
- The compact base keeps its port buffers out of the repair after the clock tree and lets its routed
  repair keep a round for any gain (section Release 1.6); the other levels do neither.
- The compact base's worst shift and capture path in release 1.6's record run is rst_core_n into
  u_pes_fifo.read_ptr[3] under the reset's 5.0 ns bound, +0.682 ns (+2.111 ns at release 1.1).
- The floorplan check is run on the base revisions only, as at release 1.0: on a head-skew revision
  its scan balance item fails by design, since the eight new flops join the nearest chains (597 to 599
  flops at release 1.1).
- A die narrowed to the aspect floor of 1.4 (1,577.28 x 1,126.44 um) also routed clean in the flow,
  at 72.7% utilisation, so the derivative's outline is set by its 67.8% target rather than by routing
  or timing; it was not signed off (runs/05_compact.rst, floorplan C).

Release 1.0's figures differ from those of the earlier sign-off (runs/03_signoff.rst) because the stream FIFO's
storage access changed after RTL freeze (hand-off review V1), which gave a different synthesis of the
whole block and a different layout: the worst setup slack fell from +0.943 to +0.722 ns (now on the
phase accumulator's carry into the wedge timer) and the worst hold slack from +0.050 to +0.034 ns, both
still met.

Known limits of what was checked, in every release:

- The SRAMs are the kit's black boxes in DRC and LVS, and their abstract views hold no supply grid, so
  power and drop are estimates for the macros.
- Sign-off's rtl check rests 21 of 16,030 compare points (u_estimator.p_meas) on 20,000 random cycles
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
  that did not always finish within its time limit, so it can stay a survivor; the base revisions' draws
  have none. In release 1.6's record runs it was drawn on every level, proved equivalent on all but
  ssw_engine_fast_eco, and survived there (19 of 20 in control logic). The spare levels' record runs
  are given in section Release 1.6.
- The placed cell count is 1.8% (compact base 3.6%) above the plan's 31,000 with four channels, in
  release 1.6's record runs; three channels would miss the four crossings in flight that the
  specification requires.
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
release 1.0 with a scheduler that drops a SKIPPED word; for release 1.5's three names every patch
applied with no fuzz and a patch that needs fuzz refused, sign-off's design, bench, mutant and coverage
checks on their sources and the bench of the head-skew name, the restart cases on the scheduler without
the run term (exactly six cases must fail) and the scheduler's stop assertion on a 2-cycle stop; for
release 1.6's mends the directed fault cases on three sets of sources and each case's failure with its
mend taken back; and prints how many of these 50 steps passed. `make signoff` rebuilds all thirteen levels
from the sources to GDS, runs the whole sign-off of each, the project's own checks with their negative
cases and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv); `make signoff-level`
does one level's two revisions, and `make b-revision-signoff`, `eco-b-revision-signoff` and
`spare-eco-b-revision-signoff` one of release 1.5's names on its parent's layout. `make release` is the same run with sign-off's release bars, which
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
spare-eco-room-trial`).
`make spare-eco-antenna-trial` mends two antenna faults built on the routed spare base with spare diodes,
and `make spare-eco-antenna-bad` checks that the diode step refuses them with a reach of 5 um. `make fast-census` times the speed grade's
routed layout at 7.5 ns and sorts every endpoint by class, `make fast-census-release-1-0` does the same
for release 1.0's layout, and `make fast-macro-clock` reports each SRAM's clock against the registers at
its pins. `make hc-deep-reads` reports the distance and the cells between each deep macro's read pin
and its register, `make hc-macro-clock` each macro's clock lead at slow and fast, and `make hc-census` the
derivative's routed census at 8.51 ns, and `make hc-diff` compares the derivative with release 1.0 cycle
for cycle. `make check-patches` applies every revision's patches to fresh copies of their sources,
`make restart-bench-bad` runs the restart cases on the scheduler without the run term, `make
restart-locked-bench` the locked testbench on release 1.5's sources, and `make faults-bench` and
`faults-bench-bad` the directed fault cases. The prefixes `b-`, `eco-b-` and `spare-eco-b-` name release
1.5's levels, for example `make b-eco-src`. `make congestion` sums the global router's
report over the level's judged areas.

CI (.ci/run, which calls `make ci`) passed in a fresh clone at commit 2fdef0e, with release 1.6's
mends and an empty HOME: `ci: 50 of 50 steps passed, 0 failed`, in 12 min 20 s. After release 1.5's
release run it had passed at 0cd6908 with 51 steps in 14 min 52 s. Before the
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
| eco/ | the revisions: head-skew patches (release 1.0's and the derivative's), release 1.5's run-restart patch (kept, not built), design descriptions, make rules |
| scripts/, tests/ | the project's own checks: floorplan and scan targets, four-state run, scan flush, differential benches, directed fault cases and the mends taken back |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |

## RTL freeze

The RTL of the base revision is frozen as of the first full pass (runs/01_first_pass.rst). The outline
was set then from that pass's routed cell area: 1,922.88 by 1,281.42 um, 52% utilisation at an aspect of
1.5. Every later RTL change names its reason in its commit; the one change after freeze guards the
stream FIFO's storage access against pointer values past its last word (hand-off review V1). The
head-skew change is a patch in eco/ applied to a copy, so that the base sources rebuild the base
database. Release 1.5's run-restart fix was such a patch too; release 1.6 puts it into the RTL of
every level with the mends of the pattern prefetch and of a dropped FLAGS word (runs/15_faults.rst).
