Sunflower-ACA specification
===========================

Sunflower-ACA is a count-min sketch of approximate counters for one 800 Gb/s
switch pipe. Every descriptor updates one bucket in each of four rows, once for
its bytes and once for its packet, and the pipe gets back the smallest of the
four estimates of each kind together with a heavy-hitter flag. At each epoch the
whole array is read, cleared and exported to host memory over AXI4-Stream.

The block is built in ASAP7 for a 1.25 GHz core clock. It is a top level
(``aca_top``) with two hardened partitions: the front end (``u_frontend``, an
``aca_frontend``) and the row tile (``aca_tile``), which is placed four times as
``u_tile0`` to ``u_tile3``. Row K of the sketch is held by ``u_tileK``.

This document states the behaviour that the RTL, the reference model
(``model/aca_model.py``) and the testbench share. The ports and registers are
listed in :doc:`interface`.

Counter word
------------

Each row holds two banks, one for bytes and one for packets, of 256 words each.
A word is 128 bits wide and holds ``BUCKETS_PER_WORD`` (B, 8 in this revision)
mantissas of 14 bits, one shared 5-bit exponent, and a SEC-DED code.

.. list-table:: Word layout (B = 8)
   :header-rows: 1

   * - Bits
     - Field
   * - ``14k+13 : 14k``
     - mantissa of bucket k, k = 0 to B-1
   * - ``14B+4 : 14B`` (116:112)
     - exponent
   * - ``14B+11 : 14B+5`` (123:117)
     - Hamming check bits c[6:0]
   * - ``14B+12`` (124)
     - overall parity
   * - ``127 : 14B+13``
     - zero, never read

The value of bucket k is ``mantissa_k * 2**exponent``. The 117 bits below the
check bits are the data bits d[116:0] of the code.

A row index is 11 bits. Bits 10:3 are the word address and bits 2:0 select the
bucket, which is ``index[2:0] mod B``.

SEC-DED code
~~~~~~~~~~~~

Data bit d[j] takes the Hamming position p(j), the (j+1)-th integer of 1, 2, 3,
... that is not a power of two (d[0] is at 3, d[1] at 5, d[2] at 6, d[3] at 7,
d[4] at 9). Check bit c[i] is the XOR of every d[j] whose p(j) has bit i set.
The overall parity bit is the XOR of all data and check bits, so that a clean
stored word has even parity over bits ``14B+12 : 0``. The zero word is a valid
code word.

On a read the decoder recomputes the check bits. The syndrome s is the XOR of
the recomputed and the stored check bits, and q is the parity of all stored
bits ``14B+12 : 0``.

.. list-table::
   :header-rows: 1

   * - s
     - q
     - Outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected: if s is the position of a data bit, that bit is
       inverted; otherwise the error was in a check or parity bit and the data
       is used as read
   * - not 0
     - 0
     - double error, uncorrectable: the data bits are used as read

Bits above ``14B+12`` take no part in the code, so an error injected there is
never seen.

Increment
~~~~~~~~~

An update adds the amount a to one bucket. The amount is the descriptor length
(14 bits) in the byte bank and 1 in the packet bank. With the word at exponent
e, the increment is::

    inc(e) = (a >> e) + (r[e-1:0] < (a mod 2**e) ? 1 : 0)

where r is the bank's 31-bit compare value (see `Random bits`_). The compare
uses the low e bits of r, so its expected value is ``a / 2**e`` exactly, and
inc(0) is a. The new mantissa is ``m + inc(e)``.

Overflow and rescale
~~~~~~~~~~~~~~~~~~~~

When ``m + inc(e)`` is 2**14 or more and e is below 31, the exponent becomes
e+1 and every mantissa of the word is halved. A halved value is ``v >> 1``,
plus one when v is odd and the bucket's own rounding bit q[k] is 1. The target
bucket halves its sum ``m + inc(e)``, and every other bucket halves its old
mantissa. The sum is at most 32,766, so a halved value always fits 14 bits.
Because a is below 2**14, one update never needs more than one exponent step.

Saturation
~~~~~~~~~~

At exponent 31 the exponent cannot grow. When ``m + inc(31)`` is 2**14 or more,
the target mantissa is set to 16,383, and the exponent and every other mantissa
stay as they were.

Random bits
~~~~~~~~~~~

Each row receives a 32-bit random word w with every update. The tile derives
the compare values and the rounding bits of both banks from it:

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - byte compare value rb[30:0]
     - w[30:0]
   * - packet compare value rp[30:0]
     - rp[i] = w[(i + 16) mod 32]
   * - byte rounding bits qb[k]
     - w[k + 8] XOR w[31 - k], k = 0 to 7
   * - packet rounding bits qp[k]
     - w[k] XOR w[23 - k], k = 0 to 7

Sweep and error injection use no random bits, and in their slots the front
end's ``upd_random`` and ``upd_class`` carry no meaning.

Estimates
~~~~~~~~~

After an update, each bank returns the new value of the target bucket as a
normalized 19-bit estimate ``{exponent[4:0], mantissa[13:0]}``. While the
exponent is above zero and mantissa bit 13 is clear, the mantissa is shifted
left by one and the exponent decremented, so a zero mantissa gives the
estimate 0. The value is unchanged, and two
normalized estimates compare in value exactly as they compare as 19-bit
unsigned integers.

Bank pipeline
-------------

Each bank has its own read-modify-write pipeline, and the two banks of a tile
run in lockstep on the same operations. The pipeline is counted in rising edges
of ``core_clk``, edge 1 being the edge on which the descriptor is sampled.

.. list-table:: Descriptor-to-return pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 1
     - descriptor
     - front end
   * - 2
     - row index and random word, on the tile ports
     - front end
   * - 3
     - update register, drives the SRAM read address
     - tile
   * - 4
     - SRAM read
     - tile
   * - 5
     - read data and syndrome, and inc(e) and the compare for every exponent
     - tile
   * - 6
     - corrected and forwarded word, with the three increment candidates
     - tile
   * - 7
     - updated word (same-word loop)
     - tile
   * - 8
     - normalized row estimate on the tile ports, SRAM write
     - tile
   * - 9
     - row estimates
     - front end
   * - 10
     - minimum per kind and heavy-hitter flag
     - front end
   * - 11
     - estimate return on the ``est_*`` ports
     - top

The pipe samples the return on edge 12, eleven cycles after the descriptor. The
limit is 13. The register at edge 11 sits in the top next to the west-edge pins
so that the return leaves the block from a register on the port clock branch
(see `Clocking`_).

Ordering and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

A word is read at edge 4 and written at edge 8, so a read misses the writes of
the four operations ahead of it. Every operation that reads a word (update,
sweep, error injection) therefore takes the newest copy:

* the result of the operation one slot ahead is taken inside the stage-7 loop,
  from the loop's own register;
* the results of the operations two, three and four slots ahead are forwarded
  into stage 6 from the loop register and two delayed copies of it;
* otherwise the SRAM word is used, after correction.

The SRAM model returns the old word when one address is read and written on
the same edge, and holds its read data while the read enable is low. The design never uses that word, because the write belongs to
the operation four slots ahead and is forwarded.

The result of any mix of operations is exactly the result of performing them
one after the other in slot order, with the same random bits. Error reports
come only from SRAM words that are used, so a word replaced by a forwarded copy
reports nothing.

Stage 6 offers the loop three increments: inc(e), inc(e+1) for the case where
the operation ahead bumped the exponent, and inc(0) for the case where the
operation ahead swept the word. The loop picks the candidate that matches the
copy it takes. When the operation one slot ahead hits the same word, e is the
exponent of that operation's own base word, and otherwise it is the exponent of
the stage-6 word. The two differ after an injection five slots ahead: the
operation one slot ahead took the clean forwarded copy, while this operation
reads the corrupted SRAM word in stage 6 and must not take its exponent.

Operations
~~~~~~~~~~

The front end sends one operation per slot on ``upd_op``.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Effect in both banks
   * - 0
     - idle
     - nothing
   * - 1
     - update
     - add the length (byte bank) and 1 (packet bank) to bucket
       ``upd_index[2:0] mod B`` of word ``upd_index[10:3]``, and return both
       estimates on ``ret_*`` at edge 8
   * - 2
     - sweep
     - read the newest copy of word ``upd_index[10:3]``, place its data in the
       sweep buffer, and write the zero word
   * - 3
     - error injection
     - write the newest copy of word ``upd_index[10:3]`` back with fresh check
       bits, and with bits ``upd_length[6:0]`` and ``upd_length[13:7]``
       inverted in the SRAM write data only
   * - 4
     - weight write
     - revision B0; revision A0 treats it as idle
   * - 5 to 7
     - reserved
     - treated as idle

An injection inverts one bit when the two bit numbers are equal. The forwarded
copy of an injected word stays clean, so an update that reaches the word within
four slots writes the clean word back and no error is ever reported for it.

A word read with an uncorrectable error is used as read. The next write gives
it fresh check bits, so its corrupted data then counts as clean.

ECC events
~~~~~~~~~~

A tile pulses ``ecc_corrected`` for one cycle, at edge 7, for each operation
whose SRAM word was used and had a single error in either bank. It pulses
``ecc_uncorrectable`` in the same way for a double error in either bank. The
two banks of one row and one operation count as one event of each kind, so a
single error in one bank and a double error in the other pulse both outputs.
Every reading operation counts, an injection included. The top counts the
events of all four rows, so a counter can grow by up to four in one cycle.

Sweep buffer and sweep data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep places the 2 x (14B+5) data bits of the swept words in the tile's sweep
buffer, which holds the words of two sweep operations. The tile sends each
operation as 16 beats on ``swp_data[15:0]``, with ``swp_valid`` high on each
beat, and starts the next buffered operation in the cycle after the last beat.
The first beat leaves after the sweep's edge 8 at the earliest, and an entry is
free again on the edge that sends its last beat. ``swp_data``, ``ret_bytes``
and ``ret_packets`` carry no meaning while their valid is low.

Beat j (0 to 7) carries bits ``16j+15 : 16j`` of the byte word, and beat j+8
carries the same bits of the packet word. The words are sent in export form:
the data fields in their storage positions and every bit from 14B+5 up zero.

Post-reset clear
~~~~~~~~~~~~~~~~

The SRAMs are never reset. When the tile's internal reset register releases
on edge N, every bank writes the zero word to addresses 0 to 127 of both deep
halves at once, one address a cycle, on edges N+1 to N+128. Operations sampled
up to edge N+128 are ignored, and the first operation acted on is sampled on
edge N+129. The front end drops descriptors without a return and sends only
idle operations until this clear has ended, and this window counts as part of
the core reset.

At the pins, count as edge 0 the first rising edge of ``core_clk`` at which
``core_rst_n`` is sampled high. The first descriptor that is acted on is then
the one sampled on edge 133, and every descriptor sampled on an earlier edge is
dropped. With ``scan_mode`` at 1 the core reset synchronizer is bypassed, which
moves this edge to 131.

Front end
---------

Row index
~~~~~~~~~

Row K takes its index from an 11-bit CRC of the 104-bit flow key under its own
generator polynomial. The register is loaded with the row's seed
(``SEED_ROWK``), the key is shifted in from bit 103 down to bit 0, and no bits
are reflected or inverted::

    for each key bit b from key[103] to key[0]:
        feedback = reg[10] xor b
        reg = (reg << 1) mod 2**11
        if feedback: reg = reg xor (polynomial mod 2**11)

.. list-table::
   :header-rows: 1

   * - Row
     - Polynomial
     - Hex
   * - 0
     - x^11 + x^2 + 1
     - 0x805
   * - 1
     - x^11 + x^5 + x^3 + x + 1
     - 0x82B
   * - 2
     - x^11 + x^8 + x^5 + x^2 + 1
     - 0x925
   * - 3
     - x^11 + x^7 + x^6 + x^5 + 1
     - 0x8E1

The four polynomials are primitive and distinct, so they are pairwise coprime.
Two keys that collide in one row collide in another only by chance, whatever
the seeds. With a single polynomial, keys that collided in one row would have
collided in all four, because the seeds cancel in the XOR of two CRCs.

Random word
~~~~~~~~~~~

The random word of row K is a keyed mix of the flow key and the sequence
number n, a 32-bit count of the descriptors accepted since the core reset
(the first accepted descriptor has n = 0)::

    h  = CRC-32 of key[103:0], polynomial 0x04C11DB7, register loaded with
         0xFFFFFFFF, key bit 103 first, no reflection, no final inversion
    x0 = h xor KEY_ROWK xor n
    x1 = x0 xor rotl(x0, 5) xor (rotl(x0, 1) and rotl(x0, 2))
    w  = x1 xor rotl(x1, 11) xor (rotl(x1, 3) and rotl(x1, 7))

``rotl(x, s)`` rotates the 32-bit value left by s bits.

Minimum and heavy-hitter flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At edge 9 the front end registers the four row estimates of each kind. At edge
10 it forms the minimum of each kind as a 19-bit unsigned minimum, and the
heavy conditions: bytes are heavy when every row's byte estimate is at or above
``THRESH_BYTES``, and packets are heavy when every row's packet estimate is at
or above ``THRESH_PACKETS``. ``est_heavy`` is the OR of the two.

Reported-flag table and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host is told of each heavy flow at most once per reporting epoch; flows
that share a flag index share one flag, so only the first of them to ask is
reported in that epoch. The flag table
holds 8,192 flags in one fakeregfile_128x64. The flag index of a descriptor is
``{row1_index[1:0], row0_index[10:0]}``: bits 12:6 address the SRAM word and
bits 5:0 select the flag.

A descriptor that is heavy and whose flag is clear asks for a report. The
report is accepted when the report queue has room, and only then is the flag
set, so a heavy flow that meets a full queue asks again with its next packet.
A flag is set by a single-bit write through the SRAM's write mask, and a set
still in flight is seen by every younger lookup of the same index, so a flow
that owns consecutive slots is reported once.

Each SRAM word has a valid bit in a register. A word whose valid bit is clear
reads as all zero. A set to such a word writes the whole word with only the new
flag and marks it valid. Clearing the table is therefore a single-cycle clear
of the 128 valid bits.

A descriptor's flag word is read on its edge 9, the report is decided beside
the heavy test and written into the queue on edge 10, and the flag is written
on edge 11.

The table is cleared by a core reset and at the end of each sweep, on the edge
that ends the slot in which the sweep operation for word 255 is on the tile
bus (that operation's edge 3). That edge starts a new reporting epoch. A
descriptor whose flag word is read on that edge or later belongs to the new
reporting epoch, which includes descriptors up to six slots ahead of the sweep
operation. The descriptor whose decision ends on that edge has its set
discarded, and its report stays in the queue with the old epoch.

The report queue holds 64 reports of 128 bits in two fakeregfile_64x64, one for
each half. A report leaves on ``rpt_data`` as two consecutive beats,
``rpt_last`` on the second, at up to two beats in three cycles. An entry counts
as taken when its last beat is taken. One report can wait in the export path
beyond the queue when the stream stalls on a report packet: with
``m_axis_tready`` held low the block holds 65 reports before it refuses one if
the stall is on a report packet, and 64 if it is on a sweep packet.

.. list-table:: Report
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 63:0
     - key[63:0]
   * - 1
     - 39:0
     - key[103:64]
   * - 1
     - 43:40
     - class
   * - 1
     - 44
     - bytes heavy
   * - 1
     - 45
     - packets heavy
   * - 1
     - 47:46
     - zero
   * - 1
     - 63:48
     - reporting epoch, bits 15:0 (counts table clears since the core reset)

Slot use
~~~~~~~~

An accepted descriptor is sent as an update in the next slot. In a slot with
no descriptor the front end sends, in this order of priority, a pending error
injection, a held sweep operation, or idle. The front end holds one sweep
operation. It takes the one offered on ``sweep_valid`` and ``sweep_addr`` in a
cycle in which ``sweep_ready`` is high, and ``sweep_ready`` is high while the
holding register is empty. Because the request is registered before any use,
a sweep operation is sent two cycles after it is taken at the earliest.

Top
---

Epoch and sweep
~~~~~~~~~~~~~~~

An epoch ends on an ``epoch_tick`` pulse while ``CTRL.EPOCH_ENABLE`` is set,
or on a write of 1 to ``CTRL.EPOCH_NOW``. The top then increments
``EPOCH_COUNT`` and sweeps words 0 to 255 in order. The epoch starts in the
cycle after the tick or the request is seen, and the first sweep request
follows one cycle later. The front end needs no epoch signal, because its flag
table is cleared by the last sweep operation. A tick and a
request in the same cycle end one epoch, and count one miss during a sweep. A
tick or request while a sweep is
running is ignored and counted in ``TICKS_MISSED``. The sweep runs, and
``STATUS.SWEEP_BUSY`` is set, from the epoch start until all 256 operations have
been accepted and the last beat has left the export buffer. Ticks and requests
during a core reset are ignored and not counted.

A word's updates before its sweep slot belong to the old epoch and are
exported. Updates after it count in the new epoch.

The top requests a sweep operation whenever every tile's sweep buffer and its
own export buffer have room for one more operation. The export buffer holds
the beats of three sweep operations. An operation counts against the tiles
from its acceptance by the front end until the export buffer captures its last
beat, at most two at a time, and against the export buffer's 48 beats, 16 for
each operation, from its acceptance until the edge after each beat has left
it. ``sweep_valid`` is a register set from those counts as they stand after
each edge, so it rises on the edge that captures an operation's last beat, or
on the edge after the one that sends the beat that frees the space. With
``m_axis_tready`` high and at least
one idle slot in every 21 consecutive slots, the sweep ends within 6,000 cycles
of the epoch start.

Export stream
~~~~~~~~~~~~~

Each sweep operation leaves as one packet of 17 beats with ``m_axis_tdest`` 0:
a header and 16 beats of counter words. Heavy-hitter reports leave between
sweep packets as packets of 2 beats with ``m_axis_tdest`` 1. When both are
ready the sweep packet goes first. ``m_axis_tvalid`` stays high, and the data
stays stable, until the beat is taken.

.. list-table:: Sweep packet
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 63:32
     - number of the epoch whose counts are exported (the first is 0)
   * - header
     - 31:8
     - zero
   * - header
     - 7:0
     - word address
   * - 1 + j, j = 0 to 15
     - 16t+15 : 16t
     - beat j of tile t's sweep data, t = 0 to 3

A core reset can cut a packet. The header lets the host find the next packet
boundary, as described in :doc:`integration`.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB4 slave runs on ``apb_pclk``. Every register but ``ID`` lives in the
core domain, and an access to it crosses by a request and acknowledge
handshake through two-flop synchronizers. The address, data and direction are
held stable while they cross. ``apb_pready`` stays low until the access ends.
Writes with ``apb_pstrb`` other than 4'b1111 end with ``apb_pslverr`` and change
nothing. Unmapped addresses read as zero and ignore writes, and so does a
write to ``ID``. Every address but ``ID`` crosses to the core, so an unmapped
address also ends with ``apb_pslverr`` during a core reset. A write returns
``apb_prdata`` of zero. A core reset asserted at least one ``apb_pclk`` cycle
and 1 ns before an access would end makes it end with ``apb_pslverr``, although
a write may already have been performed and then cleared by the reset. A core
reset asserted later, while ``apb_pready`` is already high, can let the access
end normally.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.8 ns
     - everything but the APB slave
   * - ``apb_pclk``
     - 10 ns
     - APB slave and its side of the crossing

The clocks are asynchronous to each other. ``core_rst_n`` and ``apb_presetn``
are asserted asynchronously and released through a reset synchronizer in their
own domain. Every other flip-flop resets synchronously or not at all, because
no ASAP7 scan flip-flop has an asynchronous reset. The top sends the
synchronized core reset to each partition through registers of equal depth,
and each partition registers it once more at its ``core_rst_n`` input.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reason
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, whichever is longer
     - the APB side must see the core reset to end a pending access
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - the core side of the crossing must see it through its synchronizer

While the core is in reset, including the post-reset clear, accesses to core
registers end with ``apb_pslverr`` once ``core_clk`` runs (with ``core_clk``
stopped an access waits), ``m_axis_tvalid`` is low, descriptors are dropped
without a return, and ``est_valid`` is low. The synchronized reset reaches the
output registers through registers, so ``m_axis_tvalid`` and ``est_valid`` can
still be high and change until the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls, and are low from then on: a beat taken before then is a
correct beat of the packet that the reset cuts, and a return then belongs to a
descriptor sampled before the reset. A packet cut by the reset is not
finished. An APB reset alone ends any access in flight without a
response and leaves the core registers as they are.

Modes
-----

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz from their own ports. Every
flip-flop outside the reset synchronizers is on a scan chain, and each chain
stays in one clock domain. With ``scan_mode`` at 1 the reset synchronizers are
bypassed and the resets come straight from their ports.

The top has five chains: chains 0 to 3 run through the front end, the four
tiles in order and then the top's own core-domain flip-flops; chain 4 holds the
APB-domain flip-flops.

Clock gates, synchronizers and SRAMs sit behind wrappers: ``aca_clock_gate``
(ICGx1 with its test enable on ``scan_en``), ``aca_sync`` (two flip-flops),
``aca_reset_sync``, ``aca_sram_128x64`` and ``aca_sram_64x64``.

Clocking
--------

The top's tree starts at ``core_clk`` on the south edge and is balanced against
each partition's insertion delay, so that registers on both sides of a
partition boundary see the same clock within 30 ps. SRAM clock pins hang on
the register tree.

Port budgets at the top count from the mean clock arrival at the port
registers, as sign-off measures them. The estimate return and the AXI4-Stream
outputs leave from registers of the top, which the clock tree places on the
branch nearest ``core_clk``, so that their clock arrival stays close to the
pin. The integration notes give the insertion delay that the chip's tree must
allow for at the descriptor inputs.

Revision B0
-----------

Revision B0 counts every descriptor with a weight chosen by its class, and it
gives every class its own heavy-hitter thresholds. Ports, pins, the counter
word, the bank pipeline and its forwarding, the sweep, the export stream,
resets and modes are those of revision A0, and anything this section does not
change behaves as described above. The new registers, the changed ``ID`` and
the encoding of operation 4 are listed in :doc:`interface`.

Weights
~~~~~~~

Each class C has a byte weight wb[C] and a packet weight wp[C], each from 0 to
128. A weight w counts the amount a of an update as a x w / 128, so a weight of
128 counts exactly as revision A0 does and a weight of 0 never counts. A
weight is written as an 8-bit field, and a value with bit 7 set is stored as
128. A write above 128 is therefore stored as 128, and a write of 255 reads
back as 128.

Weighted increment
~~~~~~~~~~~~~~~~~~

The tile multiplies the amount by the weight of the update's class, p = a x w,
which is below 2**21. Seven fraction bits f[6:0] of the random word are placed
below the bank's compare value r, and the increment at exponent e is::

    inc(e) = (p >> (e + 7)) + ({r[e-1:0], f[6:0]} < (p mod 2**(e+7)) ? 1 : 0)

Here {r[e-1:0], f[6:0]} is the (e+7)-bit number with r[e-1:0] above f. The
result is the same as first rounding p to the weighted amount::

    aw = (p >> 7) + (f[6:0] < (p mod 128) ? 1 : 0)

and then applying the increment of revision A0 to aw. The division by 128 thus
rounds down, and the remainder rounds it up with probability (p mod 128) / 128,
drawn from f before the stochastic decision of revision A0 acts on aw. The
loop's candidate for a swept word is inc(0), which is aw.

.. list-table:: Fraction bits
   :header-rows: 1

   * - Bank
     - f[6:0]
   * - byte
     - ``upd_random[31:25]`` XOR ``upd_random[6:0]``
   * - packet
     - ``upd_random[15:9]``

Each bit of the random word depends only on the 17 bits of x0 at and below its
own position, counted cyclically. For one flow, ``upd_random[31:25]`` therefore
changes only when the sequence number crosses a multiple of 512 to 32,768. The
byte bank XORs in ``upd_random[6:0]``, which follow the lowest bits of the
sequence number, so that the round-ups of one flow do not repeat over long runs
of its packets. Up to exponent 25, ``upd_random[31:25]`` is not among the
compare bits r[e-1:0], so f stays uniform and independent of them.

These rules give the following properties.

* With w = 128, p is a x 128, so aw is a, and inc(e) equals that of revision
  A0 bit for bit whatever f holds.
* With w = 0, p is 0, and inc(e) is 0 at every exponent for every random word.
  The update still reads, forwards and writes its word as in revision A0, so an
  SRAM error is counted and the word is written back with fresh check bits,
  and the row returns the unchanged estimates.
* aw is never above a, so the increment stays below 2**14 and one update still
  needs at most one exponent step. Overflow, rescale and saturation are
  unchanged.
* Up to exponent 25, {r[e-1:0], f} is uniform over its (e+7)-bit range, so the
  expected increment is exactly a x w / (128 x 2**e). From exponent 26 on, r
  reaches the bits that f is taken from, and for a weight below 128 the
  expectation is no longer exact. A bucket reaches exponent 26 only after
  2**39 bytes or packets.

Weight table and operation 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight registers are held in the top, which answers reads of them. Every
write is passed on to the front end, which holds one weight write and sends it
to all four tiles as operation 4 in an idle slot. Each tile keeps its own copy
of the 16 x 2 weight table.

Operation 4 carries the class on ``upd_class``, the byte weight on
``upd_length[7:0]`` and the packet weight on ``upd_index[10:3]`` of every row.
``upd_length[13:8]`` is zero. ``upd_index[2:0]`` is zero too, because the front
end drives the bucket bits of every slot without a descriptor from the same
zero bits that follow the word address of a sweep or an injection.

A tile registers operation 4 on its edge 3 and writes both weights of the class
on its edge 4. The operation reads and writes no SRAM word, so the bank
pipeline and its forwarding treat it as idle. An update reads the weights of
its class in the cycle after its own edge 3, so it uses the table as written by
every operation 4 in an earlier slot. A tile stores a weight with bit 7 set as
128, whatever bits 6:0 hold, so that its product never exceeds a x 128. The
front end sends only stored values, so this matters only for a tile driven on
its own.

The tile's reset register sets every entry of its table to 128. The table is
clock gated by class, and each of its gates is also enabled while the reset
register is asserted, because no operation 4 arrives during a reset and the
synchronous reset needs clock edges. Every other clock gate that revision B0
adds, in the front end and in the top, is enabled by the reset of its own level
in the same way.

In a slot with no descriptor the front end sends, in this order of priority, a
pending error injection, a held sweep operation, a pending weight write, or
idle.

When a new weight counts
~~~~~~~~~~~~~~~~~~~~~~~~

Count as edge W the edge on which the front end performs a weight write, which
is the edge that raises ``cfg_ready`` for it. The write goes out in the slot of
the first edge u at or after W on which the front end samples no descriptor,
after the post-reset clear, while no error injection is pending and no sweep
operation is held. Operation 4 is driven onto the tile ports on edge u+1.

Every descriptor sampled before edge u is counted with the old weights of its
class, and every descriptor sampled after edge u with the new ones. This holds
in all four rows, because the four tiles receive the operation in the same
slot. A descriptor already in flight when the write is made therefore keeps the
old weights.

Pending weight writes
~~~~~~~~~~~~~~~~~~~~~

A weight write is never refused. ``WEIGHT_STATUS.PENDING`` is set on edge W and
cleared on edge u+1, when the write leaves the front end. While it is set,
another weight write waits in the front end, which raises ``cfg_ready`` for it
on edge u+2 at the earliest, so its APB access stays open until then. That write
is then performed and goes out by the same rule.

A held sweep operation goes ahead of a weight write, so weight writes never
move a sweep operation to a later slot and never lengthen a sweep. While the
pipe leaves no idle slot, a pending write stays pending, the tiles keep
counting with the old weights, and the APB access of a second weight write does
not end.

With at least one idle slot in every 21 consecutive slots, a weight write
performed while no sweep runs goes out within 42 cycles of its edge W, because
at most one injection can take an idle slot ahead of it. During a sweep the
held sweep operation can take every idle slot, so a weight write can wait until
the sweep has sent its last operation. It then goes out within 42 cycles of the
edge that drives that operation onto the tile bus.

A core reset sets every weight register and every tile's table to 128 and
drops a pending weight write, so all copies agree when the post-reset clear
ends. An APB reset alone leaves the weights as they are.

APB reset and a held weight write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight write held behind a pending one keeps its transfer to the front end
open for as long as the pipe leaves no idle slot, so an APB reset can meet it.
The top therefore withdraws ``cfg_valid`` when its core-side copy of the APB
reset, taken through a two-flop synchronizer, is low while a transfer is open.
It drops ``cfg_valid`` on the next edge and ends the access without an
acknowledge. The front end performs a held weight write only while its request
register still shows ``cfg_valid`` high, so a write withdrawn before its turn is
performed nowhere. Neither the top's ``WEIGHT_C`` register nor any tile takes
it.

The request register follows ``cfg_valid`` one cycle late, so the front end can
still perform the held write in the cycle in which ``cfg_valid`` falls, if the
pending write left just then. Its ``cfg_ready`` then arrives after the top has
left the transfer. The top stores ``WEIGHT_C`` on that ``cfg_ready`` all the
same, so the top and the tiles agree in every case. An APB reset therefore
never splits a weight write, because a held write that the front end performs
by the edge after the one on which ``cfg_valid`` falls goes to all four tiles in
one slot and into ``WEIGHT_C``, and a held write not performed by then reaches
none of them. Every other access to the front end is performed as in revision
A0, because the front end answers every ``cfg_valid`` it has seen within two
cycles.

The first access after the APB reset is served as in revision A0. No
``cfg_ready`` of the withdrawn transfer is left to end it, because the last one
arrives within two cycles of the withdrawal, while the synchronized APB reset
is still low. A read of ``WEIGHT_C`` returns the weights that the tiles use
once the pending write has gone out: the withdrawn value if the front end
performed it, and the value before it if not. ``WEIGHT_STATUS.PENDING`` still
shows the first write until it goes out, and the reset does not change that
write.

Thresholds
~~~~~~~~~~

The revision A0 registers ``THRESH_BYTES`` and ``THRESH_PACKETS`` keep their
19 bits, their reset value of 0x7FFFF and their compare. Each class C adds the
class thresholds ``THRESH_BYTES_C`` and ``THRESH_PACKETS_C``, which hold bits
18:9 of a normalized estimate and reset to 0.

For a descriptor of class C, bytes are heavy when every row's byte estimate is
at or above ``THRESH_BYTES``, as a 19-bit unsigned number, and bits 18:9 of
every row's byte estimate are at or above bits 18:9 of ``THRESH_BYTES_C``.
Packets are heavy in the same way against ``THRESH_PACKETS`` and
``THRESH_PACKETS_C``. ``est_heavy`` is the OR of the two, and a report carries
the class as in revision A0.

A class threshold of 0 holds for every estimate. At reset, and for as long as
no class threshold is written, revision B0 therefore flags exactly what
revision A0 flags, and with every weight at 128 its returns and reports are
those of revision A0 bit for bit, whatever the A0 thresholds hold.

A class is flagged from the larger of its two thresholds. A class threshold
acts as the value written with bits 8:0 cleared. If you write the normalized
estimate of X, the class is flagged from X rounded down to a multiple of 512
below 16,384, and from less than X / 16 below X above it. To give the classes
their own levels, write ``THRESH_BYTES`` with the lowest of them, or 0, and
each ``THRESH_BYTES_C`` with the level of its class. Note that ``THRESH_BYTES``
resets to 0x7FFFF, so the class thresholds have no effect until it is lowered.
The same holds for packets.

The front end compares ``THRESH_BYTES`` and ``THRESH_PACKETS`` in the stage
that ends at a descriptor's edge 10, as in revision A0, so a write performed on
edge W (the edge that raises ``cfg_ready``) is used for every descriptor
sampled on edge W-8 or later. It takes the two class thresholds of a
descriptor's class on the descriptor's edge 9, together with the row
estimates. A class threshold written on edge W is used for every descriptor
sampled on edge W-7 or later, and every descriptor sampled on edge W-8 or
earlier is compared with the old value.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The weight lookup and the product sit ahead of the same-word loop, beside the
SRAM read, and add no cycle. The stages that change are these.

.. list-table:: Revision B0 pipeline, changes only
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 3
     - update register, now with the class
     - tile
   * - 4
     - SRAM read; in the byte bank the product a x w of the class's weight as
       two partial sums, in the packet bank the compare of f with the weight
     - tile
   * - 5
     - read data and syndrome, and inc(e) of the weighted amount for every
       exponent
     - tile
   * - 6
     - corrected and forwarded word, with the three increment candidates, of
       which inc(0) is aw
     - tile
   * - 9
     - row estimates, and the class thresholds of the descriptor's class
     - front end

The descriptor-to-return latency of revision B0 is 11 cycles, as in revision
A0. The return is registered on edge 11 and the pipe samples it on edge 12,
against the limit of 13.

Constraints
~~~~~~~~~~~

Operation 4 drives ``upd_op[2]``, which the revision A0 constraints of the top
hold at 0 by case analysis on every tile's pin in func and shift. The B0
constraints of the top drop that case analysis in both modes, so the run from
the front end's register to each tile's ``upd_op[2]`` is timed against the
partition budgets like the other bits of the operation. Nothing else in the
constraints changes. The floorplan guide describes the constraints of revision
A0. It names this case analysis in the text below its table of timing
exceptions, which lists no case analysis, and that text does not hold for
revision B0.
