frontend-tree-1: clock tree of the front end
============================================

The front end's first clock tree, on its placed database of 11,563 cells, did
not get through repair. Hold repair stopped at the buffer limit (RSZ-0060) after
2,417 hold buffers, with 1,769 endpoints still short, so no 4_cts.odb was
written. The figures right after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - slow
     - -103.3
     - -1,380
     - -39.9
     - -9,794
   * - fast
     - -2.9
     - -2.9
     - -46.0
     - -12,684

Most hold misses are the SRAM write pins of the report queue. Their data comes
from flops behind the 26 clock gates, which sit about 125 ps into the tree at
the fast corner, while the SRAMs are clocked at about 160 ps and need 50 ps of
hold::

    g_flow[9].u_gate.u_icg/GCLK                      80.59
    flow[88]$_DFF_P_/CLK                            124.41
    u_report.u_queue_high.u_macro/wdata_in[7]       172.48
    u_report.u_queue_high.u_macro/wclk              177.75
    library hold time                                50.00
    slack (VIOLATED)                                -63.26

That run placed each SRAM's clock buffer at the leaf buffer it copied, and the
wire from there to the queue SRAM added 36 ps. The buffer now stands at the
SRAM's clock pins (-46.0 ps in the table above). Taking the SRAMs' clock from a
point earlier in the tree would cut the rest.

The setup misses are the enables of clock gates fed from input ports
(``rpt_ready`` into ``u_report.u_beat_gate``, ``row*_ret_valid`` into
``g_return[*].u_gate``). A clock gate's CLK pin sits about 160 ps ahead of the
flops, so an input with a 650 ps budget cannot reach it. Such an enable needs
a register ahead of the gate in the RTL, or a smaller budget on those inputs.

Not checked: routing, because the stage stopped before a database was saved.
