==========================
ssw_engine specification
==========================

The spiral self-servo-write engine follows the pre-written spirals of one
actuator and writes the product servo wedges. The SoC carries one engine per
actuator. The engine is a flat block of standard cells and seven single-port
SRAM macros on IHP SG13G2 (section Units), clocked by clk_core at 117.5 MHz
(8.51 ns). Samples from the read channel enter on the west edge and the write
path leaves on the east edge, and the floorplan follows that data flow.

The top module and the base sign-off level are both named ssw_engine. The
revision with head-skew compensation is the level ssw_engine_eco, with the same
limits. NUM_CHANNELS is the only size parameter and is 4 (section Units). The
number of crossings in flight equals NUM_CHANNELS. Ports, registers, word
formats and the outcome of colliding requests are given in the ssw_engine
interface, and the views, pins and supplies in the ssw_engine integration
notes.

Data flow
=========

Every cycle the read channel presents eight 6-bit samples. At each wedge start
the scheduler reads a pair of spirals from the map and arms an idle
demodulator channel with the window of each crossing. A channel forms the
burst sums of every beat, takes their magnitude, integrates it over the window
into early and late sums, qualifies the crossing against a threshold and times
its sync mark.

At the end of a window the channel result goes to the Kalman estimator, which
reads the zone's gains and the state and runout correction, predicts the state
with the actuator command, corrects it with the measured position and time,
and writes state and runout back. The position innovation leaves on the
position-error stream. The timing correction goes to the phase accumulator,
which drives the 7-bit phase code and advances the wedge timer. The wedge
generator starts each wedge from that timer and sends one NRZ byte a cycle from
the active pattern buffer. Command packets load the configuration, the map,
gains, state, runout and the inactive pattern buffer.

Demodulator channel
===================

Each channel (ssw_demod) takes the beats k = 0 to len - 1 of its window. With
samples x0 to x7 of a beat, signed, and integer shifts that truncate, it
computes::

    I = x0 - x2 + x4 - x6
    Q = x1 - x3 + x5 - x7
    L = max(|I|, |Q|)
    S = min(|I|, |Q|)
    M = L + (S >> 3) + (S >> 4)                              if 2S <= L
    M = (L >> 1) + (L >> 2) + (S >> 1) + (S >> 3) + (S >> 4)  otherwise

This is the magnitude approximation L + 3S/16 or 3L/4 + 11S/16 of A
Programmable Signal Processor for the Experimental Array Radar, section IV.D,
built from shifts and adds as there. Each shifted term truncates on its own,
so a model must shift term by term and not divide the sum.

The magnitude is integrated over the window as in the noncoherent integrator
of section IV.E of the same report. The early sum Esum covers beats k below
len/2 (rounded down) and the late sum Lsum covers the rest. The crossing is
qualified (pos_valid) when Esum + Lsum is at least THRESH, and diff = Esum -
Lsum is its position measurement. The block departs here from section IV.F of
the same report, which alarms only where the sum exceeds the threshold, and a
sum equal to THRESH qualifies. Both sums are 16 bits wide.

Sample n = 8k + i of the window has the sign bit sgn(n), 1 when negative. The
sync mark matches at n (n at least 15) when sgn(n-15) to sgn(n) equal SYNC_MARK
with sgn(n-15) as bit 15. Only samples of the window count. t_meas is the
smallest matching n (11 bits), or 0 when no sample matched, and time_valid is
pos_valid with at least one match.

In cycle 6 of the crossing the channel puts its result on a shared bus for one
cycle: pos_valid, time_valid, diff (signed 21 bits), t_meas, spiral (10),
wedge (9), zone (8) and channel (3). Window ends come from one channel at a
time, so the channel outputs are ORed, and a channel drives zeros when its
result is not valid.

Scheduler
=========

The scheduler (ssw_scheduler) holds the spiral index s, loaded from
START_SPIRAL when run rises. At each wedge start of wedge w it reads spirals s
and s+1 in one access of both map banks, the even bank at address
((s+1) mod 1,024) >> 1 and the odd bank at s >> 1. The word-swap select is
registered from the comparison of the two address registers and travels with
the read. When the addresses differ the odd word belongs to spiral s, and
otherwise the even word does. For example s = 1,023 reads even address 0 and
odd address 511 and swaps. Spirals s and s+1 are then armed in that order for
wedge w, and s advances by 2, modulo 1,024. The map is read ahead of the
windows, so these reads lie outside the crossing latency.

A map entry with len = 0 arms nothing and reports nothing. Otherwise the window
covers the beats on smp_data in cycles W + start' to W + start' + len - 1,
where start' = max(start, 16) and W is the start cycle of wedge w. The window
end is E = W + start' + len - 1. The spiral is skipped with reason 1 when E
lies less than 12 cycles from the end of any window that is armed or open, or
that ended less than 12 cycles ago. Otherwise it is skipped with reason 0 when
no channel is idle, and else the lowest-numbered idle channel is armed. A
channel is busy from arming until its result leaves in cycle 6, and idle from
cycle 7. With run at 0 no map read or arming takes place, and armed windows
still complete.

Run stops with a pair in flight
-------------------------------

The map pair of wedge w is read in cycle R = W+1, in which the start event is
high with run at 1. Its two spirals are decided in cycles R+5 and R+6, and
each is armed, or reported as SKIPPED, in the cycle after its decision.

.. list-table:: Map pair in flight (R is the map read cycle)
   :header-rows: 1
   :widths: 10 60

   * - Cycle
     - Stage
   * - R
     - map read requested from both banks, spiral index and wedge registered
   * - R+1
     - address registers at the macro pins
   * - R+2
     - macro access
   * - R+3
     - read registers at the macro edges, pair valid sampled
   * - R+4
     - words in spiral order, pair valid
   * - R+5
     - decision of the first spiral
   * - R+6
     - first spiral armed or reported, decision of the second spiral
   * - R+7
     - second spiral armed or reported

A spiral is armed or reported only if run is 1 in every cycle from its pair's
map read to its own decision. A fall of run in any of R+1 to R+5 therefore
drops both spirals of the pair, and a fall in R+6 drops the second only,
since the first was decided before it. A dropped spiral is neither armed nor
reported as SKIPPED. Nothing else changes: a window already armed still
completes, run still gates the map read, and the next read after a restart
comes at the first wedge start of the new run.

A stop of run lasts at least 4 cycles. Run is bit 0 of CTRL, and a stop and
a restart are two CFG_WRITE packets, since one packet writes consecutive
addresses and reaches CTRL again only after 256 words. The command unit takes
a packet's header, checks it, executes it and takes its payload word in four
successive cycles at best. The configuration write follows the payload word
by one cycle and CTRL loads at the edge after it, so the two writes of
packets back to back load CTRL 4 edges apart and run is 0 for 4 cycles. A
reset clears the pair in flight with everything else and is no stop.

The scheduler samples run into the pair valid in R+3, in addition to the
decisions themselves. A stop of 3 cycles or more that starts in R+1 to R+3
covers R+3 and drops the pair there. A stop that starts in R+4 or R+5 covers
both decisions, and one that starts in R+6 covers the second, which the
decisions' own look at run drops. One sampling point is enough for every
stop of 3 cycles or more, and an assertion in the scheduler (stop_length)
flags a shorter stop, which the command unit cannot make.

Estimator
=========

The estimator (ssw_estimator) presents its memory addresses in cycle 6 from
the result bus: gain address zone, runout address wedge, and state read
address prev_wedge, the wedge of the previous crossing to reach the estimator
(0 after reset). prev_wedge takes wedge at edge 7. Reading the state of the
previous crossing gives the prediction the latest state instead of one written
a revolution earlier. State and runout are written back to the crossing's own
wedge.

The actuator sum U (signed 24 bits, wrapping) adds sext(act_data) at every
edge at which the registered act_valid is high. At edge 11 of a crossing the
prediction takes U, and U restarts from that edge's actuator word. An actuator
word on the pins in cycle c therefore counts once, for the first crossing whose
window end E satisfies c <= E + 8.

With state (p, v, tp, tf), runout (prro, trro), gains (kp, kv, kt, kf), ashift,
lshift and PITCH, the estimator computes the following. ">>>" is an arithmetic
right shift (floor), sat16 saturates to -32,768 to 32,767, and a width in
brackets means the result wraps to that width::

    prediction, cycle 11
      p1  = p + sext(v)                           [24]
      v1  = v + (U >>> ashift)[15:0]              [16]
      tp1 = tp + tf                               [12]
      tf1 = tf

    measurement
      p_meas = spiral * PITCH + sext(diff >>> 2)  (signed, 26 bits)

    innovations, cycle 12
      ip = pos_valid  ? sat16(p_meas - p1 - prro) : 0
      it = time_valid ? sat16(t_meas - tp1 - trro) : 0

    gain products, cycles 13 and 14 (exact, then shifted, each fits 16 bits)
      gp = (kp * ip) >>> 8
      gv = (kv * ip) >>> 8
      gt = (kt * it) >>> 8
      gf = (kf * it) >>> 8

    update, cycle 15
      p2  = p1 + sext(gp)                         [24]
      v2  = v1 + gv                               [16]
      tp2 = tp1 + gt[11:0]                        [12]
      tf2 = tf1 + gf[11:0]                        [12]
      prro2 = learn ? prro + (ip >>> lshift) : prro   [16]
      trro2 = learn ? trro + (it >>> lshift) : trro   [16]
      corr  = gt

The write-back registers load at edge 16, and the macros write
state[wedge] = {tf2, tp2, v2, p2} and rro[wedge] = {32'b0, trro2, prro2} at edge
17. In cycle 16 the estimator also sends corr and tf2 to the phase
accumulator, pushes ip to the position-error FIFO when pos_valid is set, and
offers the CROSSING status word. A crossing without pos_valid still predicts
and writes back. A crossing without time_valid has it = 0 and so corr = 0, and
leaves the write clock uncorrected.

state_busy is high from cycle 6 to cycle 15 of every crossing, from its state
read request up to its write-back request. No state or runout load is issued
while it is high.

Phase accumulator and wedge timer
=================================

The phase accumulator (ssw_phase_acc) holds acc (24 bits, unsigned), the wedge
timer (16 bits), the wedge index (9 bits) and tf_reg, the latest timing
frequency (signed 12, 0 after reset). Every cycle::

    delta = (run ? FREQ + sext(tf_reg) : 0) + (corr_valid ? sext(corr) << 8 : 0)
    sum   = acc + delta                  (signed 27 bits)
    acc      <= sum mod 2^24
    carry     = floor(sum / 2^24)        (-1, 0 or +1 at legal values)
    wr_phase <= acc[23:17]

With run at 1 the timer advances by 1 + carry. When the advanced value
timer_next reaches WEDGE_LEN, the timer takes timer_next - WEDGE_LEN and a
wedge starts. The wedge index becomes 0 for the first start after run rises,
and otherwise wedge + 1, returning to 0 at NUM_WEDGES. Otherwise the timer
takes timer_next. When run rises, the timer is set to 0. The prefetch mark is a
cycle with run at 1 and no wedge start in which timer < WEDGE_LEN - 16 <=
timer_next. With run at 0 the timer and wedge index hold, no marks or wedge
starts occur, and acc still takes corrections. tf_reg takes tf2 with every
crossing.

The wedge start cycle W is the cycle in which the timer register holds the
wrapped value. The wedge start event is high in cycle W+1, with the wedge
index, and the mark event is high in the cycle after the mark. A crossing's
correction is loaded into acc at edge 17 and shows on wr_phase from cycle 18.

Wedge generator and pattern buffers
===================================

The two pattern buffers follow the accumulator memory of The System and
Hardware Design of Real-Time Fan Beam Scatterometer Data Processors, sections
6.3 and 6.4. There one memory accumulates while the DMA controller unloads the
other word by word, splitting each word into bytes with byte-select lines.
Here the command stream loads the inactive buffer while the wedge generator
(ssw_wedge_gen) unloads the active one a byte per cycle. Each buffer has its
own pattern length, and PAT_LOAD and PAT_LEN go to the inactive one.

A SWAP command with run at 0 takes effect at once. With run at 1 it sets
swap pending, and the swap takes effect at the next prefetch mark, or at once
if run falls first. Pattern commands wait while a swap is pending, so a load
never reaches the buffer that is about to go live. SWAP_DONE is reported when
the swap takes effect.

At each prefetch mark, after any pending swap, word 0 of the active buffer is
read into the prefetch register and that buffer's length is latched for the
coming wedge. When the writer's read-ahead takes the same buffer's port in
that cycle, the read-ahead is served and the prefetch read follows in the next
cycle, in time for the wedge start. The macro access is therefore outside
the wedge path. From the wedge start event the writer sends the prefetched
word and reads each further word at least 3 cycles before it is needed. A
wedge start that arrives before the pattern ends stops it and starts the new
one.

Pipelines
=========

A register loaded at edge n holds its value in cycle n. In the crossing
pipeline cycle 0 is the window end E, the cycle in which the last beat of the
window is on smp_data.

.. list-table:: Crossing pipeline
   :header-rows: 1
   :widths: 10 60

   * - Cycle
     - Stage
   * - 1
     - sample port register
   * - 2
     - channel input register
   * - 3
     - burst sums of the last beat
   * - 4
     - larger and smaller component
   * - 5
     - magnitude, last add into the window sums
   * - 6
     - threshold compare, channel result register
   * - 7
     - gain, state and runout address registers at the macro pins, estimator
       input register
   * - 8
     - macro access, read data 6.45 ns after edge 8 at slow
   * - 9
     - read registers at the macro edges
   * - 10
     - transport registers at the estimator
   * - 11
     - prediction with the actuator sum
   * - 12
     - innovations
   * - 13, 14
     - gain products
   * - 15
     - state and runout update, position error, timing correction
   * - 16
     - write-back registers at the macro pins, transport to the phase
       accumulator
   * - 17
     - phase accumulator with its correction term
   * - 18
     - wr_phase output register

The phase code reflects the crossing from cycle 18, for every crossing, against
a limit of 28. The 10 spare cycles pay for transport stages that the floorplan
adds. A stage on the gain, state or runout address and data nets, which cross
the channels of the macro pin escapes, comes out of them.

The state is read at edge 8 and written back at edge 17, 9 cycles apart. The
next crossing reads no earlier than edge 20, so its read sees the write-back
and edges 18 and 19 are free for state and runout loads. The minimum spacing of
window ends is therefore the read-to-write distance plus 3, which is 9 + 3 = 12
cycles, and it is also the initiation interval of the estimator. Since no
crossing waits, the latency is the same for each. A stage added between the
state read and the write-back raises the distance and the spacing by one
cycle. Held at 12, the spacing would allow only two such stages, and the
second would leave the loads no free cycle.

.. list-table:: Wedge pipeline (W is the wedge start cycle)
   :header-rows: 1
   :widths: 10 60

   * - Cycle
     - Stage
   * - W
     - wedge timer holds the wrapped value
   * - W+1
     - start event register
   * - W+2
     - byte select from the prefetch register
   * - W+3
     - transport register
   * - W+4
     - wr_nrz and wr_gate output registers

The first byte leaves 4 cycles after the wedge start for every wedge, against a
limit of 7.

Units
=====

Each module is in its own file under rtl/. The cell counts below come from a
synthesis that keeps the module borders. In release 1.6's record run the flat
synthesis gives 26,008 cells, and the layout has 31,573 placed standard
cells. The layout adds the scan swap, the clock tree, hold and timing
repair, antenna diodes and a tie cell for each of the 1,158 constant macro
pins, and every clock leaf keeps one sink free for the head-skew revision.

.. list-table::
   :header-rows: 1
   :widths: 22 50 16

   * - Module
     - Function
     - Cells
   * - ssw_engine
     - top, port registers, wiring
     - 316
   * - ssw_estimator
     - Kalman predict and update, runout learning, position error
     - 6,448
   * - ssw_demod (x4)
     - burst sums, magnitude, window integration, threshold, sync timing
     - 1,854, 1,843, 1,838, 1,836
   * - ssw_cmd_rx
     - skid buffer, packet parsing, load queue, error reports
     - 2,440
   * - ssw_scheduler
     - map reads, channel arming, window-end spacing
     - 2,262
   * - ssw_stream_fifo (x2)
     - position-error and status FIFOs
     - 1,239 and 1,192
   * - ssw_wedge_gen
     - pattern buffers, prefetch, NRZ and write gate
     - 1,233
   * - ssw_phase_acc
     - phase accumulator, wedge timer, phase code
     - 1,154
   * - ssw_sram (x7)
     - macro wrapper with input and read registers, memory-test mux
     - u_state 468, u_rro 506, u_pat0 419, u_pat1 423, u_map_even 286,
       u_map_odd 289, u_gain 282
   * - ssw_config
     - configuration registers
     - 428
   * - ssw_mbist
     - memory-test decode and fail flag
     - 31
   * - ssw_reset_sync
     - reset synchronizer
     - 6

Note that the estimator is larger and the channels are smaller than the plan
estimated (4,000 and 3,750 cells each). A channel comes to about 1,840 cells,
so NUM_CHANNELS stays at 4. Four channels give the placed count of the
layout above, the nearest to the planned 31,000, and five would give about
33,400. Three channels would miss the four crossings in flight that the
specification requires. The 4,780 scan flops (sg13g2_sdfrbpq_1, 63.5 um2) take about
300,000 um2, 55% of the standard-cell area.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 34 18 30

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - u_map_even, u_map_odd
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - spiral map, even and odd spirals
   * - u_state
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - per-wedge state
   * - u_rro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - per-wedge runout correction
   * - u_gain
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - per-zone gains
   * - u_pat0, u_pat1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - wedge patterns

Each macro sits in an ssw_sram wrapper, instantiated as u_macro inside it.
Address, data and controls come from registers at the macro pins and the read
data goes into a register at the pins, so no logic lies between a macro and a
register. A request in cycle c loads the input registers at edge c+1, the
macro samples it at edge c+2, and the read data is in the read register in
cycle c+3. The input mux gives memory test priority, then functional accesses
(reads and write-backs), then command loads. A load waits in the command unit
until the port is free. The address and data registers have no reset, and the
enable registers are cleared by rst_n. The macro bit masks are tied to all
ones, A_DLY to 1 and the macro BIST pins to 0.

The macro timing below is taken from the kit's Liberty views. At the slow
corner the 512x64 macro gives read data 6.45 ns after its clock. With 0.26 ns
uncertainty, 5% derate on the macro delay and about 0.28 ns setup at the read
register, 8.51 - 0.26 - 1.05 x 6.45 - 0.28 = 1.2 ns is left for
the wire from the macro pin to the read register. The read registers are
therefore placed at the macro pins. The macro inputs need 1.05 ns of hold at
slow and 0.41 ns at fast, which the input registers' clock-to-output delay
does not cover, so each input takes one or two delay cells. The Liberty views
give the read-data pins a load limit of 6.4e-14 pF, which is the 64 fF of the
datasheet written in farads, and the constraints hold these pins to 64 fF.

The macro sizes, pin shapes and routing blockages come from the macros'
abstract views (LEF). Placement, routing and the power grid rest on them, and
the macros' own layouts enter only when the GDS is merged.

Clocks, modes and reset
=======================

clk_core is the only clock port and there is one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 10

   * - Mode
     - Clock
     - Period
     - scan_en
     - test_mode
   * - func
     - clk_core
     - 8.51 ns
     - 0
     - 0
   * - shift
     - clk_test
     - 20 ns
     - 1
     - 1
   * - capture
     - clk_test
     - 20 ns
     - 0
     - 1

Uncertainty is 0.26 ns for setup and 0.05 ns for hold in every mode. Setup is
signed off at slow (1.08 V, 125 C) and hold at slow and fast.

The reset synchronizer (ssw_reset_sync) has two flops cleared by rst_core_n,
whose output is rst_port_n, and two more flops without a clear, whose output
is rst_n. rst_port_n clears only the port valid, ready, write-gate and
bist_fail flops, so those outputs go quiet as soon as the reset is asserted.
rst_n clears every other flop with a reset. Its assertion is synchronous so
that the logic feeding the macro input registers and the enable registers stop
on the same edge, and the timer checks the path as recovery and removal. In
test_mode both outputs follow rst_core_n. The minimum reset length and the
port behaviour are given in the ssw_engine interface, section Reset.

Clock gates are instantiated through ssw_clock_gate, a wrapper of
sg13g2_slgcp_1 whose scan enable is scan_en. Each demodulator channel is gated
by its busy or arming state, the configuration registers by a register write,
and the FIFO storage by a word written.

Floorplan
=========

The utilization target is 52%, counting standard cells and macros over the
core. The outline was set at RTL freeze from the first full pass with four
channels, which has 550,290 um2 of standard cells after the clock tree and
repair. The seven macros cover 2 x 79,720 + 2 x 150,102 + 49,488 + 2 x 93,181
= 695,494 um2. At 52% the core needs (550,290 + 695,494) / 0.52, about
2,395,000 um2. At an aspect of 1.5 on whole sites and rows this gives a core
of 1,902.72 x 1,258.74 um (333 rows), and with the core inset of 10.08 um at
the sides and 11.34 um at top and bottom the die is 1,922.88 x 1,281.42 um
(aspect 1.50). The first full pass measured 52.02% on this outline, and the
signed-off layout, with the macro tie cells, measures 52.14%. The synthesized netlist
alone has plain flops and no tree or repair buffers, so an outline taken from
it would have left the routed design well above 52%.

The north macro row runs from x = 250 um to 250 + 784.48 + 40 + 784.48 =
1,859 um, and with its 20 um halo it ends at 1,879 um, inside the core edge at
1,912.8 um.

.. list-table:: Macro placement (lower left corner of the placed outline)
   :header-rows: 1
   :widths: 14 20 22 44

   * - Macro
     - Orientation
     - Corner (um)
     - Place
   * - u_map_even
     - R90, pins east
     - 10.08, 844.78
     - west edge, north corner
   * - u_map_odd
     - R90, pins east
     - 10.08, 20.00
     - west edge, south corner
   * - u_state
     - R0, pins south
     - 250.00, 1,070.08
     - north row, west
   * - u_rro
     - R0, pins south
     - 1,074.48, 1,070.08
     - north row, east
   * - u_pat0
     - MX, pins north
     - 250.00, 40.00
     - south row, west
   * - u_pat1
     - MX, pins north
     - 1,074.48, 40.00
     - south row, east
   * - u_gain
     - R270, pins west
     - 1,784.10, 432.39
     - east edge, centred at y = 640.71 um

Each macro has a 20 um halo, and neighbours in a row are 40 um apart. The rows
start at x = 250 um, 48.6 um east of the rotated map banks. The map banks
leave 408 um of the west edge between them (y = 436.64 to 844.78 um), 368 um
inside their halos, and the 100 west pins (smp_*, act_*, cmd_*) are placed
between y = 470 and 810 um with the sample bus in the middle. The east edge
holds wr_* below u_gain and pes_* and sts_* above it. The south pins sit in
the strip under the pattern row, with clk_core in the 40 um gap between u_pat0
and u_pat1. The pin places are listed in the ssw_engine integration notes,
section Pins.

The demodulator channels fill the west of the band between the rows, stacked
north to south beside the sample pins. The scheduler sits between the map
banks. The estimator sits under the pin edges of u_state and u_rro and west of
u_gain. The wedge generator sits over the pin edges of u_pat0 and u_pat1, and
the phase accumulator and the FIFOs sit at the east edge. The macros block
Metal1 to Metal4 and have all pins on one edge, so the west-to-east buses share
the channels with the macro pin escapes, and pin access at the macro edges is
the first known risk. Signals route on Metal1 to Metal5. For the head-skew
revision, an area 120 um wide east of each map bank's halo, spanning its
address pins with 60 um to spare at each end, is held to at most 40%
placement density.

Power
=====

Metal1 rails follow the rows. TopMetal1 straps, 4 um wide, run north-south
over the whole core at a 30 um pitch for each net, reach the Metal1 rails
through stacked vias, and are the block's supply pins. Metal5 straps, 1.2 um
wide, run east-west at a 98.28 um pitch (13 row pairs), midway between two
rails, and connect to TopMetal1. They are kept narrow because wider straps,
under the wide-metal spacing rule, cut off the stacked vias from the rails to
TopMetal1 near them.

The macros in R0 and MX have their Metal4 supply pins north-south, and a
macro grid of Metal5 straps (1.6 um at a 20 um pitch) crosses them and
connects to TopMetal1. The map banks and u_gain are rotated, so their Metal4
supply pins run east-west, parallel to Metal5. The core's TopMetal1 straps
cross them instead, and their 30 um pitch puts a strap of each net over the
38.8 um periphery strip of every rotated macro. The macros' VDD! and
VDDARRAY! pins connect to VDD, and VSS! to VSS.

TopMetal2 belongs to the SoC. Its straps run east-west over the block, VDD
every 100 um from y = 25 um and VSS every 100 um from y = 75 um, in block
coordinates. They feed the block where they cross its TopMetal1 straps of the
same net, and sign-off feeds the grid at those points.

Power is estimated at 60 mW at the typical corner, where sign-off computes it.
The static drop limit is 3% of that corner's 1.2 V supply, 0.03 x 1.2 V =
36 mV, on VDD and on VSS separately. The limit is the block's own share, and
the drop in the SoC's straps above the feed points adds to it at the SoC
level. A vectorless analysis (activity 0.1) of a trial layout with the same
grid on the 1,950 x 1,300 um first outline, fed along the TopMetal1 straps,
gave 70.8 mW and a worst drop of 0.96 mV on VDD and 0.84 mV on VSS.
Sign-off repeats it on the final layout with the activity of the workload run
(make signoff at commit 828de0c): 28.6 mW and a worst drop of 0.21 mV
(0.017%) over the 819 VDD and 768 VSS feed points.
The drop is computed up to the macro supply pins, because the abstract views
hold no grid inside the macros, so the drop and the macro power are estimates
for the macros.

Compact derivative
==================

Release 1.1 adds the level ssw_engine_compact, the same block on a smaller
outline for an SoC slot about a quarter smaller, and its head-skew revision
ssw_engine_compact_eco. Both are built from the same RTL, constraints,
testbench and layout stage scripts as release 1.0, with their own flow
settings. The function, clocks, modes, ports, pin edges and order, memories
and every limit of release 1.0 apply, except the die area, which must be at
most 1,900,000 um2 at an aspect of 1.4 to 1.6, and the utilization, which
follows from the outline. The head-skew revision is the same RTL patch and
ECO script, run on the compact base's routed database with the same frozen
set and at most 300 moved cells. Release 1.0's outline, floorplan and 52%
utilization stand unchanged for ssw_engine and ssw_engine_eco.

The die is 1,686.72 x 1,126.44 um (1,899,989 um2, aspect 1.50). The core is
1,666.56 x 1,103.76 um with its lower left corner at (10.08, 11.34) and holds
292 rows. Release 1.0's cells (551,102 um2) and the macros (695,494 um2) over
this core of 1,839,482 um2 give a utilization of 67.8%. The routed design
must lie within one percentage point of 67.8%, and the placed design, before
the tree and repair, at no more than 67.8%.

Release 1.0's arrangement does not fit this die, because the map column and
two 784.48 um macros side by side, with their halos and spacing, need a die at
least 1,861 um wide. The map banks therefore keep the west column and the four
wide macros are stacked at the east edge in facing pairs.

.. list-table:: Macro placement of the compact derivative (lower left corner of the placed outline)
   :header-rows: 1
   :widths: 14 20 22 44

   * - Macro
     - Orientation
     - Corner (um)
     - Place
   * - u_map_even
     - R90, pins east
     - 10.08, 698.46
     - west edge, north corner
   * - u_map_odd
     - R90, pins east
     - 10.08, 11.34
     - west edge, south corner
   * - u_gain
     - R0, pins south
     - 435.52, 996.32
     - north edge, 40 um west of u_state
   * - u_state
     - R0, pins south
     - 892.16, 923.76
     - east stack, north corner
   * - u_rro
     - MX, pins north
     - 892.16, 612.42
     - east stack, 120 um under u_state
   * - u_pat1
     - R0, pins south
     - 892.16, 453.64
     - east stack, 40 um under u_rro
   * - u_pat0
     - MX, pins north
     - 892.16, 11.34
     - east stack, south corner

Each macro has a 20 um halo, and neighbours are at least 40 um apart. The map
banks sit at the core's west corners, 270.48 um apart. The east stack is flush
with the core's east edge and is 784.48 um wide (x = 892.16 to 1,676.64 um)
and 1,100.24 um tall. u_state and u_rro face each other across the 120 um
state channel, and u_pat1 and u_pat0 across the pattern channel. u_state is
flush with the core's north edge and u_pat0 with its south edge, so the
3.52 um that the 292 rows leave over the stack goes into the pattern channel,
which is 323.52 um.

No net crosses the east stack north to south, because the macros block Metal1
to Metal4 and Metal5 carries the macro grid over them. Nets between the two
channels go round the stack, through the middle region or through the 10.08 um
strip between the stack and the east die edge.

Each pin group keeps its edge and order from release 1.0, but its span is set
inside its opening rather than scaled, so that no pin lies beside or under a
macro. A pin lies beside or under a macro where the macro, grown by its 20 um
halo towards the edge, comes within 15 um of the die edge along the pin. The
openings are the 230 um of the west edge between the map banks' halos
(y = 447.98 to 678.46 um), the pattern and state channels on the east edge,
and the south edge under the middle region between the halos of u_map_odd and
u_pat0 (x = 221.42 to 872.16 um). The pattern row now stands on the core's
south edge, so no south pin can sit under it.

.. list-table:: Pin spans of the compact derivative
   :header-rows: 1
   :widths: 44 10 12 34

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - cmd_data[31:0], cmd_valid, cmd_ready
     - west
     - Metal3
     - y = 450 to 526
   * - smp_data[47:0], smp_valid
     - west
     - Metal3
     - y = 530 to 640
   * - act_data[15:0], act_valid
     - west
     - Metal3
     - y = 644 to 676
   * - wr_nrz[7:0], wr_gate, wr_phase[6:0]
     - east
     - Metal3
     - y = 180 to 420, pattern channel
   * - pes_data[15:0], pes_valid, pes_ready
     - east
     - Metal3
     - y = 826 to 852, state channel
   * - sts_data[31:0], sts_valid, sts_ready
     - east
     - Metal3
     - y = 856 to 902, state channel
   * - scan_in[7:0], scan_out[7:0], scan_en, test_mode, rst_core_n
     - south
     - Metal2
     - x = 226 to 520
   * - clk_core
     - south
     - Metal2
     - x = 543 to 551
   * - bist_*
     - south
     - Metal2
     - x = 574 to 868

The scheduler sits east of the map banks' pin edges, mostly beside
u_map_odd in the south of the middle region, and the density reserve for the
head-skew revision follows the rule of section Floorplan. An area
120 um wide east of each map bank's halo, spanning its address pins with 60 um
to spare at each end, is held to at most 40% placement density. The
demodulator channels fill the west of the middle region beside the sample
pins. The estimator sits in the state channel and west of it, under the pin
edge of u_gain. The wedge generator sits in the pattern channel, next to the wr_* pins, and
the phase accumulator west of the channel's mouth.

The two stream FIFOs are left to the placer. The position-error FIFO lands in
the state channel beside the estimator, which feeds it. The status FIFO takes
its words from the command unit, the wedge generator, the scheduler and the
estimator and lands in the pattern channel, and its 34 port nets run north to
the sts_* pins round the east end of the stack. Note that the FIFOs must not be
held at the east end of the state channel beside their pins, because the
status FIFO's four 32-bit push buses then crowd into that channel and global
routing fails (ssw_engine design review, section Compact derivative).

The power grid follows the rules of section Power without change. TopMetal1
straps run north-south at a 30 um pitch for each net and Metal5 straps
east-west at 98.28 um. The Metal5 macro grid crosses the macros in R0 and MX,
which now include u_gain, and the core's TopMetal1 straps reach the rotated
map banks. The SoC's TopMetal2 straps keep the same 100 um pitch and offsets
(VDD from y = 25 um, VSS from y = 75 um), and the block is fed where they
cross its TopMetal1 straps of the same net. Scan keeps 8 chains, and every
clock leaf keeps one sink free for the head-skew flops.

Speed grade
===========

Release 1.3 adds the level ssw_engine_fast, the same block closed at
clk_core 7.5 ns (133.3 MHz) for drives with a higher servo data rate, and
its head-skew revision ssw_engine_fast_eco. The function is release 1.0's
cycle for cycle, and the die, pin places, layers and order, macros and their
places, supply grid, scan chains and every limit but the period are release
1.0's. Uncertainty and port budgets stay in nanoseconds, because the SoC's
side of each port path and the PLL's jitter do not scale with the period.
The test modes keep clk_test at 20 ns. Utilization may reach 55%.

Only the phase accumulator differs, and its source stands in fast/rtl/. The
phase sum takes acc, FREQ, sext(tf_reg) and the shifted correction as four
operands in two carry-save rows. A Kogge-Stone carry over the low 24 bits
then gives acc's next value and the carry into bit 24. The timer's step is
prepared for both values of that carry from the top two operand bits, and
the carry picks one at the end. The frequency term stays unregistered, and
every register keeps its name and reset value, so the module is equal to
release 1.0's at every register.

At 7.5 ns a 512-word macro's read leaves 7.5 - 0.26 - 1.05 x 6.45 - 0.28 =
0.19 ns for the wire to the read register when the macro and that register
are clocked together. Each SRAM's clock is therefore taken from higher in the
tree, so that at slow it arrives at least 0.35 ns before every register at
the macro's pins (read, address, data and enable registers). The macro
inputs give that time up from setup, where they have several nanoseconds to
spare, and gain it at hold.

The phase accumulator, the configuration registers that feed it (cfg_freq,
cfg_run, cfg_wedge_len and cfg_num_wedges) and the wedge timer are held in a
placement region from x = 1,690 to 1,900 um and y = 180 to 410 um, between
the pattern row and u_gain, beside the wr_* pins. The rest of the floorplan
is release 1.0's.

High-capacity derivative
========================

Release 1.4 adds the level ssw_engine_hc for drives with more servo wedges per
revolution and a finer spiral pitch. It follows 2,048 spirals over 1,024
wedges, on 1,024-word macros for the map, state and runout, in its own outline
for its own SoC slot. Its head-skew revision is ssw_engine_hc_eco. The clock,
margins, corners, modes, latency targets, NUM_CHANNELS, the supply grid, the
routing layers and every port but bist_addr are release 1.0's, and so is the
function outside the widths and formats given here. The derivative's changed
modules stand in hc/rtl/ and keep their module, register and instance names,
and the unchanged modules are read from rtl/.

.. list-table:: Memories of the derivative
   :header-rows: 1
   :widths: 18 36 16 30

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - u_map_even, u_map_odd
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - spiral map, 2,048 spirals split by parity
   * - u_state, u_rro
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - state and runout of 1,024 wedges
   * - u_gain
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - as in release 1.0
   * - u_pat0, u_pat1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - as in release 1.0

The macros cover 2 x 140,183 + 2 x 263,946 + 49,488 + 2 x 93,181 =
1,044,107 um2. The deep macros' inputs have the setup and hold tables of the
512-word macros.

.. list-table:: Widths of the derivative
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Release 1.0
     - Derivative
   * - spiral index s, START_SPIRAL, result bus spiral
     - 10 bits
     - 11 bits
   * - wedge index, prev_wedge, result bus wedge, state and runout address
     - 9 bits
     - 10 bits
   * - map bank address
     - 9 bits
     - 10 bits
   * - NUM_WEDGES (register width, legal values)
     - 10 bits, 1 to 512
     - 11 bits, 1 to 1,024
   * - PITCH (register width, legal values)
     - 13 bits, 1 to 8,191
     - 12 bits, 1 to 4,095
   * - bist_addr
     - 9 bits
     - 10 bits

The scheduler reads the even bank at ((s+1) mod 2,048) >> 1 and the odd bank
at s >> 1, and s advances by 2, modulo 2,048. The word swap follows from the
address registers as in release 1.0. For example s = 2,047 reads even address
0 and odd address 1,023 and swaps. The wedge index returns to 0 at NUM_WEDGES
as before, now after at most 1,024 wedges.

PITCH has one bit less than in release 1.0 so that the measured position still
fits the 24-bit position state. The largest measurement is 2,047 x 4,095 +
5,683 = 8,388,148, where 5,683 is the largest diff/4 of a legal window (an
early sum of 127 beats of at most 179), and it lies below 2^23 = 8,388,608. p_meas keeps its signed 26 bits and every state
and runout word keeps its layout. A finer pitch spans the same stroke in the
same position units, so the estimator's gains and shifts keep their meaning.

The CROSSING and SKIPPED status words carry the wider spiral and wedge in new
places, and MAP_LOAD, STATE_LOAD and RRO_LOAD take the larger ranges. The
header's 12-bit addr field already holds both ranges. The fields are given in
the ssw_engine interface, section High-capacity derivative. Memory test
reaches every word of every macro through the 10-bit bist_addr, and the
256-word macros use bist_addr[7:0].

At the slow corner a 1,024-word macro gives read data 7.25 to 7.58 ns after
A_CLK, and 7.61 to 7.96 ns with the 5% derate. The read register's setup of
about 0.31 ns and the 0.26 ns uncertainty leave 8.51 - 0.26 - 0.31 = 7.94 ns
when the macro and its read register are clocked together, which is not
enough. The read registers of u_map_even, u_map_odd, u_state and u_rro are
therefore placed at the macro's pin edge, with no buffer between pin and
register, and the tree gives each deep macro's A_CLK an arrival at least
0.45 ns before every register at its pins at slow, by the method of section
Speed grade. The inputs give that time up from setup, where they have several
nanoseconds to spare, and gain it at hold. The 256-word macros read in about
5.2 ns and need no advance.

If a deep read did not close with an advance of up to 0.8 ns, that memory
would get one more read register stage. For u_state and u_rro the stage would
come out of the 10 spare cycles of the crossing budget and the latency would
become 19 for every crossing. The derivative is built without that stage, and
its crossing latency is 18 as in release 1.0.

Standard cells were estimated at 565,000 um2, which is release 1.0's 550,290
um2 with the wider index paths, the larger tree and the repair, and
(1,044,107 + 565,000) / 0.52 is about 3,094,000 um2 of core. The first
outline, 2,175 x 1,460 um with release 1.0's core insets, routed at 51.57% in
the first full pass. The outline set at RTL freeze is three rows lower,
2,174.88 x 1,447.74 um (4,531 sites by 383 rows, aspect 1.50), with a core
of 2,154.72 x 1,425.06 um from (10.08, 11.34) um. A die narrowed instead
would fall below the 2,150 um that the north row needs.

.. list-table:: Macro placement of the derivative (lower left corner of the placed outline)
   :header-rows: 1
   :widths: 14 18 20 48

   * - Macro
     - Orientation
     - Corner (um)
     - Place
   * - u_map_even
     - R90, pins east
     - 10.08, 1,011.10
     - west edge, north corner
   * - u_map_odd
     - R90, pins east
     - 10.08, 20.00
     - west edge, south corner
   * - u_state
     - R0, pins south
     - 510.00, 1,091.28
     - north row, west
   * - u_rro
     - R0, pins south
     - 1,334.48, 1,091.28
     - north row, east
   * - u_pat0
     - MX, pins north
     - 420.00, 40.00
     - south row, west
   * - u_pat1
     - MX, pins north
     - 1,244.48, 40.00
     - south row, east
   * - u_gain
     - R270, pins west
     - 2,036.10, 515.55
     - east edge, centred

The map column is 336.46 um wide and the north row is 336.46 um tall. Started
at x = 390 um, the north row would face most of u_map_even's pin edge, address
pins included, across the two halos. It therefore starts at x = 510 um, which
leaves a strip of about 120 um along the whole pin edge for the bank's
registers and the head-skew room, and the die must be at least 2,150 um wide.
The south row is 118.78 um tall and starts at x = 420 um. From x = 390 um
its halo would lie 3.46 um from u_map_odd's along the bank's read data pins
A_DOUT[0] to A_DOUT[15] (y = 30 to 178 um), which would leave no row for their
registers. The read registers of every deep macro stand in a column at its
pin edge, and the head-skew room starts 20 um further east, beyond that
column. The pins keep release 1.0's edges and order, and bist_addr[9] joins
the other memory-test pins on the south edge. The units keep their places relative to the macros' pin
edges, the head-skew room of section Floorplan stays beside each map bank's
address pins, the grid keeps its rules and pitches, scan keeps 8 chains and
every clock leaf keeps one free sink.

The derivative's head-skew revision adds the signed 8-bit skew of register
0x09 to the 11-bit spiral index modulo 2,048, ahead of both map addresses, as
section Head-skew revision describes for release 1.0. It has its own patch,
because the released patch holds 10-bit widths and the sum modulo 1,024.

Test
====

Mux-D scan flops are swapped in after the floorplan and stitched into 8 chains
after the first global placement, in placement order, each chain taking one
strip of the core. The 4,779 flops give chains of 597 or 598 flops, which
shift in 598 cycles, 11.96 us at 50 MHz. The scan ports stand in the RTL with
scan_out tied low. Each chain ends on a flop that the reset clears, so after
stitching scan_out is low while the reset is held and never unknown after it.

Memory test runs with the engine stopped. ssw_mbist registers the bist_* pins,
selects one macro, and drives its wrapper's functional port through the input
mux. The wrapper delays the read enable and the pattern by three registers, so
each read is compared in the cycle its data reaches the read register. Any
mismatch sets bist_fail until bist_en falls. The timing from the pins is given
in the ssw_engine interface, section Memory test.

Head-skew revision
==================

The later revision adds a signed 8-bit per-head radial skew, held in
configuration register 0x09, which the base revision leaves reserved. The skew
is added modulo 1,024 to the spiral index ahead of both map addresses, in the
scheduler between the spiral index register and the map address registers, so
the register-to-pin paths stay as they are. The word swap follows from the
address registers, so nothing on the read-data side changes. The change is
about 100 gates and 8 flops. The base revision leaves that path at least 3 ns
of slack, and the low-density region around the map address registers leaves
room to place the new cells with at most 300 existing cells moved. The
floorplan, macros, pins and clock tree are frozen, and the new flops join the
nearest clock leaf and scan chain. The revision is proved equivalent to its
changed RTL and signed off at the same limits.

The revision is kept as a patch of the RTL, the reference model, the
testbench and the interface, which make applies to a copy of the sources. The
skew register (8 flops) sits in the scheduler and is written from the
configuration write bus. The layout change is a script on the base revision's
routed database.

Run-restart revisions
=====================

The scheduler of every level keeps the rule of section Scheduler, subsection
Run stops with a pair in flight. Release 1.5's levels ssw_engine_b,
ssw_engine_eco_b and ssw_engine_spare_eco_b keep their names, and their
layouts are built from the same RTL as their parents ssw_engine,
ssw_engine_eco and ssw_engine_spare_eco.

The rule takes one AND term with run on the D input of the pair valid, an
existing flop, and adds no flop. Terms on the other valid registers of the
pair in flight would change nothing at the ports, given this one and the
decisions, so they are left out.

References
==========

* A Programmable Signal Processor for the Experimental Array Radar, sections
  IV.D (vector magnitude unit) and IV.E (integrator).
* The System and Hardware Design of Real-Time Fan Beam Scatterometer Data
  Processors, sections 6.3 (detection and accumulation unit) and 6.4
  (processor controller subsystem, DMA controller).
