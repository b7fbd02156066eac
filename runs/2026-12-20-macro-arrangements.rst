Macro arrangements tried for routability
========================================

After the trial global route, further arrangements of the three macro rows
were placed and routed globally on copies of the flow, each on two threads,
with met1 to met4 adjusted by 0.2. The committed floorplan was not changed
by these runs. Utilization is by the plan's definition, measured at global
route. Overflow is given as met1 / met2 / met3 / met4 = total.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Core (um)
     - Utilization, target / measured
     - Overflow
     - Setup WNS placed / after global route (ns)
   * - g1
     - the committed plan
     - 2201 x 1501
     - 40 / 37.4%
     - 8,629 / 12,586 / 941 / 394 = 22,550
     - +0.543 / -2.007
   * - r2d
     - gaps also at both row ends
     - 2301 x 1436
     - 40 / 37.2%
     - 22,304 / 19,689 / 3,612 / 1,107 = 46,712
     - -1.288 / -7.655
   * - g3
     - r2d with row 3 mirrored (MX)
     - 2301 x 1436
     - 40 / 37.0%
     - 21,681 / 18,777 / 2,605 / 944 = 44,007
     - -0.507 / -10.640
   * - g2
     - r2d at a lower target
     - 2301 x 1477
     - 35 / 33.1%
     - 15,333 / 17,216 / 1,811 / 735 = 35,095
     - +0.010 / -2.734
   * - h1
     - three bands of equal height
     - 2201 x 1537
     - 36 / 33.7%
     - 3,774 / 6,367 / 575 / 186 = 10,902
     - -0.664 / -3.939
   * - h3
     - equal bands, row 3 MX
     - 2201 x 1567
     - 33 / 31.2%
     - 1,858 / 3,275 / 244 / 212 = 5,589
     - -0.263 / -3.108
   * - h2
     - equal bands
     - 2201 x 1608
     - 30 / 28.3%
     - 503 / 1,736 / 200 / 51 = 2,490
     - -0.274 / -2.176
   * - h4
     - equal bands, row 3 MX
     - 2201 x 1637
     - 28 / 26.4%
     - 473 / 780 / 123 / 40 = 1,416
     - +0.110 / -1.529

Seven further runs fenced the units into their bands with placement regions.
None reached global route: with regions of several boxes the placer diverged
(GPL-0305), and with single boxes detailed placement could not legalize the
output FIFO's flops (DPL-0017, DPL-0036).

Diagnosis
---------

Bands sized by cell area leave band 2, which holds the accumulator and the
solver, the thinnest of the three, although it carries the read and write
traffic of all five segment memories. Sharing the free height equally cut
the overflow by a quarter at 36% and by half at 30%. Mirroring row 3 turns
the write ports of ``u_ram_seg2`` to ``u_ram_seg4`` up towards band 2 and
helped a little more. Gaps at the row ends made it worse, because they widen
the core and thin the bands.

The overflow that remains in the equal-band runs is one bundle of vertical
wires at the middle of the die (x from 1,030 to 1,330 um), over
``u_ram_above_disp`` in row 1 and ``u_ram_seg0`` in row 2, while the gaps
themselves do not overflow. The traffic from the north band to band 1 and
from band 1 to band 2 gathers at the middle, where a row of three 683 um
macros has no gap: the nearest is about 340 um away.

.. image:: images/equal-bands-30-overflow.png
   :width: 500

Next
----

A gap at the middle of each row that carries traffic: for example the row of
four macros, whose middle gap lies at the centre, in the middle of the die.
Then routability-driven placement with the equal bands, and working region
fences so that each unit sits in the band sized for it. On the present
trend, no overflow with the plan's three rows needs about 25% utilization,
far from the 45% target, so a new topology is the more likely answer.
