====================
Amla-RRE interface
====================

Amla-RRE takes codewords from the flash channels on its west edge and sends
hard bits and reliabilities to the LDPC decoders on its east edge. The new
read center of each job goes to the flash sequencer on the south edge, and
firmware reaches the settings and the tracked references through a slow
register port on the north edge. The host write path's program-data bus
passes straight across the block. Everything is synchronous to ``core_clk``
except the register port, which runs on ``reg_clk``.

The valley arithmetic and the framing rules are given in the Amla-RRE
specification.


Ports
=====

Every port is registered at the boundary, except ``decoder_ready``, which
enables the output registers directly. The valid and ready outputs
(``ingest_ready``, ``decoder_valid``, ``offset_valid`` and ``reg_ack``) pass
one AND gate with their domain's reset after the flop. The budget column
gives the delay outside the block, counted from the clock edge. A handshake
signal that runs against its group takes its group's delay.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 11 47

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.06 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - Register port reset, active low
   * - ``ingest_valid``
     - in
     - 1
     - core
     - 425 ps
     - A beat is offered
   * - ``ingest_data``
     - in
     - 128
     - core
     - 425 ps
     - Cell i of the beat in bit i
   * - ``ingest_die``
     - in
     - 6
     - core
     - 425 ps
     - Die of the codeword
   * - ``ingest_plane``
     - in
     - 4
     - core
     - 425 ps
     - Plane of the beat, 0 to 9
   * - ``ingest_last``
     - in
     - 1
     - core
     - 425 ps
     - The codeword's final beat
   * - ``ingest_parity``
     - in
     - 4
     - core
     - 425 ps
     - Bit q is even parity over ``ingest_data[32q+31:32q]``
   * - ``ingest_ready``
     - out
     - 1
     - core
     - 425 ps
     - The engine takes a beat at this edge if one is offered
   * - ``decoder_valid``
     - out
     - 1
     - core
     - 470 ps
     - An output beat is offered
   * - ``decoder_data``
     - out
     - 384
     - core
     - 470 ps
     - Cell i in bits [3i+2:3i] as {reliability[1:0], hard bit}
   * - ``decoder_beat``
     - out
     - 8
     - core
     - 470 ps
     - Beat index within the codeword, 0 to 255
   * - ``decoder_die``
     - out
     - 6
     - core
     - 470 ps
     - Die of the job
   * - ``decoder_error``
     - out
     - 1
     - core
     - 470 ps
     - The job failed an ingest check
   * - ``decoder_ready``
     - in
     - 1
     - core
     - 470 ps
     - The decoder takes a beat at this edge if one is offered
   * - ``program_in``
     - in
     - 272
     - core
     - 515 ps
     - Program-data bus from the host write path
   * - ``program_out``
     - out
     - 272
     - core
     - 400 ps
     - ``program_in`` two cycles later
   * - ``reg_req``
     - in
     - 1
     - reg
     - 2.0 ns
     - Access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg
     - 2.0 ns
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - 2.0 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - 2.0 ns
     - Access acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - 2.0 ns
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``offset_valid``
     - out
     - 1
     - core
     - 380 ps
     - One-cycle pulse, one per job
   * - ``offset_die``
     - out
     - 6
     - core
     - 380 ps
     - Die of the job
   * - ``offset_center``
     - out
     - 16
     - core
     - 380 ps
     - Center for the die's next retry, signed, in 1/16 DAC step
   * - ``offset_error``
     - out
     - 1
     - core
     - 380 ps
     - The job failed an ingest check, and the center is unchanged
   * - ``scan_en``
     - in
     - 1
     -
     - static
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - 2.0 ns
     - Scan chain inputs, chain 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - shift
     - 2.0 ns
     - Scan chain outputs, chain 15 on ``reg_clk``

``scan_en`` is held constant in each mode. The scan chain ports are timed
in the shift mode only, against the 10 ns shift period.


Ingest port
===========

A beat is taken at a rising edge of ``core_clk`` at which ``ingest_valid``
and ``ingest_ready`` are both high. Once the sender raises ``ingest_valid``
it must hold the beat unchanged until it is taken, unless a core reset comes
first. It may leave any number
of idle cycles between beats. ``ingest_ready`` does not depend on
``ingest_valid`` in the same cycle.

A codeword is sent as 2,560 beats, plane 0 to plane 9 and, within a plane,
beat 0 to beat 255. Every beat carries the codeword's die and its plane, and
the final beat carries ``ingest_last``. How the engine frames jobs, and what
it does with malformed ones, is given in the Amla-RRE specification, section
Ingest framing and errors.

During a job the engine keeps ``ingest_ready`` high, so a sender without gaps
delivers a codeword in 2,560 cycles. After a job's 2,560th beat
``ingest_ready`` stays low until the engine can start the next job, which is
a few cycles after the output pass has issued its last read. Whatever ends
a job, no further beat is taken until the engine can start the next job.
``ingest_ready`` is also low
during a core reset and during the 64-cycle reference clear that follows it.


Decoder port
============

A beat is taken at a rising edge of ``core_clk`` at which ``decoder_valid``
and ``decoder_ready`` are both high. The block holds the beat and
``decoder_valid`` until it is taken. The decoder may lower ``decoder_ready``
at any time and for any length. With ``decoder_ready`` held high the block
sends one beat a cycle within a job, also right after a stall.

Every job sends exactly 256 beats, with ``decoder_beat`` from 0 to 255 in
order and the same ``decoder_die`` and ``decoder_error`` on all of them. The
beats of one job are all sent before the first beat of the next job. A job's
offset update is always sent before its first output beat. The meaning of
the hard bit and the reliability is given in the Amla-RRE specification,
section Merge formatter.


Offset port
===========

For every job the block raises ``offset_valid`` for exactly one cycle, and
``offset_die``, ``offset_center`` and ``offset_error`` are valid in that
cycle only. Updates come in job order, and the port has no backpressure. The
latency from the job's last sense beat is given in the Amla-RRE
specification, section Offset latency.

``offset_center`` is the center at which the sequencer must sense the next
retry on that die, in 1/16 DAC step. The sequencer places sense k (0 to 6) at
``offset_center`` + 16 (k - 3) x ``SENSE_STEP``, in the same unit. For a job
with ``offset_error`` set, and for a job in which no bin was valid, the
center is the tracked center unchanged.


Program-data bus
================

In functional mode ``program_out`` equals ``program_in`` as it was two
``core_clk`` edges earlier, in every cycle. The bus has no reset and no logic
and keeps passing data during a core reset. In shift mode its flops are part
of the scan chains.


Register port
=============

Protocol
--------

The register port is a four-phase request and acknowledge link on
``reg_clk``. One access is made at a time:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them stable until ``reg_ack`` is
   high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the read data from the edge at which ``reg_ack``
   rises until ``reg_ack`` falls. After a write, ``reg_rdata`` has no
   meaning.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` for the next
   access once it has seen ``reg_ack`` low.

Timing
------

The request is registered on ``reg_clk``, crosses to ``core_clk`` through a
two-flop synchronizer and is served by the core, and the acknowledge crosses
back through a two-flop synchronizer. Without waiting, ``reg_ack`` rises
about five to seven ``reg_clk`` cycles after ``reg_req`` rises and falls
about four to six cycles after ``reg_req`` falls, so an access takes about
60 ns. The exact count depends on the phase between the clocks and on the
register, and the host must not rely on it. An access waits a core cycle whenever it meets the
engine on a reference RAM port, and it waits through a core reset and the
reference clear. There is no time-out.

Reset behaviour
---------------

While ``reg_rst_n`` holds the register port in reset, ``reg_ack`` is low and
no request is taken. A register-port reset in the middle of an access drops
the request. The core completes its side of the handshake when it sees the
request fall. A write caught this way has been performed once or not at all,
and a read's data is lost, so firmware repeats the access after the reset. A
request raised in the first ``reg_clk`` cycle after the reset ends is served
normally. A request that the host keeps high through the reset is served
after it as a new access.

A core reset does not disturb the handshake. An access that the core has
already served completes normally, and an access not yet served waits until
the core reset and the reference clear have ended and is then served.
Settings written before the core reset are lost, because the reset returns
them to their reset values.


Registers
=========

Registers are 32 bits wide at word addresses ``reg_addr[7:0]``. Unlisted
addresses (0x07 to 0x7F) read 0 and ignore writes. Writes to read-only
registers are ignored, and bits not listed read 0 and ignore writes. All
registers are in the core domain and take their reset values at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 11 13 7 12 20 37

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - 0x4152_5200 + ``NUM_BINS``
     - Block identifier and bin count (0x4152_5208 at 8 bins)
   * - 0x01
     - ``BIN_TABLE``
     - RW
     - [23:0]
     - Entry ns = min(ns, ``NUM_BINS`` - 1), 0xFA_C688 at 8 bins
     - Bin of neighbor state ns in bits [3ns+2:3ns]
   * - 0x02
     - ``MIN_FLIPS``
     - RW
     - [15:0]
     - 256
     - Flips a bin needs over its six intervals to be valid
   * - 0x03
     - ``SENSE_STEP``
     - RW
     - [7:0]
     - 8
     - DAC steps per sense step
   * - 0x04
     - ``BLEND_SHIFT``
     - RW
     - [1:0]
     - 1
     - Blend factor 2^-k for the center and the tracked valleys
   * - 0x05
     - ``STATUS``
     - RO
     - [1:0]
     -
     - Bit 1: job in flight. Bit 0 is reserved and reads 0
   * - 0x06
     - ``JOB_COUNT``
     - RO
     - [31:0]
     - 0
     - Bits [15:0]: jobs finished. Bits [31:16]: errored jobs
   * - 0x80 to 0xFF
     - ``REFERENCE``
     - RW
     - [31:0]
     - 0 after the clear
     - Die addr[6:1]. Word bits [31:0] at even addresses, [63:32] at odd

``BIN_TABLE`` holds the entries as written. An entry of ``NUM_BINS`` or more
is used as bin ``NUM_BINS`` - 1. The reset value at fewer bins is 0xDA_C688
at 7, 0xB6_C688 at 6, 0x92_4688 at 5 and 0x6D_B688 at 4.

``BIN_TABLE``, ``MIN_FLIPS``, ``SENSE_STEP`` and ``BLEND_SHIFT`` are copied
into the job's snapshot when its first beat is taken. A read returns the
register, not the snapshot of the job in flight.

``STATUS`` bit 1 is high from the edge that takes a job's first beat until
its last decoder beat is taken. No status bit shows the reference clear,
because every register access waits for the clear to end.

Both ``JOB_COUNT`` fields wrap at 16 bits. Every job, errored or not, counts
in bits [15:0] in the cycle its offset update is sent, and an errored job
also counts in bits [31:16] in the same cycle.

A ``REFERENCE`` access reaches die addr[6:1]'s word in the reference RAM,
whose layout is given in the Amla-RRE specification, section Reference word.
For example, die 5's word is at 0x8A (bits [31:0]) and 0x8B (bits [63:32]). A
write changes only its own half, through the RAM's bit mask. A full word
takes two writes, and the word is half updated between them.


Shared resources
================

The plane RAMs are used by the engine alone, and the job sequencing keeps
ingest and the output pass apart, so their accesses never meet. The reference
RAM has a read port and a write port, both on ``core_clk``, shared by the
engine and the register port. The engine has priority on each port, and a
register access that meets an engine access on the same port in one cycle is
served on the next free cycle. The engine writes the word back in the cycle
in which ``offset_valid`` is high. The table gives the outcome wherever requests
meet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Register write to a reference word in the cycle of the engine's
       write-back of that word
     - The engine writes first. The register write lands in the next free
       cycle, so its half holds the register's data and the other half the
       engine's.
   * - Register write to a die's reference word from the cycle in which the
       engine reads it for a new job until the cycle before the job's
       write-back
     - The job uses the old word, since a read in the cycle of a write
       returns the old word. The job's write-back then replaces the whole
       word, so the register write is lost. This breaks the firmware
       contract below.
   * - Register read of a reference word in the cycle of the engine's
       write-back of that word
     - The read returns the old word, from before the write-back.
   * - Register read in the cycle of the engine's read at a job's first beat
     - The engine reads first. The register read is served in the next free
       cycle and returns the word as it is then.
   * - Engine write-back of one job and the read at the next job's first
       beat, on the same die
     - The next job starts only after the write-back, so it reads the
       updated word.
   * - Register write to a setting during a job
     - The job keeps its snapshot. The write applies from the next job.
   * - Register write to a setting near a job's first beat
     - The core performs the write at some edge between the rise of
       ``reg_req`` and the rise of ``reg_ack``. A job whose first beat is
       taken within that window may run with the old or the new value. The
       order is free.
   * - Register read of ``JOB_COUNT`` in the cycle the count changes
     - Either the old or the new value. The order is free.
   * - Register access during a core reset or the reference clear
     - It waits until the clear has ended. A ``REFERENCE`` read then returns
       0, and a setting its reset value.
   * - Core reset during an ingest beat
     - Beats taken before the reset reaches the logic, up to the third edge
       after ``core_rst_n`` falls, belong to the job in flight, which is
       dropped. No beat is taken from the first cycle of the reset until
       ``ingest_ready`` rises after the clear, and the sender then restarts
       at a codeword's first beat.
   * - Core reset during the output pass
     - ``decoder_valid`` is low from the first cycle of the reset, and the
       rest of the job's beats are never sent. The decoder discards the
       partial codeword. If the offset update had not been sent, it never
       is.
   * - Core reset or register-port reset during a register access
     - As under Register port, Reset behaviour.


Sequencer and firmware contract
===============================

The engine measures each job's valley relative to the die's tracked center,
and assumes that the job was sensed there. Nothing on the ingest port says at
which center a job was actually sensed, so the engine cannot detect a job
that breaks this. The flash sequencer and the firmware must keep the
following rules:

* At most one retry per die is outstanding. A retry is outstanding from the
  start of its sensing to its offset update.
* Each job is sensed at the center last sent on the offset port for its die,
  or at 0 after a core reset, and with the sense step in ``SENSE_STEP``.
* Firmware writes a die's ``REFERENCE`` word only while that die has no
  retry outstanding, and gives the sequencer the same center that it wrote.

Jobs on different dies are independent and may be interleaved in any order.

Here is what goes wrong when the third rule is broken. Die 5 has a tracked
center of 40 (in 1/16 DAC step, as on the offset port), with ``SENSE_STEP``
= 8 and ``BLEND_SHIFT`` = 1, so one sense step is 128 in the same unit. The
sequencer starts sensing job J at center 40, and the valley of the page lies
one sense step above it, at 168. Handled correctly, the engine finds
rel16 = +16, moves the center by half of that and sends 104, closer to the
valley.

Now suppose firmware writes die 5's word with a center of 200, and tells the
sequencer, after J's sensing has started but before J's first beat reaches the
engine. The engine reads center 200 when J starts, finds the same rel16 = +16
(the senses did not change) and sends 200 + 64 = 264. The valley is really at
168, below the firmware's own 200, yet the center moves up and away from it,
and the tracked valleys are shifted by the same 160 codes. Had the write come
before J's sensing started, J would have been sensed at 200 and measured
against 200. Had it come after J's offset update, it would simply have
replaced 104. Either is correct, which is why the rule covers the whole time
from the start of sensing to the offset update.


Integration notes
=================

Clocks
------

``core_clk`` enters at the foot of the third south pin channel, about
111.8 um from the west end of the south edge, and ``reg_clk`` on the north
edge. The two are asynchronous, and the block has its own synchronizers
for the register port. In shift mode both run at 100 MHz. The block's clock
insertion is at most 350 ps, counted from the clock pin without the outside
driver's own delay, and the hand-off gives the clock arrival at each
macro and flop group at SS and FF, which the chip clock tree must balance
against. The port budgets above are counted from the mean clock arrival at
the port registers.

Resets
------

Both resets may be asserted and released at any time and in any order,
asynchronously to the clocks, and both clocks must run while either is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - After release
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Three ``core_clk`` edges through the synchronizer, then the 64-cycle
       reference clear, before ``ingest_ready`` rises and register accesses
       are served. ``ingest_ready`` rises 66 ``core_clk`` cycles after the
       domain leaves reset, two cycles after the clear ends.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Three ``reg_clk`` edges through the synchronizer, then requests are
       taken

The reasons for these lengths are given in the Amla-RRE specification,
section Resets. A shorter pulse may or may not be seen.

Neighbours
----------

* The flash channels hold each offered beat until it is taken, send whole
  codewords in plane order, and after a core reset start again at a
  codeword's first beat. A resumed partial codeword is tolerated and flagged
  as an errored job.
* The decoders take 256 beats per job and may stall at any time. After a
  core reset of this block they discard any partial codeword, which they can
  see from a new beat 0.
* The flash sequencer takes every ``offset_valid`` pulse without
  backpressure, keeps the contract above and sets every die's center to 0
  when this block's core reset is asserted.
* The owner of the program-data bus budgets its two cycles of latency and
  expects no reset on it.
* The register host follows the four-phase protocol and does not rely on the
  exact number of cycles an access takes.
* In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0
  to 14 shift on ``core_clk`` and chain 15 on ``reg_clk``. The reset
  synchronizer flops are not in the chains.
