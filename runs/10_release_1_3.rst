Release 1.3
===========

What was run
------------

``make release`` ran once, uninterrupted, at commit e9c446c, from a clean
clone with an empty build folder, with 8 threads and seed 1 in placement and
routing. It started at 02:37 UTC and ended at 05:19 UTC (2 h 42 min, beside a CI run for its first 14 minutes). It rebuilt all
eight levels from the sources to GDS, ran sign-off with ``--release`` on
each, which compares the figures with runs/signoff.csv, then each level's own
checks with their negative cases and the hand-off views. A ``--release`` run
leaves out the kit's extra DRC rules for a block over 10,000 cells; the
record runs of the two new levels ran them (runs/09_fast.rst).

.. code-block:: text

   SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_spare_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_fast_eco: 31 passed; not applicable: rebuilt, levels, faults
   make release: exit 0

Every own check passed, and every negative case was refused: the floorplan
check's (a turned u_gain, a pin beside a macro, the other outline's
utilisation, and on the speed grade pes_valid one track off, refused by
pin_places alone), the four-state run's and the scan flush's on every
revision, the resolved SDC check's in all eight views folders, the spare report's, the mapper's, the change record's, the
antenna diode step's, the clock advance check's on release 1.0's layout, and
the equivalence checker's on the fast phase accumulator with its carry from
bit 22. The fast phase accumulator was proved equal to release 1.0's module
(the equivalence checker's verdict: equivalent).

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
     - same as record run, build C
   * - ssw_engine_fast_eco
     - 2e4cc35b78539115cf0fad53e287cb4150f01646606c17b2ce089d3e5552e68b
     - same as record run, build C

The six levels of releases 1.0 to 1.2 came out byte for byte as released.
The two levels of the speed grade came out byte for byte as in their record
runs.

The speed grade against release 1.0
-----------------------------------

Figures of the release run (sign-off, base revisions unless noted).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ssw_engine (1.0)
     - ssw_engine_fast (1.3)
   * - clk_core, mode func
     - 8.51 ns (1.0), 7.5 ns (1.3)
     - 8.51 ns
     - 7.5 ns
   * - setup at slow, func
     - 0.26 ns uncertainty, 5% OCV
     - +0.722 ns
     - +0.311 ns
   * - setup at slow, shift and capture (20 ns)
     -
     - +1.473 ns
     - +2.078 ns
   * - hold at slow and fast
     - 0.05 ns uncertainty
     - +0.034 ns
     - +0.059 ns (fast)
   * - port budgets
     - in nanoseconds, unchanged
     - met
     - met; sign-off's sdc item at 7.5 ns
   * - bench
     - 8 samples, 4 in flight, 18 and 4 cycles, no spread
     - 8 / 4 / 18 / 4
     - 8 / 4 / 18 / 4
   * - utilisation
     - 52% (1.0), at most 55% (1.3)
     - 52.05%
     - 52.08% (head-skew revision 52.13%)
   * - power on the workload (typical corner)
     -
     - 28.1 mW at 117.5 MHz
     - 32.2 mW at 133.3 MHz
   * - static drop per rail
     - 3%
     - 0.016%
     - 0.027% (0.33 mV)
   * - hold buffers
     -
     - 655 (361 on an SRAM input)
     - 405 (249 on an SRAM input)
   * - head-skew change
     - at most 300 cells moved, proved equal to the changed RTL
     - 130 added, 46 removed, 0 moved
     - 135 added, 53 removed, 0 moved, 0 resized; equivalence proved with x kept as x; +0.311 / +0.059 ns
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean (and with the kit's extra DRC rules in the record run)

Census by class, before and after
---------------------------------

Failing endpoints and worst slack at 7.5 ns, slow corner, mode func, from
``make fast-census-release-1-0`` and ``make fast-census`` (flow extraction;
runs/09_fast.rst has every mode and corner). No hold endpoint fails in
either layout, and shift and capture have none within 1 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0's layout
     - ssw_engine_fast
   * - phase accumulator
     - 19 failing, -0.291 ns
     - 0, +0.632 ns
   * - SRAM reads (worst macro)
     - 1 failing (u_map_odd), -0.004 ns
     - 0, +0.310 ns (u_map_even)
   * - arithmetic inside one stage
     - 0, +0.074 ns
     - 0, +0.415 ns
   * - pes_ready, sts_ready
     - 0, +0.715 ns
     - 0, +0.765 ns
   * - scan_en, test_mode (the flow's own mode)
     - 0, +0.354 ns
     - 0, +0.921 ns
   * - other
     - 0, +0.525 ns
     - 0, +0.913 ns

Worst paths
-----------

Speed grade's base, sign-off's timing reports of the release run:

.. code-block:: text

   setup, slow:  u_map_even A_CLK 0.952 -> A_DOUT[24] 7.777 (access 6.825) -> 2 buffers -> u_map_even.rdata[24]/D 8.063
                 required 8.374 (capture clock 8.882, uncertainty 0.260, CRPR 0.064, setup 0.312)   slack +0.311 ns
   hold, fast:   u_pat1.macro_din[9] -> u_pat1 A_DIN[9]                                            slack +0.059 ns

Both are at the SRAMs: the read path has the clock advance's 0.53 ns, and
the input path keeps hold with fewer buffers than release 1.0.

Macro clock arrivals
--------------------

Each SRAM's clock against the registers at its pins, from ``make
fast-macro-clock`` in the release run (flow extraction, ns):

.. code-block:: text

   slow                       registers     A_CLK  earliest      mean    latest   advance
   u_gain.g_macro.u_macro            75     0.907     1.314     1.355     1.393     0.407
   u_map_even.g_macro.u_macro        76     0.860     1.363     1.412     1.434     0.503
   u_map_odd.g_macro.u_macro         76     0.859     1.346     1.412     1.439     0.487
   u_pat0.g_macro.u_macro           139     0.793     1.351     1.399     1.443     0.557
   u_pat1.g_macro.u_macro           139     0.748     1.321     1.359     1.368     0.573
   u_rro.g_macro.u_macro            140     0.787     1.332     1.371     1.398     0.544
   u_state.g_macro.u_macro          140     0.598     1.363     1.413     1.430     0.765
   fast
   u_gain.g_macro.u_macro            75     0.394     0.567     0.587     0.604     0.172
   u_map_even.g_macro.u_macro        76     0.398     0.600     0.623     0.640     0.202
   u_map_odd.g_macro.u_macro         76     0.397     0.603     0.626     0.641     0.206
   u_pat0.g_macro.u_macro           139     0.342     0.601     0.620     0.643     0.259
   u_pat1.g_macro.u_macro           139     0.331     0.581     0.600     0.604     0.250
   u_rro.g_macro.u_macro            140     0.341     0.581     0.595     0.608     0.240
   u_state.g_macro.u_macro          140     0.268     0.596     0.615     0.621     0.328

What was not run
----------------

- The kit's extra DRC rules, in this run (see above).
- No sequential proof: no logic of the grade crosses a register.
- Metal fill, and any check inside the SRAMs, as in every release.
