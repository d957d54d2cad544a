b0-top-1
========

The first layout of the revision B0 top, built by ``make b0-final-aca_top``
from the patched copy of the tree at commit af0d322 with the top's RTL and
constraint patches (``eco/b0/25`` and ``40``). Its floorplan is A0's
floorplan script run on the B0 netlist and checked against A0's final
database, and it uses the B0 tile's and front end's views (b0-tile-1 and
b0-frontend-1), written with the pin limits and mean clock arrival of commit
d2756b5. Every later stage is A0's script at A0's pinned thread counts, so it
has the denser M7 grid, the register tree fed from the trunk and the repair
margins of top-route-7, but not the pin buffers that came after.

The first attempt stopped at the tree stage: its hold repair reached the
resizer's cap of 20% of the instances (RSZ-0060 at 3,924 buffers, hold
already +10 ps), because B0's top has more registers on the scan links. The
cap is now 40% in the tree script, and this run inserted 4,055 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement
     - +16.6 ps
     - +9.0 ps
     - ideal clocks
   * - clock tree
     - +10.1 ps
     - +11.8 ps
     - every partition within 7.3 ps of the top's registers at SS and FF
       (estimate; the B0 tile's registers sit 197.5 ps inside its pin at SS,
       A0's 169.3 ps)
   * - global route
     - +4.7 ps
     - +12.0 ps
     - no overflow, 19.0% of the resources used
   * - detailed route
     - +1.1 ps
     - +7.9 ps
     - 6,895, 842, 524, 12, 3, 3, 0 markers in 2 h 39 min at 12 threads,
       beside top-route-7 and its sign-off
   * - final
     - +1.1 ps
     - +7.9 ps
     - shift hold +11.2 ps

The swap ECO left slew misses at about 70 of the top's own cell inputs and at
eight of ``u_tile3``'s inputs. The top's misses lie on three high-fanout nets
of the B0 top logic (``net2415``, for example, a BUFx10 driving 56 loads on
34 fF of routed wire), which the repair at the tree stage had left under its
30% margin on the placement estimate.

Sign-off
--------

``signoff run signoff/b0/aca_top.toml -j 6 --record`` on this database, from
the B0 tree of commit af0d322:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 126 s
           fail slew/func/SS: 51 pins over; worst place2412/A 0.3833 ns (at most 0.32), _16554_/A 0.38 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 128 s
           fail setup/func/SS: -0.001079 ns (at least 0), m_axis_tready to u_export.skid_data[37]$_DFFE_PP_/D; 1 of 8643 endpoints miss
   ERROR power        0 of 1 items passed, 2612 s
           error run: macro.report: there is no file build/b0/signoff/aca_tile/report.json
   SIGNOFF FAIL aca_top-b0 (not signed off): 25 passed; failed: power, ir, slack, levels; open: electrical

Power, ir and levels read the partitions' own sign-off reports, which were
still being written. With them in place, ``--only power,ir,levels`` passed
all three (power 4 of 4, ir 2 of 2, levels 2 of 2), so slack and electrical
are the B0 top's only misses. Drc, lvs, frozen (outline, pins and pin order equal to A0's
final top), clocks, bench, gatesim and mutants passed in the whole run.

The B0 flat timing (``scripts/flat_timing.tcl`` run in the B0 tree) fails at
SS: setup -1.1 ps on an APB-to-core crossing into ``cfg_addr[7]``, 43 cells
over their limits, and a boundary spread up to 92.1 ps at the front end,
whose earliest entry is the clock pin of a weight register's clock gate
(``u_core_registers.g_weight[7].u_weight_gate.u_icg``). At FF hold is
+7.5 ps.
