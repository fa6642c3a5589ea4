==============================
ssw_engine integration notes
==============================

The ssw_engine is a flat hard block of the SoC, one for each actuator, on IHP
SG13G2. Its die is 1,922.88 x 1,281.42 um, it has one clock port and one
supply pair, and it uses every layer up to TopMetal1. The SoC may route over
the block on TopMetal2 only. Two revisions are delivered with the same
outline, pins and clock tree: the base revision ssw_engine and the head-skew
revision ssw_engine_eco. The function and the ports are given in the
ssw_engine specification and the ssw_engine interface.

Views
=====

Every view is built by make from a clean checkout. Paths are relative to the
checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - View
     - Base revision
     - Head-skew revision
     - Make target
   * - GDS, with the cell and macro layouts merged in
     - build/flow/ssw_engine.gds
     - build/eco/ssw_engine_eco.gds
     - finish, eco-layout
   * - routed DEF, fill included
     - build/flow/final.def
     - build/eco/final.def
     - finish, eco-layout
   * - routed netlist
     - build/netlist/final.v (fill cells left out)
     - build/eco/ssw_engine_eco.v
     - netlists, eco-layout
   * - synthesized netlist, before scan
     - build/synth/ssw_engine.v
     - build/eco/synth/ssw_engine.v
     - synth, eco-synth
   * - constraints
     - constraints/ssw_engine.sdc
     - constraints/ssw_engine.sdc
     -
   * - sources
     - rtl/
     - build/eco/src/ (patched copy)
     - eco-src
   * - abstract, timing models, parasitics, functional SDC
     - build/views/ssw_engine.lef, ssw_engine_slow_1p08V_125C.lib,
       ssw_engine_fast_1p32V_m40C.lib, ssw_engine_slow.spef,
       ssw_engine_fast.spef, ssw_engine_func.sdc, and copies of the GDS and SDC
     - the same names in build/eco/views/
     - views, eco-views
   * - timing, power and drop reports
     - build/signoff/ssw_engine/
     - build/signoff/ssw_engine_eco/
     - signoff

make signoff builds both revisions and their views, and runs
sign-off on each. Each timing model is written in a session that loads only
its own corner, so that the fast model holds the fast corner's delays.

The constraints file holds three modes, selected by the environment variable
SIGNOFF_MODE: func (clk_core, 8.51 ns), shift and capture (clk_test, 20 ns on
the clk_core port). Without the variable it gives the functional clock with
scan_en and test_mode left free, which the layout steps use so that the shift
and reset-bypass paths are also timed at 8.51 ns. The case values of each mode
are given in the ssw_engine specification, section Clocks, modes and reset.
The port budgets count from the mean clock arrival at the port registers,
which the file takes from the sign-off installation (/opt/signoff/sdc.tcl). A
flow without it must apply the same offset.

Pins
====

Signal pins are 0.2 x 0.72 um and touch the die edge. The exact places are in
the DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Edge
     - Layer
     - Pins
     - Place (um)
   * - west
     - Metal3
     - cmd_data[31:0], cmd_valid, cmd_ready
     - y = 470.82 to 566.58
   * - west
     - Metal3
     - smp_data[47:0], smp_valid
     - y = 643.86 to 689.22
   * - west
     - Metal3
     - act_data[15:0], act_valid
     - y = 795.90 to 809.34
   * - east
     - Metal3
     - wr_nrz[7:0], wr_gate
     - y = 295.26 to 307.02
   * - east
     - Metal3
     - wr_phase[6:0]
     - y = 414.54 to 419.58
   * - east
     - Metal3
     - pes_data[15:0], pes_valid, pes_ready
     - y = 880.74 to 929.46
   * - east
     - Metal3
     - sts_data[31:0], sts_valid, sts_ready
     - y = 980.70 to 1,008.42
   * - south
     - Metal2
     - scan_in[7:0]
     - x = 300.00 to 997.92
   * - south
     - Metal2
     - scan_en, rst_core_n, test_mode
     - x = 661.92, 942.24, 946.08
   * - south
     - Metal2
     - scan_out[7:0]
     - x = 943.20 to 969.12
   * - south
     - Metal2
     - clk_core
     - x = 1,050.72
   * - south
     - Metal2
     - bist_en, bist_sel[2:0], bist_addr[8:0], bist_wen, bist_ren,
       bist_pattern[7:0], bist_fail
     - x = 1,100.64 to 1,122.72
   * - core
     - TopMetal1
     - VDD, VSS
     - straps, see Supplies

Supplies
========

VDD and VSS are the block's TopMetal1 straps. They are 4 um wide and run
north-south over the whole core, VDD centred at x = 31.08 + 30k um (k = 0 to
62) and VSS at x = 16.08 + 30k um (k = 0 to 63). The SoC's TopMetal2 straps
must run east-west over the block and land on them, VDD every 100 um from
y = 25 um and VSS every 100 um from y = 75 um. Sign-off of the block feeds
the grid at exactly these 819 VDD and 768 VSS crossings, so a different pitch
or offset is not covered by the block's drop analysis.

The block's static drop budget is 3% of the supply per rail (36 mV at 1.2 V),
counted from the feed points. The drop in the SoC's grid up to those points
adds to it and must be budgeted at the SoC level. The drop inside the SRAM
macros is not analysed, because their views describe no internal grid.

Clock
=====

clk_core is the only clock port. Clock tree synthesis, at the slow corner,
put the insertion delay to the register clock pins at 1.23 to 1.50 ns, with
270 ps of skew between registers. The clock gates sit higher in the tree and
are reached earlier. The clock skew report written after timing repair
gives a worst setup skew of 1.07 ns between a register reached at 1.548 ns
and a clock gate reached at 0.668 ns, with 0.26 ns uncertainty and 0.07 ns of
common-path pessimism removed. The routed figures at each corner are in the
sign-off report.

Reset
=====

rst_core_n is asserted low and must stay low for at least 8 cycles of a
running clk_core. Its assertion is asynchronous, and its release passes a
two-stage synchronizer and two further stages for the core reset. With
test_mode high the synchronizer is bypassed and rst_core_n drives the flops'
resets directly. The pin has no input delay. Its paths are bounded to 5.0 ns
from the pin with no hold check, so the SoC must deliver it as a clean level
to the pin. The cycle of each event after reset is given in the ssw_engine
interface, section Reset.

Scan
====

The block has 8 scan chains from scan_in[i] to scan_out[i], of 597 or 598
flops (4,779 in all). The order of each chain, from scan_in to scan_out, is
written to build/flow/scan_chains.txt, and that of the head-skew revision,
whose 8 new flops join existing chains, to build/eco/scan_chains.txt.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12

   * - Mode
     - Clock
     - scan_en
     - test_mode
   * - functional
     - clk_core, 8.51 ns
     - 0
     - 0
   * - shift
     - 50 MHz, 20 ns
     - 1
     - 1
   * - capture
     - 20 ns
     - 0
     - 1

scan_en and test_mode must be held constant within each mode. A full load
takes 598 shift cycles, 11.96 us at 50 MHz.

Memory test
===========

Memory test runs at the functional clock with the engine stopped (run at 0
and no crossing in flight). While bist_en is high, cmd_ready is low and the
selected macro's port is driven from the bist_* pins, which are registered at
the pins. bist_sel picks one of the seven macros, bist_addr the word,
bist_wen and bist_ren the access, and bist_pattern is repeated across the
word for writes and for the compare. Each read is compared in the cycle its
data reaches the read register, and a mismatch sets bist_fail until bist_en
falls. The macro codes and the timing from the pins are given in the
ssw_engine interface, section Memory test.

Port budgets
============

The budget of every port in each mode, the driving cell and the load are given
in the ssw_engine interface, section Ports, and the constraints file applies
them.
