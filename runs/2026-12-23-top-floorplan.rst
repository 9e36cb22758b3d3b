Top floorplan: partitions' pins and the southwest block
=======================================================

Runs t1 to t4 of the top, each on the partition abstract of the same
session, from synthesis to global routing (t4 to detailed routing).

Cause
-----

With the partitions' pins split over the two edges of their northeast
corner, the first global route of the top stopped with congestion:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1267.2, 1065.6) (1296.0, 1094.4) um: 1601% of
   what detailed routing can fill; 18.7% of the die is above 100%.
   [WARNING GRT-1285] 1423 nets must cross the edge of the area from (496.8, 0.0)
   to (1303.2, 3145.0) um, but at these settings the router counts 282 tracks
   across it, so the route can't finish.

Half of each partition's 256 link wires left through a channel of 25 or 29
um, and the two south-arm partitions put theirs into the same channel.
The southwest block, where placement put top logic, reached the rest of the
top region only through the 25 um channel between ``u_partition1`` and
``u_partition2``.

Fix
---

``u_partition2`` moved to the southwest corner under the west column, and
``u_partition3`` stayed in the southeast corner, which opens the 522 um south
block between them to the inner band. Every partition pin moved to the
partition's east edge, which faces the top region in the west column (R0,
MX) and in the southeast corner (MY). The ingress pins lie in the lowest
channel on the west edge, the context port and AXI4-Lite pins on the south
edge of the south block. The channels hold no cells, but for the first 200
um of the lowest one, for the ingress port registers.

=====  ==============================================  ================  ===============
run    floorplan                                       nets / tracks     die above 100%
=====  ==============================================  ================  ===============
t1     pin corner split, southwest block               2182 / 1131       26%
t2     pin corner split, partition pins reordered      1423 / 282        18.7%
t3     east-edge pins, partitions in the west column   249 / 142         1.5%
       and the southeast corner
t4     the channels kept free of cells                 none (overflow    1.0%
                                                       in 3,064 edges)
=====  ==============================================  ================  ===============

t4 routed in detail with 811 violations left, 650 of them at the south-edge
pins, where the pins stood on every track of Metal2 and Metal4, and 81 at
the egress pins, whose shapes touched the cipher keep-out's obstruction.
The south-edge pins were then placed one every two tracks, Metal2 and
Metal4 by turns, and the egress pins 0.1 um clear of the obstruction.
