tile-3: scan enable tree and the floorplan check
================================================

tile-2 left ``scan_en`` unbuffered: its 2,294 SE pins saw a slew of 13 ns. The
SDC holds ``scan_en`` at 0 by case analysis, so neither ``buffer_ports`` nor
``repair_design`` touched the net::

    u_packet_bank.u_decode.stored_data[24]$_DFF_P_/SE  320.00 13429.18 -13109.18 (VIOLATED)

The flow's own sessions now lift the case analysis on ``scan_en`` and
``scan_mode`` after reading the SDC and give both an input delay of 0, so repair
builds the enable tree and times the shift paths. Sign-off reads the SDC as
committed. The same run moved the tile's pins to M4 alone (see top-3).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew violations
     - Utilization
   * - tile-2
     - +8.99
     - 0
     - +11.17
     - 2,294 SE pins
     - 53.5%
   * - tile-3
     - +10.32
     - 0
     - +11.77
     - 0
     - 53.8%

The worst setup path runs from ``upd_op[2]`` to ``update3$_SDFF_PP0_``. Hold is
with ideal clocks, before the tree.

``make check-aca_tile`` passes on tile-3. To show that it fails, a copy of the
placed database in ``build/aca_tile/bad/`` had one SRAM turned R90 and the pin
``ret_valid`` moved to the east edge. The check then exited with 1::

    FAIL 46 rows inside the halo of u_packet_bank.u_sram_half1_low.u_macro
    FAIL u_packet_bank.u_sram_half1_high.u_macro (MY) has its pin edge against the core edge or another macro
    FAIL u_packet_bank.u_sram_half1_low.u_macro turned R90, so its M4 pins and rails would run across their layer
    FAIL pin ret_valid at east 40.0 um, expected west 72.12 to 96.12 um
    check_floorplan: 4 failures

tile-4 followed when the flow bounded the freed test controls by 5,000 ps (see
top-2). Its LVT pass closed setup after legalization, so no SLVT pass ran, and
the slack came out at +0.82 ps (TNS 0, hold +10.84 ps, no SLVT cell). The
worst path decodes ``upd_op`` ahead of the edge-3 register::

    upd_op[2] (in)                              652.85
    input1418/Y (BUFx6f_ASAP7_75t_L)            673.99
    _23606_/Y (AND3x2_ASAP7_75t_L)              716.79
    _23607_/Y (AND3x1_ASAP7_75t_L)              746.47
    update3$_SDFF_PP0_/D                        746.51
    slack (MET)                                   0.82

The worst path between registers is the same-word loop, from
``same_word6$_DFF_P_`` to ``u_byte_bank.loop_target[12]$_DFF_P_``, at +10.04 ps.

``make early-aca_tile`` on tile-4 passes lock, placement (taps), constrained
and exceptions. It fails sdc in both modes only because
``signoff/aca_tile.toml`` gives the partition's ports no ``[[timing.port]]``
entry (budget, driver and load)::

    fail input_delay/func: core_rst_n, scan_in[0], scan_in[1] and 62 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.65] ns as written at SS)
    fail driver/func: core_clk, core_rst_n, scan_in[0] and 63 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
