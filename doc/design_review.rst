==========================
ssw_engine design review
==========================

The plan was reviewed before design work by working concrete cases through it
from the requirements alone, and the revised plan was reviewed again in the
same way. Each row gives a failing case that the review showed, its severity,
the fix now in the specification, and the testbench run or flow check that
covers it. The runs are those of the ssw_engine testbench: workload, patterns,
map, state, streams, reset (two seeds), memtest, errors and random (two
seeds), and skew on the head-skew revision. In every run the reference model
checks each output in every cycle, so the runs named below are those that
create the case.

Plan
====

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pattern load sent right after a SWAP, before the swap takes effect,
       still finds the old inactive buffer and overwrites the pattern about to
       go live. The next wedge is written from a mix of two patterns.
     - high
     - Pattern commands wait from a SWAP until the swap takes effect. The swap
       is reported with SWAP_DONE, and each buffer carries its own length.
     - patterns (a load right after a swap, a swap a few cycles before a
       wedge start followed at once by a load, a long load held behind a swap
       at a random point), workload and random (a swap and a load every few
       wedges)
   * - R2
     - With the word-swap select taken from s[0], skew +1 on s = 4 reads
       spirals 6 and 5 unswapped, so every odd skew arms each crossing from a
       reversed pair.
     - high
     - The select comes from the comparison of the two map address registers
       and travels with the read. The index wraps modulo 1,024, so s = 1,023
       reads even address 0 and odd address 511 and swaps.
     - map (even start 1,020 across the wrap, odd start 1,023, odd start 511
       in mid-map), and skew on the head-skew revision (skews -128, -1, +1
       and +127, each from two start indices, with even and odd skewed pairs
       and the wrap at 1,023)
   * - R3
     - The map banks (R90) and u_gain (R270) have their Metal4 supply strips
       parallel to the east-west Metal5 straps, so no via is made and their
       supply pins stay open.
     - high
     - TopMetal1 straps run north-south over the core, with stacked vias to
       the Metal1 rails and to the rotated macros' Metal4 strips. Metal5
       crosses only the macros in R0 and MX.
     - unconnected-supply check of the placement flow in CI, sign-off grid and
       IR drop
   * - R4
     - An outline from the RTL-freeze area (about 527,000 um2, plain flops and
       no repair) is 1,878 x 1,252 um. The routed design then sits at 56%, and
       the macro rows need 1,879 um.
     - high
     - The outline is set from the first full pass with scan and repair in.
       The die is at least 1,880 um wide, or the macro arrangement is
       redesigned. The outline is 1,922.88 x 1,281.42 um.
     - utilization, die width and aspect on the routed layout in sign-off
       (52.02%), floorplan check in CI
   * - R5
     - Counting the macro's own cycle, a wedge path through a pattern read is
       exactly 7 cycles with no margin, while the read data runs about 1.7 mm
       to the wr_* pins.
     - medium
     - Word 0 of the buffer that will be active is prefetched at the mark 16
       timer counts before the boundary, which leaves a 4-cycle path.
     - workload (first NRZ byte measured on the pins 4 cycles after every
       wedge start), patterns and random (NRZ and write gate against the
       model)
   * - R6
     - The crossing table left out the macro access cycle, so the pipeline is
       18 cycles, not 17.
     - medium
     - The pipeline is 18 cycles with 10 spare.
     - workload (phase-code correction measured on the pins 18 cycles after
       every window end), map, state and random (wr_phase against the model)
   * - R7
     - A crossing on wedge 37 reads state[37] at edge 8 and writes it back at
       edge 17. A load of state[37] written in between is overwritten, and a
       load reaching the macro at edge 17 meets the write-back on the single
       port.
     - medium
     - Write-backs have priority, and state and runout loads wait while any
       crossing lies between its state read and its write-back.
     - state (state and runout loads sent 5 cycles after the window end of
       the wedge in flight, at least 8 of them deferred, the loaded word used
       after the write-back)
   * - R8
     - With pes_ready registered, a word taken in one cycle is offered again
       in the next and sent twice. A cmd_ready from a port register cannot
       fall in the cycle a collision is seen, so a word is accepted and lost.
     - medium
     - pes_ready and sts_ready drive the FIFO read side directly (4.85 ns
       inside the block). Command words pass into a 4-word skid buffer, and
       cmd_ready falls while every word in flight still fits.
     - streams (random and bursty ready on both streams, random command gaps,
       cmd_ready falling under a held word), workload (ready 85% of cycles)
   * - R9
     - A reset asserted 0.1 ns after a write edge clears the macro address and
       data about 0.45 ns after the edge, inside their 0.85 and 1.05 ns hold
       windows at slow, and a word at an undefined address is overwritten.
     - medium
     - Macro address and data registers have no reset. The enable registers
       are cleared by rst_n, whose assertion is synchronous, so the timer
       checks the path.
     - reset, two seeds (reset during a long map load and in mid-traffic,
       marked map, gain and pattern words read back unchanged through memory
       test), hold at the macro pins in sign-off
   * - R10
     - Memory test compared two cycles after the read, against the previous
       read's data, so a March sequence fails on a good macro.
     - medium
     - Each read is compared in the cycle its data reaches the read register,
       with the pattern delayed by the same three registers. The timing is
       given from the bist pins.
     - memtest (a march over all seven macros passes, and words loaded
       through the command stream set bist_fail only against a wrong
       pattern)

Revised plan
============

Every case of the second review was fixed in the specification before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With run at 0 the wedge timer never reaches a prefetch mark, so a SWAP
       stays pending and every pattern command behind it waits for ever.
     - high
     - A SWAP with run at 0 takes effect at once, and a pending swap takes
       effect when run falls.
     - patterns (run falling with a swap pending, swaps and loads with run
       at 0)
   * - S2
     - The enable registers stopped on a synchronized reset, while the units
       that feed the macro input registers were cleared at once. In the cycles
       between, a write could go out with a cleared address or data.
     - high
     - Only the cmd_ready, wr_gate, pes_valid, sts_valid and bist_fail flops
       keep asynchronous assertion. Every other flop uses rst_n, asserted and
       released synchronously, so a write requested before the reset
       completes intact and a later one is dropped.
     - reset, two seeds (reset at a random point of a long map load, at the
       8-cycle minimum, one round in test mode), recovery and removal timing
       in sign-off
   * - S3
     - A crossing above the threshold but without a sync-mark match still
       gave a time innovation, so the write clock was corrected from a time
       that was never measured.
     - high
     - time_valid needs a sync-mark match as well as pos_valid. Without it the
       time innovation and the correction are 0.
     - map (windows with energy and no sync mark, then windows without
       energy)
   * - S4
     - The state was read from the crossing's own wedge, last written a
       revolution earlier, so the prediction ignored every crossing since.
     - high
     - The state is read from the wedge of the previous crossing and written
       back to the crossing's own wedge.
     - workload and state (position error and phase code against the model)
   * - S5
     - The command port took the word offered in the cycle cmd_ready fell.
       The sender saw ready low and sent the word again, so it was executed
       twice.
     - high
     - A word transfers exactly when cmd_valid and cmd_ready are high in the
       same cycle. cmd_ready falls early enough that every word in flight
       fits the skid buffer.
     - streams (random gaps, cmd_ready falling under a held word), reset (a
       header sent in the first cycle after reset ends)
   * - S6
     - With the window-end spacing fixed at 12, only two of the ten spare
       cycles fit between the state read and the write-back. A third places
       the next crossing's read on the write-back's edge.
     - medium
     - The minimum spacing is the read-to-write distance plus 3 (9 + 3 = 12),
       so a stage added there raises the spacing with it.
     - state (window ends 12 cycles apart, loads in the free cycles between),
       errors (window ends 4 cycles apart skipped, no idle channel)

Hand-off review
===============

The signed-off layout of both revisions was read again as its owner would
before hand-off to chip integration. Each row gives the finding, its
severity, the fix and what now shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Shown by
   * - V1
     - Both equivalence runs took any x of the RTL as any value, because the
       stream FIFOs read their storage of 15 and 7 words with 4-bit and 3-bit
       pointers. Nothing proved the pointers in range, and the setting also
       hid every other x of the RTL.
     - medium
     - Both accesses of the FIFO storage are guarded by the pointer's range,
       so that no pointer value indexes outside it and a read past it gives
       zero (an RTL change after freeze, for this finding). Both equivalence
       runs keep an x of the RTL as x; no other x source needed the setting.
     - make equivalence and make eco-equiv (exit 0 with x kept as x); the
       bench runs, unchanged
   * - V2
     - The delivered constraints sourced a file of the sign-off installation,
       and read without a mode they gave the layout's setup with scan_en and
       test_mode free. Only the functional SDC was written out resolved.
     - medium
     - Each revision's views hold a resolved SDC for each mode (func, shift,
       capture) and corner (slow, fast), with the clock arrival of the port
       budgets as plain numbers. The integration notes list them and say
       which an SoC run reads for which check.
     - make views: a session reads each resolved SDC and compares the ports'
       slacks with those of the constraints (build/views/reports/
       resolved_sdc_check.txt); make check-views-sdc-bad shows it refusing an
       SDC without the arrival; make check-views-standalone reads the views
       in the static timer alone, with no warning
   * - V3
     - The timing and drop reports and the routed database were not in the
       hand-off; the reports stood only in sign-off's working folder.
     - medium
     - make views and make eco-views put into each revision's views folder
       the routed database and DEF, a timing report of each mode and corner
       (worst setup paths of each path group at slow, worst hold paths at
       fast, clock insertion delay and skew) and the static drop of each rail
       from the revision's sign-off run.
     - the views folders of the release run
   * - V4
     - The run records gave slack figures but no path behind them.
     - low
     - The release record quotes the worst setup path at slow in func, the
       worst hold path at fast and the number of hold buffers, and what
       would be tried next on the worst path if the period were cut.
     - the release record
   * - V5
     - make ci printed a fixed "5 passed, 0 failed" that nothing computed.
     - low
     - make ci runs each step and prints the count of those that passed and
       failed.
     - make ci
   * - V6
     - The tree stage's comment said that the 0.1 ns hold margin covers the
       SRAM inputs' 1 ns hold at slow.
     - low
     - The comment says that repair meets the Liberty's hold requirement and
       that the margin only adds to it.
     - flow/7_cts.tcl

Found while fixing V2 and V3: the timing views had been written from
parasitics that the timer had not read back, so the earlier timing models
held no wire delay, and they counted the clock port's driving cell into
every arc. Both are fixed in the same views script: the parasitics are
written and read back before the model, and the model's session reads the
constraints without port drivers. The routed stages' own timing reports had
the same fault and now read the parasitics back too.

Compact derivative
==================

The plan of the compact derivative (ssw_engine_compact and its head-skew
revision ssw_engine_compact_eco) was reviewed in the same way, against the
requirements and release 1.0's settings and specification. The failing cases
lie between the new outline, the floorplan settings and the checks, so each is
covered by a floorplan or sign-off check of the compact levels rather than by
a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Release 1.0's cells (551,102 um2) and the macros (695,494 um2) need a
       core of 2,397,300 um2 at 52%, about the size of release 1.0's core. The
       largest core inside the 1,900,000 um2 die-area limit is
       1,839,482 um2, where the same content sits at 67.8%. A floorplan check
       held to 52% therefore fails on every die that meets the limit.
     - high
     - Utilization is the one target that the derivative replaces. Its figure
       is derived from the outline at release 1.0's cell area. It is 67.8%,
       within one percentage point at the routed design and at most 67.8%
       when placed. Release 1.0 keeps 52%.
     - make compact-check-floorplan on the placed compact base in CI, and
       make compact-check-floorplan-routed on the routed one in make signoff.
       make compact-check-floorplan-utilisation-bad holds the routed base to
       release 1.0's 52% and must fail (FAIL utilisation: 67.90%, target 52%
       within 1 at the routed design). Sign-off's goal on utilisation_pct is
       66.8 to 68.8.
   * - C2
     - Release 1.0's pin spans scaled by 0.879 put the west groups at
       y = 413 to 712 um, against 230 um between the map banks' halos. Part of
       pes_* and sts_* lands beside u_rro and u_state outside the state
       channel, and clk_core and every bist_* pin land under u_pat0, which
       now stands at the south edge of the core.
     - medium
     - Every span is set inside its opening in the compact settings: west
       groups at y = 450 to 676 um, wr_* in the pattern channel, pes_* and
       sts_* at y = 826 to 902 um in the state channel, and the south groups
       at x = 226 to 868 um with clk_core at 543 to 551 um.
     - the floorplan check's pin_sides item (every group inside its span) and
       pin_openings item (no pin where a macro grown by its 20 um halo comes
       within 15 um of the die edge). make compact-check-floorplan-pin-bad
       moves pes_valid to y = 700 um on the east edge, beside u_rro, and must
       fail on both items.
   * - C3
     - A die of about 1,688 x 1,125 um holds 291 whole rows (1,099.98 um),
       0.26 um less than the 1,100.24 um east stack.
     - low
     - The die is 1,686.72 x 1,126.44 um with a core of 292 rows
       (1,103.76 um). The floorplan stage places u_state flush with the
       core's north edge and u_pat0 flush with its south edge, and the
       3.52 um left over widens the pattern channel to 323.52 um.
     - the floorplan check's core_rows item (292 whole rows, no macro outside
       the core) and place_* items (stack on the east edge, channel and
       spacing distances), sign-off's placement and macros checks

The review also proposed moving the position-error and status FIFOs to the
east end of the state channel, beside their pins, so that their 52 output nets
would not have to go round the east stack. This was tried on the first compact
floorplan by holding the registers of both FIFOs in a region at x = 1,196 to
1,676.64 um, y = 823.76 to 903.76 um. Global routing then stopped with
congestion, because 1,563 nets had to enter the east end of the state channel
(x = 1,080 to 1,686.7 um, y = 792 to 928.8 um) across an edge where the router
counted 420 tracks.

The status FIFO takes four pushed words of 32 bits, from the command unit, the
wedge generator, the scheduler and the estimator, so the region drew far more
nets into the channel than the 52 that it saved. The layout therefore leaves
both FIFOs to the placer. The position-error FIFO lands in the state channel
beside the estimator, which feeds it, and the status FIFO in the pattern
channel. Its 34 port nets run north to the state channel round the east end of
the stack, in the 10 um between the macros and the die edge. That strip is the
most crowded area at global route (499 tracks over the adjusted capacity, all
on free tracks) and routes clean. The figures are in the run record of the
compact derivative.

Spare-cell base and metal-only revision
=======================================

The plan of the spare-cell base ssw_engine_spare and of the head-skew change
done on it in metal only (ssw_engine_spare_eco) was reviewed against the
requirements, release 1.0's settings, the head-skew patch and the rules of a
frozen layout. Five faults were shown, and each is fixed in the plan. A later
reading of release 1.2 showed two more, R1 and R2 (numbered apart from the
plan's findings of the same names), which are fixed in the metal-only stage
and in release 1.3's release run. Two faults in the documents of release 1.1 were found by a reading of
that release and are fixed in its README and integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A map bank's A_CLK lies in the head-skew room, so its clock leaf is a
       likely nearest leaf for a new flop. Another sink and its spur on that
       leaf delay A_CLK alone, and the bank's input hold (+0.034 ns at
       release 1.0) fails.
     - high
     - New flops join only ungated clk_core leaves that have a free sink and
       drive no macro clock pin. The tree of the spare base leaves such
       leaves within reach of the room.
     - the spare mapper's leaf choice: a new flop may take only a spare flop
       with such a leaf within 150 um, and the leaves are given one free sink
       each; the spare report's leaves item (18 such leaves within 150 um of
       the room set's 12 spare flops on the released base); sign-off's hold
       at fast and its frozen clock tree on the metal-only revision, whose
       only clock changes are the 8 spare flops named in its except list
   * - M2
     - With one tie-high and one tie-low, a group of 28 spare inputs puts 14
       or more pins on a tie net, over the fanout limit of 8, and the spares
       are kept out of repair.
     - high
     - Ties are added until no tie net carries more than seven pins. The
       diodes are tied low too, so a group holds 30 tied pins and five ties.
     - the spare report's ties item (403 tie nets, largest fanout 7); the
       mapper, which ties a freed input only to a tie net with fewer than
       seven pins, diodes counted; sign-off's electrical check on both new
       levels
   * - M3
     - An antenna repair adds diodes, which fails the frozen base layers, and
       the router moves neighbouring wires and clock trunks when it routes a
       change.
     - high
     - Every group holds two antenna diodes and the room set sixteen, all
       connected in metal only. The changed nets are routed in a session
       from the DEF in which every other net is special wiring, and their
       routes are spliced into the base's DEF.
     - the held-wiring route stage, which fails on an unrouted listed net
       or a changed cell count; the diode step of the metal-only stage
       (finding R1), shown by make spare-eco-antenna-trial and make
       spare-eco-antenna-bad, which the head-skew change did not need;
       sign-off's antenna (0 nets), frozen and hold checks on the
       metal-only revision
   * - M4
     - Stitching and the scan check select every flop of the scan master, so
       a spare flop either breaks the flush or fails the check's coverage.
     - medium
     - Spares are inserted after stitching and carry the prefix spare\_, which
       the floorplan check's scan items skip. Spare flops are not
       dont_touch. The run record states the shift length of each chain
       after the change.
     - make spare-check-floorplan and its negative cases; the scan flush of
       the metal-only revision through all 8 chains; the change record's
       chain lengths (597 to 606 flops)
   * - M5
     - The base computes spiral[9:1] + spiral[0] and spiral + 2 with shared
       carry terms, so rewiring a shared gate onto the skewed index also
       moves the spiral counter.
     - medium
     - The mapper reuses an existing gate only when every load of its output
       lies in the old cones of the reconnected registers. It finds such
       gates before any edit, and copies shared logic from spares.
     - the equivalence of the metal-only revision with the changed RTL, with
       x kept as x; make spare-eco-map-bad, in which the mapper refuses a patch
       with too few spares in reach and writes no edits
   * - L1
     - The README's targets table repeats, in the compact column of its
       second head-skew row, the figures of the row above, with a stray
       "SO".
     - low
     - The row states the compact head-skew revision's equivalence result
       and its sign-off slacks (+0.964 ns setup, +0.032 ns hold).
     - reading of the README
   * - L2
     - The integration notes of the compact derivative do not say that the
       sts_* nets run inside the block, in the strip between the east macro
       stack and the die's east edge.
     - low
     - The compact section of the integration notes gives the strip, the
       layers of those nets and the obstructions of the abstract that cover
       them.
     - reading of the routed DEF and the abstract of the release 1.1 release
       run
   * - R1
     - The plan mends antenna faults of the metal-only change with the spare
       diodes, but no step connects one. A changed net that the held route
       leaves with a fault fails sign-off's antenna check with no remedy in
       metal only.
     - high
     - After the held route each changed net is checked alone. A failing
       net takes the free spare diode nearest its worst pin within 150 um,
       whose pin moves from its tie net, and is routed again with every
       other wire held. The stage stops with a count on a net without a
       diode in reach or still failing, and with no fault the DEF passes
       unchanged. The held route and this second route keep the router's
       own antenna cure to metal bridges, so a fault that no bridge mends
       reaches the step without a new cell.
     - make spare-eco-antenna-trial (two nets at ratios 252.96 and 269.27
       against 200, mended by diodes 10.3 and 72.7 um away); make
       spare-eco-antenna-bad (a reach of 5 um refused with its count, and a
       net still failing refused); the spare level rebuilt with the step and
       the bridges to both released DEFs byte for byte. Not covered: the
       trial's faults are built with the router's cure left out, because
       its bridges mend both, and no fault that the bridges leave has been
       seen
   * - R2
     - Release 1.2's release run stopped in the spare base's views and was
       completed from a later commit in the same build folder, so no single
       run at one commit produced all six levels.
     - medium
     - The views time only the registers of the mode's clock, and release
       1.3's release run is one uninterrupted ``make release`` from a clean
       checkout, which rebuilds every earlier level with the two new ones.
     - release 1.3's release run at commit e9c446c: exit 0, all eight levels
       SIGNOFF PASS with the release bars, every earlier DEF byte for byte as
       released (runs/10_release_1_3.rst)

The review's counts were estimates from the plan. On the spare bases that
were built, the patch mapped onto 145 to 154 gates of the spare mix and 8
flops. On the first bases the room sets stood beside the map banks' pins and
no gate took a room spare. The change settles 300 to 600 um from those pins,
between the spiral index, the configuration bus and the map address
registers. There, the patch on the grid alone missed setup by 2 to 7 ns
(runs/07_spare.rst). The room set therefore stands as one block at the middle
of the registers that the change rewires and reads. On the released base the
mapping takes most of its gates from it (runs/08_release_1_2.rst). This
departs from the plan, which put the room sets beside the pins. The
floorplan's rooms keep their density limit as in release 1.0.

Speed grade
===========

The plan of the 133 MHz grade, ssw_engine_fast and its head-skew revision,
was reviewed against the requirements, release 1.0's synthesis, ECO and make
scripts, its constraints and release records, and the SRAM timing views. Five
faults were shown, and each is fixed in the plan. The review's figures were
hand estimates; the path census of release 1.0's layout at 7.5 ns then
measured them (runs/09_fast.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every level's floorplan reads the one synthesis of all of rtl/,
       constrained at 8.51 ns, and the ECO keeps one patched copy for every
       level, so a settings file alone gives release 1.0's netlist repaired
       for 8.51 ns, and a second phase accumulator in rtl/ stops the released
       levels.
     - high
     - Each level names its design description, and synthesis, the
       equivalence reference, the patched copy and its synthesis read that
       description's file list and defines into the level's own folder. The
       SDC takes clk_core's period from a variable whose default is 8.51 ns,
       and constraints/ssw_engine_fast.sdc sets 7.5 ns ahead of it. The
       grade's phase accumulator stands in fast/rtl/.
     - release 1.0's synthesized netlist and final DEF rebuilt byte for byte
       with the new scripts (SHA-256 8078eec2...), and every released level
       in release 1.3's release run; sign-off's sdc item on both fast
       levels at 7.5 ns
   * - S2
     - CI runs the source checks on release 1.0's design only, and nothing
       proves logic moved across registers, so a carry one cycle early in
       the fast phase accumulator passes CI.
     - high
     - CI runs sign-off's design, bench, mutant and coverage checks on the
       fast level's own sources. The fast phase accumulator keeps every
       register of release 1.0's module with its name and reset value, so
       no logic crosses a register and its equivalence with release 1.0's
       module is a complete proof, with an x kept as x. No other module of
       the grade differs.
     - make fast-ci-sources; make fast-rtl-equiv and its negative case, a
       copy with the carry into bit 24 taken from bit 22; make
       fast-phase-acc-compare (3 seeds of 200,000 cycles against release
       1.0's module) and its negative case on the same copy; all in CI
   * - S3
     - The budgets of the scan, test and memory-test pins, and those of
       every port in the test modes, were derived at 8.51 ns, and at 7.5 ns
       the test_mode path into the reset bypass tree keeps 3.84 ns.
     - medium
     - The budgets are derived again at 7.5 ns and stay in nanoseconds
       (signoff/ssw_engine_fast.toml gives the time left inside). scan_en
       and test_mode are held by case analysis in all three of sign-off's
       modes, so the flow's own mode, which leaves them free, is the one
       that times them, and the path census times it too.
     - sign-off's sdc, slack and constrained items in func, shift and
       capture; the census of the fast base in the flow's mode: scan_en and
       test_mode paths at +0.921 ns at slow
   * - S4
     - The pin check's negative case moves pes_valid beside u_gain, which
       the span items refuse whatever a new item does, and a check of pin
       centres alone passes a pin on the wrong layer.
     - medium
     - The floorplan check's item pin_places compares every signal pin's
       layer and placed box with release 1.0's floorplan DEF. Its negative
       case moves pes_valid one Metal3 track (0.42 um) along the edge,
       inside its span.
     - make fast-check-floorplan (212 of 212 pins on their layer and box);
       make fast-check-floorplan-pin-place-bad, which passes only when
       pin_places is the one item that fails; both in CI
   * - S5
     - Port budgets scaled with the period cut the SoC's side of each path,
       whose logic and wire do not change, so a sample-bus path of 3.6 ns
       would fail at the SoC level.
     - medium
     - The budgets stay in nanoseconds as in release 1.0. The ready paths,
       the only ports that drive logic beyond a register, were timed first
       in the path census.
     - sign-off's sdc and slack items; the census: pes_ready and sts_ready
       at +0.715 ns in release 1.0's layout at 7.5 ns and +0.765 ns in the
       fast base

High-capacity derivative
========================

The plan of the high-capacity derivative, ssw_engine_hc and its head-skew
revision, was reviewed against the requirements, the released specification,
interface, RTL, testbench and run records, and the kit's SRAM timing and
abstract views. Five faults were shown, and each is fixed in the plan. The
review's figures were hand estimates from the plan and the kit's views. T1
comes from the reading of release 1.3's speed grade, T2 was found in the
derivative's own first build (runs/11_hc.rst), and T3 by the differential
bench that compares the derivative with release 1.0 (make hc-diff).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - At 2,048 spirals the measured position overflows the 24-bit position
       state when PITCH keeps 13 bits: with PITCH 8,191 a crossing at spiral
       1,100 measures 9,010,100, the tracked position wraps and the
       innovation saturates on every crossing. The model has the same widths,
       so a bench built on it would agree.
     - high
     - PITCH has 12 bits in the derivative (1 to 4,095), and 2,047 x 4,095 +
       5,683 stays below 2^23. The RTL ignores bit 12 of a PITCH write.
     - the derivative's testbench, run +test=map: a crossing at spiral 2,047
       with PITCH 4,095, with the state loaded near that position so that the
       innovation does not saturate, compared with the model
   * - H2
     - The deeper north row, started at x = 390 um, covers 86% of
       u_map_even's pin edge, address pins included, so the bank's registers
       land 135 to 345 um from their pins and the head-skew room falls inside
       u_state.
     - high
     - The north row starts at x = 510 um, which leaves a strip of about
       120 um along the whole pin edge, and the die is at least 2,150 um wide.
     - make hc-check-floorplan (31 of 31 items, placed and routed) and
       sign-off's die width goal; the deep read report: every read register
       of u_map_even within 33.9 um of its pin with no cell between; the
       routed census: no failing endpoint
   * - H3
     - The wedge timer peaks at WEDGE_LEN - 1, so a wedge of 32,768 cycles
       never sets timer[15], the same kind of survivor as release 1.3's
       timer_next[12].
     - medium
     - The derivative's testbench runs one wedge of 33,000 cycles.
     - the derivative's testbench, run +test=patterns; sign-off's mutant
       draw on the derivative's sources, which leaves no survivor in the
       phase accumulator
   * - H4
     - With release 1.0's insets a 2,175 x 1,450 um die gives 52.4%.
     - low
     - The first outline is derived from the core, 2,175 x 1,460 um, and set
       again at RTL freeze from the first full pass.
     - the first outline routed at 51.57%; the outline set at RTL freeze,
       2,174.88 x 1,447.74 um, routed at 51.90% by sign-off's utilisation
       item and the project's floorplan check
   * - H5
     - Parameters in rtl/ would rewrite the lines that the released eco/
       patch removes and takes as context, so the four released head-skew
       levels would stop building, and that patch holds 10-bit widths and the
       model's sum modulo 1,024.
     - medium
     - The derivative's eight changed modules stand in hc/rtl/, and
       eco/hc_head_skew.patch is its own patch, with the 11-bit sum modulo
       2,048. The model takes the widths as parameters whose defaults are
       release 1.0's, and its lines that the released patch touches or reads
       are unchanged.
     - the released patch applied to the parameterised model without fuzz
       or offset, and the locked testbench and the released revision's bench
       passing on it; release 1.0's floorplan to detailed placement DEFs
       rebuilt byte for byte after the shared scripts changed, and all
       eight released levels' final DEFs rebuilt byte for byte in a clean
       clone at commit 9390ff1 (runs/11_hc.rst); the derivative's revision
       proved equal to its changed RTL; release 1.4's release run, which
       signed off all ten levels with the eight released final DEFs byte
       for byte (runs/12_release_1_4.rst)
   * - T1
     - The speed grade's worst setup path has two buffers and 0.29 ns of
       wire between u_map_even's A_DOUT[24] and its read register. On a
       1,024-word macro that wire is more than the read's margin.
     - high
     - Before global placement, each read register of the four deep macros
       is put on the free site nearest its A_DOUT pin, outside the halo and
       the head-skew room, and kept there, and repair leaves the read nets
       alone. The tree gives each macro's A_CLK at least 0.45 ns of lead over
       the registers at its pins at slow.
     - make hc-deep-reads (192 read bits, each straight into its register,
       the farthest 33.87 um from its pin) and hc-deep-reads-bad (one
       register moved away is refused); make hc-macro-clock (lead 0.66 to
       1.00 ns at slow on the deep macros) and hc-macro-clock-bad; the placed
       census with ideal clocks (deep reads +0.205 to +0.290 ns without any
       lead) and the routed census (no failing endpoint)
   * - T2
     - With the south row at x = 390 um, u_pat0's halo lies 3.46 um from
       u_map_odd's along A_DOUT[0] to A_DOUT[15], so those 16 read registers
       stood 63 to 175 um from their pins, against T1's fix.
     - medium
     - The south row starts at x = 420 um, and the south pins move 30 um
       east with it.
     - the deep read report on the routed base (u_map_odd's farthest read
       register 24.7 um from its pin, was 175.4 um); the floorplan check with
       u_pat0's target at 419 to 421 um
   * - T3
     - When run falls and rises again inside the six cycles between a
       wedge's map read and its arming decision, a scheduler that looks at
       run only in its decisions still arms or reports the pair that it read
       before the fall. The interface's row "run falls between a wedge's map
       read and the first spiral's decision" says that neither spiral of the
       pair is armed or reported. It takes a stop and a start of the run
       within six cycles.
     - low
     - The scheduler of every level samples run into the pair valid in R+3
       (section Run-restart fix), so no delivered level carries it and
       firmware needs no workaround.
     - make hc-diff, which reaches the case on both levels of the
       derivative; revision B's testbench and the differential run of
       section Run-restart fix

Run-restart fix
===============

The run term on the pair valid, which fixes T3, stands in the RTL of every
level, so no delivered level carries T3. Release 1.5's levels ssw_engine_b,
ssw_engine_eco_b and ssw_engine_spare_eco_b keep their names, and their
layouts are built from the same RTL as their parents. The plan of the term
and of those three levels was reviewed against the requirements, the
released scheduler, command unit and configuration RTL, the specification,
interface, model, testbench, head-skew patch, ECO and metal-only scripts, the
spare records and sign-off's rules on benches and figures. The change in the
scheduler was found correct cycle by cycle. Three faults in the verification
and one in the build were shown, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The head-skew patch changes the testbench and the model as well as
       the RTL. A bench for the fix built apart from it stops +test=skew as
       an unknown test and writes random values to the skew register in the
       streams run, which the patched model flags as a hazard.
     - high
     - The restart cases are a patch of the copied testbench, applied after
       the head-skew patch on the head-skew levels. Its hunks keep clear of
       the head-skew patch's context, and every patch applies with no fuzz.
     - make check-patches (five sets of sources patched with no fuzz) and
       check-patches-bad (a patch that needs fuzz is refused); sign-off's
       design and bench checks on the sources of release 1.5's levels, 11
       runs on ssw_engine_b and 12 with +test=skew on the head-skew levels
   * - F2
     - Two CTRL writes back to back hold run at 0 for at least 4 cycles.
       A scheduler without the term then breaks the rule only for a fall in
       R+1 with a stop of 4 or 5 cycles and in R+2 with a stop of 4, so a
       figure of 6 offsets would be met by four offsets that pass without
       the term too.
       AND terms on all five valid registers of the pair in flight would
       each be redundant at the ports given the others, and a mutant in any
       one would survive.
     - high
     - One AND term on the pair valid's D input, which samples run in R+3,
       covers every stop of 3 cycles or more. The specification derives the
       4-cycle minimum, and an assertion in the scheduler flags a shorter
       stop.
     - make restart-bench-bad: the restart cases on a scheduler without the
       term fail at exactly those three cases on an armed and on a skipped
       pair, 6 of the 42 cases, and pass the rest; make restart-assert-bad
       (a stop of 2 cycles fires the assertion, one of 3 does not); the
       directed case of make faults-bench, which fails on every level's
       scheduler without the term (make faults-bench-bad); sign-off's mutant
       draw on the sources of release 1.5's levels
   * - F3
     - Sign-off takes a figure from the workload run, else from the first
       run that prints it. Restart cases spread over several runs, or a
       count printed at the end of every run, give the goal one run's figure
       or the workload's zero.
     - medium
     - Every restart case sits in +test=map, which alone prints
       FIGURE restart_offsets.
     - sign-off's goal bench_restart_offsets, read from that run, at 6 on
       all three levels
   * - F4
     - The ECO make rules fix the changed registers to the head-skew
       revision's map address, swap select and skew registers.
     - low
     - The term is in every level's RTL, so no ECO makes it, and each head-skew
       revision's ECO keeps its own changed registers.
     - the change record of each head-skew revision, which names the changed
       flops with their slack at slow and fast
