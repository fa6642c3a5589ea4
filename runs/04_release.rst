Release 1.0
===========

What was run
------------

All runs on the same RTL, with 8 threads and seed 1 for placement and routing:

1. ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 3ce989c, after the stream
   FIFO's storage access was guarded (hand-off review V1). It rebuilt both revisions, passed sign-off
   on both, and renewed runs/signoff.csv (commit 24bee20). Sign-off refuses to record in a release run,
   so the figures are recorded in a run of their own first.
2. ``make release`` at commit 24bee20 in a clean clone with an empty build folder. Both revisions passed
   sign-off with the release bars, but its log showed the head-skew revision built three times: the
   layout picture, a prerequisite of the revision's patched sources, was remade and dated back in each
   make call, and the copy of the changed cones into the placed design followed Python's string hashing
   (72 to 74 of 177 gates reused). The revision signed off in that run was the first build, while its
   views came from the third, so this run does not stand as the release.
3. Commits 61fa9ef (cones copied in sorted order: six hash seeds, one result) and af225a2 (the picture
   left out of the prerequisites), then ``make eco-signoff eco-views SIGNOFF_FLAGS=--record`` in the
   working checkout at af225a2: the head-skew revision built once, passed, and its rows of
   runs/signoff.csv were renewed (commit 5fb5dbd).
4. ``make release`` at commit 5fb5dbd, in a new clean clone with an empty build folder: the release run.
   It synthesised the RTL, ran the layout stages to GDS, ran sign-off with its release bars
   (``--release``) on the base revision, the project's own checks on its routed netlist, the hand-off
   views with their check and its negative case, then built the head-skew revision on the base's
   routed database, its equivalence with the patched RTL, its sign-off with the release bars, the same
   netlist checks and its views.

The release run built the head-skew revision once. Its final DEFs are byte for byte those of the record
runs (SHA-256 8078eec26710... for the base revision at 3ce989c, 75e6a7e3c2c2... for the head-skew
revision at af225a2), and its figures passed sign-off's record check against them.

Verdicts of the release run:

.. code-block:: text

   SIGNOFF PASS ssw_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_floorplan: 26 passed, 0 failed
   XSTATE PASS, SCAN PASS (base revision)
   resolved SDCs: 24 of 24 port comparisons ok (base revision)
   the check of the resolved SDC refuses one without the clock arrival
   equivalence of the head-skew revision's routed netlist: proved, x kept as x
   SIGNOFF PASS ssw_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   XSTATE PASS, SCAN PASS (head-skew revision)
   resolved SDCs: 24 of 24 port comparisons ok (head-skew revision)

The negative cases of the own checks failed as they must: the four-state run without a reset
(``XSTATE FAIL: cmd_ready unknown in reset``), the scan flush through a netlist whose chain 3 skips a
flop (``SCAN FAIL: chain 3 has ...``), and the resolved SDC without the clock arrival (``FAIL func slow
in_setup`` and ``in_hold``).

What was not run, or ran with less:

- The lock check was not applicable in the clean clone, which has no locked folder beside it; it passed
  in the record runs' working checkout, against the locked limits of this release (cells = 31,000 and
  the die-area goal).
- A ``--release`` run of a block over 10,000 cells leaves out the kit's extra DRC rules. The record runs
  ran them and passed (drc in 1,192 s for the base revision at 3ce989c, 1,291 s for the head-skew
  revision at af225a2); whether they ran on the same DEF as the release run is stated above. Metal
  density was checked in no run: the block carries no metal fill (integration notes, section Metal
  fill).
- The record check was not applicable in the record runs, which wrote the figures; the release run
  compared its figures with them.
- ``make ci`` is not part of the release run. It ran through .ci/run in fresh clones with an empty HOME
  at 026f6de, which differs from the release commit in these records only, and at 9452d11, after the
  standalone read of the views was added: ``ci: 6 of 6 steps passed, 0 failed`` in 1 min 48 s and
  1 min 47 s.

Before and after
----------------

Sign-off's figures, run 03_signoff (commit c9fca1f) against this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine 03
     - ssw_engine 1.0
     - ssw_engine_eco 03
     - ssw_engine_eco 1.0
   * - setup slack, func, slow (ns)
     - +0.943
     - +0.722
     - +0.943
     - +0.721
   * - setup slack, shift and capture, slow (ns)
     - +1.963
     - +1.473
     - +1.956
     - +1.472
   * - hold slack, worst of all modes and corners (ns)
     - +0.050
     - +0.034
     - +0.051
     - +0.034
   * - clock latency, mean at slow (ns); skew (ns)
     - 1.340; 0.109
     - 1.449; 0.169
     - 1.340; 0.108
     - 1.451; 0.169
   * - cells after synthesis
     - 26,061
     - 26,136
     - 26,117
     - 26,140
   * - placed standard cells
     - 31,782
     - 31,670
     - 31,876
     - 31,755
   * - cell area (um2)
     - 553,312
     - 551,102
     - 554,606
     - 552,320
   * - utilisation
     - 52.14%
     - 52.05%
     - 52.20%
     - 52.10%
   * - power, workload, typical (mW)
     - 28.6
     - 28.1
     - 28.6
     - 28.2
   * - static drop, worst rail
     - 0.017% (0.21 mV)
     - 0.016% (0.19 mV)
     - 0.017% (0.21 mV)
     - 0.016% (0.19 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - lines and branches covered
     - 99.4% and 97.7%
     - 99.4% and 97.3%
     - 99.4% and 97.7%
     - 99.4% and 97.3%
   * - mutants caught, all and control
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 95%
   * - head-skew change: cells added, removed, moved (sign-off's count)
     -
     -
     - 136, 42, 0
     - 130, 46, 0

Only the stream FIFO's RTL changed between the runs (and scripts that write views and reports). The
changed FIFO gave a different synthesis of the whole block, and the layout changed with it. The worst
setup path is now in the phase accumulator (below); the tree came out 0.11 ns longer with 0.06 ns more
skew. The branch coverage fell because the FIFO's range guards add branches that no pointer value
reaches (a read or write past the last word). The head-skew revision's draw of control mutants now
includes the lost reset of g_channel[0].u_demod.beat_late, which survives: beat_late is read only with
beat_valid, which is reset and then set only by the same accepted beat that writes beat_late, so no
test can observe it, and sign-off's proof of that did not finish within its time limit.

Equivalence now keeps an x of the RTL as x in both revisions (tools/README.rst, section Equivalence).
``make eco-equiv`` on the head-skew revision's routed netlist passed in the release run (proved);
``make equivalence`` on the base revision's placed netlist is part of ``make ci`` and passed there at
026f6de and 9452d11, as it did at 39df7a4.

Worst paths
-----------

Worst setup path, func mode, slow corner (sign-off's timing/func/slow_1p08V_125C/setup.rpt of the base
revision; the head-skew revision's worst is +0.721 ns), slack +0.7225 ns:

.. code-block:: text

   start  u_config.cfg_freq[0]          clock through u_config's clock gate, at its CLK 1.556 ns
   end    u_phase_acc.timer[7]          D pin; capture clock 9.858 ns (1.348 after the edge)
   clock to Q                           0.415 ns   (1.971)
   carry of the phase sum, 29 cells     4.941 ns   (6.912)  nand2 / a21oi / o21ai chain to sum[25:24]
   timer step from the carry, 3 cells   0.425 ns   (7.337)  a21oi, xnor2, inv_2
   step select fan-out, 4 cells         0.707 ns   (8.044)  two inverters, nand3, buf_1
   next-timer multiplexer, 4 cells      0.526 ns   (8.569)  a22oi, o21ai, a21oi, nand3
   required 9.292 ns = 9.858 - 0.260 uncertainty + 0.045 common path - 0.351 setup

The path is the carry out of the phase sum (accumulator plus frequency term plus correction, 26 bits,
the frequency term itself cfg_freq plus the timing frequency), which picks the timer's step of 0 to 3.
Two thirds of its time is that carry rippling from bit 0. If the period were cut, the next step would be
to give that sum a parallel-prefix carry: the carry out alone needs no full sum, and a prefix tree of
about 5 levels in place of 29 cells would take, by estimate and not tried, some 3 ns off this path. Then, since cfg_freq and the
timing frequency are registers that change rarely, the frequency term could be registered, taking one
adder off the path at the cost of one cycle before a new timing frequency applies, which the
specification's timing would have to allow.

Worst hold path, fast corner (all three modes give it), slack +0.0336 ns:

.. code-block:: text

   start  u_gain.macro_din[30]          clock at CLK 0.529 ns
   end    u_gain.g_macro.u_macro        A_DIN[30] of the SRAM; its clock at A_CLK 0.523 ns
   clock to Q 0.192, repair buffer 0.080, three hold buffers 0.122   arrival 0.923 ns
   required 0.889 ns = 0.523 + 0.050 uncertainty - 0.028 common path + 0.344 library hold time

The SRAM's 0.34 ns hold time at fast (about 1 ns at slow) is met by hold buffers on its inputs. The
base revision has 655 hold buffers (248 sg13g2_buf_1 and 407 delay cells of the dlygate4sd family), and
361 of them drive an SRAM input pin; the head-skew revision has the same 655.

Hand-off views
--------------

``make views`` and ``make eco-views`` wrote each revision's views folder (integration notes, section
Views). The check of the resolved SDCs passed in all 12 sessions of each revision: inputs timed within
2 ps of the project's constraints, outputs within the reference register's late-early gap below them
(0.043 ns at slow and 0.019 ns at fast on the worst output path). Excerpt of the base revision's
reports/func_slow.rpt and func_fast.rpt (nominal extraction at both corners; sign-off scales its
capacitance by 1.12 at slow and 0.88 at fast):

.. code-block:: text

   base revision, func mode
   slow: worst setup slack 0.719 ns, worst hold slack 0.148 ns
         flip-flops 4779 pins   min 1.254   mean 1.373   max 1.430   spread 0.176 ns
         SRAMs         7 pins   min 1.094                max 1.136 ns
   fast: worst setup slack 3.152 ns, worst hold slack 0.050 ns
         flip-flops 4779 pins   min 0.538   mean 0.588   max 0.614   spread 0.076 ns
         SRAMs         7 pins   min 0.471                max 0.491 ns
   head-skew revision, func mode
   slow: worst setup slack 0.717 ns, worst hold slack 0.148 ns
   fast: worst setup slack 3.155 ns, worst hold slack 0.050 ns
   reports/ir_drop.rpt of both: VDD 0.0158% (0.19 mV); VSS 0.0131% (base) and 0.0133% (head-skew)

The views' own slacks differ from sign-off's by the extraction: -3 ps of setup at slow against sign-off's
+0.722 ns, and +16 ps of hold at fast against its +0.034 ns, for the same layout.

After the release run, ``make check-views-standalone`` (added in the commit after this record's first
version) read the release run's views of both revisions in OpenSTA alone, as an integrator would:
Liberty of the corner, ssw_engine.v, each resolved SDC and the corner's SPEF. No warning in any of the
12 reads; worst slacks 0.719 / 0.148 ns (func, slow) and 3.133 / 0.050 ns (func, fast) for the base
revision, 0.718 / 0.148 and 3.136 / 0.050 ns for the head-skew revision. An SDC naming a pin that the
netlist lacks failed the read, as it must. ``make signoff`` and ``make release`` run this check from
then on.
