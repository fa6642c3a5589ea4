Speed grade at 133 MHz: census and closure
==========================================

These runs built the speed grade ssw_engine_fast (flow/settings_fast.tcl,
fast/design.json) at clk_core 7.5 ns. All were made with 8 threads and seed 1
in placement and routing, unless noted. Figures marked "flow" are the layout
flow's own, with nominal extraction; the others are sign-off's.

Path census of release 1.0
--------------------------

Release 1.0's routed database (final DEF 8078eec2..., rebuilt at commit
47ec12d) was timed at 7.5 ns by ``make fast-census-release-1-0``, with the
port budgets and uncertainty unchanged, in func, shift and capture and in the
flow's own mode (which leaves scan_en and test_mode free), at slow and at
fast, one session for each. scripts/path_census.py sorts the worst path of
every endpoint under 1 ns of slack by class. Extraction is the flow's
(nominal); sign-off's figure for the same layout at 8.51 ns, +0.722 ns, gives
-0.288 ns at 7.5 ns, against the census's -0.291 ns.

.. code-block:: text

   func slow setup                      failing  < 0.3 ns  worst ns
     phase accumulator                       19        27    -0.291
         u_config.cfg_freq[0] -> u_phase_acc.timer[7], 42 cells
     SRAM read u_map_odd                      1        14    -0.004
         u_map_odd.g_macro.u_macro/A_DOUT[9] -> u_map_odd.rdata[9], 3 cells
     SRAM read u_map_even                     0        17     0.047
     arithmetic inside one stage              0        17     0.074
     SRAM read u_state                        0        64     0.153
     SRAM read u_rro                          0        58     0.243
     other                                    0         0     0.525
     port: pes_ready, sts_ready               0         0     0.715
     port: other                              0         0     0.957
   layout slow setup (the flow's own mode)
     port: scan_en, test_mode                 0         0     0.354
   func fast hold                             0         -     0.050

Twenty endpoints fail, all at slow in func (the flow's mode has the same
twenty). Nineteen are the phase accumulator's carry out of the 26-bit phase
sum into the wedge timer and wedge index, the one path of the plan's estimate
(-0.29 ns). One is a read of u_map_odd, by 4 ps. The 256-word macros (u_pat0,
u_pat1, u_gain) and wr_* have more than 1 ns. The arithmetic inside one stage
has +0.074 ns at worst (u_estimator.p_meas, the measured position), so
nothing there needs a new structure. Shift and capture at 20 ns have no
endpoint within 1 ns, and no hold endpoint fails at either corner.

So the fixes went:

- into the RTL: the phase accumulator's carry-save rows and Kogge-Stone
  carry (fast/rtl/ssw_phase_acc.v, the ssw_engine specification, section
  Speed grade);
- into the floorplan: the phase accumulator, the configuration registers
  that feed it and the wedge timer held together in a placement region at
  the east edge beside the wr_* pins;
- into the tree: each SRAM's clock taken from higher in the tree until it
  leads the registers at its pins by 0.4 ns at the tree stage, for the read
  path.

The arithmetic was left as it is.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Phase accumulator, pins
     - Placed, ideal clocks (flow)
     - After the tree (flow)
     - Routed (flow)
     - Hold buffers
   * - A: scratch, release 1.0's design description with the grade's
       settings and constraints (commit d82591a)
     - release 1.0's; pins by the pin placer
     - -0.154 (SRAM reads)
     - +0.346 / +0.100
     - +0.400 / +0.063
     - 421
   * - B: the grade, fast/design.json (commit d82591a)
     - carry-save and Kogge-Stone; pins by the pin placer
     - -0.102 (SRAM reads)
     - +0.185 / +0.101
     - +0.260 / +0.070
     - 340
   * - C: as B, every pin from release 1.0's floorplan (commit 231b207)
     - carry-save and Kogge-Stone; pins at release 1.0's boxes
     - -0.182 (SRAM reads)
     - +0.237 / +0.100
     - +0.310 / +0.055
     - 405

Before the tree the worst paths of every build are SRAM reads, which the
clock advance then closes. Build A shows that the placement region and the
clock advance alone close 7.5 ns in this layout. Build B takes the planned
RTL as well, which the specification asks for, and its phase accumulator has
+0.721 ns (flow) where A's logic paths had the least margin.

B passed sign-off (+0.251 ns setup, +0.044 ns hold, recorded at commit
ebd0088), but its floorplan check failed: the pin placer, given the same
spans as release 1.0, had put 126 of the 212 signal pins on other tracks
inside their spans, because it orders pins by the placed logic. The pin
check (pin_places) compared every box with release 1.0's floorplan and said
so. Build C takes each pin's layer and box from release 1.0's floorplan DEF
(scripts/reference_pins.py writes one place_pin a pin into the level's
build folder) instead of the pin placer. Its floorplan DEF holds every pin
exactly as release 1.0's, and C is the grade. Its placed utilisation was 51%,
and the region held all 123 members at the east edge.

Clock advance
-------------

``make fast-macro-clock`` times the routed base C (flow extraction) in one
session a corner and gives each SRAM's A_CLK against the registers at its
pins. Release 1.0's layout fails the same check at slow, with advances of
0.126 to 0.247 ns (``make fast-macro-clock-bad``).

.. code-block:: text

   slow (ns)                  registers     A_CLK  earliest      mean    latest   advance
   u_gain.g_macro.u_macro            75     0.907     1.314     1.355     1.393     0.407
   u_map_even.g_macro.u_macro        76     0.860     1.363     1.412     1.434     0.503
   u_map_odd.g_macro.u_macro         76     0.859     1.346     1.412     1.439     0.487
   u_pat0.g_macro.u_macro           139     0.793     1.351     1.399     1.443     0.557
   u_pat1.g_macro.u_macro           139     0.748     1.321     1.359     1.368     0.573
   u_rro.g_macro.u_macro            140     0.787     1.332     1.371     1.398     0.544
   u_state.g_macro.u_macro          140     0.598     1.363     1.413     1.430     0.765
   fast (ns)
   u_gain.g_macro.u_macro            75     0.394     0.567     0.587     0.604     0.172
   u_map_even.g_macro.u_macro        76     0.398     0.600     0.623     0.640     0.202
   u_map_odd.g_macro.u_macro         76     0.397     0.603     0.626     0.641     0.206
   u_pat0.g_macro.u_macro           139     0.342     0.601     0.620     0.643     0.259
   u_pat1.g_macro.u_macro           139     0.331     0.581     0.600     0.604     0.250
   u_rro.g_macro.u_macro            140     0.341     0.581     0.595     0.608     0.240
   u_state.g_macro.u_macro          140     0.268     0.596     0.615     0.621     0.328

The stage moves each SRAM's own clock buffer up the tree one buffer at a time
(flow/macro_clock.tcl), onto a net with room under the fanout limit of 8,
until the lead is 0.4 ns at the tree stage. u_state leads by 0.765 ns because
the net one level up was full, so its buffer went two levels up. No other
useful skew was applied.

The advance costs the macro inputs setup time and gives them hold time. Base
C has 405 hold buffers against release 1.0's 655 (``make
fast-hold-buffers``): 249 drive an SRAM input (release 1.0: 361), and 311 lie
on chains that end at one (604).

Census of the grade
-------------------

``make fast-census`` on build C:

.. code-block:: text

   func slow setup                      failing  < 0.3 ns  worst ns
     SRAM read u_map_even                     0         0     0.310
     SRAM read u_map_odd                      0         0     0.322
     arithmetic inside one stage              0         0     0.415
     SRAM read u_rro                          0         0     0.508
     phase accumulator                        0         0     0.632
     SRAM read u_state                        0         0     0.637
     port: pes_ready, sts_ready               0         0     0.765
     other                                    0         0     0.913
   layout slow setup (the flow's own mode)
     port: scan_en, test_mode                 0         0     0.921
   func fast hold                             0         -     0.055

No endpoint fails in any mode at either corner. The ready paths into their
FIFOs' read side and storage clock gate keep +0.765 ns, and the test_mode
path into the reset bypass tree +0.921 ns in the one mode that times it.

Record runs
-----------

Both levels of build C were signed off with ``--record`` in the working
checkout from commit 231b207, with the kit's extra DRC rules. These runs
replace build B's rows in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ssw_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path at slow is a read of u_map_even, and the worst hold path
at fast an input of u_pat1 (sign-off's timing reports):

.. code-block:: text

   u_map_even A_CLK 0.952 -> A_DOUT[24] 7.777 (access 6.825) -> 2 buffers -> u_map_even.rdata[24]/D 8.063
   required 8.374 (capture clock 8.882, uncertainty 0.260, CRPR 0.064, setup 0.312)   slack +0.311 ns
   u_pat1.macro_din[9] -> u_pat1 A_DIN[9] at fast                                          slack +0.059 ns

The read register is clocked 0.53 ns after its macro here. Clocked together,
the same path would miss by about 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - ssw_engine (1.0)
     - ssw_engine_fast
     - ssw_engine_fast_eco
   * - clk_core period
     - 8.51 ns (1.0), 7.5 ns (1.3)
     - 8.51 ns
     - 7.5 ns
     - 7.5 ns
   * - setup at slow, func
     - 0.26 ns uncertainty, 5% OCV
     - +0.722 ns
     - +0.311 ns
     - +0.311 ns
   * - setup at slow, shift and capture (20 ns)
     -
     - +1.473 ns
     - +2.078 ns
     - +1.743 ns
   * - hold, worst of slow and fast
     - 0.05 ns uncertainty
     - +0.034 ns
     - +0.059 ns (fast)
     - +0.059 ns
   * - bench
     - 8 samples, 4 in flight, 18 and 4 cycles, no spread
     - 8 / 4 / 18 / 4
     - 8 / 4 / 18 / 4
     - 8 / 4 / 18 / 4
   * - utilisation
     - at most 55% (1.3)
     - 52.05%
     - 52.08%
     - 52.13%
   * - placed cells, synthesis cells
     - about 31,000
     - 31,670, 26,136
     - 31,620, 26,175
     - 31,702, 26,206
   * - clock arrival at the flip-flops, mean (slow, fast)
     -
     - 1.373, 0.588 ns
     - 1.426, 0.620 ns
     - 1.426, 0.620 ns
   * - power on the workload (typical corner)
     -
     - 28.1 mW at 117.5 MHz
     - 32.2 mW at 133.3 MHz
     - 32.2 mW
   * - static drop per rail
     - 3%
     - 0.016%
     - 0.027% (0.33 mV)
     - 0.027%
   * - DRC with the kit's extra rules, LVS, antennas
     - clean
     - clean
     - clean
     - clean
   * - head-skew change
     - at most 300 cells moved
     - 130 added, 46 removed, 0 moved
     -
     - 135 added, 53 removed, 0 moved, 0 resized

The head-skew revision ran the same eco/ patch and ECO script on build C's
routed database. Its frozen check passed with the eight skew flops as the
only clock-tree changes, its equivalence with the changed fast RTL was proved
with an x kept as x, and its four-state run and scan flush passed (XSTATE
PASS, SCAN PASS), each with its negative case refused. The base's own checks
ran on the same layout: the floorplan check 28 of 28 with pin_places, its
four negative cases, the clock advance and its negative case, the phase
accumulator's proof and its negative case, and both censuses. The base's
views were written and checked (24 of 24 resolved port slacks); their
resolved SDCs state 7.5 ns.

Not run, and weak points
------------------------

- Sign-off's mutant draw on the fast sources leaves one survivor of 30,
  u_phase_acc.timer_next[12] stuck at 0 (fast/rtl/ssw_phase_acc.v). The
  locked testbench configures wedges of 170 to 300 cycles and one of 1,000,
  so the wedge timer never reaches 4,096 and bit 12 is never 1; no run of
  that testbench can catch it, and it stays a miss of the bench. The
  module's proof against release 1.0's covers it, and the project's own
  comparison of the two modules now runs one wedge of 65,535 cycles and
  refuses that mutant. The mutants check passes (29 of 30, and 20 of 20 in
  control logic). The head-skew revision's draw keeps the same survivor.
- The census uses the flow's nominal extraction, not sign-off's scaled
  capacitance, and keeps only endpoints under 1 ns of slack.
- scan_en and test_mode are timed only in the flow's own mode, since all
  three of sign-off's modes hold them by case analysis.
- u_state's clock leads its registers by 0.77 ns, more than the 0.35 ns
  needed, because the tree net one level up was full. Its inputs keep setup
  to spare; the advance was not tuned further.
- The phase accumulator's equivalence is combinational, since no register
  moved. No sequential proof was needed, and none was run.
