top-route-3: the top with its own cells held west, V6 cut pitch and shift reset exception
========================================================================================

The top was rebuilt from its floorplan with three changes that top-route-2's
sign-off called for. Soft placement blockages over the central channel east of
the top logic, the channels between the tiles and the seam keep the top's cells
in its own rows during global placement. The stacked vias from the M2 rails to
the M7 straps have a cut pitch of 0.078 um, as the joins to the partitions
already had, for the V6 spacing rule. The shift SDC removes the hold check from
the reset ports, as the func SDC does, because in shift every chained flip-flop
takes its scan input and ``scan_mode`` bypasses the reset synchronizers. The
run used THREADS=8 through global routing on the same partition views.

A first try held ``u_export`` and ``u_epoch_control`` in a placement region
instead. The global placer then stopped at its first iteration:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: top_logic
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the blockages, 43 of the top's 12,328 cells stand east of the top logic
after placement, against the twenty export capture registers and their
neighbours 90 to 140 um east in top-route-2. The epoch tick register is still
among them: its pin lies at the notch corner, and the register was placed at
(107.1, 103.7) um in the central channel. Its clock still arrives late at
global route (517 ps at SS on leaf ``clkbuf_leaf_25_core_clk_regs``, which
takes 88.5 ps), so its port-register skew is expected to fail again.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-route-2 setup SS (ps)
     - top-route-3 setup SS (ps)
     - top-route-2 hold FF (ps)
     - top-route-3 hold FF (ps)
   * - placed
     - +19.1
     - +45.0
     -
     -
   * - tree
     - +11.3
     - +13.0
     - +11.8
     - +11.6
   * - global route, before repair
     -
     - +1.3
     -
     - +2.8
   * - global route
     - +7.2
     - +6.0
     - +2.8
     - +12.0

Global routing ended with no overflow, M3 the fullest at 22.9% of its derated
resources (26.0% in top-route-2), and the stage took 10 minutes against 34,
with 161 hold buffers against 208. Hold now keeps the flow's 12 ps margin at
FF, where top-route-2 kept 2.8 ps.

The shift SDC of this run removed the reset ports' hold check without a
bound, and signoff's early run then failed ``constrained``:

.. code-block:: text

   fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): apb_presetn, core_rst_n

The SDC now bounds both resets by one shift cycle with
``set_max_delay -ignore_clock_latency 10000``, as the func SDC does with 800,
and the early run passes. The change does not touch the hold repair, but the
SDCs are inputs of every stage, so the next build reruns the top from its
floorplan.

Detailed routing was started from this global route at 14 threads. Its first
two passes left 6,168 and 1,074 violations (top-route-2: 6,526 and 783), so
the cut pitch and the held cells did not change the router's work. The run had
not finished when this record was written.

Not yet run to the end: detailed routing and everything after it, so the V6 rule, the
routing time and the sign-off of this run are still to be judged. The epoch
tick register needs a fixed place in the top logic or a branch of the tree of
its own.

The detailed routing of this run was stopped unfinished when the session that
started it ended, and its build was replaced by top-route-4.
