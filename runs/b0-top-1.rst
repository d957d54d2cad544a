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
