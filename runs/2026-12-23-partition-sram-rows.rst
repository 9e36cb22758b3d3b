Partition SRAM rows and the first global routes
===============================================

Runs r1 to r6 of the partition, at commit 2491f8f with the flow changes of
this record applied in turn. Each run went from synthesis to global
routing; only r6 went on to detailed routing.

Cause
-----

The first global route of the partition stopped with congestion:

.. code-block:: text

   [WARNING GRT-1285] 593 nets must cross the edge of the area from (0.0, 0.0)
   to (1311.4, 532.8) um, but at these settings the router counts 260 tracks
   across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (532.8, 504.0) (561.6, 532.8) um: 176% of what
   detailed routing can fill; 3.0% of the die is above 100%.

The three SRAM rows were stacked along the south edge with their pins facing
north. The SRAMs block Metal1 to Metal4, so the buses of the two lower rows
(about 250 nets each) reached the lane logic only through the exits at the
ends and the middle of the rows above, 110 um wide in all.

Fixes
-----

Slot 2's row moved to the north edge with its pins facing south, so only slot
0's buses pass another row. A net count across the gap's edge, written for the
purpose, then showed that other cells filled the gap between the south rows and
that repair gave each constant SRAM pin its own tie cell far from the SRAM.
Slot 0's output registers, clock gates, SRAM tie cells and the buffers that
drive only them were given an exclusive region over the whole gap, slots 1 and
2 an inclusive 40 um band on their pin side, and the exits beside both south
rows placement blockages. The row pitch came down from 211.68 um to 181.44 um.
The thin obstructions on the reserved Metal4 and Metal5 lines were moved from
global to detailed routing, because global routing counted several tracks lost
to each (Metal4 capacity fell from 261,491 to 159,798).

=====  ===========================================================  ==============  ==================
run    change                                                       nets / tracks   die above 100%
=====  ===========================================================  ==============  ==================
r1     three rows stacked in the south                              593 / 260       3.0%
r2     slot 2's row on the north edge                               447 / 330       1.9%
r3     slot 0's gap exclusive to its registers, pitch 181.44 um     507 / 380       5.3%
r4     SRAM tie cells in the slots' groups                          523 / 380       4.0%
r5     gap exclusive over its whole width, reserved obstructions    442 / 299       16.5%
r6     reserved obstructions at detailed routing only               none            overflow 16 edges
=====  ===========================================================  ==============  ==================

r6 routed with no violation after seven passes of the detailed router.
