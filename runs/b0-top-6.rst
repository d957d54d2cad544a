b0-top-6
========

The B0 top rebuilt from synthesis on the views of b0-tile-2 and
b0-frontend-2, from the patched tree of commit 5076c04. Its tree stage orders
the scan chains by clock leaf and repairs hold with buffers alone (the top's
settings name no hold cells). It does not carry the SRAM hold margin of
``eco/b0/67``, which touches only the partitions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Hold buffers
     - Notes
   * - clock tree
     - +3.7 ps
     - +12.0 ps
     - 880
     - links between leaves 3,584 to 695, chain wire 13,689 to 18,515 um
   * - shift hold
     -
     - +12.0 ps (shift)
     - 18
     -
   * - global route
     - +6.1 ps
     - +12.0 ps
     - 34
     - no overflow after the router's extra iterations
   * - final
     - +18.7 ps
     - +9.4 ps (shift +12.1 ps)
     -
     - the swap ECO found func met and left the database as routed

b0-top-5 reached +2.5 ps and +5.7 ps, and b0-top-1's tree stage alone
inserted 4,055 hold buffers. This build holds 932 (67.9 um2), 827 of them on
scan links between the export entries' gated trees. Detailed routing at 12
threads was clean after seven passes (6,360, 841, 547, 6, 2, 2, 0; b0-top-5:
7,283, 1,040, 819, 27, 0) in 1 h 34 min from the end of global routing,
beside the partitions' sign-off runs (b0-top-5: 2 h 0 min). The top's own
cells come to 3,002.2 um2 without fill (area by origin in
``doc/floorplan.rst``).

Flat timing
-----------

``make flat-timing`` in the B0 tree meets setup (+3.4 ps at SS), hold
(+5.2 ps at FF, the front end's flag table read enable), slew and load in all
four sessions, and fails the boundary spread at every boundary in both
corners:

.. code-block:: text

   partition   clock    registers earliest_ps  latest_ps  inside_ps outside_ps  skew_ps
   u_frontend  core_clk   1423      398.6      454.5      444.2      434.6     56.0
   u_tile0     core_clk    252      398.6      450.1      427.7      440.6     51.5
   u_tile1     core_clk    253      398.6      459.3      430.9      443.0     60.7
   u_tile2     core_clk    253      398.6      459.3      440.2      442.4     60.7
   u_tile3     core_clk    253      398.6      448.8      423.2      442.4     50.2
   flat: func SS setup 3.4 ps (tns 0.0) hold 26.5 ps (tns 0.0), 5 boundaries over 30 ps, 0 limit violations

At FF the boundaries read 32.5 to 42.5 ps. The earliest register of every
boundary is the top's ``u_reset_control.frontend_rst_n`` at 398.6 ps, 36 ps
ahead of the top's mean, which drives the registered reset of every
partition. The latest are the tiles' scan chain heads,
``u_weight_table.g_class[14].bytes_value[3]``, on a clock gate's tree at
459.3 ps, and the top's ``u_export.m_axis_tdata[46]`` at 454.5 ps. The
chain head is the flop that placement put nearest the tile's ``scan_in[3]``
and is the same as in b0-top-5; the reset register's leaf and the top's
branch balance are new with this build's top placement, which follows the
partitions' new views. The run shows that the boundary spread is set by
single registers at both ends, which neither the partitions' trees nor the
top's balance of the branches holds to a budget.

Sign-off
--------

``make b0-signoff-run-aca_top SIGNOFF_JOBS=6``, without ``--record``, from
18:41 to 19:42:

.. code-block:: text

   figures: ... cell_area_um2=2879.7 wire_length_um=1.8711e+05 power_mw=375.46 setup_slack_ns=0.020365 hold_slack_ns=0.009386 ...
   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/aca_top/6_final.odb
   FAIL  levels       0 of 2 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 2879.7, recorded as 3211.2 (within 64.2)
           fail setup_slack_ns: 0.020365, recorded as 0.003164 (within 0.016)
           fail wire_length_um: 1.8711e+05, recorded as 2.3858e+05 (within 4.77e+03)
   SIGNOFF FAIL aca_top-b0 (not signed off): 28 passed; failed: frozen, levels, record; not applicable: antenna, rebuilt, faults

The 28 other checks pass, clocks, DRC, LVS, IR, power and gate-level
simulation among them. ``frozen`` compares with A0's final top, which was not
rebuilt that day, and ``levels`` reads the partitions' runs, which fail only
their ``record``. Against b0-top-5 the top's power is 0.3% lower (376.51 mW)
and its cell area 10.3% lower (3,211.2 um2).

Scratch tree stages after the run
---------------------------------

Two changes were tried on copies of this run's placement, at the tree stage
only:

- Scan chain ends off the clock gates' trees: a chain whose head or tail is
  a gated register takes the nearest ungated register of the chain within
  80 um in its place. In the B0 tile this moves chain 3's head from
  ``u_weight_table.g_class[14].bytes_value[3]`` to ``address[1][0]`` (58 um),
  with hold +12.0 ps at FF after the tree stage's repair. At the top the
  heads and tails of chains 1 to 3 move from export entry registers to
  ``u_export.skid_data`` and ``m_axis_tdata`` registers. This is now part of
  ``scan_order.tcl``.
- The top's registers on paths to or from a partition pin, moved to the
  ungated leaf within 30 um whose registers lie nearest the top's mean, two
  at most to a leaf. The script measured each register's late arrival (the
  export's boundary registers at 489 to 499 ps at SS) against the mean of
  the early and late arrivals (461 ps), which the derates put about 5% of the
  latency lower, so every leaf in reach looked too late and each move gained
  about 1 ps; it then stopped on a register with no arrival at SS. The
  comparison was of unlike figures, so the attempt says nothing of the top's
  tree, and it was dropped.
