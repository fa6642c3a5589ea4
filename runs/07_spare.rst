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
