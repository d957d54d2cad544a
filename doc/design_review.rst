Design review
=============

The plan of Sunflower-ACA was reviewed against its requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that was shown with a failing
case, with its severity, the change made, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and the models by their
``make model`` target.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A byte word at exponent 6 is swept, and the next slot updates it with
       1,500 bytes. Stage 6 had prepared increments for exponents 6 and 7
       only, so the loop added 23 or 24 to the zero word, and the packet bank
       counted the packet with probability 1/64.
     - high
     - Stage 6 also offers inc(0), and the loop takes it when the operation
       ahead swept the same word.
     - ``bank_pipeline`` model; ``test=same_word``
   * - R2
     - Only flip-flops were reset. From a random SRAM start the first
       descriptor read exponent 31 with full mantissas, returned a huge
       estimate with the heavy flag, and half the words read as
       uncorrectable.
     - high
     - After a core reset every bank writes the zero word to all addresses in
       128 cycles, and descriptors are dropped until then. The flag table is
       cleared by its valid bits.
     - gate simulation from random and all-ones starts; ``test=reset_alone``;
       the four-state simulation
   * - R3
     - With the top logic between ``u_tile1`` and ``u_tile2``, the cut east of
       the front end carried about 380 nets against 273 usable tracks.
     - high
     - The top logic moved under the front end, the common fields are sent
       once and fanned out at the top, and ``u_tile0`` connects in an 8 um
       seam.
     - top-level global route with no overflow; the floorplan check
   * - R4
     - The latency reserve was counted twice, and stage 6 (syndrome,
       correction, forward select, shift, increment) needed about 825 ps.
     - medium
     - The heavy flag is formed beside the minimum, and the increments for
       every exponent are prepared in stages 4 and 5, so stage 6 only
       corrects and selects.
     - ``FIGURE return_latency_cycles`` in ``test=workload``; placed timing of
       the tile
   * - R5
     - A fixed pacing of one sweep operation per 16 cycles, with idle slots 10
       and 32 cycles apart, took 10,752 cycles.
     - medium
     - Each tile buffers two sweep operations, and the top requests one
       whenever the tiles and the export buffer have room.
     - ``FIGURE sweep_cycles`` in ``test=workload``
   * - R6
     - A flow that owns consecutive slots read its flag clear twice and was
       reported twice, and whole-word flag writes let two flows erase each
       other's flags.
     - medium
     - Flags are set by single-bit writes through the write mask, and sets in
       flight are forwarded to younger lookups.
     - ``flag_table`` model; ``test=heavy``
   * - R7
     - Two injections 25 cycles apart corrected each other, so no double error
       could be made, and a forwarded corrupt word was rewritten with fresh
       check bits.
     - medium
     - One injection inverts one or two bits, in the SRAM write data only.
     - ``test=ecc``
   * - R8
     - A core reset in beat 7 of a sweep packet dropped ``m_axis_tvalid``
       without ``m_axis_tlast``, and the host could not tell which buckets the
       next packet held.
     - medium
     - Each sweep packet starts with a header beat holding the epoch and the
       word address.
     - ``test=reset_sweep``
   * - R9
     - In revision B0 a scale of (w+1)/256 counted weight 0 and made weight 128
       count 129/256.
     - medium
     - The scale is w/128, and writes above 128 are stored as 128.
     - revision B0 bench (not built yet)
   * - R10
     - The size check allowed three times the planned cell count.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings
       alone move the count by half, and the planned sizes are held by the
       first synthesis count and the outlines at 51% utilization.
     - cell counts in ``runs/``
   * - R11
     - The throughput figure was 20/21 over a workload with idle slots, or
       N/(N+11) from the first descriptor to the last return, so a correct
       design failed a minimum of 1.
     - medium
     - The figure divides returns by descriptors offered over a
       back-to-back window that leaves out the pipeline fill.
     - ``FIGURE descriptors_per_cycle`` in ``test=workload``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All rows used one CRC with different seeds. A CRC is linear, so two
       keys that collide in row 0 collide in every row whatever the seeds,
       and a light flow that shares its row-0 bucket with a heavy one is
       reported heavy (1 pair in 2,048).
     - high
     - Each row has its own primitive polynomial of degree 11, so the rows
       are pairwise coprime; the seeds stay.
     - ``test=heavy`` (keys colliding in row 0 separate in the others)
   * - S2
     - The flag table was cleared at the epoch start while the sweep still
       held the old counts. A heavy flow of the old epoch with words late in
       the sweep was flagged again from its old count, which suppressed its
       true report later in the new epoch.
     - medium
     - The table is cleared in the cycle in which the last sweep operation
       (word 255) is issued, and the reporting epoch changes there. The
       front end no longer takes an ``epoch_start`` input.
     - ``flag_table`` model; ``test=heavy``
   * - S3
     - A heavy flow that met a full report queue had its flag set without a
       report, so it was never reported in that epoch.
     - medium
     - The flag is set only when the report is accepted into the queue.
     - ``flag_table`` model; ``test=heavy``
   * - S4
     - The balanced tree puts about 375 ps of insertion in front of every
       register, which, counted from the ``core_clk`` pin, leaves too little
       of the cycle for the output budgets.
     - medium
     - The estimate return gains a retiming register in the top next to its
       pins (return in 11 cycles), and the AXI4-Stream outputs leave from top
       registers. Port budgets are counted from the mean clock arrival at the
       port registers, as sign-off measures them, so the insertion delay drops
       out of every budget. Sign-off also holds every port register within
       30 ps of that mean, which an early branch for these registers would
       break, so they stay on the balanced tree.
     - top-level slack and clock checks at sign-off, both passed in run
       top-route-4 (port registers within 40 ps of the mean, setup +9.5 ps
       at SS) and in the signed-off run top-route-8 (10.3 ps, +15.1 ps)
   * - S5
     - The fullest cut of the central channel left out ``u_tile0``'s bus,
       which turned east through it to reach pins on the tile's south edge:
       324 nets against 273 usable tracks.
     - high
     - The tile's pins sit at the north end of its west edge, so ``u_tile0``
       connects inside the seam and the south-row tiles through the channels
       between them.
     - the floorplan check; top-level global route with no overflow in runs
       top-route-1 to top-route-8, and the routed and signed-off top of run
       top-route-8

Findings during implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Slot s-5 injects a double error into word W, slot s-1 updates W from
       the clean forwarded copy, and slot s updates W again. Slot s reads the
       corrupted SRAM word in stage 6, so increments prepared for its exponent
       do not match the base that the loop takes from slot s-1.
     - high
     - The candidates take their exponent from the base of the operation one
       slot ahead whenever it hits the same word.
     - ``test=ecc``
   * - I2
     - A core reset that lands after the core side has acknowledged a write,
       but before the APB side has seen the acknowledge, let the write end
       without ``apb_pslverr`` although the reset cleared the register.
     - medium
     - A reset synchronizer on ``apb_pclk`` gives the APB side the core reset
       at once, and only the ``apb_pslverr`` register samples it. A reset in
       the last APB cycle of an access can still let it end normally, as the
       specification states.
     - ``test=reset_together``
   * - I3
     - The front end took ``sweep_addr`` from its port through the slot
       multiplexer into four index registers within the 126 ps that the
       650 ps port budget leaves, and placed timing missed by 54 ps.
     - medium
     - The front end holds one sweep operation in a register loaded straight
       from the ports.
     - placed timing of the front end (run frontend-2)

Review of revision B0
---------------------

Revision B0 changes the architecture, so its plan was reviewed in the same way
before its RTL was written, with only the requirements, the revision A0
specification and the B0 plan. The cases worked were the weighted increment at
the largest length and weight, weight changes under traffic, a class whose
weight is 0, the thresholds, the loop's timing with the multiply ahead of it
and the 55% utilization in the A0 outline. The increment, the rounding, the
switch of every row on the same descriptor, weight 0, the stage timing and the
utilization (tile 53.1%, front end 54.1% by estimate) showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Operation 4 drives ``upd_op[2]``, which the A0 top SDC holds at 0 by
       case analysis in both modes, so the front end's run to the tiles on
       that bit would go untimed in B0.
     - medium
     - The B0 constraints drop the case analysis on ``upd_op[2]``.
     - B0 top sign-off, slack and constrained checks
   * - B2
     - With one idle slot in 21 and weight writes ahead of the sweep, 30
       weight writes during one sweep move its end to edge 6,006, past the
       6,000 cycles of the requirements.
     - medium
     - A held sweep operation goes ahead of a weight write, so weight writes
       never lengthen a sweep. A weight write waits for the first idle slot
       with no injection or sweep operation held.
     - B0 bench, weight writes during a sweep
   * - B3
     - An APB reset alone while a second weight write is held in the front
       end. The held write could be performed after the reset, and its
       ``cfg_ready`` could end the first access that follows the reset.
     - medium
     - The top withdraws ``cfg_valid`` on the synchronized APB reset, and the
       front end performs a held write only while ``cfg_valid`` is still high,
       so an abandoned write is performed nowhere.
     - B0 bench, APB reset during a held weight write
   * - B4
     - The weight and threshold tables are clock gated per class with write
       enables only, so their synchronous reset never sees a clock edge and
       the tables keep their power-up values.
     - medium
     - The partition's reset is ORed into every new gate's enable.
     - four-state check of B0, reset values read back by the B0 bench
   * - B5
     - A tile given a byte weight of 0x81 by operation 4 multiplies by 129,
       and at a = 16,383 the product overflows the 21-bit sum, so the
       increment is about 126 instead of 16,383.
     - low
     - The tile stores a weight with bit 7 set as 128.
     - B0 bench, weights 129, 200 and 255
   * - B6
     - Thresholds narrowed to bits 18:9 change the heavy flag of an A0
       workload whose threshold has bits 8:0 set (1,000 is taken as 512), so
       weight 128 would not give A0's returns bit for bit.
     - low
     - The A0 threshold registers keep their full 19 bits and their compare.
       Each class and kind adds a threshold on bits 18:9, reset to 0, and a
       descriptor is heavy for a kind only when both compares hold.
     - B0 bench, A0 runs at reset weights and thresholds
   * - B7
     - The A0 rule that a register write counts from the descriptor sampled
       after the core side performs it contradicts the B0 rules for weights
       and thresholds.
     - low
     - The B0 interface limits that rule to the registers of revision A0 and
       gives the B0 rules for weights and thresholds.
     - B0 bench, threshold writes in mid traffic
