Three design faults: mends on every level
=========================================

These runs mend three faults of the RTL that every level delivered up to
release 1.5 carried, and lay every level out once more from the mended
sources. All were made with 8 threads and seed 1 in placement and routing.
Figures marked "flow" come from the layout tool's timing with the flow's
nominal extraction; the others are sign-off's.

The faults and their mends
--------------------------

**Prefetch at the mark against the writer's read-ahead.** The wedge
generator reads word 0 of the next pattern at the prefetch mark. When the
writer's read-ahead fell on the same buffer in that cycle, both took the
macro port with address 0, and the read-ahead stages loaded word 0 as their
own. The RTL assumed that a legal pattern ends before the mark, which holds
only while the wedge timer steps by 1. Above FREQ 0 it steps by 2 in some
cycles, so a pattern of WEDGE_LEN - 32 bytes can still run at the next mark.
The mend serves the read-ahead and moves the prefetch read to the next cycle
(one flop, prefetch_late); the next wedge start is at least 6 cycles after
the mark, so the prefetch word is still in place for it. An assertion in the
module (prefetch_alone) flags a writer read on the prefetch's buffer in the
deferred cycle, which the byte sequencing cannot make.

**A FLAGS word dropped at a full status FIFO.** The command unit clears both
sticky flags when it executes FLAGS and captures them into its word. A word
that the full FIFO then drops had cleared flags that nothing reported. The
status FIFO now tells each source that its word was dropped, and the command
unit sets the position-error overflow again when its dropped word is a FLAGS
word that carried it. The drop itself sets the status overflow. Synthesis maps
this to a few gates; no flop is added.

**The run-restart erratum.** The ten levels of releases 1.0 to 1.4 looked at
run only in the decision cycles R+5 and R+6, so a stop of 4 or 5 cycles that
started in R+1, or one of 4 cycles that started in R+2, left a spiral armed
or reported against a wedge that no longer existed. Release 1.5's term, run
on the D input of the pair valid in R+3, is now in the scheduler of every
level, release 1.0's and the high-capacity derivative's alike, with its
assertion stop_length.

The reference model follows: its restart rule is on by default, and a FLAGS
word that it finds dropped sets the position-error overflow again. The locked
testbench passes all 11 runs on the mended sources of release 1.0 and of the
high-capacity derivative, since none of its runs reaches any of the three
cases.

Tests
-----

tests/faults_tb.sv drives the engine at its ports with the inputs that show
each fault, and checks the outputs against the interface's rules:
``prefetch_a`` (WEDGE_LEN 150, FREQ 4,821,993, patterns of 118 bytes) and
``prefetch_b`` (WEDGE_LEN 414, FREQ 5,189,607, a pattern of 339 bytes, run
held at 0 for 4 cycles at the mark) check every NRZ byte and wr_gate in every
cycle; ``flags_drop`` fills the status FIFO, drops a FLAGS word and expects
the next FLAGS word to be 0x50000003; ``restart`` stops run in R+1 to R+4 and
expects no word of that pair, with stops after the decisions as controls.
``make faults-bench`` runs the four cases on release 1.0's, the speed grade's
and the high-capacity sources. ``make faults-bench-bad`` applies each of
tests/unmended/prefetch.patch, flags.patch and restart.patch, which take one
mend back, and requires each case of that fault to fail with its fault's
reason. At commit 892042c:

.. code-block:: text

   FAULTS BENCH PASS: 12 of 12 runs, 4 cases on release 1.0's, the speed grade's and the high-capacity sources
   prefetch.patch, release: FAULTS FAIL prefetch_a: wr_gate 1 wr_nrz 00, expected byte 112 = 70 of the wedge started in cycle 542 (W+116)
   prefetch.patch, release: FAULTS FAIL prefetch_b: wr_gate 1 wr_nrz 00, expected byte 312 = 38 of the wedge started in cycle 741 (W+316)
   prefetch.patch, hc: FAULTS FAIL prefetch_a: wr_gate 1 wr_nrz 00, expected byte 112 = 70 of the wedge started in cycle 542 (W+116)
   prefetch.patch, hc: FAULTS FAIL prefetch_b: wr_gate 1 wr_nrz 00, expected byte 312 = 38 of the wedge started in cycle 741 (W+316)
   flags.patch, release: FAULTS FAIL flags_drop: second FLAGS word 50000002, expected 50000003 (status and position-error overflow)
   flags.patch, hc: FAULTS FAIL flags_drop: second FLAGS word 50000002, expected 50000003 (status and position-error overflow)
   restart.patch, release: FAULTS FAIL restart: CROSSING word 10020080 (spiral 2, wedge 1) left in W+45, from the pair read in cycle 587 (run 1, pair 1 of the run, run 0 in R+1 to R+4)
   restart.patch, hc: FAULTS FAIL restart: CROSSING word 10010020 (spiral 2, wedge 1) left in W+45, from the pair read in cycle 587 (run 1, pair 1 of the run, run 0 in R+1 to R+4)
   FAULTS BENCH BAD PASS: 8 of 8 runs fail on the sources with their fault's mend taken back

On the unmended wedge generator every wedge of ``prefetch_a`` lost bytes 112
to 115 or 116, not only the one that the fault statement gives. Each level's
sign-off configuration names the four cases as an extra bench, so that its
coverage and mutant checks count them; a release run counts only the
level's own bench.

The restart cases of release 1.5's testbench (42 stops at offsets 1 to 7
after a map read) are now tests/restart_cases.patch, applied to the locked
testbench for release 1.5's three levels. On the scheduler without the run
term they fail at exactly its six wrong cases (``make restart-bench-bad``).

Layouts
-------

Every level was built again from the sources to GDS in a clean clone, with
the same stage scripts and settings as its release. Synthesis of release
1.0's sources gives 26,008 cells with 4,780 registers, one more than before
(the deferred prefetch). Three bases met a fault at the routed stage that
their earlier layouts had not, and each fix is confined to its level: no
other level's settings name it, and every other level's final DEF came out
the same before and after the fix.

**Spare base: route clearing.** The routed stage's clearing of the router's
last violations ran two rounds. On the spare base one short between
macro_tie_209_net and the hold buffer net net6593 at u_map_even's address
pins (x = 202 um, y = 1,056.6 um, Metal2) survived both, whose windows reach
2 and 4 um round the marker. The clearing now takes up to four rounds; the
third, with a 6 um window and 14 nets routed again, cleared it:

.. code-block:: text

   route clear round 1: 1 violations
   route clear round 2: 1 violations
   route clear round 3: 1 violations
   route clear round 3: routing again 14 nets: macro_tie_206_net ... net6625
   route clear round 4: 0 violations

A clean route is left as it is, so the levels whose first round finds no
violation do not change.

**High-capacity base: a tie cell beside a deep read register.** Sign-off's
routing check, which runs the router's checker in tiles, failed one Metal1
spacing on u_rro.rdata[12] at (1,488.28, 1,068.90) um. The deep read register
u_rro.rdata[12] stands at its macro pin, FIRM, and its Q pin lies at its east
edge, where the tie cell macro_tie_855 abuts it. The router's pin patches
there leave the fault, which its own whole-design check passes; routing the
net again gave the same patches. The routed stage now moves the cells that
the level's settings name (route_pad: padded by a site on each side and
legalised with every other cell locked) and routes their nets and the
neighbouring pins' nets again. macro_tie_855 moved one row down, to
(1,487.04, 1,058.40) um, and sign-off's routing check passed on the result.

**Compact base: a port buffer and one load.** The first record run of the
compact base failed sign-off's electrical check on two counts. The repair
after the clock tree had taken away scan_in[7]'s port buffer to gain setup
on the flow's own mode, which leaves the port meeting a flop; and
u_sts_fifo.out_data[9], which runs round the macro stack to its pin, loaded
its flop with 305.8 fF at sign-off's slow corner against 300. The routed
repair had found that net but undid each round, because the 256 SRAM read
pins whose library load limit no net meets keep the count of broken limits
above zero, and a round that mends one net did not count as a gain. The
compact settings now keep each port's buffer out of the repair
(keep_port_buffers) and let the routed repair keep a round for any gain
(routed_any_gain); the routed repair then kept its first round, with 256
pins at their limits, all SRAM read pins.

Sign-off
--------

Record runs with ``SIGNOFF_FLAGS=--record`` and the kit's extra DRC rules,
each line of levels in a clean clone under /work with an empty build folder,
where the lock item compares the locked limits: ssw_engine and
ssw_engine_eco at commit b6fd2fc, the speed grade and the derivative at
6c63f46, the compact levels and release 1.5's ssw_engine_b and
ssw_engine_eco_b at cf90058, and the spare levels at 2fdef0e. The commits
between them change only other levels' settings and routed-stage steps that
only those settings call; at cf90058 the final DEFs of ssw_engine,
ssw_engine_eco, ssw_engine_fast and ssw_engine_hc came out byte for byte as
recorded (9414a673c6c0..., 7fc5e10384d0..., 6c3db83554e0...,
3911817b0b4d...).

.. code-block:: text

   SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_spare_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_hc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_hc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_eco_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_engine_spare_eco_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - setup at slow, func (1.5)
     - hold (1.5)
     - shift and capture at slow
     - utilisation
     - placed cells
     - power
     - drop
     - mutants (all, control)
     - change: added / removed / moved
   * - ssw_engine
     - +1.088 ns (+0.722)
     - +0.026 ns (+0.034)
     - +1.755 ns
     - 52.10%
     - 31,573
     - 28.0 mW
     - 0.016%
     - 30/30, 20/20
     - -
   * - ssw_engine_eco
     - +1.088 ns (+0.721)
     - +0.026 ns (+0.034)
     - +1.753 ns
     - 52.15%
     - 31,665
     - 28.1 mW
     - 0.016%
     - 30/30, 20/20
     - 135 / 43 / 0
   * - ssw_engine_b
     - +1.088 ns (+0.725)
     - +0.026 ns (+0.034)
     - +1.755 ns
     - 52.10%
     - 31,573
     - 28.0 mW
     - 0.016%
     - 30/30, 20/20
     - -
   * - ssw_engine_eco_b
     - +1.088 ns (+0.723)
     - +0.026 ns (+0.034)
     - +1.753 ns
     - 52.15%
     - 31,665
     - 28.1 mW
     - 0.016%
     - 30/30, 20/20
     - -
   * - ssw_engine_compact
     - +0.684 ns (+0.964)
     - +0.032 ns (+0.032)
     - +0.682 ns
     - 67.99%
     - 32,126
     - 28.4 mW
     - 0.018%
     - 30/30, 20/20
     - -
   * - ssw_engine_compact_eco
     - +0.689 ns (+0.964)
     - +0.032 ns (+0.032)
     - +0.681 ns
     - 68.06%
     - 32,218
     - 28.5 mW
     - 0.018%
     - 30/30, 20/20
     - 133 / 41 / 0
   * - ssw_engine_spare
     - +0.991 ns (+0.897)
     - +0.033 ns (+0.026)
     - +1.899 ns
     - 52.80%
     - 33,068
     - 28.2 mW
     - 0.018%
     - 30/30, 20/20
     - -
   * - ssw_engine_spare_eco
     - +0.988 ns (+0.897)
     - +0.033 ns (+0.026)
     - +1.896 ns
     - 52.80%
     - 33,068
     - 28.3 mW
     - 0.019%
     - 30/30, 20/20
     - 0 / 0 / 0
   * - ssw_engine_spare_eco_b
     - +0.988 ns (+0.897)
     - +0.033 ns (+0.026)
     - +1.896 ns
     - 52.80%
     - 33,068
     - 28.3 mW
     - 0.019%
     - 30/30, 20/20
     - -
   * - ssw_engine_fast
     - +0.313 ns (+0.311)
     - +0.048 ns (+0.059)
     - +2.266 ns
     - 51.98%
     - 31,624
     - 31.6 mW
     - 0.029%
     - 29/30, 20/20
     - -
   * - ssw_engine_fast_eco
     - +0.313 ns (+0.311)
     - +0.049 ns (+0.059)
     - +2.254 ns
     - 52.03%
     - 31,715
     - 31.7 mW
     - 0.029%
     - 29/30, 19/20
     - 137 / 46 / 0
   * - ssw_engine_hc
     - +0.710 ns (+0.859)
     - +0.049 ns (+0.062)
     - +1.373 ns
     - 51.92%
     - 31,423
     - 28.8 mW
     - 0.018%
     - 29/30, 20/20
     - -
   * - ssw_engine_hc_eco
     - +0.710 ns (+0.859)
     - +0.049 ns (+0.062)
     - +1.361 ns
     - 51.96%
     - 31,514
     - 28.9 mW
     - 0.018%
     - 29/30, 20/20
     - 148 / 57 / 0

Setup is at each level's own period (7.5 ns for the speed grade, 8.51 ns
for the others), and hold is the worst of every mode and corner.

The figure in brackets is release 1.5's record (runs/signoff.csv before these
runs). Every own check of each base and head-skew revision passed and each
negative case was refused: the floorplan targets and their three bad
floorplans, XSTATE and SCAN with their bad cases, the resolved SDC and
standalone reads of the views, the spare report, the mapper's refusal, the
diode step's trial and refusal and the change record's refusal of a short
room set, the speed grade's clock advance, census and pin places, and the
derivative's deep reads, clock advance and census (0 failing endpoints).
Each head-skew revision was proved equal to its patched RTL with x kept as
x. Release 1.5's three names run sign-off alone, on their parents' layouts,
whose own checks are those above.

Final DEFs (SHA-256, first 12 digits): ssw_engine 9414a673c6c0,
ssw_engine_eco 7fc5e10384d0, ssw_engine_compact 58500ac04184,
ssw_engine_compact_eco 16020077e8f7, ssw_engine_spare 00d0efdf1f4f,
ssw_engine_spare_eco 40e30204ddc3, ssw_engine_fast 6c3db83554e0,
ssw_engine_fast_eco af5951a3f9a0, ssw_engine_hc 3911817b0b4d,
ssw_engine_hc_eco 0e621fae3533; each of release 1.5's names is its
parent's.

The head-skew ECO took 108 gates and 8 flops into release 1.0's base (109 on
the compact base), and the metal-only change on the spare base rewired 306
nets from spares (20 room and 5 grid NOR2 among them) with no cell added,
removed, moved or resized; its worst setup through the new logic is +1.779 ns
at slow and its worst hold +0.191 ns at fast (flow).

The extra bench counts in these runs' coverage and mutants, and a release
run leaves it out. By each level's own bench alone, as the runs' notes give
it, coverage is 99.4% to 99.6% of lines and 97.1% to 98.2% of branches, and
the mutant draws catch 96.7% to 100% of all and 95% to 100% of control
mutants, above the release bars of 90%, 85% and 70%.

Runs that failed first
----------------------

- The first record run of ssw_engine_hc, at b6fd2fc, failed sign-off's
  routing check on the Metal1 spacing fault above; 6c63f46 fixed it.
- The first record run of ssw_engine_compact, at b6fd2fc, failed the
  electrical check on scan_in[7]'s port buffer and u_sts_fifo.out_data[9]'s
  load; cf90058 fixed both.
- ssw_engine_b and ssw_engine_spare_eco_b first stopped with ``ERROR frozen``:
  sign-off refuses a frozen start that is the final layout itself, and the
  change goals then had no figure. Their configurations no longer freeze
  anything (cf90058).
- The first ssw_engine_spare_eco run, at b6fd2fc, failed its frozen check,
  because the mapping on the new base took spare flop 5 in place of flop 6.
  With the list renewed (cf90058) it passed sign-off, but its metal change
  record failed the room set's margin on NOR2 (28 against 25 needed, below
  1.3 times). The room set now holds 33 NOR2, and on that base the mapping
  takes flop 6 again, which the list names once more (2fdef0e).

What was not run
----------------

- The release run, with sign-off's release bars over all thirteen levels in
  one ``make release``, is still to be made.
- The restart cases of release 1.5's testbench run only on the three names of
  release 1.5; the ten other levels' benches are the locked testbench, with
  the directed fault cases as an extra bench.
- The differential run of release 1.0 against revision B, the room trial
  level and the metal-only mapper's ``--local-inverse`` option were not run
  on the mended sources; they run at release 1.5's commit e6e1e3c.
- Global-route overflow was not read from these runs.
