b0-top-4
========

A rebuild of the revision B0 top from the tree stage on clean-1's B0
placement, by ``make b0-top`` in clean-1's clone at commit c830193, stopped
during the global-route stage's repair. The commit adds one B0 patch to the
top's tree stage, against the clock-slew miss of b0-top-3.

Cause in b0-top-3
-----------------

b0-top-3 failed sign-off's ``clocks`` on one gated leaf of
``u_export.g_entry[44]``: 69.0 ps of slew at TT against 60 ps on 6 of its
13 registers. Read from b0-top-3's databases:

- The tree builder's H-tree leaves a leaf's buffer at its branch point.
  ``clkbuf_3_2_0_u_export.g_entry[44].entry_clk`` (BUFx12) stood at
  (41.6, 36.7) um with its sibling of the same branch, 28 um from the
  median of its registers, which lie over (32..53, 4..30) um.
- The global router gives the clock layers (M4 and up) only to clock nets
  that drive buffers. A net that drives only registers gets the signal
  layers: that leaf's guides are on M1 to M4, and its routed wire is
  23.1 um of M2, 40.8 um of M3 and 16.2 um of M4 (80 um). Over all clock
  nets of the routed top, the guides on M2 and M3 outnumber those on M5 by
  16 to 1.
- The tree stage estimates every clock wire with M5's resistance
  (19.3 ohm/um); M3 has 36.3 and M2 46.2.

Timed with M3's wire RC on b0-top-3's tree-stage database, the leaves read
at most 59.6 ps at SS, that leaf the worst; the next were 47.7 ps
(``g_entry[28]``) and 44.7 ps (``g_entry[37]``), whose routed slews were
38.3 and 35.4 ps at TT. All 6 pins that sign-off read over 60 ps are on
that one leaf.

The change
----------

After the tree builder, a leaf whose registers see more than 40 ps of slew
at SS with M3's wire RC gets its driver at the median of its sinks, if that
lies more than 5 um away. The branch above it then carries the extra wire on
the clock layers, and the split of long wires that follows counts from the
new place. On b0-top-3's tree-stage database this moved three drivers (15,
15 and 28 um), and the worst leaf read 39.5 ps so estimated.

In this run the tree stage moved six drivers (14 to 28 um) and passed:
setup +10.5 ps at SS and hold +12.0 ps at FF (b0-top-3: +10.2 and +12.0).

Why it was stopped
------------------

The global route stage began at setup -429.5 ps and hold -160.0 ps at SS
(b0-top-3: -16.3 ps and met), and its repair stalled at -157.2 ps on the
same 47 endpoints. Global routing repeated on a scratch copy of the tree
stage's database, with parasitics from the global routes, shows the cause:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        7   14.1   24.7   37.1  481.7 ^ clkbuf_3_5__f_u_export.g_entry[37].entry_clk/Y (BUFx12_ASAP7_75t_L)
        1    8.5   35.6   45.5  527.2 ^ clkbuf_split_30/Y (BUFx4_ASAP7_75t_L)
        1   49.6  166.5   66.0  593.2 ^ clkbuf_split_31/Y (BUFx4_ASAP7_75t_L)
        2    3.5   33.4  194.1  787.3 ^ clkbuf_split_32/Y (BUFx4_ASAP7_75t_L)
                   33.5    0.7  787.9 ^ u_export.g_entry[37].beat[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                              -429.5   slack (VIOLATED)

Two registers of ``u_export.g_entry[37]`` lie at x = 0.7 um, y = 150 and
165 um, in the 3.7 um channel between the die's west edge and the front
end, 106 um from their leaf's driver. Their split chain put its second
stage at (2.2, 132.6) and its last at (1.9, 158.0), both in that channel.
The net between them (25 um apart) is a clock net that drives a buffer, so
it gets the clock layers, whose tracks in that channel are taken: its
global route went up the channel to y = 202 um, east along the front end's
north edge to x = 56 um, down its east edge and back west along its south
edge, about 290 um. b0-top-3 had the same two stages at (1.4, 135.0) and
(1.9, 158.0), and its route happened to fit.

The fix, in the same patch (commit d134dff): no split stage and no moved
driver stands in a channel under 5 um between a partition and the die's
edge (seven such channels in the top). A point in one moves to 1.5 um
outside the channel's end nearest its own driver, so that the leaf below
it, on the signal layers, runs along the channel. The top was rebuilt from
the tree stage with it as run b0-top-5.
