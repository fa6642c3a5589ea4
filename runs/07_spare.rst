Spare-cell base and metal-only revision, first builds
=====================================================

These runs built the spare-cell base ssw_engine_spare (flow/settings_spare.tcl)
and tried the metal-only head-skew revision on it. All were made with 8
threads and seed 1 in placement and routing, unless noted, from the working
tree that became the commit of this record.

Spare base
----------

The spares are inserted by flow/spares.tcl at the end of the scan stage, after
stitching, so that no spare flop joins a chain. Four builds decided the
arrangement.

.. list-table::
   :header-rows: 1

   * - Build
     - Spares
     - Result
   * - A: room sets fixed inside the rooms' 40% density blockages, map
       address registers held in the rooms by a region
     - 57 groups, 304 room cells
     - detailed placement could not place the region's members, and then
       refused the 304 fixed room cells as off the rows, whose sites the
       blockage withholds (tools/README.rst, log excerpts)
   * - B: the rooms' blockages removed once the room sets stand, the map
       address registers moved into the rooms after global placement
     - 57 groups of two rows, 1,140 + 338 cells
     - routed, +1.020 ns setup and +0.052 ns hold (flow); the spare report
       failed reach at 345.1 um (the 33.6 um strips east of u_rro, u_pat1
       and u_gain hold no group two rows wide with its edge clearance)
   * - C: groups of four rows 16.8 um wide, edge clearance 5 um, lattice
       130 um, and a group for each row point left more than 140 um from
       one
     - 67 groups, 1,678 cells
     - 5.2% of the placed cells, over the 5% ceiling; stopped after
       placement
   * - D: as C with a lattice of 140 um
     - 62 groups (52 on the lattice, 10 for rows out of reach), 1,240 +
       338 cells
     - routed, +1.151 ns setup and +0.052 ns hold (flow), 0 router
       violations, utilisation 52.88%; spare report passes

The spare report of build D (``make spare-report``)::

   count: 1578 spares of 33322 placed cells (4.74%), 17770 of 571001 um2 (3.11%), limit under 5% of cells: PASS
   groups: 62 groups, 62 full (g001 to g062), not full: none: PASS
   reach: worst 142.2 um at (1764.00, 502.74) in ROW_129_1 to group g026, 0 um of row edge over 150 um, 62 full groups and 2 room sets: PASS
     grid groups alone: worst 151.3 um at (270.72, 181.44), 2 um of row edge over
   ties: 388 tie nets, largest fanout 7 (spare_room_u_map_odd_tielo_387_net), 0 over 7: PASS
   leaves u_map_even: ... 431 of those drive no macro clock pin, 8 within 150 um of a spare flop, 6 spare flops: PASS
   leaves u_map_odd: ... 431 of those drive no macro clock pin, 13 within 150 um of a spare flop, 6 spare flops: PASS
   SPARES PASS

The reach counts each room set as a full group, since each holds at least
a group's mix. The grid groups alone leave 2 um of row edge beside the odd
room at 151.3 um. Its negative case (``make spare-report-bad``, every second
group taken out) fails reach as it must. The floorplan check passes 27 of 27
on the placed base. Equivalence of the placed netlist with the RTL is proved,
and the early sign-off passes.

Sign-off of build D (``signoff run signoff/ssw_engine_spare.toml``, with the
kit's extra DRC rules)::

   FAIL  routing      5 of 6 items passed, 293 s
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: macro_tie_213_net and net1358 at 202.080 1038.472 um, ...
   FAIL  drc          3 of 4 items passed, 1239 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (202.02, 1038.47) in ssw_engine
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ssw_engine_spare: run once with --record, and commit it
   SIGNOFF FAIL ssw_engine_spare (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, rebuilt, levels, faults

Timing, electrical limits, antennas, the grid, drop, LVS, equivalence, the
bench and the goals (utilisation 51 to 53%, outline) passed.

The two nets meet at u_map_even's pin edge, where the moved map address
registers and the room set make the area beside the pins denser than in
release 1.0. The router's own checker reports no violation there. The fault
is listed in signoff/pending. No repair has been tried yet.

Metal-only revision
-------------------

flow/spare_map.py maps the eco/ patch's cones (the same cone extraction as
release 1.0's head-skew revision) onto the spare mix. On build D the patch
takes 104 cells of the synthesised cones, which become 145 gates of the mix
(inv 43, nand2 26, nor2 19, xnor2 13, aoi21 20, oai21 24) and 8 flops, and
19 registers are reconnected. 35 gates go onto dead gates of the old cones,
whose every load lies in those cones, and the rest onto grid spares. 5 spare
buffers take over a load of a signal whose copies were all at the fanout
limit. The change edits 325 nets and no cell: the edit stage checks that
every cell keeps its master, place and orientation and that no input is left
open.

No gate landed in the room sets. The change's ideal places lie between the
spiral index (about x = 710 um, y = 490 um), the configuration bus and the map
address registers, 300 to 500 um from the rooms, so the grid spares there
are nearer. The largest distance from a gate's ideal place to its spare is
580 um on the first build and the mean 203 um.

The held-wiring route (flow/eco_route_held.tcl) routed the 325 nets with every
other net as special wiring. With 4 threads it was left with 9 violations
after 28 rounds, and with 8 threads with 7 to 9. Most are Metal1 or Metal2
spacing at the pins of rewired spares and reused gates, and one is the base's
own fault above. A second attempt routes, in up to three more rounds, the
nets beside the remaining violations as well (flow/route_neighbours.py). With
8 threads, the first round left 9 violations, and the second, which also
routed the 6 nets beside them (the base's faulty pair among them), left 2::

   violation type: Metal Spacing
           srcs: net:eco_37892_X inst:g_channel\[3\].u_demod.part_valid$_DFF_PP0_
           bbox = (576.1450, 847.6200) - (576.2950, 847.6650) on Layer Metal1
   violation type: Metal Spacing
           srcs: net:eco_37894_m111 inst:u_wedge_gen.fetch_addr\[0\]$_DFFE_PP0P_
           bbox = (1135.8250, 290.1150) - (1135.9750, 290.2600) on Layer Metal1

Both are a new wire against the Metal1 inside a neighbouring flop, at a
rewired gate's pin, so there is no neighbouring net to route again and the
rounds stop there. Both rewired gates are grid inverters (spare_g036_inv_1 and
spare_g010_inv_1). A third attempt barred them from the mapping
(SPARE_MAP_ARGS). With the reach of 600 um the greedy assignment then left
one inverter without a spare in reach, and with 700 um it gave a new flop a
spare flop (spare_g029_flop_0) that has no qualifying clock leaf within
150 um, which the mapper refused before any edit. Two weaknesses of the mapper
follow: its closest-pairs-first assignment can refuse where a full
assignment exists, and it picks spare flops without regard to the clock-leaf
rule, which it only checks afterwards. The revision
has no final layout yet, so its sign-off was not run.

Second round: repair, mapper and room set
-----------------------------------------

The second round made one change at a time and judged each on a rebuilt
base. All runs used 8 threads and seed 1. Builds E to G were made from the
commits named in each row. Their build folders were not kept, so the figures
below are those that the runs printed and that this record quotes.

Routed repair. Build D's Metal2 fault was left by the detailed router
(its last round ended with one violation) and kept by the routed repair of
flow/10_eco.tcl. That stage now ends with a check over the whole design by
the router's own checker (flow/route_clear.tcl). The nets at each marker, and
the nets with a pin within 2 um of it, lose their wires and are routed again,
for up to two rounds. A marker that stays stops the stage. On build D's
routed database the check found the fault, and the fault was still there after
the rounds, so the stage stopped. That is the check seen to fail. On every
later base the check found no marker, and the stage left the database as it
was. Release 1.0's and 1.1's four levels were rebuilt with it to their
released DEFs, byte for byte (SHA-256 8078eec2..., 75e6a7e3..., a3c74240...,
8adc6c9d..., in a clean clone at 67e557c).

Mapper. Spares are now assigned by least total distance for each kind (a
full assignment). This replaces closest pairs first, which had refused a patch
that could be placed. A new flop may take only a spare flop that has a
qualifying clock leaf within 150 um, and the leaves are given to the new
flops by least total distance, one free sink each. The held-wiring route
now also routes again the signal nets whose wires, not only their pins, pass
within 1, 2 or 3 um of a remaining violation (flow/route_neighbours.py).
Later fixes to the mapper:

- Each new gate's ideal place is the median of the places of what it meets.
  With the mean, one far load pulled a chain of inverters out to grid groups
  halfway between.
- A new signal over the fanout limit gets a spare buffer.

.. list-table::
   :header-rows: 1

   * - Build
     - Spares
     - Result
   * - E (commit 41278b9 and c326d36): room sets beside the map banks'
       address pins; the map address registers left to the placer
     - 62 groups, two room sets
     - Base: routed clean. Sign-off passed every check but record, at
       +0.953 ns setup and +0.032 ns hold. Metal-only revision: no gate took
       a room spare. The held route closed after 3 rounds, and the flow's
       check gave -7.111 ns setup. The worst path ran from spare_g016_flop_0
       through 20 spare stages to u_map_even.macro_addr[8], with wires up to
       573 um. The placer puts the map address registers at x = 573 to
       685 um, y = 355 to 522 um, beside the spiral index (x = 710 to 740 um,
       y = 465 to 507 um), about 600 um from the banks' pins.
   * - F (commit 9046670): one room set of 337 cells, placed as a block at
       the middle of the registers that the change rewires and reads (map
       address registers and spiral index), at (652.80, 438.48) um; the
       floorplan rooms keep their 40% density limit
     - 62 groups, 1,577 spares
     - Base: flow +0.984 ns setup and +0.063 ns hold, router check clean.
       Sign-off gave ``SIGNOFF OPEN ssw_engine_spare (not signed off): 29
       passed; open: record``, with the kit's extra DRC rules passing. The
       spare report failed reach: 151.3 um at (270.72, 181.44) um, with 2 um
       of row edge over 150 um inside the odd room, which the room set no
       longer covered and from which the groups kept out. Metal-only
       revision, mean mapper: 154 gates and 8 flops, 28 reused. The held
       route was clean after 2 rounds (the second also routed 10 neighbouring
       nets). Equivalence was proved. Flow check: +0.989 ns setup and
       +0.064 ns hold, and +2.402 ns through the new logic. Its sign-off gave
       ``SIGNOFF FAIL ssw_engine_spare_eco (not signed off): 29 passed;
       failed: electrical, record``. The fault was a new signal
       (eco_37894_Y) driving 11 pins, against a fanout limit of 8. The frozen
       check passed, with the 8 spare flops as the only clock-tree changes.
   * - G (commit a3cfc28): as F, with group places tried flush beside a
       room or group
     - 62 groups, 1,577 spares
     - Base: flow +0.880 ns setup, +0.056 ns hold, router check clean. The
       spare report passed (reach 142.2 um). Metal-only revision, mean
       mapper: +0.161 ns through the new logic. The path ran from
       u_cmd_rx.cfg_addr[5] to the room's flop through inverters at
       x = 994 um and back. With the median mapper (commit 4b6d989):
       +1.893 ns. 35 of 43 inverters came from the room, the change took 5
       spare buffers, and the fanout was 8 at most.
   * - G' (commit bd3d236): room set with 8 buffers
     - 65 groups, 1,642 spares
     - Spare report passed (4.92% of placed cells). Metal-only revision:
       held route clean, +1.855 ns through the new logic. The mapping took 7
       buffers, 5 from the room, so the change record failed its room check
       (8 buffers against 1.3 x 7): ``FAIL (buf4)``. The room set now holds
       12 (commit 4420f54).

Trials of the grid's reach
--------------------------

These trials map the change on a spare base, edit it, and time it after
global routing of the whole patched layout (flow/eco_metal_trial.tcl, ``make
eco-trial``). Nothing was routed in detail or signed off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Worst slack after global route
   * - build F, room mapping (``make spare-eco-trial``, commit 7c0ecc8, mean
       mapper)
     - 154 gates, 28 reused, room and grid
     - +0.635 ns setup and +0.096 ns hold over the design; +2.750 ns
       through the new logic
   * - build F, room set barred (``make spare-eco-grid-trial``, same commit)
     - 154 gates, 46 reused, grid only
     - -4.994 ns setup (spare_g015_flop_0 to u_map_even.macro_addr[8]),
       +0.096 ns hold
   * - spare base without the room set, level ssw_engine_spare_grid
       (flow/settings_spare_grid.tcl, ``make spare-grid-eco-trial``), commit
       27face3, mean mapper
     - 145 gates, 38 reused, grid only
     - -2.191 ns setup (spare_g024_flop_0 to u_map_even.macro_addr[8]),
       +0.098 ns hold
   * - the same level, commit bd3d236, median mapper
     - 145 gates, 38 reused, grid only
     - -5.785 ns setup (spare_g023_flop_0 to u_map_even.macro_addr[8]),
       -0.047 ns hold (spare_g029_flop_0 to g_channel[2].u_demod.late_sum[11])

So the uniform grid alone does not carry the change. The patch's longest
cones (the skewed spiral index into the map address) need 20 or more stages.
On the grid, each stage takes the nearest group, 140 um or more away, and the
path misses by 2 to 6 ns after global route. The room set at the change's
registers carries it. The trial stage does not fix hold, so the hold figure
of the last trial is before any fix.

Correction (runs/14_release_1_5.rst): the trial script of these runs
routed globally only the nets that the edit left without wires, and its
estimate from global routes gave the base's nets, which kept their detailed
wires, no wire parasitics. The figures above therefore time every unchanged
net without its wire. From commit 56cc8fe the trial takes the base's wires
off first and routes the whole layout globally; runs/14_release_1_5.rst
gives these trials again at that script.

Antenna diodes in the metal-only stage
--------------------------------------

The plan mends antenna faults of the metal-only change with the spare diodes,
two in every group and sixteen in the room set, but no step connected one. The
router used here cures a fault on a rerouted net inside the held route, with a
metal bridge where it can and otherwise with a new diode cell, on which the
held route stops (its check of the cell count). A fault left after the held
route went on to sign-off's antenna check with no remedy.

The metal-only stage now runs a diode step between the splice of the held
routes and the final check (flow/eco_antenna_check.tcl,
flow/eco_antenna_diodes.py, eco/metal.mk). Each changed net is checked alone.
A failing net takes the free spare diode nearest its worst pin, within
``ANTENNA_REACH`` (150 um, the grid's reach). A free diode is a spare whose pin
sits on a spare tie net that the change left alone. The diode's pin moves from
that tie net to the failing net in the edit step (flow/eco_metal_edit.tcl,
which checks that every cell keeps its master, place and orientation). The
failing net and the diode's old tie net are routed again with every other wire
held (flow/eco_route_held.tcl), spliced, and checked again. A net without a
free diode in reach, or still failing after its diode, stops the stage with a
count. With no fault the spliced DEF passes through unchanged.

The spare level was rebuilt with the step from an empty build folder at commit
188f878, with 4 threads, in 15 min 21 s. The base's final DEF and the
revision's came out byte for byte as released (SHA-256 4caf423ea630... and
13562ce40119...). The step found no fault on the revision's 311 rerouted
nets::

   antenna check: 0 of 311 changed nets failing
   antenna: 0 faults

Held route with bridges only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held route left the router's own cure as it was, so a fault that needed a
new diode cell still stopped it before the diode step. The held route now
keeps that cure to metal bridges (tools/route_held_detail.tcl, sourced by
flow/eco_route_held.tcl), in the stage and in the diode step's second route.
A fault that no bridge mends stays in the route without a new cell and goes
to the diode step.

The spare level was rebuilt with the scripts of commit c3507f7 from an empty
build folder, with 8 threads, in 9 min 5 s. Both final DEFs came out byte for
byte as released (SHA-256 4caf423ea630... and 13562ce40119...). In the held
route's second round the router found 3 antenna faults and mended each with a
bridge, as in the released run, so the routed DEF of that round is the same
file. The diode step found no fault::

   antenna check: 0 of 311 changed nets failing
   antenna: 0 faults

Trial
~~~~~

``make spare-eco-antenna-trial`` (commit d654413) builds two faulty nets on the
routed base. antenna_trial is a new net from spare_g001_inv_0 to an input of
spare_g042_nand2_0, about 800 um north. The input smp_data[0] takes an input of
spare_g023_nand2_0, about 850 um from its pin, and the port brings no diffusion
into the block. The trial routes both once with the router's own cure left
out (tools/route_held_uncured.tcl), since a cured route leaves no fault. The
step then runs as in the stage::

   antenna_trial: spare_g042_nand2_0/A, Metal4 cumulative area ratio 252.96 against 200.00; diode spare_g042_diode_1 at 10.3 um, was on spare_g042_tielo_288_net
   smp_data[0]: input77/A, Metal4 cumulative area ratio 269.27 against 200.00; diode spare_g027_diode_1 at 72.7 um, was on spare_g027_tielo_213_net
   antenna: 2 nets failing, 2 diodes connected within 150 um
   ...
   antenna: 0 faults after 2 diodes

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Metal4 cumulative area ratio before (allowed)
     - Diode and distance
     - Ratio after (allowed)
   * - antenna_trial
     - spare_g042_nand2_0/A
     - 252.96 (200)
     - spare_g042_diode_1, 10.3 um
     - 668.23 (52,956)
   * - smp_data[0]
     - input77/A, the input buffer at the pin
     - 269.27 (200)
     - spare_g027_diode_1, 72.7 um
     - 378.23 (40,308)

The allowed ratio follows the diffusion that reaches the gate on each layer.
40,308 is the diode's alone, so smp_data[0] passes on its diode. On
antenna_trial the second route also reaches the inverter's output on Metal4,
which alone would allow about 12,650, so that net's pass does not rest on the
diode. In the second route the router found no fault and added no bridge. The
check after the diodes covered 6 nets, the 4 of the trial and the diodes' two
old tie nets. OpenROAD's own check_antennas over the whole design found 2
faults in the trial's layout before the step and none after it.

Routed through the stage's own held route instead
(``ANTENNA_TRIAL_ROUTE=flow/eco_route_held.tcl``), both nets were mended by
bridges, one each, and the step found no fault. The trial then stops on its
first check, so it keeps the uncured route to build its faults::

   antenna check: 0 of 4 changed nets failing
   antenna: 0 faults

Two longer nets tried by hand on the same base, each about 1,660 um east to
west (spare_g020_inv_0 to spare_g026_nand2_0, spare_g034_inv_0 to
spare_g040_nand2_0), gave one fault, which one bridge mended.

The negative case (``make spare-eco-antenna-bad``) runs the step on the same
faults with a reach of 5 um. It stops with no edits and no result::

   refused: antenna_trial has no free diode within 5 um, nearest spare_g042_diode_1 at 10.3 um
   refused: smp_data[0] has no free diode within 5 um, nearest spare_g027_diode_1 at 72.7 um
   antenna: 2 nets failing, 2 without a free diode within 5 um

Its second part gives the check after the diodes the first report, and that
check refuses with ``antenna: 2 nets still failing after their diodes``. Both
targets take 42 s together and run among the spare base's own checks.

Not covered: no fault that the bridges leave has been seen, so the diode step
has run only on faults of the uncured route. The trial's layouts are not
signed off, and the change record does not count the diodes that the step
takes.
