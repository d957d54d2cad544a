frontend-tree-2: clock gates and rpt_ready in the front end
==========================================================

frontend-tree-1 ended in hold repair at the buffer limit. The tree report
showed the cause: the 26 clock gates of the front end sat about 150 ps ahead
of their flops, so every gate enable lost that much of the cycle::

    247.39 source latency desc_accepted$_SDFF_PN0_/CLK ^
    -99.50 target latency u_update_gate.u_icg/CLK ^

Three of the gates took their enables straight from ports (the rows'
``ret_valid`` and, through the beat load, ``rpt_ready``). The RTL was changed
at the cause: the return gates first followed the front end's own pipeline
valid (commit 05e0f58), and then the descriptor, flow, return and estimate
registers all moved from clock gates to load enables (commit e005369). Only
the configuration registers, written a few times per run, keep their gates.

The run after that (frontend-tree-2a) repaired hold with 1,424 buffers and held
hold at both corners, but setup still missed by 103 ps at the slow corner on
one path family::

    Startpoint: rpt_ready (input port clocked by core_clk)
    Endpoint: u_report.rpt_data[61]$_DFFE_PP_
    ...   1021.34   data arrival time   (942.41 required)

``rpt_ready`` reached the load enables of the 65 report-beat flops through
two gates and a buffer tree, inside the 126 ps that the port budget leaves.
The beats now wait in two output entries, and ``rpt_ready`` only moves a read
pointer and a count (commit d9f695c). The bench passes all sixteen items
after each change.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Hold buffers
   * - frontend-tree-1
     - gates on port enables
     - -103.3
     - -46.0
     - 2,417, stopped at the limit
   * - frontend-tree-2a
     - load enables
     - -103.1
     - +11.9
     - 1,424

With the 400 ps budget on the ports to the top logic (commit bda72ef), the
next run (frontend-route-1) closed the tree stage and reached global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Overflow
   * - after the tree and repair
     - +0.7
     - +12.0
     -
   * - global route
     - -4.3 (TNS -14.6)
     - +7.7
     - 0

Detailed routing of frontend-route-1 was still running when these figures
were recorded, so the front end has no final database or sign-off run yet.
