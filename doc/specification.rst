=======================
Amla-RRE specification
=======================

Amla-RRE is the read-retry engine of our SSD controller. It sits between the
eight flash channels and the LDPC decoders, and there is one instance of it.
For every retry read of a TLC wordline it learns where the threshold valley
lies for each class of neighbor interference, and it hands the decoder a hard
bit and a two-bit reliability for every cell. It also tracks the valley of
each die, so that the flash sequencer can center the next retry on it.

The block is one flat ASAP7 level, ``amla_rre``, clocked at 1.06 GHz (943 ps).
It contains about 50,000 standard cells, twenty single-port plane RAMs
(``fakeram_256x64``) and one two-port reference RAM (``fakeregfile_64x64``).
Ports, registers and handshakes are specified in the Amla-RRE interface
document.


Job flow
========

A job is one codeword of 32,768 cells. It arrives on the ingest port as ten
planes of 256 beats, 128 cells a beat, always in the same order:

* Planes 0, 1 and 2 are the neighbor wordline's lower, middle and upper hard
  pages.
* Planes 3 to 9 are senses 0 to 6 of the target page, where sense k was read
  at center + (k - 3) x step.

Every beat is written into its plane's RAM pair at the address of its beat
index within the plane. While sense k (k from 1 to 6) arrives, the same
address is read from the three neighbor planes and from sense k - 1. The bin
classifier turns each cell's three neighbor bits into an aggressor bin, and
the histogram counts, for each bin, the cells whose bit differs between sense
k - 1 and sense k. After the last sense beat every bin has six interval
counts.

The valley search then finds each bin's valley to 1/16 of a sense step,
blends the result into the die's tracked reference and sends the new center
to the sequencer on the offset port. Finally the output pass reads all twenty
RAMs at one address per cycle, and the merge formatter compares each cell's
flip position with its bin's valley. The result goes east to the decoder as
256 beats of 384 bits, with the die, the beat index and the job's error flag.

The job settings (bin table, minimum flip count, sense step and blend shift)
are copied into a snapshot when the job's first beat is taken, so a register
write during a job takes effect from the next job.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``rre_ingest``
     - West port registers, framing, plane-order, die and parity checks
   * - Plane writer
     - ``rre_plane_writer``
     - Beat and plane counters, write enables and write data for each RAM
       pair, read issue
   * - Plane array
     - ``rre_plane_array``
     - The 20 plane RAM wrappers, with a read-capture register beside each
       RAM
   * - Bin classifier
     - ``rre_bin_classifier``
     - Programmable 8-entry table from neighbor state to bin, 128 lanes,
       shared by the histogram and the formatter
   * - Histogram
     - ``rre_histogram``
     - Selects sense k - 1, detects flips, per-bin popcount trees and 16-bit
       counters for each bin and interval
   * - Valley search and tracking
     - ``rre_valley``
     - Smoothing, minimum, interpolation, blend and center, one datapath per
       bin
   * - Reference store
     - ``rre_reference``
     - Reference RAM wrapper, arbitration between engine and register port,
       clear after a core reset
   * - Merge formatter
     - ``rre_formatter``
     - Flip position per lane, valley compare, hard bit and reliability,
       output pipeline and skid buffer
   * - Sequencer
     - ``rre_sequencer``
     - Job phases, ``ingest_ready``, offset port
   * - Registers
     - ``rre_registers``, ``rre_register_port``
     - Core-domain register file, and the request and acknowledge crossing
       from ``reg_clk``
   * - Program-data bus
     - ``rre_program_bus``
     - Two flop stages for the host write path, no reset, no logic
   * - Cell wrappers
     - ``rre_plane_ram``, ``rre_reference_ram``, ``rre_clock_gate``,
       ``rre_sync``, ``rre_reset_sync``
     - The only modules that name kit cells or macros

The number of aggressor bins is the parameter ``NUM_BINS``. The classifier
table always has eight entries, but the histogram, the valley search and the
formatter scale with the number of bins. The value is chosen between 4 and 8
after the first synthesis so that the sign-off ``logic_cells`` figure comes
nearest 50,000. It does not change the job cycle count. Until then it is 8.


Job timing
==========

The ingest port takes one beat a cycle, so a codeword without gaps arrives in
2,560 cycles. The table below follows one job without backpressure, counted
from the cycle its first beat is taken to the cycle its last decoder beat is
taken.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Phase
     - Cycles
   * - Ingest, 10 planes of 256 beats
     - 2,560
   * - Last sense beat to the compare valleys
     - 12 to 15
   * - Output pass, 256 reads
     - 256
   * - Read to decoder port (capture, classifier, formatter, output
       register)
     - about 6
   * - One job
     - about 2,840

The limit is 3,000 cycles, so about 160 cycles are spare. The testbench
reports the longest job as ``FIGURE job_cycles``.

The output pass starts once the job's compare valleys are known. The next
job's first beat is taken only when three things have happened: the output
pass has issued its last read (the plane RAMs are single-port), the job's
last beat has left the classifier and the valley compare (they use this job's
table and valleys), and the reference write-back is done (so a following job
on the same die reads the updated word). This costs a few cycles between
jobs with the decoder ready.


Offset latency
==============

From the edge that takes the beat that ends the job (its last sense beat in a
well-formed job) at the ingest port to the first edge at which
``offset_valid`` is high, at most 16 cycles may pass. The limit matters
because the sequencer issues the next retry on that die as soon as the update
arrives. The path runs from the port through the RAMs, the histogram and the
whole valley search. It is cut into the stages below, one cycle each.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work done
   * - 1
     - Port register to the RAM pins (write of sense 6, read of sense 5 and
       the neighbor planes)
   * - 2
     - RAM read, captured in the pin channel
   * - 3
     - Funnel from the pin channels to the lanes, bin lookup
   * - 4
     - Flip detect and partial popcount per bin
   * - 5
     - Partial sums across the lanes
   * - 6
     - Counter add
   * - 7
     - Smoothing and total
   * - 8
     - Minimum, by comparing all pairs of intervals
   * - 9
     - Numerator and denominator of the parabola
   * - 10
     - Threshold compares for the interpolation
   * - 11
     - Fraction and relative valley per bin
   * - 12
     - Sum and count over the valid bins
   * - 13
     - Mean, by the reciprocal table
   * - 14
     - Move, new center, offset port registers

This gives 14 cycles and leaves two for a stage that has to be split after
synthesis. The testbench reports the longest latency as
``FIGURE offset_latency_cycles``.


Ingest framing and errors
=========================

When the engine is idle and ``ingest_ready`` is high, the next beat taken is
the first beat of a job, with beat index n = 0. Its ``ingest_die`` is the
job's die. Each beat is written to plane n / 256 at address n mod 256,
whatever its plane field says, and takes part in the histogram as usual,
unless it is being dropped after a plane-order error as described below.

The job's ingest ends at the first beat that carries ``ingest_last`` or at
the 2,560th beat (n = 2,559), whichever comes first. ``ingest_last`` always
means the codeword's final beat. The job is marked as errored by any of the
following:

* A parity error on any beat, where ``ingest_parity[q]`` is even parity over
  ``ingest_data[32q+31:32q]``.
* A plane-order error, where ``ingest_plane`` differs from n / 256.
* An ``ingest_die`` that differs from the first beat's.
* ``ingest_last`` on a beat with n other than 2,559.
* A 2,560th beat without ``ingest_last``.

The beat that shows a plane-order error is still written and counted, and if
it carries ``ingest_last`` the job ends there. Otherwise every following beat
is taken and dropped, neither written nor counted, up to and including the
next beat that carries ``ingest_last``, where the job ends. The job then no
longer ends at its 2,560th beat. This is how the engine finds the codeword
boundaries again. For example, if a sender resumes in the middle of a
codeword after its own reset, the first beat the engine sees is in plane 5,
say. The plane-order error makes the engine take the rest of that codeword as
one errored job, and the next codeword starts cleanly at plane 0.

A second example is a codeword one beat too long. The engine ends the job at
the 2,560th beat and flags the missing ``ingest_last``. The extra beat then
arrives as the first beat of a new job, carrying plane 9 and
``ingest_last``, so it forms a one-beat errored job and the stream is aligned
again.

An errored job still runs to the end. It does the valley search over the
counts it has, sends an offset update with ``offset_error`` set and the
tracked center unchanged, and sends all 256 output beats with
``decoder_error`` set. It does not write the reference RAM. A job whose
ingest ended early does its output pass over whatever the plane RAMs hold at
that time. After power-up, addresses that were never written hold unknown
values.


Histogram
=========

Cell i's neighbor state is ns = {upper[i], middle[i], lower[i]}, taken from
planes 2, 1 and 0. Its bin is entry ns of the job's bin table, where an entry
of ``NUM_BINS`` or more counts as bin ``NUM_BINS`` - 1. While sense k arrives
(k from 1 to 6), a cell flips in interval j = k - 1 when its bits in sense
k - 1 and sense k differ. Interval j therefore lies between senses j and
j + 1. Each bin has six unsigned 16-bit counters c[0] to c[5], cleared when
the job starts, and each adds one for every flip of a cell in that bin. A
counter can reach 32,768, when every cell of the codeword is in one bin and
flips in one interval, which still fits.


Valley search
=============

All bins are searched in parallel with the same arithmetic. The inputs are the
six counts of the bin, the job's snapshot of ``MIN_FLIPS``, ``SENSE_STEP`` and
``BLEND_SHIFT`` (k below), and the die's reference word read when the job
started. Every division by a power of two rounds toward minus infinity (an
arithmetic right shift).

Smoothing and minimum
---------------------

The total is T = c[0] + ... + c[5] (18 bits), and the bin is valid when T is
not zero and T >= ``MIN_FLIPS``. The counts are smoothed with the ends
repeated, c[-1] = c[0] and c[6] = c[5]:

  s[j] = c[j-1] + 2 c[j] + c[j+1], for j = 0 to 5 (18 bits).

The minimum interval m is the lowest j at which s[j] equals the smallest of
the six values, so a tie goes to the lowest interval.

Interpolation
-------------

If m is 0 or 5 the minimum sits at an end interval, where a parabola has only
one neighbor. Its fraction is 0 and the bin is flagged as an edge minimum.
Otherwise a parabola through s[m-1], s[m] and s[m+1] gives

  N = s[m-1] - s[m+1] (signed), and D = s[m-1] - 2 s[m] + s[m+1],

where D is never zero at an interior minimum. Because a tie goes to the lowest
interval, s[m-1] is strictly greater than s[m], and s[m+1] is at least s[m],
so D > 0. A rule for a zero denominator (a fraction of 0) therefore
never applies, and the hardware has no path for it. The fraction is the vertex
offset 8N/D, in 1/16 of a sense step, rounded half up in magnitude:

  abs(delta) = floor((16 abs(N) + D) / (2D)), with the sign of N.

Since abs(N) <= D, the magnitude lies between 0 and 8. The hardware finds it
as the number of values t from 1 to 8 for which 16 abs(N) >= (2t - 1) D,
which needs only compares.

The valley, in 1/16 of a sense step from sense 0, is V16 = 16m + 8 + delta.
It ranges from 8 to 88. The job was sensed around sense 3, so the valley
relative to the sensed center is rel16 = V16 - 48, from -40 to +40.

Compare valley
--------------

The formatter compares each cell with its bin's compare valley, a signed
8-bit value in 1/16 sense step from sense 0. A valid bin uses V16. An
invalid bin uses its tracked valley, 48 + 2 tv, where tv is the bin's field
of the reference word read at the start of the job (in 1/8 step). An invalid
bin is also left out of the center.

Center and tracking update
--------------------------

The update is made only for a job without error that has at least one valid
bin. Otherwise the reference word is left as it was and not written. Let n
be the number of valid bins and S the sum of their rel16 values (at most 320
in magnitude). Then

* mean16 = floor((S x R[n] + 2048) / 4096), with the reciprocal table R[1]
  to R[8] = 4096, 2048, 1365, 1024, 819, 683, 585, 512 (4096/n, rounded).
* move8 = floor((mean16 + 2^k) / 2^(k+1)), the move of the center in 1/8
  sense step, which also applies the blend factor 2^-k.
* new center = center + move8 x 2 x ``SENSE_STEP``, saturated to 16 signed
  bits (one eighth of a sense step is 2 x ``SENSE_STEP`` in 1/16 DAC step).

Each bin's tracked valley is then blended and re-expressed against the new
center. For a valid bin, m8 = floor(rel16 / 2) and
bl = tv + floor((m8 - tv + h) / 2^k), where h is 0 for k = 0 and 2^(k-1)
otherwise. For an invalid bin, bl = tv. The new field is bl - move8,
saturated to -32 to +31. The engine writes the new word back to the die's
entry, and the offset port sends the new center. For an errored job or one
without a valid bin, the offset port sends the tracked center unchanged.

Worked example
--------------

Take a job on a die whose tracked center is 320 (20 DAC steps), with
``SENSE_STEP`` = 8, ``BLEND_SHIFT`` = 1 and ``MIN_FLIPS`` = 256. The tracked
fields are 4, -6 and 2 for bins 0, 1 and 2, and 0 for the other bins, none of
which sees a cell in this job.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Step
     - Bin 0
     - Bin 1
     - Bin 2
   * - Counts c[0..5]
     - 4210, 1630, 420, 260, 910, 2870
     - 4800, 2600, 700, 300, 900, 3000
     - 40, 20, 10, 5, 3, 2
   * - Total, valid
     - 10,300, valid
     - 12,300, valid
     - 80, invalid
   * - Smoothed s[0..5]
     - 14260, 7890, 2730, 1850, 4950, 9520
     - 17000, 10700, 4300, 2200, 5100, 9900
     - (not used)
   * - m, N, D
     - 3, -2220, 3980
     - 3, -800, 5000
     -
   * - delta
     - -4 (8N/D = -4.46)
     - -1 (8N/D = -1.28)
     -
   * - V16, rel16
     - 52, +4
     - 55, +7
     - compare valley 48 + 2 x 2 = 52

With two valid bins, S = 11 and mean16 = floor((11 x 2048 + 2048) / 4096) = 6.
Then move8 = floor((6 + 2) / 4) = 2, a quarter step, and the new center is
320 + 2 x 2 x 8 = 352. For bin 0, m8 = 2 and bl = 4 + floor((2 - 4 + 1) / 2)
= 3, so its new field is 3 - 2 = 1. For bin 1, m8 = 3 and bl = -6 +
floor((3 + 6 + 1) / 2) = -1, and its new field is -3. The invalid bins keep
their tracked valleys in absolute terms, so bin 2 becomes 2 - 2 = 0 and bins
3 to 7 become -2. The word written back is 0xFBEF_BEF8_0F41_0160.


Reference word
==============

The reference RAM holds one 64-bit word per die, for 64 dies. After a core
reset every word is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Content
   * - Tracked center
     - [15:0]
     - Signed, in 1/16 DAC step
   * - Tracked valley of bin b
     - [16 + W b + W - 1 : 16 + W b]
     - Signed offset from the tracked center in 1/8 sense step, always
       within -32 to +31 (-4 to +3.875 steps), sign-extended to W bits
   * - Unused
     - above 16 + W x ``NUM_BINS``
     - Written as 0

The field width is W = floor(48 / ``NUM_BINS``):

.. list-table::
   :header-rows: 1

   * - ``NUM_BINS``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - W (bits)
     - 12
     - 9
     - 8
     - 6
     - 6
   * - Unused bits
     - none
     - [63:61]
     - none
     - [63:58]
     - none

A valley measured in one job lies within 2.5 sense steps of the job's center.
At 1/16 step that takes 81 codes, and eight bins could not store it in 6 bits
each, so the tracked valleys are kept at 1/8 step relative to the tracked
center. The range of -4 to +3.875 steps leaves room for a bin that drifts
away from the others over several jobs. The same saturation applies at every
width, so the wider fields at fewer bins only carry sign bits. A field
written outside -32 to +31 is used saturated to that range.


Merge formatter
===============

For cell i of an output beat the formatter has the cell's bin and its seven
sense bits s0 to s6. It looks at where the cell flips rather than at how many
ones it read:

* x[j] = s[j] xor s[j+1] for j = 0 to 5, and nf is the number of ones in x.
* If nf = 0 the cell never flipped, so hard = s0 and rel = 3.
* Otherwise f is the lowest j with x[j] = 1, the cell's position is
  P16 = 16f + 8, and V is its bin's compare valley. The hard bit is s0 when
  P16 > V and s6 otherwise. With d = abs(P16 - V), rel is 0 for d < 8, 1 for
  d < 24, 2 for d < 40 and 3 beyond. A cell that flips more than once
  (nf > 1) gets rel = 0.

Cell i goes out as ``decoder_data[3i+2:3i]`` = {rel[1:0], hard}. The hard bit
is what a read at the valley would have returned. A cell that flips above the
valley reads at the valley like the lowest sense, and one that flips below it
reads like the highest.

Counting the ones of the seven senses does not work, because the direction
of a flip depends on which read level the cell sits at, and it alternates
from one level to the next. Take a cell that reads 0000111 and one that reads
1110000 (s0 first), with the valley at the sensed center (V = 48). Both have
three ones, so a position based on the count puts them at the same place.
Their flips are in intervals 3 and 2, at P16 = 56 and 40, on opposite sides
of the valley. The rule above gives both a hard bit of 0 and rel = 1, which
is what reads at the valley would show.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 16 36

   * - Role
     - Macro
     - Count
     - Size (um)
     - Ports
   * - Plane RAM
     - ``fakeram_256x64``
     - 20
     - 16.72 x 42.00
     - One, read or write, 218 ps read
   * - Reference RAM
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - One read and one write, both on ``core_clk``, write bit mask

Plane p, half h is instance ``u_plane_array.u_ram_p<p>_h<h>``. Half 0 holds
lanes 0 to 63 and half 1 lanes 64 to 127, and the address is the beat index
within the plane. Only one plane is written at a time, so the 64 write-data
bits of each half go to all ten RAMs of that half. During planes 0 to 3 two
RAMs are written and none read. During senses 1 to 6 two are written and
eight read, and in the output pass all twenty are read. A RAM's output is
captured only in the cycle after a read.

The reference RAM reads synchronously, like the plane RAMs. When a word is
read and written in the same cycle, the read returns the old word. The
engine reads the die's word when a job's first beat is taken and writes it
back after the valley search. The engine writes the word back in the cycle
in which ``offset_valid`` is high. A register-port access to the same word is
ordered by the rules in the Amla-RRE interface, section Shared resources.

The memory team puts the internal clock delay at 45 ps in the plane RAMs and
30 ps in the reference RAM, and we count it in every arrival. The flow
derives a run-time Liberty view of each RAM from the kit's, with the internal
delay added to clock-to-output and to hold and taken from setup. The kit's
view of ``fakeregfile_64x64`` has the wrong ports, so we write its view from
the LEF pins. Both RAMs have only a typical view, which carries a 10% derate,
and every figure that rests on them is an estimate. The kit's simulation
model of ``fakeram_256x64`` ORs a write into the old word, so the project
has its own models of both RAMs. In these, a write replaces the word and a
plane RAM's output is unknown after any cycle that was not a read.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func mode
     - Period, shift mode
     - Drives
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - Everything except the register port
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns
     - The register port's own registers

There are two modes. In ``func``, ``scan_en`` is held at 0. In ``shift``,
``scan_en`` is held at 1 and both clocks run at 100 MHz. Setup uncertainty
is 28 ps and hold uncertainty 8 ps on every clock in both modes.

The only crossing between the clocks is the register port. Its request and
acknowledge each pass a two-flop synchronizer (``rre_sync``), and the
address, write flag, write data and read data cross as qualified data held
stable by the protocol. Every crossing path is bounded by a maximum delay of
one core period (0.943 ns) measured without clock latency, and its hold check
is cut, because the synchronizer or the protocol already covers it.

Scan uses 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15
holds the ``reg_clk`` flops and chains 0 to 14 the ``core_clk`` flops, so no
chain mixes clocks. Chains are stitched by placement, and the program-data
bus flops are scanned like the others. The reset synchronizer flops stay out
of the chains. Clock gates are the kit's ICGs behind ``rre_clock_gate``, with
their test enable on ``scan_en``.


Resets
======

Both resets are active low and asynchronous to their clocks at the pin. Each
domain has its own ``rre_reset_sync`` of three flops in series, where the
first flop samples the pin. The pin drives nothing else, and its path to that
flop is bounded at one core period. Assertion and release are both synchronous, so
no asynchronous path reaches the logic. The last flop's output,
``rst_sync``, is the domain's reset, and every other flop that needs a reset
takes it as a synchronous input (the ASAP7 scan flops have no asynchronous
reset). Datapath registers whose contents are qualified by a valid flag have
no reset. ``rst_sync`` also opens every clock gate of its domain, so that
gated registers see their reset.

A domain is in reset from the third edge that samples its pin low until the
third edge that samples it high. In the same cycle that ``rst_sync`` rises,
every valid and ready output of the domain goes low through its single AND
gate with the reset, so no port takes a transfer while the logic behind it
is in reset. Both clocks must run during either reset.

Core reset
----------

A core reset drops the job in flight. It clears the ingest counters and
error flags, the plane writer, the histogram counters, the valley
pipeline, the formatter pipeline and skid buffer, the sequencer, the settings
registers (to their reset values) and the job counters. ``decoder_valid`` and
``offset_valid`` go low, and a job in flight sends no further beats and no
offset update. The plane RAM contents are left as they are, and every beat
taken before the reset reaches the logic is written, since a
well-formed job writes every address before it reads it.

When ``rst_sync`` falls, the reference store writes word 0 to dies 0 to 63,
one per cycle, which takes 64 cycles. ``ingest_ready`` stays low during the
clear, and register accesses wait until it has ended.

The core reset leaves the core side of the register handshake alone: the
request synchronizer, the acknowledge register and the read-data holding
register. The acknowledge falls only when the synchronized request falls, so
a handshake in progress finishes normally. A request that has not been
served waits and is served after the clear. The program-data bus has no
reset and keeps passing data.

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles. A fall that
lands close to an edge can be missed at that edge, and a rise likewise, so
four cycles give the synchronizer at least three clean low samples and keep
``rst_sync`` high for at least three cycles. One cycle clears every flop,
gated flops included, because the clock gate's latch is open in the low
phase before the first edge. The other two are margin, for example for a
further register stage in the reset net if its fanout needs one.

Register-port reset
-------------------

A register-port reset clears the request register, which drops any request
in progress, and holds ``reg_ack`` low through its gate. It leaves the
address, write-flag and write-data holding registers, the acknowledge
synchronizer and the ``reg_rdata`` output registers as they are. These change
only under the protocol, never by their own domain's reset in the middle of
a transfer. The core domain is not affected, and when the core sees the
request fall it finishes its side of the handshake.

``reg_rst_n`` must be low for at least 8 ``reg_clk`` cycles, so that the
handshake has drained before the port opens again. The reset takes three
cycles through the synchronizer and one more to clear the request register.
The falling request reaches the core in under one ``reg_clk`` cycle (two
core flops), the core drops its acknowledge, and the acknowledge takes up to
three ``reg_clk`` edges to cross back. That adds up to eight cycles, after
which the synchronized acknowledge is low and a new request starts cleanly.


Budgets
=======

Ports
-----

Port delays are counted from the mean clock arrival at the port registers.
The time left inside is the
period less the outside delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Port group
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - Ingest in, ``ingest_ready`` out
     - 943
     - 425
     - 490
   * - Decoder out, ``decoder_ready`` in
     - 943
     - 470
     - 445
   * - ``program_in``, into the first bus stage
     - 943
     - 515
     - 400
   * - ``program_out``, from the second bus stage
     - 943
     - 400
     - 515
   * - Offset port out
     - 943
     - 380
     - 535
   * - Register port, in and out
     - 5,000
     - 2,000
     - 2,972

``decoder_ready`` is the one input that is not taken by a flop first. It
enables the output registers directly, because a registered copy would lose
a beat or halve the throughput, so its 445 ps must cover the enable fanout to
the output and skid registers. The bus wires run about 50 um on each side,
well within their budgets.

RAM read
--------

The plane RAM read is the tightest path inside the block. At SS the budget is
as follows (an estimate, because it rests on the typical-only RAM view).

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Item
     - ps
   * - Clock to output, kit view
     - 218
   * - 10% derate for the typical-only view
     - 22
   * - Internal clock delay
     - 45
   * - 5% OCV on the launch path
     - 14
   * - Setup uncertainty
     - 28
   * - Total
     - 327
   * - Left in the 943 ps cycle for wire and capture setup
     - 616

About 600 ps is plenty for a short wire, but not for the funnel of up to
about 130 um from a RAM to the lanes, which also has to select among the
planes. So each read is captured by a register in the RAM's pin channel, and
the funnel gets its own cycle, ending in the classifier's register.

Hold at the RAM inputs
----------------------

A RAM input must hold 50 ps past the RAM's internal clock point. Suppose the
tree reached each plane RAM's clock pin 45 ps ahead of the flops at SS (30 ps
for the reference RAM), so that the internal point lined up with the flops
there. That lead comes from buffer delay, which shrinks at FF to about 25 ps,
while the internal delay stays at 45 ps, so at FF the internal point would
trail the flops by about 20 ps. The data must then hold 20 + 50 + 8 = 78 ps
after the launching flop's clock. A flop's clock-to-output at FF with a short
wire gives about 40 ps, which leaves each RAM input about 40 ps short.

There are 1,622 RAM data, address and enable inputs (74 on each plane RAM and
142 on the reference RAM). With BUFx2 as the only hold cell (about 13 ps at
FF) each needs three or four buffers, about 410 um2 or 7% of the cell area.
Scan shift adds about 0.3 buffers a flop on top, which would take hold
buffers to 9 to 11% of cell area against the specification's limit of 10%.
So the HB delay cells are allowed for hold repair. With a RAM clock lead
sized at FF, one HB4xp67 (about 35 to 40 ps at FF) would cover a RAM input,
which is about 165 um2 for the RAM inputs and brings hold buffers to about 5
or 6% of cell area. These figures are estimates.

The tree as built gives no such lead (see Floorplan, section Clock tree). At
the tree stage the RAM internal points fell inside the flops' spread at SS
and trailed the flop mean at FF. Hold at the RAM inputs is therefore carried
by the HB cells alone. The hold-buffer share is judged by the project's own
hold-buffer check against the limit of 10%.

Clock insertion
---------------

``core_clk`` enters at the foot of the third south pin channel and has to
reach both ends of the band and the top of the north row. An RVT tree would
take about 400 ps against the specification's limit of 350 ps, so the tree is
built of LVT cells. The routed clock ECO (section Clock tree) then changes a
few of them to RVT or SLVT, to trim the skew.

Insertion counts from the ``core_clk`` pin with the port's drive arc removed.
The wire from the pin counts, and the outside driver's own delay (the SDC's
``set_driving_cell``) does not. OpenSTA puts that driver's delay on the
port's wire, so the clock report takes the earliest arrival at the port
net's loads off every figure. The root buffer stands within 2 um of the pin,
so the wire taken off with it is under 0.1 ps. The clock report prints the
figures with the driver too. Every insertion figure in this document uses
this definition. Insertion and skew are reported at the flops and at the RAM
internal clock points, with the internal delay added.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle with the long side east-west, sized so that
the standard cells of the scan-inserted placed netlist plus the macros fill
52% of the core. The outline is the die, the box that integration sees, so
the die itself is 3:2. The figures below are the first estimate, from a cell
area of 5,600 um2 for about 50,000 cells, and are kept to show how the
floorplan was derived.

.. list-table::
   :header-rows: 1
   :widths: 60 25

   * - Item
     - Area (um2)
   * - Standard cells, first estimate
     - 5,600
   * - 20 plane RAMs at 16.72 x 42.00 um
     - 14,045
   * - Reference RAM at 8.36 x 28.00 um
     - 234
   * - Total
     - 19,879
   * - Core at 52% utilization
     - 38,229

A 3:2 core of 38,229 um2 is 239.5 x 159.6 um, or 239.5 x 159.8 um in whole
placement sites and rows. Since the macros take most of the filled area, the
cells see a low density: 5,600 um2 in the 23,950 um2 left free, about 23%.

The core was frozen with the RTL (see RTL freeze) at 253.476 x 169.020 um.
The die adds at least 2.16 um (eight rows) on each side for the pins. Its
height is then 169.020 + 2 x 2.16 = 173.340 um, and 1.5 times that gives a
width of 260.010 um, which leaves 6.534 um of x margin, or 121 sites of
0.054 um. An even split would put the core half a site off the grid, so the
core's origin is at x = 3.240 um (60 sites) and the odd site goes to the
east side. The die was first drawn with equal margins of 2.16 um, at
257.796 x 173.340 um, and was widened to 3:2 around the same core.

.. list-table::
   :header-rows: 1
   :widths: 30 55

   * - Item
     - Size
   * - Die
     - 260.010 x 173.340 um (45,070 um2), 3:2
   * - Core, frozen
     - 253.476 x 169.020 um (42,842.5 um2), 52% utilization
   * - Core origin
     - (3.240, 2.160) um
   * - Margins
     - 3.240 um west, 3.294 um east, 2.160 um (8 rows) south and north

The floorplan rules script checks that the die is 3:2 within one site, that
the core edges lie on the site and row grid, that every margin is at least
2.16 um and that the core keeps its frozen size.

RAM rows
--------

The ten half-0 RAMs form the north row and the ten half-1 RAMs the south row.
Each row is flush with its core edge and starts at the west core edge. The
signal pins of ``fakeram_256x64`` are all on its west edge, one of the long
sides (M4), so the RAMs stand in facing pairs, one of them mirrored, with
their pins on either side of a pin channel of about 10 um. Five pairs serve a
row, standing back to back.

A row is 10 x 16.72 = 167.2 um of RAM plus 5 x 10 = 50 um of channel, 217.2
um in all, against the frozen core width of 253.5 um (239.5 um in the first
estimate). The pairs stand back to back without a gap, because no pins face
each other there, so the remaining 36.3 um stays free at the east end of
each row. A macro-free column of 23 um at the west end would not have fitted
the first estimate, which is why the rows start at the west edge. Every RAM
has a placement keep-out of 2 um around it, which leaves 6 um of each
channel for cells.

Each channel holds the read-capture registers of its two RAMs (128 flops,
about 47 um2 of the 252 um2 left between the keep-outs) and the clock cells
that feed them. The two halves of a plane sit at the same position in the
north and south rows. The neighbor planes and the early senses, which are
read during ingest, take the pairs nearest the middle of the rows.

Global placement does not keep the capture registers in their channels. So
after it, each plane RAM's capture flops, its capture clock gate and its read
flag are moved to the read-data end of the RAM's pin channel, beside the RAM
pin that feeds them, and are legalized there. A placement region would hold
them too, but the detailed placer did not finish with ten regions in 20
minutes. Synthesis merged the read flags of a plane's two halves, so one
flop drives the capture gates of both. That flop is moved into the channel
of the RAM handled last, and the other gate's enable crosses the band.

Central band
------------

The band between the rows is 169.0 - 2 x 42.0 = 85.0 um tall and holds the
datapath. Lanes 0 to 63 (classifier, histogram partial sums and formatter)
sit under the north row and lanes 64 to 127 above the south row, and their
per-bin partial counts meet in the middle, where the counters and the valley
search are placed. In the output pass the twenty RAMs deliver 1,280 bits a
cycle, which the funnel brings down to the 128 lanes and the formatter takes
east. The program-data bus crosses only the west end, so the two never
meet.

* The west end of the band, about 23 um long, holds the ingest registers,
  both stages of the program-data bus and the register port.
* The output registers line the east edge of the band, lanes 0 to 63 above
  lanes 64 to 127.
* The reference RAM sits at the east end of the band against the south row,
  beside the valley search and near the offset pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Position
   * - West
     - Ingest port, ``ingest_ready``, ``scan_en``, ``scan_in``
     - Along the band, next to the ingest registers
   * - East
     - Decoder port, ``decoder_ready``, ``scan_out``
     - Most of the edge, lanes 0 to 63 to the north, ``scan_out`` at the
       south end
   * - North
     - ``program_in``, register port, ``reg_clk``, ``reg_rst_n``
     - West 70 um
   * - South
     - ``program_out``
     - West 70 um
   * - South
     - ``core_clk``
     - Foot of the third pin channel, about 111.8 um from the west end
   * - South
     - ``core_rst_n``
     - Middle of the edge (52% of its length from the west end)
   * - South
     - Offset port
     - East end, beside the reference RAM

The bus pins sit in the west 70 um of the north and south edges, so the bus
crosses only the ingest path. Its wires pass over the first RAM pair of each
row on M5 and M7.

``core_clk`` does not sit at the middle of the south edge, because that
point (about 130 um) lies over the sixth south RAM, which is flush with the
core edge. The root buffer could not stand at the pin there, and the outside
driver would feed about 45 um of wire. At the foot of the third channel the
root buffer stands right at the pin.

Each output port's last buffer stands next to its pin: the routed ECO moves
it there from where placement left it, beside its register, so the long
wire lies ahead of the buffer. The Liberty model of the hand-off leaves out
the wire from an output's last cell to its pin, and with the buffer at the
pin it matches the flat block (Amla-RRE integration notes, section Accuracy
of the timing models).

Clock tree
----------

The ``core_clk`` tree is built by the project's own script, not by the clock
tree builder, so that every flop sits six cells below the pin. The builder
builds only the small ``reg_clk`` tree in the west end of the band. The
seven register port flops that stood furthest from their leaf buffer hang on
a buffer of their own among them, which the routed ECO adds, so that their
clock pins stay under the 60 ps slew limit at TT.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Cell
     - Drives
   * - Root
     - BUFx24
     - The center buffer, from the foot of the clock pin's channel
   * - Center
     - BUFx24
     - Six branch buffers, from the middle of the branches
   * - Branch
     - BUFx24
     - The taps in one sixth of the die
   * - Tap
     - BUFx16f
     - Up to eight loads within 30 um: gate-level cells, plane RAM clock
       pins and the reference RAM's buffer
   * - Gate level
     - ICGx5 for a gated group, BUFx5 for an ungated cluster at first;
       ICGx3 to ICGx8DC and BUFx3 to BUFx10 after sizing
     - Up to five leaf buffers within 30 um
   * - Leaf
     - BUFx6f at first, BUFx2 to BUFx12f after sizing
     - Up to 12 flops within 16 um

The tree is built bottom up. Each group of flops (those of one clock gate,
or the ungated ones) is cut into leaf clusters, the clusters into parts that
one gate-level cell can drive, and those into taps and branches. Every
buffer is placed at the middle of the pins it drives, so no trunk wire spans
much more than its buffer's share of the die.

Every path passes exactly one cell at the gate level, so gated and ungated
flops arrive together. A gated group starts at its clock gate and an ungated
cluster at a BUFx5, whose delay tables match the ICGx5's within 2 ps at SS
and FF at equal load. A kit ICG with its enable tied high would match too,
but it stops OpenSTA's clock and the flops behind it could not be timed. A
clock gate whose flops spread wider than one gate-level cell can reach is
cloned, and the clones share the gate's enable and test enable. In this way
the 41 clock gates of the RTL become about 300 gate-level ICGs.

The plane RAM clock pins hang on the taps beside the gate-level cells, so a
RAM pin is reached ahead of the flops by a gate-level cell and a leaf
buffer. The reference RAM, with its 30 ps of internal delay, hangs behind a
BUFx6f on a tap.

The trunk nets (root, center, branch and tap) are routed on M5 to M7 at
twice the normal spacing under a non-default rule. Their width is three
times the minimum on M6 and M7, since the kit's rules forbid an even
multiple of it there, and the layer's own width on M5, where a wider jog
breaks the layer's rectangle-only rule. Every other clock net is routed on
M5 to M7 too. Before global route, clock wires
are estimated with M6's resistance and capacitance, at the tree stage and in
the preparation for global route alike, because the platform's clock
estimate of 51 ohm/um is far above the 12 to 19 ohm/um of those layers.

After the tree is built, the flow repairs the gate enables, which the clones
spread across the die. It then sizes the tree in up to four rounds, on
placement parasitics at SS, so that each group's flops come near the mean of
all ``core_clk`` flops. A gate-level cell whose flops' mean lies more than
10 ps from that mean takes the next weaker or stronger cell of its kind;
in the groups whose gate-level cell kept its size, each leaf whose flops lie
more than 5 ps from the mean takes the next leaf size. A cell that has moved
one way never moves back. Sizing the leaves alone could not move either end
of the spread: the earliest groups' leaves already stood at the weakest
size behind lightly loaded gate-level cells, and the latest groups' at the
strongest, whose load then slowed their gate. The constraints are read
again with the tree in place, because the port budgets count from the mean
clock arrival at the port registers, and hold and setup are repaired last.

On the routed block, a clock ECO trims the skew on the extracted parasitics
of SS and FF (``flow/route_clock.tcl``). It takes the flop with the earliest
or the latest arrival at SS and tries the tap, the gate-level cell and the
leaf above it at the other two thresholds, one at a time, keeping the
change that lowers the skew at SS without raising the FF skew over 72 ps,
the insertion over 345 ps, or taking setup at SS or hold below the flow's
10 ps hold margin. It stops at 72 ps at both corners. A threshold change
keeps the cell's footprint and pins, so no cell moves and no wire is routed
again.

Two points differ from the architecture. The plane RAM pins were to lead the
flop mean by about 35 ps at SS, and that lead was not built. The lead they
get from the gate and leaf stages shrinks from about 75 ps at SS to 37 ps
at FF, while the RAM's internal delay stays at 45 ps, so a lead set at SS
becomes a lag at FF and makes hold at the RAM inputs worse; and with the
RAM points on the taps, one stage above the flops, their internal points
fall inside the flops' spread at SS. Hold at the RAM inputs is met by delay
cells instead (see Budgets, section Hold at the RAM inputs). The leaf level
is also built by the project's script rather than by the builder, so that
every path has the same number of stages.

The routed figures of release 1.2 (record Release 1.2: the flow's final
report and the own clock report of the rebuild's final database), from the
clock pin with the outside driver's delay taken off, on its extracted
parasitics. The routed clock ECO took the SS skew from 85.0 ps to 71.8 ps
with three threshold changes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Corner
     - Mode
     - Flops: insertion, skew (ps)
     - Flops and RAM internal points: insertion, skew (ps)
   * - SS
     - ``func``
     - 265.1 to 336.9, 71.8
     - 265.1 to 336.9, 71.8
   * - SS
     - ``shift``
     - 265.1 to 336.9, 71.8
     - 265.1 to 336.9, 71.8
   * - FF
     - ``func``
     - 144.2 to 191.6, 47.4
     - 144.2 to 205.6, 61.4
   * - FF
     - ``shift``
     - 144.2 to 191.6, 47.4
     - 144.2 to 205.6, 61.4

Both modes use the same tree; in ``shift`` the clock report holds
``scan_en`` at the scan flops' own pins, since OpenSTA passes no clock
through a kit clock gate whose test enable is held at 1. The limits are
350 ps of insertion and 80 ps of skew across flops and RAM internal points.

Power grid
----------

The grid has rails on M1 and M2 and straps on M5 and M6. A few M7 straps join
M6 to M8, and M8 and M9 carry power only. The grid's pins are on M8 and M9.
Signals route on M2 to M7, with M1 left to the cells. The RAMs' supply pins
are on M4. Over a plane RAM the core's M5 straps cross the RAM and are
joined to its M4 pins.

The reference RAM draws about 4.3 uW per um2, against about 2.6 for a plane
RAM, and the first whole sign-off run, on the routed database of commit
e17c724, read a static drop of 3.23% (20.3 mV) there. No core M7 strap
crosses it either. So it has its own macro grid.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Layer
     - Pitch
     - Joins
   * - M5
     - 2.0 um, four pairs across its 8.36 um width
     - Every M4 supply stripe of the RAM, and the core's M6 straps
   * - M7
     - 4.0 um
     - The core's M6 straps below and M8 straps above


Power
=====

The memory team estimates 1.8 mW for each plane RAM and 1.0 mW for the
reference RAM, so the macros draw about 37 mW. The cells' share comes from
the sustained workload run of the testbench, which gives the switching
activity. The static drop must stay within 3% per rail at SS (0.63 V), which
is 18.9 mV on VDD and on VSS. ``amla_rre`` is one flat level, so the whole
limit belongs to it. IR figures that use the macro power are estimates.


Sequencer contract
==================

The engine computes each job's valley relative to the die's tracked center,
so it assumes that the job was sensed at that center. The ingest port does
not say at which center a job was sensed, and the engine cannot check it.
Correct tracking therefore relies on the flash sequencer and the firmware.
They keep at most one retry per die outstanding, sense every job at the
center last sent for its die, and change a die's reference word only while
no retry on that die is outstanding. The exact rules, with an example of
what goes wrong when one is broken, are in the Amla-RRE interface, section
Sequencer and firmware contract.


RTL freeze
==========

The RTL is frozen at ``NUM_BINS`` = 4, with the RTL of commit df63e0c. The
first full pass (placement, clock tree, routing and a whole sign-off run in
both modes) showed no fault that needs an RTL change. Its misses lie in the
clock tree, hold repair, the scan port buffers and the power grid. From now
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and coverage runs in CI.

The core is fixed with the RTL. The scan-inserted placed netlist has
7,977 um2 of standard cells and taps, and with the 14,279 um2 of macros it
fills 51.95% of the core, within rounding of the 52% rule. The frozen core,
the die around it and its margins are given under Floorplan, section
Outline. Channel widths (10 um) and keep-outs (2 um) stay as the floorplan
gives them. The flow derives the outline from the same cell area, so a
rebuild gives exactly these figures.
