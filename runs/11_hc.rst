High-capacity derivative: floorplan, deep reads and first sign-off
==================================================================

These runs built the layout of ssw_engine_hc (flow/settings_hc.tcl,
hc/design.json, build/hc/) at clk_core 8.51 ns. All were made with 8 threads
and seed 1 in placement and routing. Figures marked "flow" are the layout
flow's own, with nominal extraction; the others are sign-off's.

Scratch floorplan
-----------------

Before the derivative's RTL was written, release 1.0's RTL with the wrapper
pointed at the 1,024-word macros and a 10-bit bist_addr was synthesized into
a scratch folder (not kept) and taken through the floorplan and power grid
stages. The grid check found every shape of VDD and VSS connected, and
scripts/power_sources.py wrote the first signoff/ssw_engine_hc.power.toml
from that grid stage's DEF.

The deep read stage (flow/deep_reads.tcl) was developed on the same netlist.
Three tries failed before it worked:

- A read register marked dont_touch stopped the scan stitching
  (``ODB-0370 Attempt to disconnect term SCD of dont_touch instance``). Only
  the read net is now dont_touch.
- Fixed registers inside the head-skew rooms, which are partial placement
  blockages, failed the placement check of the detailed placement stage
  (``DPL-9532 31 of them are fixed and lie under a placement blockage``).
- Left as placed cells after global placement, the same registers were
  pushed out of the rooms by the scan stage's repair, up to 120 um from their
  pins.

The stage now puts every register FIRM on the nearest free site outside any
blockage, and the rooms start 20 um further east, so that the column of read
registers stands between the halo and the room.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Outline
     - Placed, ideal clocks (flow)
     - After the tree (flow)
     - Global route (flow)
     - Routed (flow)
     - Utilisation, routed
     - Placed cells
     - Hold buffers
   * - A: first outline (commit d032835)
     - 2,174.88 x 1,459.08 um
     - +0.205 / -0.674
     - +0.693 / +0.100
     - +0.641 / +0.100
     - +0.631 / +0.053
     - 51.57%
     - 31,589
     - 481
   * - B: outline set at RTL freeze (commit d4b6c72)
     - 2,174.88 x 1,447.74 um
     - +0.205 / -0.664
     - +0.773 / +0.100
     - +0.789 / +0.100
     - +0.826 / +0.075
     - 51.91%
     - 31,174
     - 274
   * - C: trial of B with the pattern row at x = 420 um (not kept)
     - 2,174.88 x 1,447.74 um
     - +0.257 / -0.674
     - +0.855 / +0.100
     - +0.859 / +0.101
     - +0.842 / +0.071
     - 51.90%
     - 31,623
     - 152

Each pair is setup at slow and hold. The synthesized netlist has 26,212
cells and 4,818 registers. Every build routed with no violation from the
router's checker and no antenna fault. Placed hold is before any repair.

Build A was the first full pass with the derivative's RTL. It routed at
51.57% of its core (552,122 um2 of cells and 1,044,107 um2 of macros), so
the outline was set again from it. Three rows fewer (11.34 um) give 51.98%
at A's cell area with the width kept. Narrowing the die would break the
2,150 um floor before the area came out right. Build B is that outline, with
every macro, room and pin span moved with the die's new height, and landed at
51.91%.

B's global route left 4 gcell edges one track over the router's adjusted
capacity, all on free tracks (``make hc-congestion``), and its detailed route
was clean. A had none over.

Deep reads
----------

``make hc-deep-reads`` on B's routed layout:

.. code-block:: text

   unit         bits  farthest (um)  mean (um)  over 40 um  cells between
   u_map_even     32          24.8       24.0           0              0
   u_state        64          33.9       31.5           0              0
   u_rro          64          33.9       31.5           0              0
   u_map_odd      32         175.4       71.6          16              0
   FAIL deep_reads: 16 of 192 deep read bits with a cell between, no single register or over 40 um

No read bit has a buffer, and the registers did not move from placement to
the routed layout. The 16 bits over 40 um are u_map_odd's A_DOUT[0] to
A_DOUT[15]. Their pins lie between y = 30 and 178 um on the bank's east
edge, where u_pat0's halo begins 3.46 um from the bank's halo and leaves no
row. Their registers stand north of that halo, 63 to 175 um from the pins.
Trial C moves the pattern row to x = 420 um, which opens a 33.5 um strip of
rows along the whole pin edge. All 192 bits then sit within 33.9 um, and the
floorplan check refuses only u_pat0's place (its target is 389 to 391 um).
The row stays at x = 390 um, as the architecture places it, until that is
decided.

The wire costs the far bits little time. Sign-off's worst path in B is one of
them:

.. code-block:: text

   u_map_odd A_CLK 0.976 -> A_DOUT[10] 8.678 (access 7.702) -> u_map_odd.rdata[10]/D 8.681
   required 9.506 (capture clock 10.034, uncertainty 0.260, CRPR 0.057, setup 0.326)   slack +0.825 ns

Census and the fallback
-----------------------

``make hc-census-placed`` timed A's placed layout with ideal clocks, so the
macro and its registers were clocked together. Every deep read met 8.51 ns
before any clock advance, so no read needs the fallback stage:

.. code-block:: text

   func slow setup                      failing  < 0.3 ns  worst ns
     SRAM read u_map_odd                      0        32     0.205
     SRAM read u_rro                          0        64     0.257
     SRAM read u_state                        0        64     0.257
     SRAM read u_map_even                     0        32     0.290
     phase accumulator                        0         0     0.812

The far u_map_odd bits cost about 0.09 ns against u_map_even, whose
registers all sit at the pins. The routed census of B (``make hc-census``)
has no failing endpoint in any mode at either corner. Its setup classes at
slow start with SRAM read u_map_odd (+0.826 ns), u_map_even (+0.847 ns),
arithmetic inside one stage (+0.882 ns) and the phase accumulator
(+0.899 ns), and its worst hold is +0.075 ns at fast.

Clock advance
-------------

``make hc-macro-clock`` on B (flow extraction). The tree stage moved each
macro's clock up the tree until it led by 0.5 ns. u_state and u_rro went to
the root net, because the nets between were full under the fanout limit of 8.
Release 1.0's layout fails the same check (``make hc-macro-clock-bad``,
advances 0.126 to 0.247 ns).

.. code-block:: text

   slow (ns)                  registers     A_CLK  earliest      mean    latest   advance
   u_gain.g_macro.u_macro            75     0.836     1.506     1.551     1.605     0.670
   u_map_even.g_macro.u_macro        77     0.852     1.517     1.557     1.591     0.665
   u_map_odd.g_macro.u_macro         77     0.873     1.530     1.571     1.585     0.657
   u_pat0.g_macro.u_macro           139     0.866     1.534     1.563     1.630     0.668
   u_pat1.g_macro.u_macro           139     1.072     1.584     1.599     1.613     0.512
   u_rro.g_macro.u_macro            141     0.514     1.509     1.573     1.603     0.994
   u_state.g_macro.u_macro          141     0.510     1.480     1.543     1.609     0.970
   fast (ns)
   u_gain.g_macro.u_macro            75     0.388     0.665     0.694     0.725     0.277
   u_map_even.g_macro.u_macro        77     0.415     0.686     0.708     0.720     0.271
   u_map_odd.g_macro.u_macro         77     0.435     0.699     0.716     0.720     0.264
   u_pat0.g_macro.u_macro           139     0.428     0.701     0.713     0.738     0.272
   u_pat1.g_macro.u_macro           139     0.500     0.720     0.726     0.732     0.219
   u_rro.g_macro.u_macro            141     0.255     0.667     0.696     0.723     0.412
   u_state.g_macro.u_macro          141     0.256     0.683     0.705     0.730     0.427

Sign-off of build B
-------------------

``signoff run signoff/ssw_engine_hc.toml -j 8 --out build/signoff/hc_try1``
on B, with the kit's extra DRC rules (37 minutes):

.. code-block:: text

   SIGNOFF FAIL ssw_engine_hc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for ssw_engine_hc: run once with --record, and commit it

Every check but the record passed. No figures have been recorded for the
level yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Build B
   * - setup at slow, func
     - 8.51 ns, 0.26 ns uncertainty, 5% OCV
     - +0.825 ns (u_map_odd A_DOUT[10] to its read register)
   * - hold, func
     - 0.05 ns uncertainty
     - +0.246 ns at slow, +0.061 ns at fast (scan_in[7] to u_pat1.macro_din[59] SCD)
   * - shift and capture at 20 ns, slow
     -
     - +2.099 ns (recovery from rst_core_n), setup +4.941 ns
   * - hold, shift and capture
     -
     - +0.246 ns at slow, +0.061 ns at fast
   * - static drop
     - 3% per rail
     - VDD 0.03% (0.35 mV), VSS 0.02% (0.22 mV)
   * - power on the workload (typical)
     -
     - 29.1 mW
   * - utilisation (floorplan check, routed)
     - 52%, within 51% to 53%
     - 51.91%
   * - die
     - 3,080,000 to 3,260,000 um2, at least 2,150 um wide, aspect 1.4 to 1.6
     - 3,148,666 um2, 2,174.88 um, 1.502
   * - bench
     - 1,024 wedge and 2,048 spiral indices, 18 and 4 cycles
     - 1,024 / 2,048, 18 / 4, no spread
   * - DRC, LVS, antennas, electrical
     - clean
     - clean

The floorplan check passed 31 of 31 items on B's routed layout (``make
hc-check-floorplan-routed``) and refused its three negative cases: u_gain
turned, pes_valid beside u_gain, and the compact outline's utilisation.
``make hc-deep-reads-bad`` refuses u_state's register 0 moved to the middle
of the die as one new fault. The placed netlist of B was proved equal to the
RTL (``make hc-equivalence``), and sign-off's early check passed on the
placed DEF (``make hc-early``).

Not run, and open
-----------------

- The deep read check fails on u_map_odd's 16 lowest bits, as above. Moving
  the pattern row to x = 420 um closes it (trial C). It is not done, since
  the architecture keeps the row at x = 390 um.
- Sign-off was not run with ``--record``, so the record check fails and
  runs/signoff.csv has no row for the level.
- The head-skew revision was not built: eco/hc_head_skew.patch does not
  exist yet.
- No hand-off views were written, and the layout picture doc/layout_hc.png
  was not drawn.
- The census uses the flow's nominal extraction and keeps only endpoints
  under 1 ns of slack.
