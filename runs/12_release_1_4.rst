Release 1.4
===========

What was run
------------

``make release`` ran once, uninterrupted, at commit 77d3cf6, from a clean
clone with an empty build folder, with 8 threads and seed 1 in placement and
routing. It started at 11:20 UTC and ended at 14:37 UTC (3 h 16 min, exit 0).
It rebuilt all ten levels from the sources to GDS, ran sign-off with
``--release`` on each, which compares the figures with runs/signoff.csv, then
each level's own checks with their negative cases and the hand-off views. A
``--release`` run leaves out the kit's extra DRC rules for a block over
10,000 cells. The record runs of the two new levels ran them
(runs/11_hc.rst).

A first start at 11:09 UTC, from a clone in a folder where sign-off found no
locked limits to compare, was stopped 11 minutes in, during release 1.0's
sign-off, because its lock item was not applicable. The run above was
started again from a new clone where the lock item compares. Nothing from
the first start was kept.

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
   make release: exit 0

Every own check passed, and every negative case was refused. On the
derivative these were the floorplan check's three (a turned u_gain, pes_valid
beside a macro, the compact outline's utilisation), the deep read report's
(u_state's read register 0 moved away from its pin), the clock advance
check's (release 1.0's layout, whose SRAMs are clocked with their
registers), the four-state run's and the scan flush's on both revisions, and
the resolved SDC check's and the standalone read's in both views folders.
The derivative's head-skew revision was proved equal to its patched RTL
(the equivalence checker's verdict: equivalent), and the phase accumulator of the speed grade to
release 1.0's module, with its negative case refused.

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
     - same as record run, build D
   * - ssw_engine_hc_eco
     - ff0a62c95c2cc5e970aa4b87ab50829eddf2cb9ba55de3adf6c72b3118422151
     - same as record run, build D

The eight levels of releases 1.0 to 1.3 came out byte for byte as released,
with the shared scripts that the derivative changed. The two levels of the
derivative came out byte for byte as in their record runs, whose netlist had
been kept across a change of the design description's bench runs
(runs/11_hc.rst): the release run synthesized it again from the sources and
placed and routed it to the same DEF.

The derivative against release 1.0
----------------------------------

Figures of the release run (sign-off, base revisions unless noted).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ssw_engine (1.0)
     - ssw_engine_hc (1.4)
   * - clk_core, mode func
     - 8.51 ns
     - 8.51 ns
     - 8.51 ns
   * - setup at slow, func
     - 0.26 ns uncertainty, 5% OCV
     - +0.722 ns
     - +0.859 ns (revision +0.859 ns)
   * - setup at slow, shift and capture (20 ns)
     -
     - +1.473 ns
     - +1.731 ns (revision +1.731 ns)
   * - hold at slow and fast
     - 0.05 ns uncertainty
     - +0.034 ns
     - +0.062 ns at fast, +0.220 ns at slow (revision +0.062 ns)
   * - bench
     - 8 samples, 4 in flight, 18 and 4 cycles, no spread
     - 8 / 4 / 18 / 4
     - 8 / 4 / 18 / 4
   * - indices in the status words
     - at least 1,024 wedges and 2,048 spirals
     -
     - 1,024 / 2,048
   * - crossing latency
     - 18 cycles, 19 only with the fallback read stage
     - 18
     - 18 for every crossing (no fallback stage)
   * - die
     - 3,080,000 to 3,260,000 um2, at least 2,150 um wide, aspect 1.4 to 1.6
     - 1,922.88 x 1,281.42 um
     - 2,174.88 x 1,447.74 um, 3,148,661 um2, aspect 1.50
   * - utilisation
     - 52%
     - 52.05%
     - 51.90% (revision 51.94%)
   * - placed standard cells
     -
     - 31,670
     - 31,623 (revision 31,718)
   * - power on the workload (typical corner)
     -
     - 28.1 mW, of which the macros 0.31 mW
     - 29.1 mW, of which the macros 0.33 mW (revision 29.2 mW)
   * - static drop per rail
     - 3%
     - 0.016%
     - 0.022% (0.26 mV)
   * - hold buffers
     -
     - 655 (361 on an SRAM input)
     - 152 (55 on an SRAM input, 73 on chains that end at one)
   * - head-skew change
     - at most 300 moved, proved equal to the changed RTL
     - 130 added, 46 removed, 0 moved
     - 150 added, 55 removed, 0 moved, 0 resized; proved
   * - mutants, coverage
     - at least 26 of 30
     - 30 of 30
     - 29 of 30; 99.4% of lines, 98.4% of branches
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean (and with the kit's extra DRC rules in the record runs)

The macros' share of the power is sign-off's figure from the kit's SRAM
views, so it holds only what those views model. The hold buffers were
counted after the run on its routed DEF (``python3 scripts/hold_buffers.py``,
as ``make hc-hold-buffers`` runs it).

Deep reads
----------

``make hc-deep-reads`` in the release run, summed by unit:

.. code-block:: text

   unit         bits  farthest (um)  mean (um)  over 40 um  cells between
   u_map_even     32          24.8       24.0           0              0
   u_map_odd      32          24.7       24.0           0              0
   u_state        64          33.9       31.5           0              0
   u_rro          64          33.9       31.5           0              0
   PASS deep_reads: 192 deep read bits straight into their registers, the farthest 33.87 um from its pin (at most 40)

The routed census of the release run (``make hc-census``, flow extraction,
every mode at slow and fast, endpoints under 1 ns of slack) has no failing
endpoint. Its only SRAM read class is u_map_even at +0.842 ns at slow. The
reads of u_map_odd, u_state and u_rro are not listed, so each keeps at least
1 ns. Under 1 ns of setup slack it keeps only that read and the arithmetic
inside one stage (+0.916 ns), and its worst hold is +0.071 ns at fast (a port
path). No deep read needs the fallback stage, so the crossing latency stays
18 for every crossing, as the bench measured.

Worst paths
-----------

Sign-off's timing reports of the derivative's base in the release run:

.. code-block:: text

   setup, slow:  u_map_even A_CLK 0.947 -> A_DOUT[30] 8.610 (access 7.663) -> u_map_even.rdata[30]/D 8.610
                 required 9.469 (capture clock 9.991, uncertainty 0.260, CRPR 0.061, setup 0.323)   slack +0.859 ns
   hold, fast:   scan_in[4] 0.740 -> scan_in_buffer_4 -> u_pat0.macro_din[60]/SCD 0.801
                 required 0.739 (capture clock 0.779, uncertainty 0.050, hold -0.090)              slack +0.062 ns

The read of u_map_even goes straight from the pin into its register, and the
worst hold path is a scan input into u_pat0's data register.

Macro clock arrivals
--------------------

Each SRAM's clock against the registers at its pins, from ``make
hc-macro-clock`` in the release run (flow extraction, ns):

.. code-block:: text

   slow                       registers     A_CLK  earliest      mean    latest   advance
   u_gain.g_macro.u_macro            75     0.915     1.511     1.562     1.600     0.597
   u_map_even.g_macro.u_macro        77     0.856     1.518     1.563     1.601     0.662
   u_map_odd.g_macro.u_macro         77     0.532     1.531     1.575     1.595     0.998
   u_pat0.g_macro.u_macro           139     0.521     1.530     1.585     1.636     1.009
   u_pat1.g_macro.u_macro           139     1.043     1.563     1.604     1.644     0.520
   u_rro.g_macro.u_macro            141     0.519     1.522     1.586     1.608     1.003
   u_state.g_macro.u_macro          141     0.565     1.540     1.581     1.622     0.976
   fast
   u_gain.g_macro.u_macro            75     0.446     0.698     0.718     0.733     0.252
   u_map_even.g_macro.u_macro        77     0.407     0.683     0.702     0.720     0.276
   u_map_odd.g_macro.u_macro         77     0.243     0.686     0.706     0.717     0.443
   u_pat0.g_macro.u_macro           139     0.235     0.685     0.710     0.732     0.450
   u_pat1.g_macro.u_macro           139     0.497     0.715     0.730     0.740     0.218
   u_rro.g_macro.u_macro            141     0.226     0.703     0.719     0.729     0.477
   u_state.g_macro.u_macro          141     0.270     0.692     0.712     0.729     0.422

Every deep macro leads its registers by at least the 0.45 ns needed at slow.
u_map_odd, u_pat0, u_rro and u_state hang on the root net and lead by about
1.0 ns, which the README lists as a weak point.

After the release commit
------------------------

The commits after 77d3cf6 add the differential bench (``make hc-diff``,
tests/, scripts/, tools/ and two lines of the Makefile), the design review's
finding T3, and this record with the README. None of them changes a source,
constraint, setting or script that a level's build or sign-off reads.
``make hc-diff`` runs release 1.0 and the derivative side by side in one
simulation on the same stimulus, inside the ranges that both share, and
compares all ten outputs every cycle, with the derivative's CROSSING and
SKIPPED words moved back to release 1.0's layout. At commit 718c65b, seeds 1
to 100 compared 16,199,380 cycles with no difference. They held a second
SKIPPED word behind the first 245 times and let run fall between a wedge's
map read and its decision 785 times, and ``make hc-diff-bad`` refuses a
scheduler that drops the second word. In 233 of those falls run rose again
inside the window and both levels armed the spiral, which the interface's
row on that case, read literally, forbids (design review T3, open).

What was not run
----------------

- The kit's extra DRC rules, in this run (see above).
- The census and the views' own timing reports use the flow's nominal
  extraction. No census was run on the head-skew revisions.
- Sign-off's rtl check rests 21 of about 16,000 compare points
  (u_estimator.p_meas) on 20,000 random cycles on every level, as in earlier
  releases.
- Sign-off's mutant draw leaves u_estimator.live[11] stuck at 1 on both
  derivative levels, u_phase_acc.timer_next[12] stuck at 0 on both levels
  of the speed grade, and the control mutant of g_channel[0].u_demod.beat_late
  on the head-skew revisions of releases 1.0 to 1.2, as listed in the README.
- Metal fill, and any check inside the SRAMs, as in every release.
