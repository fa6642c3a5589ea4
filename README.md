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

## Targets and results

Figures from `make signoff` at commit 828de0c, repeated with the same figures at c9fca1f (runs/03_signoff.rst), base revision unless noted.

| Target | Specification | Measured |
|---|---|---|
| clk_core at slow (1.08 V, 125 C), setup | 8.51 ns, 0.26 ns uncertainty, 5% OCV | +0.943 ns slack (func); +1.963 ns (shift, capture at 20 ns) |
| hold at slow and fast | 0.05 ns uncertainty | +0.050 ns worst slack (fast) |
| port budgets | inputs 3.8 / 3.4 ns, outputs 4.3 / 3.4 ns | met: sign-off sdc and slack checks pass |
| samples accepted | 8 every cycle | 8 per cycle (testbench workload) |
| crossings in flight | 4 | 4 |
| window end to phase-code change | at most 28 cycles, identical | 18 cycles on every crossing (min = max) |
| wedge start to first NRZ byte | at most 7 cycles, fixed | 4 cycles on every wedge (min = max) |
| utilisation, cells and macros over the core | 52% | 52.14% (head-skew revision 52.20%) |
| outline | about 1.5 times as wide as tall, at least 1,880 um wide | 1,922.88 x 1,281.42 um (1.50) |
| static IR drop per rail | 3% | 0.017% (0.21 mV) at 28.6 mW, estimate for the macros |
| cells | about 31,000 with four channels | 31,782 placed standard cells |
| head-skew change | about 100 gates and 8 flops, at most 300 cells moved | 115 gates and 8 flops added (136 cells with ties and repair), 42 dead gates removed, 0 moved |
| head-skew change | proved equal to the changed RTL, signed off at the same targets | equivalence proved; SIGNOFF PASS at +0.943 / +0.051 ns |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, both revisions |

## Status

Both revisions are signed off: `make signoff` from an empty build folder (commit c9fca1f) gave SIGNOFF PASS for
`ssw_engine` and `ssw_engine_eco`, and the project's own checks passed (floorplan and scan targets,
four-state run after reset, scan flush through all eight chains, each also seen to fail on a bad input).
signoff/pending is therefore empty and not present.

Known limits of what was checked:

- The SRAMs are the kit's black boxes in DRC and LVS, and their abstract views hold no supply grid, so
  power and drop are estimates for the macros.
- Sign-off's rtl check rests 21 of 16,003 compare points (u_estimator.p_meas) on 20,000 random cycles
  rather than a proof; its equiv check and the project's equivalence runs are full proofs.
- The equivalence runs take an x of the RTL as any value, because the two stream FIFOs (15 and 7 stored
  words) index past their storage in the RTL; the pointers never reach those indexes, but no proof of
  that is run.
- Mode shift is not searched by sign-off's crossing check, and the reset's entry for the test modes is
  taken on its reason alone.
- The placed cell count is 2.5% above the plan's 31,000 with four channels; three channels would miss
  the four crossings in flight that the specification requires.

## Building and checking

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through placement, the
equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and the
floorplan and scan target check with its negative case. `make signoff` rebuilds both revisions from the
sources to GDS and runs the whole sign-off and the project's own checks. `make finish` builds the base
layout alone and `make eco-layout` the head-skew revision on it.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD
draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs
the testbench as sign-off does. Results go to `build/`, which may be a link to a cache folder.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and self-checking testbench |
| constraints/ | the SDC of the func, shift and capture modes |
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
1.5. Every later RTL change names its reason in its commit. The head-skew change is a patch in eco/
applied to a copy, so that the base sources rebuild the base database.
