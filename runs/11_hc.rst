High-capacity derivative: floorplan, deep reads, sign-off and head-skew revision
================================================================================

These runs built the layout of ssw_engine_hc (flow/settings_hc.tcl,
hc/design.json, build/hc/) at clk_core 8.51 ns, and its head-skew revision
ssw_engine_hc_eco (build/hc/eco/). All were made with 8 threads and seed 1 in
placement and routing. Figures marked "flow" are the layout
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
   * - C: trial of B with the pattern row at x = 420 um (build/hc_pat420)
     - 2,174.88 x 1,447.74 um
     - +0.257 / -0.674
     - +0.855 / +0.100
     - +0.859 / +0.101
     - +0.842 / +0.071
     - 51.90%
     - 31,623
     - 152
   * - D: the pattern row at x = 420 um (commit 5035529)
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

Build D is the committed layout. The settings of commit 5035529 rebuilt
build/hc from the floorplan stage (``make hc-finish``, 1 min 35 s), and every
DEF from the floorplan to the final one is byte for byte trial C's. Its
global route leaves one gcell edge one track over (vertical, in the west pin
opening), and the detailed route is clean.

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
Trial C moved the pattern row to x = 420 um, which opens a 33.46 um strip of
rows along the whole pin edge. All 192 bits then sat within 33.9 um, and the
floorplan check refused only u_pat0's place against its old target.

The wire costs the far bits little time. Sign-off's worst path in B is one of
them:

.. code-block:: text

   u_map_odd A_CLK 0.976 -> A_DOUT[10] 8.678 (access 7.702) -> u_map_odd.rdata[10]/D 8.681
   required 9.506 (capture clock 10.034, uncertainty 0.260, CRPR 0.057, setup 0.326)   slack +0.825 ns

Pattern row at x = 420 um
-------------------------

The derivative's south pattern row starts at x = 420 um, not at the 390 um of
the architecture. This was decided on the figures above. At 390 um u_pat0's
halo lies 3.46 um from u_map_odd's halo along A_DOUT[0] to A_DOUT[15]
(y = 30 to 178 um), so those 16 read registers cannot stand at their pins
(they land 63 to 175 um away), against the rule that every deep macro's read
registers sit at its pin edge. u_pat1 follows at x = 1,244.48 um, the south
pin spans move 30 um east with the row (scan, test_mode and rst_core_n 470 to
1,170 um, clk_core 1,220 to 1,228 um in the gap, bist_* 1,270 to 1,970 um),
and the floorplan target of u_pat0 is 419 to 421 um. Build D is that layout.

``make hc-deep-reads`` on D's routed layout (the report summed by unit, and
its verdict):

.. code-block:: text

   unit         bits  farthest (um)  mean (um)  over 40 um  cells between
   u_map_even     32          24.8       24.0           0              0
   u_state        64          33.9       31.5           0              0
   u_rro          64          33.9       31.5           0              0
   u_map_odd      32          24.7       24.0           0              0
   PASS deep_reads: 192 deep read bits straight into their registers, the farthest 33.87 um from its pin (at most 40)

The placed layout gives the same (``make hc-deep-reads-placed``), and ``make
hc-deep-reads-bad`` still refuses u_state's register 0 moved to the middle of
the die as the one new fault. Sign-off's worst setup path in D is a read of
u_map_even, whose register stands at its pin:

.. code-block:: text

   u_map_even A_CLK 0.947 -> A_DOUT[30] 8.610 (access 7.663) -> u_map_even.rdata[30]/D 8.610
   required 9.469 (capture clock 9.991, uncertainty 0.260, CRPR 0.061, setup 0.323)   slack +0.859 ns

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

In D's placed census the two map banks read alike:

.. code-block:: text

   func slow setup                      failing  < 0.3 ns  worst ns
     SRAM read u_rro                          0        64     0.257
     SRAM read u_state                        0        64     0.257
     SRAM read u_map_even                     0        32     0.290
     SRAM read u_map_odd                      0        32     0.290
     phase accumulator                        0         0     0.504

Its 1,244 failing endpoints are hold paths before any hold repair, with ideal
clocks (the worst is u_pat0.macro_din[26] into A_DIN[26], -0.673 ns at slow),
as B's 1,300 were. D's routed census has no failing endpoint in any mode at
either corner. Under 1 ns of setup slack at slow it keeps only SRAM read
u_map_even (+0.842 ns) and arithmetic inside one stage (+0.916 ns), and its
worst hold is +0.071 ns at fast (a port path).

Clock advance
-------------

``make hc-macro-clock`` on B (flow extraction). The tree stage moved each
macro's clock up the tree until it led by 0.5 ns. u_state and u_rro went to
the root net, because the nets between were full under the fanout limit of 8.
Release 1.0's layout fails the same check (``make hc-macro-clock-bad``,
advances 0.126 to 0.247 ns). In D the tree stage also put u_map_odd and
u_pat0 on the root net (``clock advance: u_map_odd.g_macro.u_macro on
clknet_0_clk_core, 1.125 ns before 77 registers``), so four macros lead by
about 1.0 ns at slow. Their inputs gain that lead at hold, and the hold
buffers that drive an SRAM input fell from 153 in B to 55 (``make
hc-hold-buffers``: 152 hold buffers in all, against 274).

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

The same report on D:

.. code-block:: text

   slow (ns)                  registers     A_CLK  earliest      mean    latest   advance
   u_gain.g_macro.u_macro            75     0.915     1.511     1.562     1.600     0.597
   u_map_even.g_macro.u_macro        77     0.856     1.518     1.563     1.601     0.662
   u_map_odd.g_macro.u_macro         77     0.532     1.531     1.575     1.595     0.998
   u_pat0.g_macro.u_macro           139     0.521     1.530     1.585     1.636     1.009
   u_pat1.g_macro.u_macro           139     1.043     1.563     1.604     1.644     0.520
   u_rro.g_macro.u_macro            141     0.519     1.522     1.586     1.608     1.003
   u_state.g_macro.u_macro          141     0.565     1.540     1.581     1.622     0.976
   fast (ns)
   u_gain.g_macro.u_macro            75     0.446     0.698     0.718     0.733     0.252
   u_map_even.g_macro.u_macro        77     0.407     0.683     0.702     0.720     0.276
   u_map_odd.g_macro.u_macro         77     0.243     0.686     0.706     0.717     0.443
   u_pat0.g_macro.u_macro           139     0.235     0.685     0.710     0.732     0.450
   u_pat1.g_macro.u_macro           139     0.497     0.715     0.730     0.740     0.218
   u_rro.g_macro.u_macro            141     0.226     0.703     0.719     0.729     0.477
   u_state.g_macro.u_macro          141     0.270     0.692     0.712     0.729     0.422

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

Sign-off of build D
-------------------

``signoff run signoff/ssw_engine_hc.toml -j 8 --out build/signoff/hc_try2``
on D, with the kit's extra DRC rules (36 minutes):

.. code-block:: text

   SIGNOFF FAIL ssw_engine_hc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

As on B, every check but the record passed. The table sets D and its
head-skew revision against B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Build B
     - Build D
     - ssw_engine_hc_eco on D
   * - setup at slow, func
     - 8.51 ns, 0.26 ns uncertainty, 5% OCV
     - +0.825 ns (u_map_odd read)
     - +0.859 ns (u_map_even read)
     - +0.859 ns (u_map_even read)
   * - setup at typical and fast, func
     -
     - +2.884, +3.345 ns
     - +2.993, +3.403 ns
     - +2.993, +3.403 ns
   * - hold at slow, typical and fast, every mode
     - 0.05 ns uncertainty
     - +0.246, +0.133, +0.061 ns
     - +0.220, +0.121, +0.062 ns
     - +0.220, +0.121, +0.062 ns
   * - setup at slow, shift and capture (20 ns)
     -
     - +2.099 ns (recovery from rst_core_n)
     - +1.731 ns (recovery from rst_core_n)
     - +1.731 ns
   * - deep read bits over 40 um from their pins
     - none
     - 16 (farthest 175.4 um)
     - none (farthest 33.9 um)
     - none (farthest 33.9 um)
   * - clock lead of the deep macros at slow
     - at least 0.45 ns
     - 0.657 to 0.994 ns
     - 0.662 to 1.003 ns
     - 0.662 to 1.004 ns
   * - hold buffers (at SRAM inputs)
     -
     - 274 (153)
     - 152 (55)
     - 153 (55)
   * - global route over the adjusted capacity
     -
     - 4 gcell edges, 1 track each
     - 1 gcell edge, 1 track
     - no new global route
   * - placed cells, synthesis cells, registers
     - about 31,000
     - 31,174, 26,205, 4,818
     - 31,623, 26,205, 4,818
     - 31,718, 26,200, 4,826
   * - utilisation (routed)
     - 52%, within 51% to 53%
     - 51.91%
     - 51.90%
     - 51.94%
   * - clock arrival at the flip-flops, mean (slow, fast)
     -
     - 1.619, 0.709 ns
     - 1.643, 0.734 ns
     - 1.646, 0.735 ns
   * - static drop, worst rail
     - 3% per rail
     - 0.029% (0.35 mV)
     - 0.022% (0.26 mV)
     - 0.022% (0.26 mV)
   * - power on the workload (typical)
     -
     - 29.1 mW
     - 29.1 mW
     - 29.2 mW
   * - bench
     - 1,024 wedge and 2,048 spiral indices, 18 and 4 cycles
     - 1,024 / 2,048, 18 / 4, no spread
     - 1,024 / 2,048, 18 / 4, no spread
     - 1,024 / 2,048, 18 / 4, no spread
   * - mutants, coverage
     -
     - 29 of 30 and 20 of 20, 99.4% / 98.4%
     - 29 of 30 and 20 of 20, 99.4% / 98.4%
     - 29 of 30 and 20 of 20, 99.4% / 98.4%
   * - DRC with the kit's extra rules, LVS, antennas, electrical
     - clean
     - clean
     - clean
     - clean

The worst hold path at fast in D is the scan path from scan_in[4] into the
SCD pin of u_pat0.macro_din[60]. The recovery paths of the test modes run
from rst_core_n through the reset bypass to g_channel[1].u_demod.res_zone[4],
whose pin moved 30 um east with the south row.

On D's routed layout the floorplan check passed 31 of 31 items (``make
hc-check-floorplan-routed``, with ``place_u_pat0: 420.00 um from the west
edge (419 to 421)``) and refused its three negative cases (``make
hc-check-floorplan-bad``, ``hc-check-floorplan-pin-bad`` and
``hc-check-floorplan-utilisation-bad``). The deep read report and the clock
advance check passed and refused their negative cases. The four-state run and
the scan flush of D's routed netlist passed (``XSTATE PASS: no control output
unknown in reset or in 300 cycles after it``, ``SCAN PASS: 8 chains shift at
20.0 ns``), and both refused their negative cases. The supply feed points
regenerated from D's routed DEF (``make hc-power-sources``) are the committed
file byte for byte, since the TopMetal1 straps did not move.

Head-skew revision
------------------

The revision ran on D's routed database as release 1.0's is run, with the
level's own patch (``make hc-eco-src hc-eco-synth hc-eco-layout
hc-eco-equiv``). The ECO script needed no change for the derivative.
Synthesis of the patched RTL gave 26,207 cells and 4,826 registers (eight
more than the base). The cone step reused 87 of the 202 cone gates and added 115:

.. code-block:: text

   cone gates 202, reused 87, added 115; registers 29, reconnected 21, created 8
   eco cells added 123, removed 55
   eco cells: base 31630, now 31725, moved 0, resized 0, nets rerouted 205

Repair then buffered two nets over the fanout limit (27 buffers) and added one
hold buffer, so the revision has 150 cells added, 55 removed, none moved and
none resized, against a limit of 300 moved. The eight skew flops joined
existing clock leaves that drive no macro clock pin (clknet_leaf_251 with
five of them, clknet_leaf_247 with two, clknet_leaf_228 with one, none over
8 sinks) and scan chains 1 to 5, which now hold 602 to 604 flops. No clock
buffer was added or moved, and every macro's clock lead at slow and fast is
within 0.001 ns of D's. The new paths keep +2.424 ns at slow in the flow
(u_scheduler.skew[1] to u_map_odd.macro_addr[9]). The routed netlist was
proved equal to the patched RTL with an x kept as x, with scan_en and
test_mode held at 0 (the equivalence checker's log excerpt is in tools/).

``signoff run signoff/ssw_engine_hc_eco.toml -j 8 --out
build/signoff/hc_eco_try1``, with the kit's extra DRC rules (37 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 240 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  bench        15 of 15 items passed, 98 s
   SIGNOFF FAIL ssw_engine_hc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Sign-off counts 150 cells added, 55 removed, 0 resized and 0 moved, and 345
nets rerouted. The netlist checks ran on the revision's DEF as eco-signoff
runs them (``make hc-xstate hc-xstate-bad hc-scan-flush hc-scan-flush-bad
FINAL_DEF=build/hc/eco/final.def TESTS_OUT=build/hc/eco/tests``): XSTATE PASS
and SCAN PASS, and both negative cases refused (``SCAN FAIL: chain 3 has 603
flops, the layout stitched 604``).

Hand-off views
--------------

``make hc-views hc-check-views-sdc-bad hc-check-views-standalone`` wrote D's
views into build/hc/views, and ``make hc-eco-views`` with the two checks on
build/hc/eco/views wrote the revision's, as the signoff-level recipe does.
Each set holds the database, DEF, GDS, abstract, netlist, slow and fast timing
views and parasitics, and a resolved SDC for each mode and corner. All 24
resolved port slacks of each set match their reference pin, each set reads in
the static timer alone with no warning, and both negative cases were refused
in each. The drop excerpt of each set comes from the sign-off runs above
(build/signoff/hc_try2 and hc_eco_try1, named for the views by
SIGNOFF_OUT=build/signoff/hc_handoff).

.. code-block:: text

   views build/hc/views func slow: worst setup slack 0.842 ns, worst hold slack 0.223 ns
   views build/hc/views func fast: worst setup slack 3.305 ns, worst hold slack 0.071 ns
   views build/hc/eco/views func slow: worst setup slack 0.842 ns, worst hold slack 0.223 ns
   views build/hc/eco/views func fast: worst setup slack 3.305 ns, worst hold slack 0.071 ns

doc/layout_hc.png is drawn by ``make hc-picture`` from D's routed DEF.

Record runs
-----------

Both levels of build D were signed off with ``--record`` in the working
checkout from commit 2605c73, with the kit's extra DRC rules, on build D's
files (final DEF SHA-256 77d15b917f81... for the base and ff0a62c95c2c... for
the revision). These runs wrote the levels' rows in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ssw_engine_hc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_hc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path at slow is a read of u_map_even, straight from the pin
into its register, and the worst hold path at fast a scan input into u_pat0's
data register (sign-off's timing reports of the base):

.. code-block:: text

   u_map_even A_CLK 0.947 -> A_DOUT[30] 8.610 (access 7.663) -> u_map_even.rdata[30]/D 8.610
   rdata[30]/CLK 9.991, uncertainty -0.260, pessimism +0.061, setup -0.323: required 9.469, slack +0.859
   scan_in[4] 0.740 -> scan_in_buffer_4 -> u_pat0.macro_din[60]/SCD 0.801
   macro_din[60]/CLK 0.779, uncertainty +0.050, hold -0.090: required 0.739, slack +0.062

Not run, and open
-----------------

- At the time of these runs the release run of release 1.4 had not been
  made; it is recorded in runs/12_release_1_4.rst. The eight released
  levels were rebuilt with this release's shared scripts to their final DEFs
  in a clean clone at commit 9390ff1 with an empty build folder (``make
  finish eco-layout THREADS=8``, and the same with the ``fast-``,
  ``compact-`` and ``spare-`` prefixes). All eight DEFs came out byte for
  byte as released (8078eec2..., 75e6a7e3..., 3fff519b..., 2e4cc35b...,
  a3c74240..., 8adc6c9d..., 4caf423e..., 13562ce4...). Sign-off was not run
  on that rebuild.
- The base's synthesized netlist was kept for build D (make was given
  ``-o build/hc/synth/ssw_engine.v``): the design description had changed
  only in its bench runs since that synthesis, and sign-off's size and rtl
  checks passed on it.
- The census uses the flow's nominal extraction and keeps only endpoints
  under 1 ns of slack. No census was run on the head-skew revision.
- The views' timing reports use the flow's extraction, so their slacks differ
  from sign-off's by a few tens of picoseconds (+0.842 against +0.859 ns).
