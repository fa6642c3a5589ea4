==============================
ssw_engine integration notes
==============================

These notes go with release 1.0 of the block, with release 1.1, which adds
the compact derivative, with release 1.2, which adds the spare-cell base
and its metal-only head-skew revision, with release 1.3, which adds the
133 MHz speed grade, with release 1.4, which adds the high-capacity
derivative, and with release 1.5, which adds the three run-restart levels;
each has its own section at the end (see the README for
the commits and runs that made them). The ssw_engine is a flat hard block of the SoC, one for each actuator, on IHP
SG13G2. Its die is 1,922.88 x 1,281.42 um, it has one clock port and one
supply pair, and it uses every layer up to TopMetal1. The SoC may route over
the block on TopMetal2 only. Two revisions are delivered with the same
outline, pins and clock tree: the base revision ssw_engine and the head-skew
revision ssw_engine_eco. The function and the ports are given in the
ssw_engine specification and the ssw_engine interface.

Views
=====

Release 1.0 delivers the views below for each revision. ``make views`` and
``make eco-views`` write them, after the revision's sign-off run, into the
revision's views folder: build/views/ for the base revision and
build/eco/views/ for the head-skew revision, with the same file names in
both (the top module is ssw_engine in both). Every view is built by make
from a clean checkout; paths are relative to the checkout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in the views folder
     - Contents
   * - ssw_engine.odb
     - the routed database, filler cells included, in the layout tool's database
       format (tools/README.rst names the tool and its version)
   * - ssw_engine.def
     - the same routed layout as DEF, for any other tool
   * - ssw_engine.gds, ssw_engine_eco.gds
     - the GDS, with the cell and macro layouts merged in
   * - ssw_engine.lef
     - the abstract
   * - ssw_engine.v
     - the routed netlist
   * - ssw_engine_slow_1p08V_125C.lib, ssw_engine_fast_1p32V_m40C.lib
     - timing models of the slow and fast corners, each written in a session
       that loads only its own corner, from extracted parasitics, and from
       the constraints without port drivers (a driver on the clock port would
       be counted into every arc)
   * - ssw_engine_slow.spef, ssw_engine_fast.spef
     - the parasitics behind those models, extracted with the kit's nominal
       rules
   * - ssw_engine_MODE_CORNER.sdc (MODE func, shift, capture; CORNER slow,
       fast)
     - resolved constraints: every value a plain number and no file sourced
       (see Constraints below)
   * - reports/MODE_CORNER.rpt
     - worst setup and hold slack; clock insertion delay at the registers
       (minimum, mean, maximum, spread) and at the SRAMs; clock latency and
       skew; the worst three setup paths of each path group at slow, or the
       worst three hold paths of each path group at fast
   * - reports/resolved_sdc_check.txt
     - the check of each resolved SDC against the constraints it was
       resolved from
   * - reports/ir_drop.rpt
     - the power and the static drop of each rail, an excerpt of the
       revision's sign-off run

Other results of the build:

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Result
     - Base revision
     - Head-skew revision
     - Make target
   * - synthesized netlist, before scan
     - build/synth/ssw_engine.v
     - build/eco/synth/ssw_engine.v
     - synth, eco-synth
   * - scan chain order
     - build/flow/scan_chains.txt
     - build/eco/scan_chains.txt
     - finish, eco-layout
   * - sources
     - rtl/
     - build/eco/src/ (patched copy)
     - eco-src
   * - sign-off reports, complete
     - build/signoff/ssw_engine/
     - build/signoff/ssw_engine_eco/
     - signoff

Constraints
-----------

The delivered constraints are the resolved files
ssw_engine_MODE_CORNER.sdc. Each was written from the routed database with
that mode's case analysis, clock, uncertainty, derates, drivers, loads,
limits and exceptions, and names ports and leaf pins only. The port budgets
of the specification count from the mean clock arrival at the block's
registers; in the resolved files that arrival is a plain number, from the
clk_core port edge, at the file's own corner:

- an input delay holds the late arrival for -max and the early one for -min,
  which times inputs exactly as the source constraints do;
- an output delay is reduced by the early arrival for -max and the late one
  for -min. This leaves out the credit for the clock path that the reference
  register shares with the launching one, so output slacks come out up to the
  reference register's late-early gap (0.14 ns at slow, 0.06 ns at fast)
  worse than the source constraints give.

The header of each file states the two arrival values. Each revision's views
read in OpenSTA alone, without the project's scripts: the corner's Liberty of
the cells and SRAMs, ssw_engine.v, a resolved SDC and the corner's SPEF give
no warning for any mode and corner (make check-views-standalone). An SoC
timing run uses:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Files
     - With
   * - setup, functional
     - ssw_engine_func_slow.sdc
     - the slow Liberty and slow parasitics
   * - hold, functional
     - ssw_engine_func_fast.sdc
     - the fast Liberty and fast parasitics
   * - setup and hold of the scan shift (scan_en = 1, test_mode = 1)
     - ssw_engine_shift_slow.sdc, ssw_engine_shift_fast.sdc
     - slow for setup, fast for hold
   * - setup and hold of the scan capture (scan_en = 0, test_mode = 1)
     - ssw_engine_capture_slow.sdc, ssw_engine_capture_fast.sdc
     - slow for setup, fast for hold

The source file constraints/ssw_engine.sdc is the project's: it selects a
mode by the environment variable SIGNOFF_MODE and takes the clock arrival
from the sign-off command's helper, so it is not part of the hand-off.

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

Metal fill
==========

The block holds filler cells but no metal fill, and its metal density was
not checked: the kit's density rules apply after fill, which is the SoC's.
The SoC's fill must cover the block's area on the layers up to TopMetal1,
keeping the spacing rules to the block's wires.

Clock
=====

clk_core is the only clock port. In the base revision of release 1.6's
record run, the clock arrives at the flip-flops 1.278 to 1.422 ns after the
port edge at the slow corner (mean 1.365 ns, 0.145 ns spread) and 0.554 to
0.618 ns at the fast corner (mean 0.587 ns), the mean of early and late
arrival at each pin. The tree reaches the seven SRAMs earlier: 1.076 to
1.120 ns at slow, 0.467 to 0.485 ns at fast. The clock gates sit higher in
the tree still, so the clock skew report, which also counts their enable
checks, gives a worst setup skew of 1.06 ns at slow. Each views folder holds these figures for
its revision, every mode and both corners, in reports/MODE_CORNER.rpt.

Reset
=====

rst_core_n is asserted low and must stay low for at least 8 cycles of a
running clk_core. Its assertion is asynchronous, and its release passes a
two-stage synchronizer and two further stages for the core reset. With
test_mode high the synchronizer is bypassed and rst_core_n drives the flops'
resets directly. The pin has no input delay. Its paths are bounded to 5.0 ns
from the pin with no hold check, so the SoC must deliver it as a clean level
to the pin. Its assertion clears cmd_ready, wr_gate, pes_valid, sts_valid and
bist_fail at once, out of step with clk_core, so the SoC asserts rst_core_n
from a clk_core register, or resets the partners of these ports together with
the engine. The cycle of each event after reset is given in the ssw_engine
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
in the ssw_engine interface, section Ports. The project's constraints file
applies them, and the resolved SDC of each mode and corner in the views
folder carries them as plain numbers (see Views, Constraints).

Compact derivative
==================

Release 1.1 delivers ssw_engine_compact, the same block on a
1,686.72 x 1,126.44 um die (1,899,989 um2) for a smaller SoC slot, and its
head-skew revision ssw_engine_compact_eco. Function, ports, clock, modes,
budgets and every section above apply unchanged, except the outline, the pin
places, the supply straps and the clock figures below. The top module is
ssw_engine in all four levels, so a chip that holds both outlines must rename
one of them. The floorplan is given in the ssw_engine specification, section
Compact derivative.

``make compact-views`` and ``make compact-eco-views`` write the same set of
views as the Views section lists, with the same file names, into
build/compact/views/ for the base revision and build/compact/eco/views/ for
the head-skew revision. ``make compact-check-views-standalone`` reads them in
the static timer alone, and the resolved constraints of each mode and corner
are checked against their source as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Edge
     - Layer
     - Pins
     - Place (um)
   * - west
     - Metal3
     - cmd_data[31:0], cmd_ready, cmd_valid
     - y = 450.66 to 478.38
   * - west
     - Metal3
     - smp_data[47:0], smp_valid
     - y = 543.90 to 634.62
   * - west
     - Metal3
     - act_valid, act_data[15:0]
     - y = 662.34 to 674.94
   * - east
     - Metal3
     - wr_nrz[7:0], wr_gate
     - y = 217.98 to 230.58
   * - east
     - Metal3
     - wr_phase[6:0]
     - y = 413.70 to 419.58
   * - east
     - Metal3
     - pes_ready, pes_valid, pes_data[15:0]
     - y = 826.14 to 851.34
   * - east
     - Metal3
     - sts_data[31:0], sts_ready, sts_valid
     - y = 856.38 to 884.10
   * - south
     - Metal2
     - scan_in[7:0]
     - x = 226.08 to 232.80
   * - south
     - Metal2
     - scan_out[7:0], scan_en, rst_core_n, test_mode
     - x = 509.28 to 519.84
   * - south
     - Metal2
     - clk_core
     - x = 550.56
   * - south
     - Metal2
     - bist_pattern[7:0], bist_fail, bist_addr[8:0], bist_en, bist_ren,
       bist_sel[2:0], bist_wen
     - x = 828.00 to 867.36

The west pins lie between the map banks, the wr_* pins in the pattern
channel and the pes_* and sts_* pins in the state channel, so every pin
faces the standard-cell area and none lies beside or under a macro.

The status stream's nets leave the block's cell area. The status FIFO is
placed in the pattern channel, and its nets to the sts_* pins, with their port
buffers, run north inside the block through the 10.08 um strip between the
east macro stack and the die's east edge (x = 1,676.64 to 1,686.72 um). In
that strip they run upright on Metal2 and Metal4, with short pieces on
Metal1, Metal3 and Metal5. The abstract's obstructions on Metal1 to Metal5
reach to within 0.4 um of the east edge there, so a neighbour that abuts the
east edge sees the strip as blocked. Its own wiring and straps on Metal1 to
Metal5 must stay out of the strip, and only TopMetal2 may cross it. These
figures were read from the routed DEF and the abstract of the release 1.1
release run.

The TopMetal1 straps keep release 1.0's width and pitch over the smaller
core: VDD centred at x = 31.08 + 30k um (k = 0 to 54) and VSS at
x = 16.08 + 30k um (k = 0 to 55), from y = 11.12 to 1,115.32 um. The SoC's
TopMetal2 straps keep their pitch and offsets (VDD every 100 um from
y = 25 um, VSS every 100 um from y = 75 um), which gives the 605 VDD and 616
VSS feed points at which sign-off of the compact levels feeds the grid.

In the compact base, the clock arrives at the flip-flops 1.357 to 1.514 ns
after the port edge at the slow corner (mean 1.444 ns, 0.157 ns spread) and
0.595 to 0.668 ns at the fast corner (mean 0.633 ns), the mean of early and
late arrival at each pin. The seven SRAMs are reached at 1.169 to 1.260 ns at
slow and 0.521 to 0.560 ns at fast. These figures come from the views of
release 1.6's record run; each views folder holds them for its revision in
reports/MODE_CORNER.rpt.

The scan chains hold 597 or 598 flops, as in release 1.0, and their order is
written to build/compact/flow/scan_chains.txt and, for the head-skew revision,
build/compact/eco/scan_chains.txt.

Spare-cell base
===============

Release 1.2 adds ssw_engine_spare. It is release 1.0's block, on release
1.0's outline, with spare cells, so that the head-skew change can be made
after the base's masks in metal only. Its ports, pins, supply grid, clock
rules and scan chains are those of release 1.0, and so are its hand-off views
(section Views; build/spare/views and build/spare/eco/views). The metal-only
head-skew revision is ssw_engine_spare_eco.

Every spare's name begins with spare\_: spare_gNNN\_ for a grid group and
spare_room_head_skew\_ for the room set. Each group holds one fixed mix, and
the room set holds more of the same kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - In the room set
   * - inverter
     - sg13g2_inv_1
     - 2
     - 60
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - 48
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - 28
   * - XNOR2
     - sg13g2_xnor2_1
     - 1
     - 20
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - 2
   * - AOI21
     - sg13g2_a21oi_1
     - 1
     - 28
   * - OAI21
     - sg13g2_o21ai_1
     - 1
     - 34
   * - buffer
     - sg13g2_buf_4
     - 1
     - 12
   * - delay cell
     - sg13g2_dlygate4sd3_1
     - 1
     - 8
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 12
   * - antenna diode
     - sg13g2_antennanp
     - 2
     - 16
   * - ties
     - sg13g2_tiehi, sg13g2_tielo
     - 5
     - 78

Every spare input is tied: the flop's reset and the NAND2 inputs high, the
rest low. No tie net carries more than seven pins, diodes included. A spare
flop's clock is tied low, so it is on no clock tree and in no scan chain.
Spare outputs are open. The spares are fixed in place and kept out of repair,
and no spare flop is dont_touch.

Where the sets are. The 65 groups of the released base stand on a lattice
over the rows. There is one group every 280 um along a row of groups, the
rows of groups are 140 um apart, and each row of groups is offset by 140 um.
Groups are added where macros leave a row more than 140 um from a group. No
point of a row is more than 142.2 um from a full group (the spare report,
``make spare-spare-report``). A group is four cell rows of 16.8 um. The room
set is one block of 17 rows, 60 um wide, at (652.80, 434.70) um. That is the
middle of the registers that the head-skew change rewires and reads (the map
address registers and the spiral index), as the placer puts them. It is not
beside the map banks' pins: the placer puts the map address registers about
600 um from those pins, beside the scheduler. doc/layout_spare_cells.png
shows the macros and the spares alone. The floorplan's two rooms beside the
map banks' address pins keep release 1.0's 40% density limit and hold no
spares.

How a later metal-only change is made. Put the change in eco/ as a patch of
the RTL, and list the registers whose fan-in it changes in eco/eco.mk
(ECO_REGISTERS). ``make spare-eco-layout`` then runs these steps:

1. It synthesises the patched RTL and takes the changed registers' cones.
2. It maps each cone onto the spare mix (flow/spare_map.py). Each gate's
   place is the median of what it meets. Spares are assigned by least total
   distance within 600 um, and a dead gate of the old cones is reused only
   when every load of its output lies in those cones.
3. A new flop takes a spare flop. It joins an ungated clk_core leaf with a
   free sink that drives no macro clock pin, within 150 um, and goes into
   the nearest scan chain.
4. Freed inputs are tied, and signals past the fanout limit get a spare
   buffer.
5. It changes connections only (flow/eco_metal_edit.tcl). This step checks
   that every cell keeps its master, place and orientation.
6. It routes the changed nets while every other net is held as special
   wiring (flow/eco_route_held.tcl). Then it splices the routes into the
   base's DEF (flow/splice_routes.py).

The mapper refuses, with its counts, a change that needs more spares of a
kind than are in reach, and then writes nothing. ``make spare-eco-record``
writes the change's record: the masks that it altered (read from the two
DEFs), nets rerouted, spares used and left, chain lengths and worst paths. It
fails if the room set holds less than 1.3 times what the change needs of a
kind. Sign-off of the revision freezes every cell, the pins, the outline, the
base layers, TopMetal1 and TopVia1, and the clock tree except the spare flops
that become sinks.

Which masks the head-skew change altered. Read from the base's and the
revision's final DEFs (``make spare-eco-record``), the change altered the
Metal1 to Metal5 and Via1 to Via4 masks and nothing else: no component, no
special net, and not TopMetal1, TopVia1 or TopMetal2. Its routes use every
signal layer of the block, so a later change should count on the same nine
masks. The counts of the release run are in runs/08_release_1_2.rst.

Speed grade
===========

Release 1.3 adds ssw_engine_fast, release 1.0's block closed at clk_core
7.5 ns (133.3 MHz), and its head-skew revision ssw_engine_fast_eco. The SoC
floorplan takes either grade in the same slot: the die (1,922.88 x
1,281.42 um), every pin's place, layer and order, the supply pins and straps,
the macros' places and the 8 scan chains are release 1.0's. The floorplan
check compares every signal pin's layer and box with release 1.0's
floorplan, and all 212 match. The function is release 1.0's cycle for cycle,
so the firmware and the SoC's logic are the same for both grades.

What differs from release 1.0, with the layouts' figures from release 1.6's
record runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Speed grade
   * - clk_core period, mode func
     - 8.51 ns
     - 7.5 ns; clk_test stays at 20 ns, and uncertainty and port budgets
       stay in nanoseconds
   * - RTL
     - rtl/
     - rtl/ with fast/rtl/ssw_phase_acc.v in place of the phase accumulator:
       the same registers, a carry-save and parallel-prefix phase sum,
       proved equal to release 1.0's module
   * - SRAM clocks
     - with the registers at the macro pins (0.19 to 0.26 ns ahead at slow)
     - 0.43 to 0.73 ns ahead of those registers at slow, 0.18 to 0.31 ns at
       fast
   * - clock arrival at the flip-flops (sign-off, mean)
     - 1.439 ns at slow, 0.598 ns at fast
     - 1.520 ns at slow, 0.628 ns at fast
   * - hold buffers
     - 699 (363 on an SRAM input)
     - 366 (222 on an SRAM input)
   * - power on the workload run (typical corner)
     - 28.0 mW at 117.5 MHz
     - 31.6 mW at 133.3 MHz
   * - placement
     - placer's choice
     - the phase accumulator, its configuration registers and the wedge
       timer at the east edge beside the wr_* pins

``make fast-views`` and ``make fast-eco-views`` write the same set of views
as the Views section lists, with the same file names, into build/fast/views/
and build/fast/eco/views/. Their resolved constraints state 7.5 ns, and each
timing view is written in a session of its own corner. A chip that holds
both grades, or a grade and another release, must rename one top module,
since all are named ssw_engine.

High-capacity derivative
========================

Release 1.4 adds ssw_engine_hc, the block for 2,048 spirals and 1,024 wedges,
and its head-skew revision ssw_engine_hc_eco, for their own SoC slot. Both
run at release 1.0's clock and port budgets, with release 1.0's modes,
supplies, layers, scan chains and memory test. The formats and ranges that
the firmware sees differently (NUM_WEDGES, START_SPIRAL, PITCH, the load
ranges, the CROSSING and SKIPPED words and bist_addr) are given in the
ssw_engine interface, section High-capacity derivative. A chip that holds the
derivative beside another release must rename one top module, since all are
named ssw_engine.

The die is 2,174.88 x 1,447.74 um (3,148,661 um2, aspect 1.50), with the core
inset by 10.08 um at the sides and 11.34 um at top and bottom. The map banks
stand at the west edge's corners and the north row from x = 510 um, so the
macros take these places:

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - Corner (um)
   * - u_map_even
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - R90
     - 10.08, 1,011.10
   * - u_map_odd
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - R90
     - 10.08, 20.00
   * - u_state
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 510.00, 1,091.28
   * - u_rro
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 1,334.48, 1,091.28
   * - u_pat0
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 420.00, 40.00
   * - u_pat1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - 1,244.48, 40.00
   * - u_gain
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R270
     - 2,036.10, 515.55

The pins keep release 1.0's edges, layers and order, and their spans lie
inside the openings that the macros leave. bist_addr has a tenth pin, beside
the other memory-test pins. Places are pin centres read from the routed DEF.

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
     - y = 554.82 to 593.46
   * - west
     - Metal3
     - smp_data[47:0], smp_valid
     - y = 724.50 to 773.22
   * - west
     - Metal3
     - act_data[15:0], act_valid
     - y = 879.90 to 893.34
   * - east
     - Metal3
     - wr_nrz[7:0]
     - y = 298.62 to 308.70
   * - east
     - Metal3
     - wr_gate
     - y = 400.26
   * - east
     - Metal3
     - wr_phase[6:0]
     - y = 499.38 to 504.42
   * - east
     - Metal3
     - pes_data[15:0], pes_valid, pes_ready
     - y = 956.34 to 970.62
   * - east
     - Metal3
     - sts_data[31:0], sts_valid, sts_ready
     - y = 1,010.10 to 1,037.82
   * - south
     - Metal2
     - scan_in[7:0]
     - x = 470.88 to 1,169.76
   * - south
     - Metal2
     - scan_en, rst_core_n, test_mode
     - x = 1,012.32, 1,059.36, 1,063.20
   * - south
     - Metal2
     - scan_out[7:0]
     - x = 1,066.08 to 1,090.08
   * - south
     - Metal2
     - clk_core
     - x = 1,220.64
   * - south
     - Metal2
     - bist_en, bist_sel[2:0], bist_addr[9:0], bist_wen, bist_ren,
       bist_pattern[7:0], bist_fail
     - x = 1,270.56 to 1,484.64
   * - core
     - TopMetal1
     - VDD, VSS
     - straps, as in section Supplies

The TopMetal1 straps and the SoC's TopMetal2 straps keep release 1.0's widths,
pitches and offsets, and signoff/ssw_engine_hc.power.toml lists the feed
points at which sign-off feeds the grid.

The read registers of the four 1,024-word macros stand at the macros' pin
edges, each read bit straight into its register. The tree clocks those
macros ahead of the registers at their pins, because their read data comes
up to 7.96 ns after the clock at slow with the derate. In the routed base of
release 1.6's record run the lead is 0.50 to 0.75 ns at slow and 0.21 to
0.31 ns at fast, and the clock reaches the flip-flops 1.604 ns after the port
edge at slow and 0.657 ns at fast (means, sign-off). The base has 357 hold
buffers, 230 of them on an SRAM input. The 8 scan chains hold 602 or 603
flops.

``make hc-views`` and ``make hc-eco-views`` write the views of section Views,
with the same file names, into build/hc/views/ and build/hc/eco/views/.
Each timing view is written in a session of its own corner.

Run-restart erratum
===================

A spiral must not be armed or reported from the map read of a run that was
stopped and started again. The restart sets the wedge timer to 0 and reloads
START_SPIRAL, and the spiral's window would open against a wedge that no
longer exists. The ssw_engine specification gives the rule in section Scheduler, subsection
Run stops with a pair in flight, and the ssw_engine interface restates it per
spiral.

No delivered level carries the erratum. The RTL of every level samples run
into the pair valid in the third cycle after the map read, in addition to the
decisions, so a spiral is armed or reported only if run stays 1 from its
pair's map read to its decision. Firmware needs no workaround and may stop
the engine for any length that the command stream makes.

Run-restart revisions
=====================

Release 1.5 adds ssw_engine_b, ssw_engine_eco_b and ssw_engine_spare_eco_b.
Each is built from the same RTL as its parent and is its parent's layout, so
the parent's sections of these notes and its views hold for it.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Level
     - Parent
     - Views
   * - ssw_engine_b
     - ssw_engine
     - ``make views``, build/views/
   * - ssw_engine_eco_b
     - ssw_engine_eco
     - ``make eco-views``, build/eco/views/
   * - ssw_engine_spare_eco_b
     - ssw_engine_spare_eco
     - ``make spare-eco-views``, build/spare/eco/views/
