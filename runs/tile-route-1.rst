tile-route-1: the row tile routed, and the input registers' hold
=================================================================

The tile-5 placement was carried through the back end with the tile-tree-1
tree: clock tree, functional repair at the slow and fast corners, hold repair in
shift mode, global routing with repair, decap and fill, detailed routing and the
final views. Global routing left no overflow (M3 at 46%, M2 at 38%), and
detailed routing ended with 0 violations after 24 minutes on 6 threads. The
GDS streamed with only the SRAMs empty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Area (um2)
   * - 4_1_cts
     - -9.6
     - -24.1
     - -4.8
     - -28.2
     - 4,468
   * - 5_1_grt
     - +4.6
     - 0
     - -12.1
     - -259.9
     - 4,467
   * - 6_final
     - -6.0
     - -19.5
     - -13.9
     - -297.4
     - 4,467

Setup is at the slow corner and hold at the fast one, functional mode. The
final row uses parasitics that OpenRCX extracted. Sign-off read the same
figures (``--only`` the layout and timing groups), and failed only ``slack``::

    fail setup/func/SS: -0.005999 ns, same_word6$_DFF_P_/QN to u_byte_bank.loop_target[9]$_DFF_P_/D; 4 of 5230 endpoints miss
    fail hold/func/FF: -0.013955 ns, upd_random[12] to random3[12]$_DFF_P_/D; 54 of 5230 endpoints miss
    fail hold/shift/FF: -0.013955 ns, upd_random[12] to random3[12]$_DFF_P_/D; 54 of 5230 endpoints miss

Shift mode misses hold on the same input registers and ``reset_n``. Four scan
inputs miss too, by 1.0 to 2.4 ps (``u_sweep_buffer.swp_valid`` and three flops
of ``u_packet_bank.u_increment.below``).

The hold misses are the registers that take an input straight from its port
(``random3``, ``length3``, ``address3``, ``op3``, ``bucket3``). For them the
budgets leave almost no window. The input may change 0 ps after the mean clock
arrival and arrive 650 ps after it, and the 5% derates apply to about 190 ps
of tree at the slow corner and 115 ps at the fast one. No cross-corner credit
is given between the reference pin and the capturing flop. At global routing,
``random3[29]`` had 4.6 ps of setup to spare at the slow corner while
``random3[2]`` missed hold by 12.1 ps at the fast one. One BUFx2 adds about
13 ps at the fast corner and 27 ps at the slow one, so repair removed 150
buffers for setup and put 85 back for hold without closing either.

The setup misses are the same-word loop into ``u_byte_bank.loop_target``
(register to register), which was +5.6 ps at global routing and lost 12 ps to
extraction.

Sign-off's drc and lvs passed on the streamed GDS. The deck ran on 36 of the
die's 90 windows, and its 11,878 markers lie in 13 rules that stock blocks break
too. lvs took the SRAMs as black boxes. Not checked in this run: power, ir,
antenna and the function and logic groups.
