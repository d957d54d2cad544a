eco-1: a routed timing ECO that keeps the routing
=================================================

The tile's routed database of run tile-route-2 missed setup by 1.7 ps on one
endpoint, and was used to build the ECO stage. Three ways were tried on a
copy of it.

Repair with buffering on the extracted parasitics crashed twice, first in
pin swapping and then in buffer removal, which reads the global router's pin
grid (``rsz::SwapPinsMove::doMove``, ``grt::GlobalRouter::getPinGridPositions``).
With sizing only and a global router started from the saved guides, repair
resized two cells and added one hold buffer, but the incremental detailed
route flagged about 197,000 violations at 30% of its first pass, over the old
wires, with fill placed before or after it and with the guides of the
unchanged nets cleared::

    Completing 20% with 0 violations.
    Completing 30% with 196992 violations.

The stage therefore swaps LVT cells on the worst setup paths to their SLVT
twins, which share footprint and pins, so that no net is routed again. The
swaps are planned on the extracted parasitics and applied in a session of its
own, because extraction drops the router's patch wires: the tile's sign-off
run on a database saved after extraction counted 9,134 minimum-area markers
on M2 to M5 and two wires missing from the GDS.

Hold misses are not repaired by the stage, which only reports them; the flow's hold margins must keep them away.
