Partition trial global route
============================

Run ``part_route_trial`` at commit 80334f9, ``make route-trial part-images`` on the database of
:doc:`part_m1`. The route used M2 to M6 with a quarter of each layer held back for the detailed router, as
the kit's flow does.

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2       529167     45491   8.60%
   M3       785196    187758  23.91%
   M4       582411    111737  19.19%
   M5       784155    131978  16.83%
   M6       537012     84416  15.72%
   Total   3217941    561380  17.45%   overflow 0 on every layer

The first pass overflowed 14,204 tracks and the router's later passes cleared them all. The design review of
the plan asked whether the row-buffer columns leave room for their pins. The 8 um channels between the columns
stay at 26 to 43% vertical use, and no gcell on a row-buffer pin edge reaches 90%. The one hot spot is a
north-south strip just west of the vector-store macros (x 123 to 130 um, y 104 to 134 um, 95 to 97.5% vertical),
where the store's west-facing pins meet the lane logic and the nets from the pin band, with M5 partly taken
by straps. The congestion map is ``doc/images/sgm_part_congestion.png``.

Nothing was changed after this run. If detailed routing struggles there, the store macros can move a few
microns east or take a wider keep-out on their pin side. No detailed route was run, so routability rests on
the global route alone.
