top-2: first top floorplan and placement
========================================

The top synthesized to 12,262 cells of its own (3,724 flip-flops that take scan,
6 reset synchronizer flops, 48 clock gates) with 1,850.1 um2 of cells, the
partitions kept as black boxes. Its floorplan took five attempts.

.. list-table::
   :header-rows: 1

   * - Tool's line
     - Cause
     - Fix
   * - ``STA-0171 1_synth.v line 82220, syntax error``
     - slang hands a black box's local parameters to its instances
       (``aca_frontend #(.CLEAR_COUNT_BITS(...)) u_frontend``)
     - ``flow/synth/strip_parameters.tcl`` drops them from the top netlist;
       the partitions take no override
   * - ``MPL-0005 Couldn't align pin u_tile0/core_rst_n from the
       RightWayOnGridOnly layer M6 with the track-grid``
     - a 96.12 um tile mirrored MX cannot keep the M6 track offset
     - partition pins on M4 alone (M3 and M5 on the front end's south edge)
   * - ``vector::_M_range_check`` in ``place_pins``
     - region constraints on a polygon die
     - the top's pins are placed one by one on whole tracks
   * - ``PSM-0069 Check connectivity failed on VSS``, taps and end caps
       unconnected at y = 0 and along the notch
     - rows on the die boundary
     - a margin of 0.432 um in x and 2.16 um in y (8 rows, 45 M4 tracks)
   * - ``MPL-0034 Cannot place u_frontend ... outside of the core``
     - the core snaps to the row grid, so a margin off that grid cut the
       partitions
     - the margins above, on both grids

The die is 314.496 x 206.28 um with a notch of 169.668 x 98.28 um. After
placement every setup violation was on ``scan_en``, which the flow frees from
its case analysis and which then had 800 ps to reach the enable trees inside
the partitions::

    u_tile3/scan_en (aca_tile)             60.77  198.51 -137.73 (VIOLATED)
    u_frontend/scan_en (aca_frontend)      65.06  158.46  -93.40 (VIOLATED)

The flow now bounds the freed ``scan_en`` and ``scan_mode`` by 5,000 ps, half
the shift cycle, at every level (top-3, tile-4, frontend-3).

``signoff run --early`` on the placed top then found the tiles' ``upd_op[2]``
pins unconstrained: the front end ties that output low, because revision A0
issues no operation above 3, and its timing view has no arc for it. Both top
SDCs now hold the pins at 0 by case analysis, and ``constrained`` passes.

.. list-table:: Top placement at the slow corner (estimate: partitions by their placed abstracts, ideal clocks)
   :header-rows: 1

   * - Run
     - ``scan_en`` in the flow
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - top-2
     - 800 ps cycle
     - -137.73
     - -592.55
     - +11.43
   * - top-3
     - bounded by 5,000 ps
     - +33.27
     - 0
     - +11.02
   * - top-4
     - bounded by 5,000 ps, front end from frontend-4
     - +12.24
     - 0
     - +10.93

In top-4 the worst path runs from the port ``m_axis_tready`` to
``u_export.m_axis_tdata[13]$_DFFE_PP_``. The own cells fill 24.7% of the core
that the partitions leave free, no cell is SLVT, and ``make check-aca_top``
passes. Flat timing across the partitions was not run.

top-3 had not rerun its placement when only the front end's timing view
changed, because the placement digest left the partitions' views out. It now
includes them, and top-4 is the placement on the current views.

``make early-aca_top`` on top-4 passes lock, placement, constrained and
exceptions. It fails sdc only on the scan ports in func, which
``signoff/aca_top.toml`` gives no ``[[timing.port]]`` entry::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS); scan_in[4]: ...
