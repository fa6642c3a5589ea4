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
`ssw_engine_compact_eco`: the same RTL, constraints and layout scripts on a die 23% smaller.

<img src="doc/layout.png" width="560" alt="routed ssw_engine block">

The routed base revision of release 1.0 (supply nets hidden), drawn by `make doc/layout.png` from the
layout of the run that recorded its figures (commit 3ce989c; every later release run's DEF is the same
byte for byte). The compact base is drawn the same way by `make compact-picture` in
[doc/layout_compact.png](doc/layout_compact.png), from a layout whose DEF is that of release 1.1's
release run byte for byte.

## Release 1.2 (in progress, not signed off)

Release 1.2 adds a spare-cell base, `ssw_engine_spare`, and the head-skew change done on it in metal
only, `ssw_engine_spare_eco`. The base is release 1.0's RTL, constraints, outline, macros, pins, grid,
clock-tree rules and scan chains, with 1,578 spare cells (4.7% of the placed cells): 62 groups of one
mix on a grid over the rows, and a room set beside each map bank's address pins
(doc/design_review.rst, section Spare-cell base and metal-only revision). `make LEVEL=ssw_engine_spare
...` or a target with the prefix `spare-` builds it, from flow/settings_spare.tcl and the same stage
scripts; the spares are put in by flow/spares.tcl after the scan chains are stitched. The metal-only
revision maps the eco/ patch onto the spares and onto dead gates of the old cones (flow/spare_map.py),
changes connections only, and routes the changed nets while every other net is held as special wiring
(flow/eco_metal_edit.tcl, flow/eco_route_held.tcl, flow/splice_routes.py, eco/metal.mk).

Status at this commit (runs/07_spare.rst):

- The spare base routes with +1.151 ns setup and +0.052 ns hold in the flow. Its sign-off run gives
  `SIGNOFF FAIL ssw_engine_spare (not signed off): 27 passed; failed: routing, drc, record`. Routing and
  DRC find the same fault: Metal2 spacing between macro_tie_213_net and net1358 at u_map_even's pin edge
  (202.08, 1038.47 um), which the router's own checker does not report. No fix has been tried yet. The
  record check fails because no figures are recorded for the level.
- The spare report (`make spare-report`) passes: no row point is more than 142.2 um from a full group
  or room set, no tie net carries more than seven pins, and 8 and 13 qualifying clock leaves lie within
  150 um of the two room sets. Its negative case, a grid of every second group, fails as it must.
- The metal-only revision is not built to the end. The mapping holds (145 gates of the spare mix and 8
  flops, 35 of the gates on dead gates of the old cones, 0 cells added, removed, moved or resized), but
  the router is left with 9 spacing faults beside the rewired spares when every other net is held, and
  with 2 (a new wire against a neighbouring flop's Metal1) once the nets beside them are routed again.
  The room sets were not used: the change settles 300 to 500 um from the rooms, between the spiral
  index, the configuration bus and the map address registers.
- The mapper assigns spares closest pairs first, which can refuse where a full assignment exists, and
  it picks spare flops before it checks their clock leaves; a third route attempt that barred the two
  inverters ran into both (runs/07_spare.rst).
- CI runs the spare base through placement, its equivalence, early sign-off, floorplan check, spare
  report and the mapper's refusal: `.ci/run` in a fresh clone at 31bd20f gave `ci: 20 of 20 steps passed,
  0 failed` in 3 min 33 s; the only later commit changes this line.
- Neither new level has been signed off, and release 1.2 is not released. Releases 1.0 and 1.1 still
  build from this commit to their released DEFs byte for byte (8078eec26710... and a3c742408da9...
  checked here; the head-skew revisions were not rebuilt).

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

The four levels of releases 1.0 and 1.1 are signed off, release 1.0's two with the same final DEFs as
at release 1.0. The two levels of release 1.2 are not: signoff/pending lists the spare base's routing
faults and the metal-only revision's unfinished route (section Release 1.2). The compact derivative's
own weak points:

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

Known limits of what was checked, in both releases:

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
beside a macro), and prints how many of these 13 steps passed. `make signoff` rebuilds all four levels
from the sources to GDS, runs the whole sign-off of each, the project's own checks with their negative
cases and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv); `make signoff-level`
does one level's two revisions. `make release` is the same run with sign-off's release bars, which
compare the figures with runs/signoff.csv. `make finish` builds the base layout alone, `make eco-layout`
the head-skew revision on it, and `make views` and `make eco-views` the hand-off views after a sign-off
run; `make check-views-standalone` reads a revision's views in the static timer alone. Each of these
targets builds release 1.0's level, and with the prefix `compact-` (or `LEVEL=ssw_engine_compact`) the
compact derivative's, whose results go to `build/compact/`. `make congestion` sums the global router's
report over the level's judged areas.

CI (.ci/run, which calls `make ci`) passed in a fresh clone at commit 7e1eb21 with an empty HOME:
`ci: 13 of 13 steps passed, 0 failed`, in 2 min 9 s.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD
draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs
the testbench as sign-off does. Results go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | the project's SDC of the func, shift and capture modes (the hand-off gets resolved copies) |
| flow/ | layout stages from floorplan to GDS, the head-skew ECO, and the settings of each outline |
| levels/ | each level's make settings and floorplan targets |
| tools/ | synthesis script, make includes and tool notes |
| signoff/ | sign-off configuration of the four levels, locked limits, supply feed points |
| eco/ | the head-skew revision: RTL and test patch, design description, make rules |
| scripts/, tests/ | the project's own checks: floorplan and scan targets, four-state run, scan flush |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |

## RTL freeze

The RTL of the base revision is frozen as of the first full pass (runs/01_first_pass.rst). The outline
was set then from that pass's routed cell area: 1,922.88 by 1,281.42 um, 52% utilisation at an aspect of
1.5. Every later RTL change names its reason in its commit; the one change after freeze guards the
stream FIFO's storage access against pointer values past its last word (hand-off review V1). The
head-skew change is a patch in eco/ applied to a copy, so that the base sources rebuild the base
database.
