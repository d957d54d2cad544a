Integration notes
=================

These notes are for the chip team that places Sunflower-ACA next to its
switch pipe. The block is delivered as ``aca_top`` with its hardened
partitions, in the views listed in the README.

Connecting the pipe
-------------------

The pipe offers one descriptor per cycle on ``desc_*`` and never waits. The
estimate for a descriptor appears on ``est_*`` exactly 11 cycles later, in
the same order. Descriptors offered while the core is in reset, including the
128 cycles of the post-reset clear, are dropped without a return, so you must
either hold ``desc_valid`` low then or ignore the missing returns.

The sweep needs idle slots. It assumes at least one idle slot in every 21
consecutive cycles, which is the line rate of 64-byte packets. With fewer idle
slots the sweep takes longer, and nothing is lost.

Host side
---------

The AXI4-Stream master sends sweep packets (``m_axis_tdest`` 0) and reports
(``m_axis_tdest`` 1). A sweep of all 256 word addresses sends 256 packets of
17 beats. Each packet starts with a header that holds the epoch number and the
word address, so the host can check that every address of an epoch arrived
once.

A core reset can cut a packet in the middle: ``m_axis_tvalid`` falls without
``m_axis_tlast``. To realign, drop the beats received since the last header,
then accept the next header only when it is a sweep header of a new epoch. The
epoch number restarts at 0 after a core reset.

A report of a heavy flow arrives at most once per reporting epoch. A report
that finds the queue full is not lost for good, because the flow asks again
with its next heavy packet, but reports are delayed as long as the host holds
``m_axis_tready`` low.

Registers
---------

Program the seeds, random keys and thresholds after a core reset and before
traffic starts. ``ID`` reads 0x0ACA00A0 for revision A0.

Clock and reset
---------------

``core_clk`` and ``apb_pclk`` are asynchronous. Both resets can be asserted at
any time and must stay asserted for the minimum lengths of the
specification's Clocks and resets section. Port budgets count from the mean
clock arrival at the block's port registers, so the chip's clock tree must
deliver ``core_clk`` to the pipe's registers aligned with that arrival. The
insertion delay is given by the block's timing model.

Views
-----

``make handoff`` collects the views of every level under
``build/handoff/LEVEL/``. Each level is delivered in the same set.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout, the partitions' layouts merged into the top's
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models, one corner each, written without a driving cell
   * - ``6_final.v``
     - netlist without fill, decap and taps
   * - ``6_final.spef``
     - parasitics of the platform's extraction rules
   * - ``constraints/``
     - the SDCs of the functional and shift modes with the shared derates

The SDCs source ``/opt/signoff/sdc.tcl`` for the port budgets, which count
from the mean clock arrival at the port registers. Note that the SRAM views
are typical only, so every figure on a path through an SRAM is an estimate.
