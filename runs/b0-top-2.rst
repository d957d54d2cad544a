b0-top-2
========

The second layout of the revision B0 top, rebuilt from the tree stage on
b0-top-1's placement by ``make b0-final-aca_top`` from the patched copy of the
tree at commit 0f98066. Two changes go into it:

- A0's tree stage of commit 4ac0036, which puts a buffer beside every
  partition pin whose net reaches more than 20 um (600 pins here). b0-top-1
  was built before it and read up to 188 ps at ``u_tile3``'s inputs against
  the views' 160 ps.
- A B0 patch to the top's tree stage that bounds the fanout of the top's own
  nets at 20 ahead of the slew and load repair. In b0-top-1, B0's register
  decode and the stream handshake drove 36 to 93 loads spread over up to
  30 x 45 um. The placement estimate kept those nets inside the repair's 30%
  margin, and the routed trees reached 383 ps at the far loads (51 pins over
  the kit's 320 ps). The same nets carried the one setup miss of b0-top-1
  (-1.1 ps from ``m_axis_tready`` through a BUFx5 with 36 loads and 147 ps at
  its far pins). The repair found 378 nets over the bound and inserted 761
  buffers in 417 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - clock tree
     - +7.0 ps
     - +11.8 ps
     - every partition within 6.9 ps of the top's registers (estimate);
       4,059 hold buffers
   * - global route
     - +5.1 ps
     - +12.0 ps
     - no overflow, 19.7% of the resources used (-34.4 ps before the
       stage's repair)
   * - detailed route
     - +10.1 ps
     - +7.7 ps
     - 6,665, 925, 469, 10, 0 markers in 2 h 10 min at 12 threads, beside
       top-route-8's routing
   * - final
     - +10.1 ps
     - +7.7 ps
     - the swap ECO found no miss; shift hold +10.7 ps

Flat timing
-----------

The flat timing of B0 (every level's final netlist and SPEF, B0's
constraints) meets setup and hold in both modes, with no cell over its slew or
load limit anywhere in the hierarchy (b0-top-1: 43). Setup is +4.0 ps in func
at SS (b0-top-1: -1.1 ps) and hold +7.5 ps at FF in both modes. It fails on
the boundary spread alone:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Spread SS
     - Spread FF
     - Earliest and latest register at SS
   * - ``u_frontend``
     - 48.2 ps
     - 32.2 ps
     - ``u_frontend/u_report.output_data[0][43]`` (inside, 411.1 ps),
       ``u_frontend/upd_length[9]`` (inside, 459.3 ps)
   * - ``u_tile0``
     - 36.6 ps
     - 25.7 ps
     - ``u_tile0/address3[5]`` (inside), ``u_frontend/upd_length[9]``
       (outside)
   * - ``u_tile1``
     - 37.0 ps
     - 32.8 ps
     - ``u_tile1/address3[5]`` (inside), a weight register of ``u_tile2``
       (outside)
   * - ``u_tile2``
     - 25.7 ps
     - 23.9 ps
     -
   * - ``u_tile3``
     - 31.7 ps
     - 23.9 ps
     - ``u_tile3/address3[5]`` (inside), ``u_frontend/upd_length[9]``
       (outside)

Two causes stand out, and neither is the top's repair.

- The B0 front end has one port register on a branch net of its own tree:
  ``u_report.output_data[0][43]`` is clocked from
  ``clknet_3_0__leaf_core_clk_regs``, which drives the next level of buffers,
  so it sits 39 ps ahead of the front end's mean at SS (its sign-off's port
  skew, 37.2 ps against 40, reads the same register). Every other port
  register of b0-frontend-1 lies within 16.6 ps of the rest (173.6 to
  190.2 ps inside the front end). A B0 patch to the partitions' tree stage
  now moves each register that the tree builder leaves on a branch net to the
  nearest leaf net below it; run on b0-frontend-1's placement, it moved
  exactly that register. The B0 partitions must be rebuilt to take it.
- After routing, the front end's branch runs late and the tiles' early: at
  SS the front end's port registers average 450.1 ps against 437.8 ps for
  the registers across its ports, where the tree stage's placement estimate
  had put the front end 2.8 ps from the top's registers. The tiles'
  boundaries count the front end's registers as outside registers, because
  the descriptor fields run from the front end straight to the tiles, so
  the front end's lateness widens them too. In top-route-8 the same two
  means lay 5.2 ps apart (416.4 and 411.2 ps).

The first cause is fixed in the B0 flow for the next build. For the second,
a post-route trim was tried on scratch copies of this run's and top-route-8's
routed databases, outside the flow: a script that swaps the padding stages
and taps of each branch from LVT to SLVT (same footprint, so the routing and
parasitics stand), one cell at a time, to bring each partition's predicted
mean arrival (tap arrival plus the view's mean) to the top's registers at SS
and FF. Its flat spreads at SS and FF:

.. list-table::
   :header-rows: 1

   * - Boundary
     - b0-top-2
     - trimmed on the views' prediction
     - trimmed on the flat offsets
   * - ``u_frontend``
     - 48.2 / 32.2 ps
     - 48.2 / 30.9 ps
     - 50.4 / 32.1 ps
   * - ``u_tile0``
     - 36.6 / 25.7 ps
     - 32.9 / 24.8 ps
     - 29.6 / 23.6 ps
   * - ``u_tile1``
     - 37.0 / 32.8 ps
     - 32.4 / 30.3 ps
     - 29.1 / 30.3 ps
   * - ``u_tile2``
     - 25.7 / 23.9 ps
     - 30.4 / 22.5 ps
     - 27.1 / 23.8 ps
   * - ``u_tile3``
     - 31.7 / 23.9 ps
     - 32.4 / 23.5 ps
     - 29.1 / 24.7 ps

It did not close the boundaries. The views' prediction is off the flat
figures by about one swap step (the real tap transition differs from the 30
and 18 ps that the views assume, and the views leave out the wire from tap to
pin), a swap moves SS three to four times as much as FF, and the far tiles
sit 8 to 12 ps late at FF alone in both revisions, which only the tree stage
can change. On top-route-8 the same trim left every boundary within 30 ps but
moved ``u_tile2`` and ``u_tile3`` 4 ps worse at SS. The script is not part of
the flow.

Nor does an earlier estimate see the drift. On this run's globally routed
database, each branch's offset from the top's registers (tap arrival plus the
view's mean, less the top's mean, in ps at SS and FF) reads:

.. list-table::
   :header-rows: 1

   * - Branch
     - placement parasitics
     - global-route parasitics
     - routed (top's own timing)
   * - ``u_frontend``
     - +6.4 / -0.6
     - -0.3 / -5.6
     - +6.5 / -2.6
   * - ``u_tile0``
     - -1.8 / -2.7
     - -10.2 / -9.7
     - -1.2 / -5.2
   * - ``u_tile1``
     - -1.7 / -2.6
     - -10.5 / -10.2
     - -0.8 / -5.0
   * - ``u_tile2``
     - -4.7 / +1.4
     - -4.2 / +1.7
     - +8.4 / +11.0
   * - ``u_tile3``
     - -7.3 / +4.2
     - -5.6 / +5.5
     - +2.8 / +10.9

The global-route estimate is no closer to the routed clock than the placement
estimate, so moving the balance to the global-route stage would not help; a
balance that holds after routing needs the clock branches' wiring fixed
before the signal routing, or a trim after it that can move SS and FF
separately.

Sign-off
--------

``signoff run signoff/b0/aca_top.toml -j 6 --record`` on this run's final
database gives ``SIGNOFF PASS``, with the frozen outline, pins and pin order
of A0 among its 30 checks. A first run with ``--only electrical,slack,clocks``
had shown that nothing failed under the two pending rows of b0-top-1 (slack
at ``m_axis_tready`` and the electrical row), so both rows were removed
before the full run.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 3933 s
   PASS  drc          3 of 3 items passed, 5712 s
   SIGNOFF PASS aca_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - b0-top-1
     - b0-top-2
   * - Slew over the limits at SS
     - 51 pins, worst ``place2412/A`` 383.3 ps
     - none, worst ``wire3378/A`` 269.6 ps
   * - Worst load at a partition output
     - not read
     - 8.10 fF (``u_frontend/row3_upd_random[30]``, FF)
   * - Setup at SS
     - -1.1 ps
     - +10.5 ps (``m_axis_tready`` to ``u_export.skid_data[45]``)
   * - Hold at FF
     - +7.9 ps
     - +7.7 ps
   * - Port-register skew at SS
     - not read
     - 14.8 ps against 40
   * - Static IR drop, VDD and VSS
     - 1.47%, 1.11%
     - 1.47%, 1.11%

The run took 95 minutes beside top-route-8's sign-off and own checks, 5,712 s
of it in drc. The figures are in ``runs/signoff.csv``.

Own checks
----------

``make b0-own-checks`` on the B0 databases: the four-state check of B0's RTL
and the scan shift of all 13 chains pass, and so do the self-tests of the
flat timing, the scan shift and the SLVT share. The flat timing fails on the
boundary spread, as above. The check of the floorplan and SLVT share passes
on every final database. The IR spread check failed in that run because B0's
sign-off folder was not passed to it, and its self-test passed on that
missing power table; the self-test now passes only on a failure at the limit,
and the check, run again with B0's folder, reads 0.41% on VDD and 0.37% on
VSS against 2%.
