Compact derivative: floorplans
==============================

Three floorplans of the compact derivative ssw_engine_compact were taken to global route, all on
release 1.0's synthesised netlist with 8 threads and seed 1. Each was judged at global route by its
overflow, the congestion at the two channel mouths, the map banks' pin edges and the east end of the
stack (``make compact-congestion``, which sums the router's report over those boxes), and by its worst
paths, before it was routed. Figures marked "flow" are the layout flow's own, with nominal extraction.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Global route
     - Setup / hold at global route (flow, ns)
     - Routed
     - Kept
   * - A: the specification's arrangement, FIFOs left to the placer (commit 9a056e7)
     - 1,686.72 x 1,126.44
     - no overflow; 877 tracks over the adjusted capacity, all on free tracks
     - +0.871 / +0.100
     - 0 DRC, +0.960 / +0.070 (flow); sign-off +0.964 / +0.032
     - yes
   * - B: as A, both FIFOs' registers held at the state channel's east end (scratch settings)
     - 1,686.72 x 1,126.44
     - stopped: 1,563 nets for 420 tracks into the channel's east end
     - +0.269 / +0.012 after the tree
     - not routed
     - no
   * - C: as A on a die 109.44 um narrower, aspect 1.40 (scratch settings)
     - 1,577.28 x 1,126.44
     - no overflow; 789 tracks over the adjusted capacity, all on free tracks
     - +0.651 / +0.098
     - 0 DRC, +1.071 / +0.056 (flow); not signed off
     - no

Floorplan A
-----------

The map banks stand at the west corners of the core, 270.48 um apart, u_gain on the north edge, and the
four wide macros in facing pairs at the east edge, flush with the core's north, east and south edges
(ssw_engine specification, section Compact derivative). Placement put the demodulators and the scheduler
in the middle region beside the west pins, the estimator under u_gain's pin edge and into the state
channel, the wedge generator in the pattern channel and the phase accumulator west of its mouth. The
position-error FIFO went to the state channel beside the estimator and the status FIFO to the pattern
channel. Placed utilisation was 66.63% and the flow's slack +0.936 ns before the tree.

Global routing left no overflow. Where it used the capacity that the layer adjustments keep back, the
router's report gives:

.. code-block:: text

   area                             entries  horizontal  vertical
   whole die                            383         221       656
   state channel west mouth              79          98         9
   pattern channel west mouth            20          18         3
   u_map_even pin edge                    2           0         2
   u_map_odd pin edge                     2           0         2
   east stack east end                   52           1       499

The state channel's west mouth is crowded, as the review of the plan expected, but stays within the
real capacity. The largest excess is at the east end of the stack: the 34 status-port nets run from the
status FIFO in the pattern channel north to the sts_* pins in the 10 um between the macros and the die
edge, on vertical tracks only. Detailed routing finished with 0 violations. The congestion map of the
placed design (``make compact-congestion-picture``, drawn from the router's estimate before the tree)
shows the crowding at the state channel's west mouth:

.. image:: 05_compact_congestion.png
   :width: 800

The worst setup path at the slow corner is an SRAM read, as in the plan's budget, and the worst hold
path an SRAM input (hand-off views of the compact base, reports/func_slow.rpt and func_fast.rpt):

.. code-block:: text

   u_rro.g_macro.u_macro/A_CLK  1.244  ->  A_DOUT[2]  8.020 (access 6.776)  ->  u_rro.rdata[2]/D  8.238
   required 9.198 (capture clock 1.268, uncertainty 0.260, CRPR 0.041, setup 0.362)  slack +0.960 ns
   u_map_odd.macro_din[16]/CLK 0.554 -> Q 0.792 -> buffer 0.904 -> u_map_odd A_DIN[16] 0.906
   required 0.836 (macro clock 0.510, uncertainty 0.050, CRPR -0.019, hold 0.294)  slack +0.070 ns

Sign-off of this layout in the working checkout (commit 9a056e7, not recorded) passed every check but
record, which needs a recorded run: setup +0.964 ns, hold +0.032 ns at fast, utilisation 67.90%, 31,872
placed cells, 28.2 mW and 0.022% static drop. The head-skew change on it added 112 cells and removed 44,
moved none, and passed its own sign-off in the same checkout.

Floorplan B
-----------

The review of the plan proposed the east end of the state channel for both stream FIFOs, beside their
pins. Holding their registers in a region there (x = 1,196 to 1,676.64 um, y = 823.76 to 903.76 um)
made global routing stop, because the router found 1,563 nets that must enter the channel's east end
across an edge of 420 tracks (the router's lines are kept in tools/README.rst, section Log excerpts).
The status FIFO takes four pushed words of 32 bits, from the command unit, the wedge generator, the
scheduler and the estimator, and its write side drew all of them into the channel in place of the 52
port nets that the move saves. Slack after the tree had also fallen to +0.269 ns. The region was
removed, and the flow keeps no region support.

Floorplan C
-----------

With A's arrangement, the die's height is set by the east stack (1,100.24 um of macros and channels in
292 rows) and its width by the map column, the middle region and the stack. To see what limits a
smaller outline, the die was narrowed by 109.44 um to 1,577.28 um, the smallest width at the aspect
floor of 1.4 (1,776,719 um2, 72.7% utilisation at the flow's cell area), with the stack and u_gain moved
west by the same amount and the south pin spans shortened. It routed with no overflow and 0 DRC, and its
flow slack was better than A's. The smaller outline is therefore limited by the aspect rule and the
stack's height, not by routing or timing in this run; a die below about 1,777,000 um2 would need a
different macro arrangement. It was not signed off, and it is not the derivative, whose utilisation is
set at 67.8% on the stated outline (ssw_engine design review, section Compact derivative, C1).
