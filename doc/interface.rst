Interface
=========

This page lists every port and register of ``aca_top`` and of its two
partitions, and what you see when requests meet on one address or resource.
The behaviour behind them is given in :doc:`specification`.

Top-level ports
---------------

All inputs except the clocks and resets are sampled on the rising edge of
their clock. All outputs change only after a rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.25 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - west
     - a descriptor is offered; the pipe never waits
   * - ``desc_key``
     - in
     - 104
     - core
     - west
     - flow key
   * - ``desc_length``
     - in
     - 14
     - core
     - west
     - packet length in bytes
   * - ``desc_class``
     - in
     - 4
     - core
     - west
     - traffic class (used from revision B0)
   * - ``est_valid``
     - out
     - 1
     - core
     - west
     - estimate return, 11 cycles after its descriptor
   * - ``est_bytes``
     - out
     - 19
     - core
     - west
     - smallest byte estimate of the four rows, normalized ``{exponent, mantissa}``
   * - ``est_packets``
     - out
     - 19
     - core
     - west
     - smallest packet estimate of the four rows, normalized
   * - ``est_heavy``
     - out
     - 1
     - core
     - west
     - bytes or packets heavy in all four rows
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - south
     - AXI4-Stream beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - south
     - AXI4-Stream beat taken
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - south
     - beat data
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - south
     - last beat of a packet
   * - ``m_axis_tdest``
     - out
     - 1
     - core
     - south
     - 0 for a sweep packet, 1 for a report
   * - ``apb_pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
     - south
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - APB
     - south
     - write strobes; only 4'b1111 is accepted
   * - ``apb_pprot``
     - in
     - 3
     - APB
     - south
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - south
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - APB
     - south
     - access ends
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - south
     - access failed
   * - ``epoch_tick``
     - in
     - 1
     - core
     - notch
     - a one-cycle pulse ends the epoch
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - test mode: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 5
     - both
     - south
     - chain inputs; 0 to 3 core, 4 APB
   * - ``scan_out``
     - out
     - 5
     - both
     - south
     - chain outputs

Partition ports
---------------

``aca_tile``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - registered synchronous reset, active low
   * - ``upd_op``
     - in
     - 3
     - operation (see the specification's Operations section)
   * - ``upd_index``
     - in
     - 11
     - row index: word 10:3, bucket 2:0
   * - ``upd_length``
     - in
     - 14
     - length, or the two bit numbers of an injection
   * - ``upd_class``
     - in
     - 4
     - class (revision B0)
   * - ``upd_random``
     - in
     - 32
     - random word of the row
   * - ``ret_valid``
     - out
     - 1
     - row estimate valid, at edge 8 of an update
   * - ``ret_bytes``, ``ret_packets``
     - out
     - 19 each
     - normalized row estimates
   * - ``swp_valid``
     - out
     - 1
     - sweep data beat
   * - ``swp_data``
     - out
     - 16
     - sweep data
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1 each
     - one-cycle ECC event pulses
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

``aca_frontend``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and registered synchronous reset
   * - ``desc_valid``, ``desc_key``, ``desc_length``, ``desc_class``
     - in
     - 1, 104, 14, 4
     - descriptor, as at the top
   * - ``est_valid``, ``est_bytes``, ``est_packets``, ``est_heavy``
     - out
     - 1, 19, 19, 1
     - estimate return at edge 10
   * - ``upd_op``, ``upd_length``, ``upd_class``
     - out
     - 3, 14, 4
     - fields common to all rows
   * - ``rowK_upd_index``, ``rowK_upd_random``
     - out
     - 11, 32
     - row K's index and random word, K = 0 to 3
   * - ``rowK_ret_valid``, ``rowK_ret_bytes``, ``rowK_ret_packets``
     - in
     - 1, 19, 19
     - row K's return
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - register access from the top; ``cfg_addr`` is the word address
       (``apb_paddr[11:2]``)
   * - ``cfg_ready``, ``cfg_rdata``
     - out
     - 1, 32
     - access ends; read data valid with ``cfg_ready``
   * - ``sweep_valid``, ``sweep_addr``
     - in
     - 1, 8
     - sweep operation request
   * - ``sweep_ready``
     - out
     - 1
     - the front end can hold a sweep operation; it takes one when
       ``sweep_valid`` is high in the same cycle
   * - ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - out
     - 1, 64, 1
     - report beats
   * - ``rpt_ready``
     - in
     - 1
     - report beat taken
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test

The ``cfg`` transfer: the top raises ``cfg_valid`` with the address, direction
and data and holds them until it sees ``cfg_ready``, then drops ``cfg_valid``
for at least one cycle. The front end raises ``cfg_ready`` for exactly one
cycle per transfer, two cycles after ``cfg_valid`` rises, with ``cfg_rdata``
valid in that cycle. The
``rpt`` and ``sweep`` interfaces transfer in each cycle in which valid and ready
are both high.

Registers
---------

Addresses are byte offsets on APB. Every register is 32 bits wide. Reserved
bits read as zero. A write to a read-only register and a read of the
write-only ``INJECT`` end normally and change nothing; ``INJECT`` reads as
zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0ACA_00A0
     - block identifier and revision; lives in the APB domain and answers
       during a core reset
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``EPOCH_ENABLE``: ``epoch_tick`` ends epochs; bit 1 ``EPOCH_NOW``:
       write 1 to end the epoch now, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``SWEEP_BUSY``; bits 15:8 ``SWEEP_ADDR``, the next word address
       to request
   * - 0x00C
     - ``EPOCH_COUNT``
     - RO
     - 0
     - epochs ended since the core reset; wraps
   * - 0x010
     - ``ECC_CORRECTED``
     - RW
     - 0
     - corrected words, all rows; saturates; any write clears it
   * - 0x014
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - uncorrectable words, all rows; saturates; any write clears it
   * - 0x018
     - ``TICKS_MISSED``
     - RW
     - 0
     - epoch ends ignored because a sweep was running; wraps; any write
       clears it
   * - 0x100 + 4K
     - ``SEED_ROWK``
     - RW
     - 0
     - bits 10:0, CRC seed of row K, K = 0 to 3
   * - 0x110 + 4K
     - ``KEY_ROWK``
     - RW
     - 0
     - random key of row K
   * - 0x120
     - ``THRESH_BYTES``
     - RW
     - 0x7FFFF
     - bits 18:0, byte threshold as a normalized estimate
   * - 0x124
     - ``THRESH_PACKETS``
     - RW
     - 0x7FFFF
     - bits 18:0, packet threshold as a normalized estimate
   * - 0x128
     - ``INJECT``
     - WO
     - 0
     - bits 7:0 word address, bits 14:8 first bit, bits 21:15 second bit; a
       write queues one error injection in all four rows, and replaces one that
       is still pending
   * - 0x12C
     - ``RPT_STATUS``
     - RO
     - 0
     - bits 6:0 reports in the queue; bits 31:16 reports refused because the
       queue was full, saturating; both are one cycle old when read

A write that clears a counter wins over the events of the same cycle, which
are lost.

Seeds, keys and thresholds should be written while no descriptors arrive,
because an estimate is only meaningful against a fixed index function. A write
takes effect for descriptors sampled from the cycle after the core side
performs it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two or more updates of one word, in any slots
     - as if performed one after the other in slot order, each with its own
       random bits
   * - Sweep and update of one word
     - slot order decides: an update in an earlier slot is exported, one in a
       later slot counts in the new epoch on a zero word
   * - Error injection and update of one word within four slots
     - the update uses the clean word and writes it back with fresh check
       bits, so the injected error is never seen
   * - Error injection and sweep of one word within four slots
     - the sweep exports the clean word and writes the zero word
   * - Error injection and sweep pending in the same idle slot
     - the injection goes first; the sweep waits for the next idle slot
   * - Flag set in flight and lookup of the same flag index
     - the lookup sees the flag set; the flow is reported once
   * - Flag set and table clear in the same cycle
     - the clear wins; the set is discarded and its report stays queued
   * - Heavy flow and full report queue
     - no report and no flag; ``RPT_STATUS`` counts the refusal; the flow's
       next heavy packet asks again
   * - Report and sweep packet ready together
     - the sweep packet goes first; packets never interleave
   * - Epoch tick or ``EPOCH_NOW`` during a sweep
     - ignored and counted in ``TICKS_MISSED``; a tick with
       ``CTRL.EPOCH_ENABLE`` clear is ignored and not counted, during a sweep
       too
   * - APB access to a core register during a core reset
     - ends with ``apb_pslverr`` once ``core_clk`` runs, and waits while it is
       stopped; reads return zero; nothing is written; the end of the
       post-reset clear reaches the APB side through a two-flop synchronizer,
       so an access that ends up to about four ``apb_pclk`` cycles after edge
       133 still ends with ``apb_pslverr``
   * - APB access to ``ID`` during a core reset
     - ends normally
   * - Core reset during an APB access
     - the access ends with ``apb_pslverr``, unless the reset comes in its last
       ``apb_pclk`` cycle
   * - APB reset during an access
     - the access is abandoned; a write may or may not have been performed
   * - Core reset during a sweep packet
     - ``m_axis_tvalid`` falls without ``m_axis_tlast`` by the fourth rising
       edge of ``core_clk`` after ``core_rst_n`` falls; a beat taken before
       then is a correct beat of the cut packet; no epoch is exported again
   * - Descriptor during the post-reset clear
     - dropped; no return

Revision B0
-----------

Revision B0 keeps every port and pin of revision A0, in the same order. This
section lists what it adds or changes at the ports and in the register map.
The behaviour behind them is given in the specification's Revision B0 section.
Weights and thresholds can be written while descriptors arrive, because the
specification gives the descriptor from which each write counts.

Operation 4 on the tile bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight write reaches every tile as one operation with these port values.

.. list-table::
   :header-rows: 1

   * - Port
     - Value
   * - ``upd_op``
     - 4
   * - ``upd_class``
     - class C
   * - ``upd_length[7:0]``
     - byte weight wb[C]
   * - ``upd_length[13:8]``
     - zero
   * - ``upd_index[10:3]``
     - packet weight wp[C], the same in all four rows
   * - ``upd_index[2:0]``
     - zero, driven by the front end as in every slot without a descriptor
   * - ``upd_random``
     - no meaning

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Use in revision B0
   * - ``aca_tile``
     - ``upd_class``
     - class of an update, whose weights it selects, and of operation 4
   * - ``aca_tile``
     - ``upd_length``, ``upd_index``
     - also carry the two weights of operation 4
   * - ``aca_tile``
     - ``upd_op``
     - bit 2 is set by operation 4
   * - ``aca_frontend``
     - ``upd_op``, ``upd_class``, ``upd_length``, ``rowK_upd_index``
     - also drive operation 4; ``upd_class`` is loaded by a descriptor and by
       operation 4
   * - ``aca_frontend``
     - ``cfg_valid``
     - withdrawn by the top before ``cfg_ready`` when the top sees the
       synchronized APB reset while the transfer is open
   * - ``aca_frontend``
     - ``cfg_ready``
     - for a write to a ``WEIGHT_C`` address while ``WEIGHT_STATUS.PENDING`` is
       set, raised at the earliest on the edge after the one that drives the
       pending write onto the tile bus; never raised for such a write whose
       ``cfg_valid`` was withdrawn before the front end performed it
   * - ``aca_frontend``
     - ``cfg_rdata``
     - zero for a read of a ``WEIGHT_C`` address, which the top answers from
       its own registers

The ``cfg`` transfer is that of revision A0 with two exceptions. A write to a
``WEIGHT_C`` address that meets a pending weight write gets its ``cfg_ready``
later than two cycles after ``cfg_valid`` rises. The top drops ``cfg_valid``
before ``cfg_ready`` when it withdraws a transfer on the APB reset, and a
``cfg_ready`` can then still arrive in the two cycles after the drop. The top
takes that ``cfg_ready`` as the end of the withdrawn transfer.

Registers
~~~~~~~~~

These registers are added or changed. All others are as in revision A0,
``THRESH_BYTES`` and ``THRESH_PACKETS`` among them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0ACA_00B0
     - block identifier and revision
   * - 0x130
     - ``WEIGHT_STATUS``
     - RO
     - 0
     - bit 0 ``PENDING``: a weight write has been taken by the front end and
       not yet sent to the tiles; one cycle old when read
   * - 0x140 + 4C
     - ``WEIGHT_C``
     - RW
     - 0x8080
     - bits 7:0 ``BYTES`` and bits 15:8 ``PACKETS``, the weights of class C,
       C = 0 to 15; each field is stored as 128 when its bit 7 is set and
       reads as stored
   * - 0x180 + 4C
     - ``THRESH_BYTES_C``
     - RW
     - 0
     - bits 18:9, byte threshold of class C, compared with bits 18:9 of the
       estimates; bits 8:0 are ignored on a write and read as zero
   * - 0x1C0 + 4C
     - ``THRESH_PACKETS_C``
     - RW
     - 0
     - bits 18:9, packet threshold of class C, compared in the same way

A read of ``WEIGHT_C`` returns the value of the last write as soon as that
write's access has ended, even while ``PENDING`` shows that the tiles do not
yet use it.

Revision A0 states that a write takes effect for descriptors sampled from the
cycle after the core side performs it. In revision B0 that rule holds for the
registers of revision A0 only. A weight counts from the slot of its operation
4, and a class threshold written on edge W from the descriptor sampled on edge
W-7, as the specification's Revision B0 section gives them.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight write and updates of its class in the slots around it
     - slot order decides: descriptors sampled before the slot of operation 4
       use the old weights, those sampled after it the new ones, in all four
       rows
   * - Weight write while another is pending
     - the second access waits until the first has gone out; the tiles take
       both in order and end with the second
   * - Two writes of one class
     - both are sent; the later value counts from its own slot
   * - Weight write and error injection pending in the same idle slot
     - the injection goes first; the weight write waits for the next idle slot
       with no injection pending and no sweep operation held
   * - Weight write and held sweep operation in the same idle slot
     - the sweep operation goes first; the weight write waits for an idle slot
       with no sweep operation held, so it never lengthens a sweep
   * - Weight write and no idle slot
     - the write stays pending and the tiles keep the old weights; a further
       weight write's APB access does not end until an idle slot comes
   * - Class threshold write and descriptors in flight
     - the compare of each descriptor uses the class thresholds taken on its
       edge 9
   * - ``THRESH_BYTES`` and ``THRESH_BYTES_C`` both set
     - both compares must hold, so a class is flagged from the larger of the
       two; the same for packets
   * - APB reset with a weight write held behind a pending one
     - the top withdraws the transfer and ends the access without a response;
       the held write is performed nowhere, or in the top and every tile if the
       front end performed it in the cycle of the withdrawal; the pending
       write goes out as usual
   * - Core reset with a weight write pending
     - the write is dropped; every weight of the top and of the tiles is back
       to its reset value
