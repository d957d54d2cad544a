top-route-1: the top on the routed partitions, detailed routing too slow
========================================================================

The top was built from synthesis on the final views of the tile
(tile-route-3) and the front end (frontend-route-2), at THREADS=8.

A trial before it (top-route-trial, the 40.5 um top logic region and the
front end's placed views) did not finish global routing: the router ran its
overflow iterations again and again, each time dropping the non-default rule
of one of the export entries' gated clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_export.g_entry\[15\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/10

The top logic region was therefore widened to 56.7 um (commit b05de85), and
the die to 330.696 um. With it, every stage up to global routing closed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS func (ps)
     - Hold FF func (ps)
     - Note
   * - placed
     - +23.9
     -
     - ideal clocks
   * - tree
     - +9.1
     - +11.8
     - partitions' registers within 10 ps (SS) and 25 ps (FF) of the top's
   * - global route
     - -2.8
     - +12.0
     - no overflow, one endpoint (``desc_key[72]`` into the front end)

Detailed routing then took 26 minutes for its first pass and over 30 minutes
for each of the next two, and its violations fell slowly::

    [INFO DRT-0199]   Number of violations = 6463.
    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0199]   Number of violations = 641.

Most of the markers were on M2 and M3 (end-of-line keep-out, spacing and
shorts), which points at the cells rather than the partitions' M4 pins. The
placement picture shows the top's own cells packed into the north two thirds
of the top logic region, next to the pins of ``u_tile1`` and the estimate
return, with the south third nearly empty. The run was stopped in its fourth
pass, and the placement density of the top was lowered from 0.60 to 0.45 so
that the cells spread over the whole region (run top-route-2).
