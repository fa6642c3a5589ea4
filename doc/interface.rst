======================
ssw_engine interface
======================

The ssw_engine block has one clock, clk_core, and every port except rst_core_n
is synchronous to it. Samples, actuator commands and command packets enter on
the west edge. The write path and the position-error and status streams leave
on the east edge, and the clock, reset, scan and memory-test pins are on the
south edge. The algorithms that produce the results are given in the
ssw_engine specification.

Cycles and fields
=================

Cycle c is the clock period between edge c and edge c+1. A value on an input
pin in cycle c is sampled by its port register at edge c+1. An output register
loaded at edge c drives its pin in cycle c. Bit 0 is the least significant bit
of every field, and signed fields are two's complement.

Ports
=====

Budgets are external delays in the func mode, counted from the mean clock
arrival at the port registers. The minimum input and output delays are 0 ns.
Every input is driven by sg13g2_buf_4 and every output drives 20 fF. Every
functional port keeps its functional budget in the shift and capture modes,
where it is timed against the 20 ns test clock.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 24 24

   * - Port
     - Dir
     - Width
     - Port register
     - Budget
   * - clk_core
     - in
     - 1
     - clock
     - 8.51 ns period (func), 20 ns (shift, capture)
   * - rst_core_n
     - in
     - 1
     - reset synchronizer
     - bounded to 5.0 ns, see the test and reset pins
   * - smp_data
     - in
     - 48
     - yes
     - input 3.8 ns
   * - smp_valid
     - in
     - 1
     - yes
     - input 3.8 ns
   * - act_data
     - in
     - 16
     - yes
     - input 3.4 ns
   * - act_valid
     - in
     - 1
     - yes
     - input 3.4 ns
   * - cmd_data
     - in
     - 32
     - yes
     - input 3.4 ns
   * - cmd_valid
     - in
     - 1
     - yes
     - input 3.4 ns
   * - cmd_ready
     - out
     - 1
     - yes, cleared by rst_port_n
     - output 3.4 ns
   * - wr_nrz
     - out
     - 8
     - yes
     - output 4.3 ns
   * - wr_gate
     - out
     - 1
     - yes, cleared by rst_port_n
     - output 4.3 ns
   * - wr_phase
     - out
     - 7
     - yes
     - output 4.3 ns
   * - pes_data
     - out
     - 16
     - yes
     - output 3.4 ns
   * - pes_valid
     - out
     - 1
     - yes, cleared by rst_port_n
     - output 3.4 ns
   * - pes_ready
     - in
     - 1
     - no
     - input 3.4 ns, 4.85 ns left inside
   * - sts_data
     - out
     - 32
     - yes
     - output 3.4 ns
   * - sts_valid
     - out
     - 1
     - yes, cleared by rst_port_n
     - output 3.4 ns
   * - sts_ready
     - in
     - 1
     - no
     - input 3.4 ns, 4.85 ns left inside
   * - scan_en
     - in
     - 1
     - no
     - see the test and reset pins
   * - test_mode
     - in
     - 1
     - no
     - see the test and reset pins
   * - scan_in
     - in
     - 8
     - no, chain inputs
     - see the test and reset pins
   * - scan_out
     - out
     - 8
     - last flop of each chain, a flop that the reset clears (tied low in
       the RTL)
     - see the test and reset pins
   * - bist_en, bist_wen, bist_ren
     - in
     - 1 each
     - yes
     - see the test and reset pins
   * - bist_sel
     - in
     - 3
     - yes
     - see the test and reset pins
   * - bist_addr
     - in
     - 9
     - yes
     - see the test and reset pins
   * - bist_pattern
     - in
     - 8
     - yes
     - see the test and reset pins
   * - bist_fail
     - out
     - 1
     - yes, cleared by rst_port_n
     - see the test and reset pins

pes_ready and sts_ready drive the read side of their FIFO directly. A
registered ready would let the FIFO act on the previous cycle's ready and send
a word twice. The 4.85 ns left for them inside the block is the 8.51 ns period
less the 3.4 ns budget and the 0.26 ns setup uncertainty.

The test and reset pins have budgets of their own. They hold in every mode.

.. list-table:: Test and reset pin budgets (minimum / maximum external delay)
   :header-rows: 1
   :widths: 34 16 50

   * - Pins
     - Budget
     - Reason
   * - bist_en, bist_sel, bist_addr, bist_wen, bist_ren, bist_pattern
     - input 0 / 3.4 ns
     - Registered at the pins and clocked at the functional period, like the
       command stream, which leaves 4.85 ns inside the block.
   * - bist_fail
     - output 0 / 3.4 ns
     - as the inputs
   * - scan_in[7:0]
     - input 0 / 4.3 ns
     - The write path's budget, so the one layout constraint at 8.51 ns
       closes the chain ends. At the 20 ns shift clock 15.4 ns remain inside.
   * - scan_out[7:0]
     - output 0 / 4.3 ns
     - as scan_in
   * - scan_en, test_mode
     - input 0 / 3.4 ns
     - Held constant within each mode. Their buffer trees to every scan
       enable, clock-gate test enable and reset bypass get 4.85 ns at the
       functional period.
   * - rst_core_n
     - no input delay, paths bounded to 5.0 ns from the pin, no hold check
     - The assertion is asynchronous, and the release passes the synchronizer
       or, in test_mode, the bypass straight to the flops.

Sample 0 of a beat is the earliest and sits in smp_data[5:0], and sample i sits
in smp_data[6i+5:6i]. Samples are signed 6-bit values. A beat with smp_valid
low counts as eight zero samples. The sample bus has no ready and the block
accepts a beat every cycle. act_data is a signed actuator command, counted
when act_valid is high.

Reset
=====

There is one clock domain and one reset, so a reset always covers the whole
block. rst_core_n is asserted low asynchronously and is released through the
reset synchronizer, which makes two internal resets.

* rst_port_n follows the assertion at once and is released at the second
  edge after rst_core_n rises. It clears only the flops of cmd_ready, wr_gate,
  pes_valid, sts_valid and bist_fail.
* rst_n follows rst_port_n two edges later, in both assertion and release. It
  clears every other flop that has a reset.

With test_mode high, both follow rst_core_n directly. rst_core_n must be held
low for at least 8 cycles of a running clk_core.

.. list-table:: Reset events (rst_core_n falls in cycle a and is high from cycle r on)
   :header-rows: 1
   :widths: 50 20

   * - Event
     - Cycle
   * - cmd_ready, wr_gate, pes_valid, sts_valid and bist_fail low
     - from a
   * - rst_n asserted, wr_nrz and wr_phase 0, every other reset flop cleared
     - from a+2
   * - rst_port_n released
     - r+2
   * - rst_n released
     - r+4
   * - first actuator word counted
     - r+4
   * - cmd_ready first high
     - r+6

No port takes a transfer while the logic behind it is in reset. cmd_ready
stays low until cycle r+6, and pes_valid and sts_valid stay low until a new
word arrives. Because the configuration is cleared with run at 0, samples are
ignored until run is written to 1. An actuator word on the pins before cycle
r+4 is never counted.

wr_gate is cleared as soon as rst_core_n falls, because its flop takes
rst_port_n, while wr_nrz is cleared by rst_n. wr_nrz can therefore still show
a pattern byte in cycles a and a+1 with wr_gate already low. In every other
cycle wr_nrz is 0 while wr_gate is low.

The memories keep their contents through reset. A memory write requested up to
and including cycle a is completed with its own address and data. A write
requested in cycle a+1 is dropped, and no memory access is made from then until
rst_n is released. A command packet cut by the reset keeps the words that were
written, and the rest of it is lost together with the skid buffer.

After reset every configuration register is 0, both FIFOs are empty, the
sticky flags are clear, every channel is idle, the phase accumulator and wedge
timer are 0, pattern buffer 0 is active, both pattern lengths are 0, no swap is
pending and the command parser waits for a header.

Command stream
==============

A word transfers exactly when cmd_valid and cmd_ready are both high in the same
cycle. cmd_ready is a register, and accepted words pass the port registers
into a skid buffer of 4 words. cmd_ready is high in a cycle only if the skid
buffer holds at most 2 words in that cycle. The rule is conservative, because
up to two accepted words can still be on their way into the buffer. No word is
lost or duplicated, and a sender that holds cmd_valid high with the same word
until cmd_ready is high sees each word taken exactly once.

cmd_ready is also low during reset (section Reset) and while memory test runs.
It is registered from the bist_en port register, so it falls in the second
cycle after bist_en rises on the pin. A word accepted in the one cycle between
is kept in the skid buffer, and its loads wait until memory test ends.

A packet is a header followed by count payload words. The parser spends at
least 3 cycles on every header (header, check and execute), and one more when
the header emits a status word. It takes at most one payload word a cycle.
Load words wait in a queue of two in the command unit until their macro's port
is free. While the queue holds two words the parser takes no word that
completes a load, and it still takes the low half of a 64-bit load word.

Words are executed in stream order, with one exception. CFG_WRITE never
waits, so a register write can take effect before a load word of an earlier
packet that still waits for its macro.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20

   * - Bits
     - Field
   * - [31:28]
     - opcode
   * - [27:16]
     - addr
   * - [15:0]
     - count

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 6 12 22 22 38

   * - Op
     - Name
     - addr
     - count
     - Action
   * - 0x0
     - NOP
     - 0
     - 0
     - none
   * - 0x1
     - CFG_WRITE
     - first register, addr[11:8] = 0
     - at least 1
     - word i is written to register (addr + i) mod 256
   * - 0x2
     - MAP_LOAD
     - first spiral, addr[11:10] = 0
     - at least 1, addr + count at most 1,024
     - word i is the map entry of spiral n = addr + i, written to bank n[0]
       (0 even, 1 odd) at address n[9:1]
   * - 0x3
     - GAIN_LOAD
     - first zone, addr[11:8] = 0
     - at least 1, addr + count at most 256
     - word i is the gain word of zone addr + i
   * - 0x4
     - STATE_LOAD
     - first wedge, addr[11:9] = 0
     - even, at least 2, addr + count/2 at most 512
     - words 2j and 2j+1 are the low and high halves of the state word of
       wedge addr + j
   * - 0x5
     - RRO_LOAD
     - as STATE_LOAD
     - as STATE_LOAD
     - as STATE_LOAD, into the runout memory
   * - 0x6
     - PAT_LOAD
     - first entry, addr[11:8] = 0
     - even, at least 2, addr + count/2 at most 256
     - words 2j and 2j+1 are the low and high halves of pattern entry addr + j
       of the inactive buffer
   * - 0x7
     - PAT_LEN
     - length in bytes, 1 to 2,048
     - 0
     - sets the pattern length of the inactive buffer
   * - 0x8
     - SWAP
     - 0
     - 0
     - swaps the pattern buffers
   * - 0x9
     - FLAGS
     - 0
     - 0
     - sends a FLAGS status word and clears the sticky flags
   * - 0xA to 0xF
     -
     -
     -
     - error code 1

A header that breaks the rules of its row is discarded alone. The words after it
are parsed as headers, and a CMD_ERROR status word reports the error with the
header's bits [31:16]. The codes are checked in the order of the table below,
and the first that applies is reported.

.. list-table:: Error codes
   :header-rows: 1
   :widths: 8 60

   * - Code
     - Cause
   * - 1
     - opcode 0xA to 0xF
   * - 2
     - a reserved addr bit set, a zero or odd count where the row forbids it, a
       nonzero addr or count where 0 is required, or a PAT_LEN of 0 or over 2,048
   * - 3
     - the entries run past the end of the memory
   * - 4
     - truncated packet

The parser counts the consecutive cycles in which it waits for a payload word
with the skid buffer empty, and restarts the count when a word arrives. A
packet is abandoned in the 256th consecutive cycle of that wait, and its
CMD_ERROR word (code 4, with the packet's header) is offered to the status
stream from the next cycle. A packet whose last word was on the pin in cycle c
and found the parser already waiting for it, with no word after it, is
abandoned in cycle c+258. The words already written stay written, and the
parser returns to waiting for a header.

While its CMD_ERROR or FLAGS word waits to enter the status FIFO, the command
unit parses nothing further.

Configuration registers
=======================

CFG_WRITE is the only access. There is no register read. Unused bits are
written as 0 and ignored, and writes to reserved addresses are ignored without
an error. A write takes effect in the cycle after the parser executes it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 50

   * - Addr
     - Name
     - Bits
     - Use
   * - 0x00
     - CTRL
     - [0] run, [1] learn
     - run rising restarts the wedge timer at 0, numbers the first wedge 0 and
       loads START_SPIRAL as the spiral index. learn enables runout learning.
   * - 0x01
     - FREQ
     - [22:0]
     - frequency word, unsigned
   * - 0x02
     - WEDGE_LEN
     - [15:0]
     - cycles per wedge, 64 to 65,535
   * - 0x03
     - NUM_WEDGES
     - [9:0]
     - wedges per revolution, 1 to 512
   * - 0x04
     - START_SPIRAL
     - [9:0]
     - first spiral index after run rises
   * - 0x05
     - THRESH
     - [21:0]
     - crossing qualification threshold
   * - 0x06
     - SYNC_MARK
     - [15:0]
     - sync-mark pattern, bit 15 oldest
   * - 0x07
     - PITCH
     - [12:0]
     - position units per spiral
   * - 0x08
     - SHIFTS
     - [3:0] ashift, [7:4] lshift
     - actuator and learning shifts
   * - 0x09
     - reserved
     -
     - head-skew field of the later revision, ignored in the base revision
   * - 0x0A to 0xFF
     - reserved
     -
     -

In the first cycle in which run is 1 the phase accumulator already advances.
The wedge timer does not advance in that cycle and takes 0 at its end. The
first wedge start after run rises is wedge 0. Register 0x09 holds the head skew in bits [7:0], signed, in the
head-skew revision. The base revision leaves it reserved and ignores it: a
write has no effect and reports no error.

Values outside the stated ranges of WEDGE_LEN and NUM_WEDGES are not supported,
and both are written only while run is 0.
A legal map keeps max(start, 16) + len at most 32,767, and a legal pattern is
at most WEDGE_LEN - 32 bytes long.

Memory words
============

.. list-table:: Memories
   :header-rows: 1
   :widths: 14 10 30 22

   * - Instance
     - Words x bits
     - Address
     - Loaded by
   * - u_map_even
     - 512 x 32
     - spiral 2a at address a
     - MAP_LOAD
   * - u_map_odd
     - 512 x 32
     - spiral 2a+1 at address a
     - MAP_LOAD
   * - u_state
     - 512 x 64
     - wedge
     - STATE_LOAD
   * - u_rro
     - 512 x 64
     - wedge
     - RRO_LOAD
   * - u_gain
     - 256 x 32
     - zone
     - GAIN_LOAD
   * - u_pat0, u_pat1
     - 256 x 64
     - pattern entry
     - PAT_LOAD, inactive buffer only

.. list-table:: Word formats
   :header-rows: 1
   :widths: 14 18 50

   * - Word
     - Bits
     - Field
   * - map entry
     - [31:18]
     - start, cycles after the wedge start, values below 16 taken as 16
   * -
     - [17:10]
     - len, window length in beats, 0 for no window (nothing armed or reported)
   * -
     - [9:8]
     - reserved, ignored
   * -
     - [7:0]
     - zone
   * - state
     - [23:0]
     - p, position, signed
   * -
     - [39:24]
     - v, velocity, signed
   * -
     - [51:40]
     - tp, timing phase, signed
   * -
     - [63:52]
     - tf, timing frequency, signed
   * - runout
     - [15:0]
     - prro, position runout, signed
   * -
     - [31:16]
     - trro, timing runout, signed
   * -
     - [63:32]
     - written as 0 by the estimator, ignored on read
   * - gain
     - [7:0], [15:8], [23:16], [31:24]
     - kp, kv, kt, kf, unsigned, in units of 1/256
   * - pattern entry
     - [8k+7:8k]
     - byte k of the entry, byte 0 sent first

Byte b of a pattern is byte b mod 8 of entry b/8 (rounded down).

Crossings
=========

The window end E of a crossing is the cycle in which the last beat of its
window is on smp_data, and crossing cycle n is cycle E+n. The estimator reads
the configuration in fixed crossing cycles: PITCH in cycle 7, ashift in cycle
10, and learn and lshift in cycle 14. A CFG_WRITE that changes one of these
during a crossing applies to it if the new value has taken effect by that
cycle. Which values of THRESH and SYNC_MARK a crossing uses while its window
is open is free.

The channel gives t_meas = 0 when no sync mark matched. The early and late
window sums are 16 bits wide, which no legal window overflows (at most 128
beats of a magnitude of at most 179). pes_valid and sts_valid can rise in
cycle E+17 at the earliest.

Position-error and status streams
=================================

A word leaves a stream when its valid and ready are both high in the same
cycle, and words leave in the order they entered. Neither stream ever stalls
the engine. Each FIFO holds a fixed number of words, counting the word on the
output register: 16 for position error and 8 for status. A word offered while
the FIFO holds that many words at the start of the cycle is dropped and sets
the stream's sticky overflow flag, even if a word leaves in the same cycle.

A position-error word is sent for every crossing whose position is valid. It
carries the saturated position innovation ip.

The status stream has four sources, and each holds its pending words until
the FIFO takes them. One word enters per cycle, from the pending source of
highest priority. A word offered to a full FIFO is dropped like a
position-error word, and its source goes on with its next word.

.. list-table:: Status words
   :header-rows: 1
   :widths: 6 12 8 56

   * - Kind
     - Name
     - Source
     - Fields ([31:28] kind, other bits 0)
   * - 0x1
     - CROSSING
     - 0
     - [27] pos_valid, [26] time_valid, [25:16] spiral, [15:7] wedge,
       [2:0] channel
   * - 0x2
     - SKIPPED
     - 1
     - [27] reason (0 no idle channel, 1 window-end spacing), [25:16] spiral,
       [15:7] wedge
   * - 0x3
     - SWAP_DONE
     - 2
     - [0] new active buffer
   * - 0x4
     - CMD_ERROR
     - 3
     - [27:24] code, [15:0] header bits [31:16]
   * - 0x5
     - FLAGS
     - 3
     - [1] status overflow, [0] position-error overflow, both as they were
       before the clear

A CROSSING word is sent for every crossing that reaches the estimator, valid
or not. The source number is also the priority, 0 highest. The scheduler holds
at most two SKIPPED words and the wedge generator one SWAP_DONE word. A
further word that arrives before they are taken is dropped without setting a
flag. Legal rates never reach this case. A CROSSING word always enters the
FIFO or is dropped in the cycle after it is offered, and the command unit
parses no further header while its own word waits.

Write path
==========

wr_phase is bits [23:17] of the phase accumulator, one cycle after the
accumulator. Pattern byte k of a wedge that starts in cycle W is on wr_nrz in
cycle W+4+k, for k from 0 to len - 1, and wr_gate is high exactly in those
cycles. In every other cycle wr_nrz and wr_gate are 0, and a pattern length of
0 writes nothing. The wedge start cycle W and the phase accumulator are defined
in the specification (ssw_engine specification, section Phase accumulator and
wedge timer).

.. list-table:: Latencies
   :header-rows: 1
   :widths: 44 20 10

   * - From, to
     - Cycles
     - Limit
   * - window end E to the crossing's correction on wr_phase
     - 18, every crossing
     - 28
   * - wedge start W to the first NRZ byte
     - 4, every wedge
     - 7

The crossing's correction is first seen on wr_phase in cycle E+18.

Memory test
===========

Memory test uses the functional port of the selected macro. bist_pattern is
repeated across the word for writes and compares. Addresses of the 256-word
macros use bist_addr[7:0].

.. list-table:: bist_sel
   :header-rows: 1
   :widths: 10 20

   * - Value
     - Macro
   * - 0
     - u_map_even
   * - 1
     - u_map_odd
   * - 2
     - u_state
   * - 3
     - u_rro
   * - 4
     - u_gain
   * - 5
     - u_pat0
   * - 6
     - u_pat1
   * - 7
     - none: no access, and reads compare nothing

.. list-table:: Timing from the bist pins (request on the pins in cycle t)
   :header-rows: 1
   :widths: 50 20

   * - Event
     - Edge or cycle
   * - bist port registers load
     - edge t+1
   * - macro input registers load
     - edge t+2
   * - macro samples the access, a write is stored
     - edge t+3
   * - read data in the read register and compared
     - cycle t+4
   * - bist_fail high after a mismatch
     - from cycle t+5
   * - a read of a written address returns the new word
     - read presented in t+1 or later
   * - bist_fail low after bist_en is low on the pin in cycle t
     - from cycle t+2

Each read is compared with the bist_pattern presented with that read. bist_fail
is sticky until bist_en falls.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 60

   * - Requests
     - Outcome
   * - map or gain load word and a scheduler or estimator read of the same
       macro in one cycle
     - The read goes first. The load word waits in the command unit's queue.
       When the queue is full the parser stops, and cmd_ready falls once the
       skid buffer fills. Words of one packet are written in order.
   * - state or runout load and a crossing in flight
     - A load word is not written while any crossing lies between its state
       read request (cycle E+6) and its write-back request (cycle E+15). A load
       of the wedge of a crossing in flight is therefore written after that
       crossing's write-back and is never overwritten by it. A crossing whose
       state read follows the write reads the loaded word.
   * - PAT_LOAD, PAT_LEN or SWAP while a swap is pending
     - The command waits, with the parser stopped, until the swap has taken
       effect, and every word behind it waits too. The command executes in
       the cycle after the swap has taken effect.
   * - SWAP with run at 0
     - The swap takes effect at once and SWAP_DONE is sent. A pending swap
       also takes effect at once when run falls.
   * - SWAP and load words already queued
     - The SWAP waits until every load word already queued in the command
       unit has been issued to its macro, and executes in the cycle after the
       last of them is issued, so no pattern word lands in the buffer that
       goes live.
   * - SWAP with run at 1
     - The swap takes effect at the next prefetch mark, when the wedge timer
       passes WEDGE_LEN - 16, and SWAP_DONE is sent then. A SWAP executed in
       the same cycle as a prefetch mark becomes pending and takes effect at
       the following mark.
   * - PAT_LOAD and the writer's reads
     - A load goes only to the inactive buffer. A pattern can still be sent
       after a swap at the prefetch mark has made its buffer inactive, until
       it ends or the next wedge start stops it, and bytes sent after a load
       to that buffer are unspecified.
   * - prefetch read at the mark and the writer's read-ahead on one pattern
       buffer in one cycle
     - The read-ahead is served and the prefetch read follows in the next
       cycle. The NRZ bytes follow section Write path in every case.
   * - next wedge start before the pattern ends
     - The old pattern stops and the new one starts. No byte of the old
       pattern is sent from cycle W+4 on.
   * - command word while the skid buffer is full
     - No word transfers while cmd_ready is low, so the sender keeps the word.
       A word is taken exactly when cmd_valid and cmd_ready are high together.
   * - CFG_WRITE and an earlier load that waits
     - The write never waits and can take effect before the load word is
       written. This is the one exception to stream order.
   * - CFG_WRITE and crossings in flight
     - PITCH, the shifts and learn apply from the crossing cycles given in
       section Crossings. The values of THRESH and SYNC_MARK that a crossing
       with an open window uses are free.
   * - word offered to a full FIFO
     - The word is dropped and sets the overflow flag of its stream.
   * - FLAGS while a FIFO overflows in the same cycle
     - Whether that drop is reported in the FLAGS word or left set after the
       clear is free. A FLAGS word that finds the status FIFO full is dropped,
       sets the status overflow flag and leaves set the flags that it
       carried.
   * - status words from several sources
     - One enters per cycle, by priority. Words of different sources produced
       within 4 cycles of each other may leave in either order. The order of
       one source's words is kept. A SKIPPED or SWAP_DONE word that finds its
       source full is dropped without a flag (section Position-error and
       status streams).
   * - window ends closer than 12 cycles
     - A spiral whose window end lies less than 12 cycles from the end of a
       window that is armed, open, or ended less than 12 cycles before, is not
       armed. SKIPPED (reason 1) is sent, with no crossing, position error or
       correction. Ends exactly 12 cycles apart are both taken. The second
       spiral of a map pair is checked against the first.
   * - spiral with no idle channel
     - The spiral is not armed and SKIPPED (reason 0) is sent. The spacing
       rule is checked first.
   * - run falls between a wedge's map read and the first spiral's decision
     - The pair is read in W+1 and its first spiral is decided in W+6. A fall
       of run in any of W+2 to W+6 drops both spirals: neither is armed or
       reported as SKIPPED, even when run is 1 again at the decisions.
   * - run falls in the cycle of the second spiral's decision
     - The second spiral is decided in W+7. A fall of run in W+7 drops the
       second spiral alone, and the first, decided in W+6, is armed or
       reported as usual.
   * - memory test and functional traffic
     - The engine must be stopped (run at 0) with no crossing in flight before
       bist_en rises. A command word accepted before cmd_ready falls is kept,
       and its loads are written after memory test. Functional and load
       traffic during memory test has an undefined result and is not tested.
   * - reset and traffic
     - As given in section Reset. The memories keep their contents.

High-capacity derivative
========================

The level ssw_engine_hc has the ports, timing, streams and commands of this
interface with the differences below, which are all that the SoC's firmware
sees. Its head-skew revision ssw_engine_hc_eco adds register 0x09 as given in
section Configuration registers, with the skew added modulo 2,048. The
derivative's outline, pins and views are given in the ssw_engine integration
notes, section High-capacity derivative.

.. list-table:: Port
   :header-rows: 1
   :widths: 14 8 8 50

   * - Port
     - Dir
     - Width
     - Use
   * - bist_addr
     - in
     - 10
     - word address of memory test; the 1,024-word macros use [9:0] and the
       256-word macros [7:0]

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 8 14 16 50

   * - Addr
     - Name
     - Bits
     - Use
   * - 0x03
     - NUM_WEDGES
     - [10:0]
     - wedges per revolution, 1 to 1,024
   * - 0x04
     - START_SPIRAL
     - [10:0]
     - first spiral index after run rises, 0 to 2,047
   * - 0x07
     - PITCH
     - [11:0]
     - position units per spiral, 1 to 4,095

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 6 12 22 22 38

   * - Op
     - Name
     - addr
     - count
     - Action
   * - 0x2
     - MAP_LOAD
     - first spiral, addr[11] = 0
     - at least 1, addr + count at most 2,048
     - word i is the map entry of spiral n = addr + i, written to bank n[0]
       (0 even, 1 odd) at address n[10:1]
   * - 0x4
     - STATE_LOAD
     - first wedge, addr[11:10] = 0
     - even, at least 2, addr + count/2 at most 1,024
     - words 2j and 2j+1 are the low and high halves of the state word of
       wedge addr + j
   * - 0x5
     - RRO_LOAD
     - as STATE_LOAD
     - as STATE_LOAD
     - as STATE_LOAD, into the runout memory

A set bit in the reserved part of addr gives error code 2, and entries past
the end of the memory give error code 3, in the order of section Command
stream.

.. list-table:: Memories
   :header-rows: 1
   :widths: 14 10 30 22

   * - Instance
     - Words x bits
     - Address
     - Loaded by
   * - u_map_even
     - 1,024 x 32
     - spiral 2a at address a
     - MAP_LOAD
   * - u_map_odd
     - 1,024 x 32
     - spiral 2a+1 at address a
     - MAP_LOAD
   * - u_state
     - 1,024 x 64
     - wedge
     - STATE_LOAD
   * - u_rro
     - 1,024 x 64
     - wedge
     - RRO_LOAD

The word formats of the map, state, runout, gain and pattern memories are
unchanged.

.. list-table:: Status words
   :header-rows: 1
   :widths: 6 12 8 56

   * - Kind
     - Name
     - Source
     - Fields ([31:28] kind, other bits 0)
   * - 0x1
     - CROSSING
     - 0
     - [27] pos_valid, [26] time_valid, [25:15] spiral, [14:5] wedge,
       [2:0] channel
   * - 0x2
     - SKIPPED
     - 1
     - [27] reason (0 no idle channel, 1 window-end spacing), [25:15] spiral,
       [14:5] wedge

SWAP_DONE, CMD_ERROR and FLAGS keep their layouts. Values of NUM_WEDGES and
PITCH outside the stated ranges are not supported, and the rules for a legal
map and pattern are unchanged.
