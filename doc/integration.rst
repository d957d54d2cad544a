Integration notes
=================

Sunflower-ACA is delivered as ``aca_top``, a hard block in the shape of an L.
It holds the front end (``u_frontend``) and the four row tiles (``u_tile0`` to
``u_tile3``) as hardened partitions beside the top's own logic. You place it
with its west edge facing the switch pipe, feed its supplies on M9 and drive
its two clocks and resets. The host reaches it over APB and AXI4-Stream on the
south edge.

Outline and partitions
----------------------

The die is the 330.696 x 206.28 um rectangle less a 179.874 x 98.28 um notch at
its north-east corner. Coordinates count from the south-west corner. The
vertices are (0, 0), (330.696, 0), (330.696, 108.0), (150.822, 108.0),
(150.822, 206.28) and (0, 206.28) um, and the area is 50,538.0 um2. The notch
lies outside the block, so the chip can use it.

.. list-table:: Partitions in the routed top
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
     - Size (um)
   * - ``u_frontend``
     - ``aca_frontend``
     - (3.744, 108.0)
     - R0
     - 52.326 x 96.12
   * - ``u_tile0``
     - ``aca_tile``
     - (64.098, 108.0)
     - MX
     - 85.644 x 96.12
   * - ``u_tile1``
     - ``aca_tile``
     - (57.132, 2.16)
     - R0
     - 85.644 x 96.12
   * - ``u_tile2``
     - ``aca_tile``
     - (150.876, 2.16)
     - R0
     - 85.644 x 96.12
   * - ``u_tile3``
     - ``aca_tile``
     - (244.62, 2.16)
     - R0
     - 85.644 x 96.12

The top's own logic fills the west end of the south row, from x = 0.432 um to
``u_tile1``. The central channel between the two rows runs from y = 98.28 um to
108.0 um.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.24 um into the die from its
edge, on a whole routing track. The pins on the west edge are on M4 and those
on the south edge and the notch are on M5. Within a group, the pins follow the
dictionary order of their names, from south to north on the west edge and from
west to east on the south edge, so the bits of a bus ascend. The positions are
those of the floorplan script and of the routed top (run top-route-2). Spans
give the first and last pin centre along the edge.

.. list-table:: Signal pins
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - descriptor
     - ``desc_class``, ``desc_key``, ``desc_length``, ``desc_valid``
     - 123
     - west
     - M4
     - y = 109.020 to 138.300
     - 0.24
   * - estimate return
     - ``est_bytes``, ``est_heavy``, ``est_packets``, ``est_valid``
     - 40
     - west
     - M4
     - y = 58.284 to 95.724
     - 0.96
   * - export stream
     - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tvalid``
     - 68
     - south
     - M5
     - x = 1.020 to 10.668
     - 0.144
   * - core clock, core reset, test
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_mode``, ``scan_out``
     - 14
     - south
     - M5
     - x = 14.508 to 17.628
     - 0.24
   * - APB, with its clock and reset
     - ``apb_*``
     - 90
     - south
     - M5
     - x = 19.020 to 53.196
     - 0.384
   * - epoch tick
     - ``epoch_tick``
     - 1
     - notch, the edge at y = 108.0 um facing north
     - M5
     - x = 152.844
     -

The clock and reset pins are at these positions on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - x (um)
   * - ``core_clk``
     - 14.508
   * - ``core_rst_n``
     - 14.748
   * - ``apb_pclk``
     - 23.628
   * - ``apb_presetn``
     - 38.220

The outline and every pin were frozen at RTL freeze. Revision B0 keeps them,
and its sign-off holds the outline, the pins and their order to the final
database of revision A0.

Supplies
--------

``VDD`` and ``VSS`` are pins on the top's M9 straps, which run north to south
across the block. In the grid as committed, the M9 straps are 1.6 um wide and
a ``VDD`` and ``VSS`` pair repeats every 10.8 um, with 1.6 um between the two
straps of a pair. Below them the top carries M8 straps (1.6 um) and M7 straps
(0.544 um) in pairs every 5.4 um, which meet the partitions' M6 straps. Note
that the routed database of run top-route-2 still has the earlier grid, with
16 straps of each net 21.6 um apart and 3.2 um between the centres of a pair.
Take the strap positions from the delivered LEF abstract.

The block's sign-off feeds each rail at its M9 pins as an ideal source and
holds the static drop from there to the cells to 3% per rail. Of that, 2% is
the top's grid and 1% is each partition's, because the two drops add (see
*Floorplan, clocking and budgets*, section Power grid). Any drop in your grid
and package up to the M9 pins therefore comes on top of the block's 3%, and it
must fit in the share of the chip's budget that you keep for it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Domain
   * - ``core_clk``
     - 1.25 GHz
     - 800
     - 24
     - 8
     - everything but the APB slave
   * - ``apb_pclk``
     - 100 MHz
     - 10,000
     - 300
     - 8
     - APB slave and its side of the crossing
   * - both, in scan shift
     - 100 MHz
     - 10,000
     - 300
     - 8
     - every chain stays in one domain

The clocks are asynchronous to each other, and every crossing passes two-flop
synchronizers inside the block, so you need no phase relation between them.
The top's clock tree starts at the ``core_clk`` pin and is balanced against the
partitions' insertion delays.

Both resets are active low. They can be asserted at any time without a clock
and are released through a reset synchronizer in their own domain. The
functional SDC bounds each reset's run from its pin to the synchronizers by one
core cycle (800 ps), so that assertion reaches both domains within a cycle, and
checks no hold from the reset pins. Each reset must stay asserted for the
minimum length given in the specification's Clocks and resets section.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, whichever is longer
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles

After a core reset the SRAMs are cleared. Count as edge 0 the first rising edge
of ``core_clk`` at which ``core_rst_n`` is sampled high. The first descriptor
acted on is the one sampled on edge 133, or on edge 131 with ``scan_mode`` at 1.
The APB side learns the end of the clear through a two-flop synchronizer, so
an access to a core register that ends up to about four ``apb_pclk`` cycles
after edge 133 can still end with ``apb_pslverr``.

Port budgets
------------

The budgets below are the delays outside the block in functional mode. An
input budget is the latest arrival at the pin after the reference clock edge.
An output budget is the time that your side needs from the pin to its capture
register, setup included. Every minimum delay is 0 ps, so your side must meet
its own hold without help from the block. The budgets assume a
BUFx4_ASAP7_75t_L driving each input and 10 fF on each output, in every mode.
The top's SDCs set them, and they match the specification's limits.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Budget (ps)
     - Clock
   * - descriptor
     - ``desc_*``
     - in
     - 320
     - ``core_clk``
   * - epoch tick
     - ``epoch_tick``
     - in
     - 280
     - ``core_clk``
   * - estimate return
     - ``est_*``
     - out
     - 360
     - ``core_clk``
   * - export stream
     - ``m_axis_tready``
     - in
     - 440
     - ``core_clk``
   * - export stream
     - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tdest``
     - out
     - 440
     - ``core_clk``
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 4,500
     - ``apb_pclk``
   * - APB
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 4,500
     - ``apb_pclk``
   * - core scan chains
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 400
     - ``core_clk``
   * - APB scan chain
     - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 5,000
     - ``apb_pclk``
   * - resets
     - ``core_rst_n``, ``apb_presetn``
     - in
     - none (asynchronous)
     -
   * - every port, scan shift
     - all
     - in, out
     - 5,000
     - its domain's clock

Every budget counts from the mean clock arrival at the top's own registers,
not from the clock pin. The SDCs source the installed ``/opt/signoff/sdc.tcl``,
whose ``at_mean_arrival`` gives each delay against the clock pin of the
register nearest that mean once the tree is built. The sign-off holds every
port register within 40 ps of the mean.

Your clock tree must therefore deliver ``core_clk`` to the pipe's registers
that face the block at the block's mean arrival, which is the arrival at the
``core_clk`` pin plus the block's insertion delay. A pipe register clocked
d ps earlier than that gives the descriptor inputs d ps more and the estimate
return d ps less, and a later clock does the reverse. The same holds for
``apb_pclk`` at the APB master and for the export stream's receiver. The
insertion delay is carried by the top's timing model, and the mean arrival
at the top's registers for each corner is in ``aca_top_slow.clock`` and the
other ``.clock`` files of the hand-off, measured on the routed block with a
30 ps transition at the ``core_clk`` pin at SS (23 ps at TT, 18 ps at FF).

Connecting the pipe
-------------------

The pipe offers one descriptor per cycle on ``desc_*`` and never waits. The
estimate for a descriptor appears on ``est_*`` exactly 11 cycles later, in
the same order. Descriptors offered while the core is in reset, including the
post-reset clear, are dropped without a return, so you must either hold
``desc_valid`` low then or ignore the missing returns.

The sweep needs idle slots. It assumes at least one idle slot in every 21
consecutive cycles, which is the line rate of 64-byte packets. With fewer idle
slots the sweep takes longer, and nothing is lost.

``epoch_tick`` is a one-cycle pulse in the ``core_clk`` domain. It ends an
epoch only while ``CTRL.EPOCH_ENABLE`` is set, and that bit is 0 after a core
reset.

Host side
---------

The AXI4-Stream master sends sweep packets (``m_axis_tdest`` 0) and reports
(``m_axis_tdest`` 1). A sweep of all 256 word addresses sends 256 packets of
17 beats. Each packet starts with a header that holds the epoch number and the
word address, so the host can check that every address of an epoch arrived
once.

A core reset can cut a packet in the middle, and then ``m_axis_tvalid`` falls
without ``m_axis_tlast``. To realign, drop the beats received since the last
header, then accept the next header only when it is a sweep header of a new
epoch. The epoch number restarts at 0 after a core reset.

A report of a heavy flow arrives at most once per reporting epoch. A report
that finds the queue full is not lost for good, because the flow asks again
with its next heavy packet, but reports are delayed as long as the host holds
``m_axis_tready`` low. The block holds 64 reports, or 65 when the stream
stalls on a report packet, before it refuses one.

Registers
---------

Every register is 32 bits wide, and a write must use ``apb_pstrb`` 4'b1111.
While the core is in reset, including the post-reset clear, every access to a
core register ends with ``apb_pslverr`` once ``core_clk`` runs; with
``core_clk`` stopped an access waits. ``ID`` lives in the APB domain and
answers during a core reset.

Revision A0
~~~~~~~~~~~

``ID`` reads 0x0ACA00A0. Program the seeds (``SEED_ROWK``), the random keys
(``KEY_ROWK``) and the thresholds (``THRESH_BYTES``, ``THRESH_PACKETS``) after a
core reset and before traffic starts, because an estimate is only meaningful
against a fixed index function. Then set ``CTRL.EPOCH_ENABLE`` if
``epoch_tick`` is to end epochs.

Revision B0
~~~~~~~~~~~

``ID`` reads 0x0ACA00B0. Revision B0 adds a byte and a packet weight for each
of the 16 classes (``WEIGHT_C``) and a byte and a packet threshold for each
class (``THRESH_BYTES_C``, ``THRESH_PACKETS_C``). Weights reset to 128, which
counts as revision A0 does. The A0 threshold registers remain and set every
class at once. Weights and thresholds can be written while descriptors arrive.
A weight write waits for an idle slot before the tiles use it, and
``WEIGHT_STATUS.PENDING`` shows it. A second weight write holds its APB access
open until the first has gone out, so an APB master with a time-out must allow
for that. The behaviour is given in the Revision B0 section of the
specification, and the registers in the Revision B0 section of *Interface*.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` at 1.25 GHz, ``apb_pclk`` at 100 MHz
   * - shift
     - 1
     - 1
     - both at 100 MHz from their own ports

You must hold ``scan_en`` and ``scan_mode`` low in functional operation, as
the functional SDC assumes. No other mode is timed. With ``scan_mode`` at 1
the reset synchronizers are bypassed, and the resets come straight from their
pins.

The top has five chains. Chains 0 to 3 run through the front end, the four
tiles in order and then the top's own core-domain flip-flops. Chain 4 holds the
APB-domain flip-flops. Every scan flip-flop holds its state inverted, so each
stage of a chain inverts the shifted data, and a shift pattern must expect
that. The README gives the chain lengths of the last run.

SRAM models
-----------

The block holds 35 SRAMs, eight fakeregfile_128x64 in each tile and one
fakeregfile_128x64 and two fakeregfile_64x64 in the front end. The platform
gives these macros timing views at the typical corner only and no layout.
Their cell delays are derated by 10% instead of 5%, and their power is the
specification's 2.5 mW for each fakeregfile_128x64 and 1.5 mW for each
fakeregfile_64x64. Every slack on a path through an SRAM and every power and
IR figure is therefore an estimate. The GDS holds the SRAMs as empty cells, so
it has no layout for any SRAM instance.

Views
-----

``make handoff`` collects the views of every level under
``build/handoff/LEVEL/``, and each level is delivered in the same set.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.odb``, ``6_final.def``
     - routed database and its DEF, written ahead of extraction so that they
       keep the router's patch wires
   * - ``6_final.gds``
     - layout, with the partitions' layouts merged into the top's
   * - ``LEVEL.lef``
     - abstract with pins, and obstructions over every layer the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in its own session from
       the SDC without a driving cell, with a ``max_transition`` of 160 ps on
       every input and a ``max_capacitance`` of 10 fF on every output
   * - ``LEVEL_slow.clock``, ``LEVEL_typical.clock``, ``LEVEL_fast.clock``
     - the mean clock arrival at the level's registers, from which its port
       budgets count, in ps after the ``core_clk`` pin
   * - ``6_final.v``
     - netlist without fill, decap and taps, in which the top instantiates the
       partitions
   * - ``6_final.spef``
     - parasitics of the level alone, extracted with the platform's rules,
       which hold one RC corner, so the same file serves SS, TT and FF
   * - ``constraints/func/LEVEL.sdc``, ``constraints/shift/LEVEL.sdc``
     - SDCs of the functional and shift modes
   * - ``constraints/shared.sdc``, ``constraints/sram.sdc``
     - the derates, drivers and loads that the SDCs source

The SDCs keep their relative paths, so they can be read from the hand-off
folder. ``shared.sdc`` sets the BUFx4_ASAP7_75t_L drivers and the 10 fF loads
of the budgets, which you replace with your own when you time the block in the
chip. The SDCs also need ``/opt/signoff/sdc.tcl`` at that path.

Building the revisions
----------------------

Revision A0 is built from the committed tree. ``make signoff`` takes every
level of both revisions to GDS, writes the hand-off views, runs the sign-off
of each level and then every own check, and fails at the end if any of them
failed. You can also run one stage of a level.

.. list-table:: Revision A0
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - every level to GDS, the views, each level's sign-off and the own checks
   * - ``make synth-LEVEL``, ``floorplan-``, ``pdn-``, ``scan-``, ``place-``
     - the stages of a level up to placement
   * - ``make cts-LEVEL``, ``route-``, ``eco-``, ``final-``
     - the clock tree, routing, ECO and final stages of a level, up to the GDS
   * - ``make abstract-LEVEL``
     - the LEF and the three Liberty views of a level
   * - ``make handoff``, ``make handoff-LEVEL``
     - the views of every level or of one

The OpenROAD stages run at the thread counts pinned in the Makefile for each
level and stage, because placement, the tree and the router give results that
depend on them. ``THREADS`` sets the synthesis only.

Revision B0 is built into ``build/b0`` from a copy of the committed tree, with
the patches in ``eco/b0`` applied in name order. Uncommitted changes are not
in it. Its floorplan stage first runs the level's own script and then takes
the outline, the pins and the macro places from A0's floorplan database and
checks them against it. Build A0's floorplans first, or give their paths in
``A0_ODB_aca_tile``, ``A0_ODB_aca_frontend`` and ``A0_ODB_aca_top``. The
sign-off run of a B0 level compares its pins and outline with A0's final
database, which must exist by then.

``make signoff`` builds both revisions as one graph of steps
(``RELEASE_JOBS``, 16 by default, steps at once). Each step starts once what
it reads exists: a revision's top once its own partitions' views exist (B0's
top also once A0's top floorplan, whose outline and pins it takes, exists), a
level's sign-off run once its own final database exists, and each
revision's own checks once its hand-off views exist. Every tool run waits for
its threads among 15 slots (``scripts/threads.sh``; ``ACA_SLOTS`` and
``ACA_SLOT_DIR`` set the count and the folder), so the threads in flight never
exceed the machine's 15 cores. The tops' stages take their turn first, then
the partitions', then the sign-off runs and own checks (``ACA_PRIORITY``),
each in the order they asked. A stage may start ahead of earlier ones that
don't fit in the free slots, until one of those has waited 30 minutes
(``ACA_PASS_LIMIT``, in seconds); from then on nothing passes it. Each top's
router takes 7 threads, so that both revisions' routers run side by side.
``SIGNOFF_JOBS`` (4) sets the jobs inside a sign-off run, and
``RELEASE_SIGNOFF_JOBS`` (3) those of the release's runs.
``SIGNOFF_RECORD=--record`` makes each sign-off run write its figures into
``runs/signoff.csv``.
``build/release.log`` gives each step's start and end.

.. list-table:: Revision B0
   :header-rows: 1

   * - Command
     - What it does
   * - ``make b0-src``
     - the patched copy of the tree in ``build/b0/src``
   * - ``make b0-signoff``
     - every B0 level to GDS, the views, each level's sign-off, the
       partitions' utilization in A0's core and the own checks
   * - ``make b0-STAGE-LEVEL``
     - one stage of a level in the B0 tree, named as for A0, and also
       ``check``, ``check-final`` and ``scan-shift``
   * - ``make b0-signoff-LEVEL``
     - one level's final database, abstract and sign-off
   * - ``make b0-handoff``
     - the views of every B0 level, in ``build/b0/build/handoff/LEVEL/``
   * - ``make b0-function``
     - the function checks of B0's RTL and bench

Open items
----------

The README gives the sign-off state and figures of every level of both
revisions. These open items affect integration.

* The SRAM views are typical only and their power is the specification's
  estimate, so every figure that involves an SRAM is an estimate.
