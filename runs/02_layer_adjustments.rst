Global route: layer adjustments
===============================

The first global route cut the routing capacity by 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5. It ended with 138 gcell edges over the
adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 138 gcell edges exceed the adjusted capacity by 154 tracks;
   all have free tracks.
   [INFO GRT-9011] Tightest area (1152.0, 489.6) (1180.8, 518.4) um: 98% of
   what detailed routing can fill

The congestion report put the overflow in two places. Vertical overflow
(Metal2 and Metal4) stood in a strip 80 um wide just east of the west column,
from the top of the lower bank channel to the mirror gap (x 800 to 900 um,
y 600 to 700 um). Horizontal overflow stood in the middle of the core, where
the mirror bus crosses the correlator (x 900 to 1,020 um, y 820 to 850 um).
The channel mouth's soft blockage kept cells out of the mouth itself, so the
read return and BIST wiring of banks 2 and 3 turn north in the strip above
it, where the macros close Metal1 to Metal4 on one side. Every overflowing
edge still had free tracks, so the cut on the two lower layers, and not the
floorplan, was short of room.

Fix
---

The cut was lowered to 0.5 on Metal2 and 0.4 on Metal3, and kept at 0.15 on
Metal4 and Metal5, which carry the long buses.

=====================================  ==============  ==============
figure                                 0.65 and 0.5    0.5 and 0.4
=====================================  ==============  ==============
edges over the adjusted capacity       138             33
tracks over the adjusted capacity      154             35
edges short of free tracks             0               0
setup WNS after repair, slow           +0.721 ns       +0.768 ns
hold WNS after repair, fast            +0.084 ns       +0.090 ns
=====================================  ==============  ==============

The router stops its extra rounds once no edge is short of free tracks, and
a limit of 100 rounds gave the same 33 edges. Detailed routing on the second
setting finished with no violation in two rounds, in 30 s.
