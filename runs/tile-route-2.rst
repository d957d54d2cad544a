tile-route-2: the tile to GDS and its first whole sign-off run
==============================================================

The tile was rebuilt from placement with the decoded operation register
(commit 9372763) and the 20 ps minimum delays on its ports (commit 05e0f58),
then taken through the tree, routing and the final views with THREADS=4.
After the tree, setup was +3.1 ps at SS and hold +12.0 ps at FF; after global
routing +0.0 and +2.8 ps. Detailed routing ended with no violation.

``signoff run signoff/aca_tile.toml`` on the result (24 checks passed)::

    FAIL  slack        32 of 36 items passed
          fail setup/func/SS: -0.001701 ns ... same_word6$_DFF_P_/QN to u_packet_bank.loop_target[12]$_DFF_P_/D
          fail hold/shift/FF: -0.016221 ns ... upd_length[0] to length3[0]$_DFF_P_/D; 45 of 5230 endpoints miss
    PASS  equiv, rtl, gatesim, ir (0.85% against 1%), drc, lvs, clocks, electrical, routing
    FAIL  structure    fail drivers: scan_out[0] ... scan_out[3]
    FAIL  mutants      23 of 30 caught (the tile's own draw); control 80%
    ERROR record       runs/signoff.csv has no row for aca_tile

Functional-mode hold is clean since the minimum delays; shift mode still
misses because its SDC gives partition inputs a 0 ps minimum. The doubly
driven scan outputs came from synthesis buffers behind the RTL's constant
outputs, which stitching left in place; flow/stitch.tcl removes them since
commit 64c8bd5, and the tile has not been rebuilt since. Power on the
workload is 83.5 mW, 75 mW of it in the SRAMs (an estimate: typical-only SRAM
views and the stated macro power).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF func (ps)
     - Hold FF shift (ps)
     - DRC
     - IR drop
   * - tile-route-1
     - -6.0
     - -13.9
     - -14.3
     - 0
     - not run
   * - tile-route-2
     - -1.7
     - clean
     - -16.2
     - 0
     - 0.85%
