tile-0: scan flops held at their synthesized size
==================================================

The first placements of the tile ran on its RTL before integration, in the first
outline of 112.32 x 96.12 um. The flow then barred every ``SDF*`` cell, as the
platform does for synthesis, and repair could not size the scan flops that
drive the tile's output ports. Every failing endpoint was an output with 650 ps
outside the tile, which leaves 126 ps from the clock pin::

    u_sweep_buffer.swp_data[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   66.16
    _21850_/Y (INVx1_ASAP7_75t_L)                                  93.83
    output1699/Y (BUFx6f_ASAP7_75t_L)                             146.41
    swp_data[12] (out)                                            149.69
    slack (VIOLATED)                                               -23.69

The fix keeps only the SLVT flops, the platform's small cells, ICGs and
DFFHQx4 barred in the flow, so that repair can size SDFHx1 up to SDFHx4 in LVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan flop sizing
     - WNS (ps)
     - TNS (ps)
   * - tile-0a
     - barred
     - -23.69
     - -191.88
   * - tile-0b
     - LVT sizes allowed
     - -1.42
     - -2.84

Both runs are on the early RTL and were not checked further.
