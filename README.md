# ssw_engine: spiral self-servo-write track-follow engine

The ssw_engine block follows the pre-written spirals of one disk actuator and writes the product servo
wedges. Four demodulator channels take eight 6-bit read-channel samples every cycle, form quadrature
burst sums, their magnitude and early and late window sums, qualify each spiral crossing against a
threshold and time its sync mark. A Kalman estimator with per-zone gains fuses the crossing with the
actuator command, learns the repeatable runout and drives a phase accumulator that sets the 7-bit
write-clock phase code. A wedge generator writes the NRZ pattern from double-buffered SRAM. The block is
flat, on IHP SG13G2, clocked at 117.5 MHz (8.51 ns), with seven single-port SRAM macros. The base
revision is `ssw_engine`; the head-skew revision `ssw_engine_eco` is an ECO on its routed database.

<img src="doc/layout.png" width="560" alt="routed ssw_engine block">

The routed base revision (supply nets hidden), drawn by `make doc/layout.png` from the layout of the run
that recorded the release figures (commit 3ce989c; the release run's DEF is the same byte for byte).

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

Figures from the release run at commit 5fb5dbd (runs/04_release.rst), base revision unless noted.

| Target | Specification | Measured |
|---|---|---|
| clk_core at slow (1.08 V, 125 C), setup | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +0.722 ns slack (func); +1.473 ns (shift, capture at 20 ns) |
| hold at slow and fast | 0.05 ns uncertainty | +0.034 ns worst slack (fast) |
| port budgets | inputs 3.8 / 3.4 ns, outputs 4.3 / 3.4 ns | met: sign-off sdc and slack checks pass |
| samples accepted | 8 every cycle | 8 per cycle (testbench workload) |
| crossings in flight | 4 | 4 |
| window end to phase-code change | at most 28 cycles, identical | 18 cycles on every crossing (min = max) |
| wedge start to first NRZ byte | at most 7 cycles, fixed | 4 cycles on every wedge (min = max) |
| utilisation, cells and macros over the core | 52% | 52.05% (head-skew revision 52.10%) |
| outline | about 1.5 times as wide as tall, at least 1,880 um wide; die area 2,460,000 to 2,464,100 um2 | 1,922.88 x 1,281.42 um (1.50), 2,464,017 um2 |
| static IR drop per rail | 3% | 0.016% (0.19 mV) at 28.1 mW, estimate for the macros |
| cells | about 31,000 with four channels; synthesis at most 1.5 times that | 31,670 placed standard cells; 26,136 after synthesis |
| head-skew change | about 100 gates and 8 flops, at most 300 cells moved | 104 gates and 8 flops added, 46 dead gates removed; sign-off counts 130 cells added with ties and repair, 46 removed, 0 moved |
| head-skew change | proved equal to the changed RTL, signed off at the same targets | equivalence proved with x kept as x; SIGNOFF PASS at +0.721 / +0.034 ns |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, both revisions |

## Status

Both revisions are signed off at release 1.0, and signoff/pending is empty and not present. The release
run's figures differ from those of the earlier sign-off (runs/03_signoff.rst) because the stream FIFO's
storage access changed after RTL freeze (hand-off review V1), which gave a different synthesis of the
whole block and a different layout: the worst setup slack fell from +0.943 to +0.722 ns (now on the
phase accumulator's carry into the wedge timer) and the worst hold slack from +0.050 to +0.034 ns, both
still met. runs/signoff.csv holds the new figures.

Known limits of what was checked:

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
  release -3 ps of setup at slow and +16 ps of hold at fast).
- The mutant draw of the head-skew revision has one survivor of 20 in control logic (sign-off's bar is
  14): the lost reset of g_channel[0].u_demod.beat_late. By reasoning no test can catch it: beat_late is
  read only when beat_valid is high, and beat_valid is reset and then set only by the same accepted
  beat that writes beat_late, so a stale value is always overwritten before it is read. Sign-off's proof of
  that did not finish within its time limit, so it stays a survivor; the base revision's draw has none.
- The placed cell count is 2.2% above the plan's 31,000 with four channels; three channels would miss
  the four crossings in flight that the specification requires.
- The timing views delivered before release 1.0 held no wire delay (their parasitics were not read back)
  and counted the clock port's driver into every arc; those of release 1.0 are rebuilt without both
  faults.

## Building and checking

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through placement, the
equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and the
floorplan and scan target check with its negative case, and prints how many of these steps passed.
`make signoff` rebuilds both revisions from the sources to GDS, runs the whole sign-off of each, the
project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv).
`make release` is the same run with sign-off's release bars, which compare the figures with
runs/signoff.csv. `make finish` builds the base layout alone, `make eco-layout` the head-skew revision
on it, and `make views` and `make eco-views` the hand-off views after a sign-off run;
`make check-views-standalone` reads a revision's views in the static timer alone.

CI (.ci/run, which calls `make ci`) passed in a fresh clone at commit 9452d11 with an empty HOME:
`ci: 6 of 6 steps passed, 0 failed`, in under two minutes.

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
| flow/ | layout stages from floorplan to GDS, and the head-skew ECO |
| tools/ | synthesis script, make includes and tool notes |
| signoff/ | sign-off configuration of both revisions, locked limits, pending items |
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
