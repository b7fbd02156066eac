Outline study
=============

The block is built on a die of 2,381.9 x 1,841.4 um (4.386 mm2), against
the goal of at most 3,470,000 um2 at an aspect from 1.2 to 1.4. This study
placed and routed globally several macro arrangements at the goal and above
it, to find a smaller outline that routes. A smaller die was to be taken
only if it left no global-route overflow, kept setup WNS after global route
at -0.3 ns or better, and stayed at or under 3.95 mm2, a tenth less than
the present die.

Each trial ran the flow's stages from the floorplan through the clock tree
on four threads, with only ``flow/floorplan.tcl`` changed, and then
``scripts/groute_trial.tcl`` on the clock-tree database. That script takes
the global-route stage's layers, layer adjustments (0.45, 0.35, 0.1 and 0.1
on met1 to met4) and 15 rounds of rerouting, and leaves out the stage's
repair and antenna steps. Slack is at ss_100C_1v60 on global-route
parasitics. Utilization is by the plan's definition on the clock-tree
database, before the repair and the antenna diodes of the later stages:
the committed floorplan stands at 18.6% there and at 20.4% routed. Every
macro top edge lay on the 6.9 um routing grid, and rows under 14 um were
cut.

Arrangements
------------

The ten macros fill 2,601,589 um2 of a goal core of about 3.35 mm2. Their
widths leave one way to share them among rows of a core at most 2,173 um
wide (aspect 1.4): three small macros and one large macro (2,049.0 um) in
one row, and three large macros (2,049.3 um) in each of two others. Two
rows are too wide, and four rows (at least 1,696 um of macro height) do
not fit under 1,668 um, the goal core's height at aspect 1.2. Columns of
three stacked macros need four columns, 2,504.6 um of macro width, so they
fit only on a die of about 4.8 mm2 at aspect 1.4, larger than the present
one. At aspect 1.2 the goal core (2,009 um) is narrower than a row, and at
1.3 (2,093 um) the rows would keep gaps of 15 and 22 um, so every trial at
the goal used aspect 1.39, the widest core within the goal, of
2,164.8 x 1,545.0 um. The arrangements therefore differ in the order of
the rows, the place of each macro in its row and the spread of the spare
width.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Rows, north to south
     - Spare width
   * - A, three rows
     - the present rows: ``u_ram_rdisp``, ``u_ram_above_int``,
       ``u_ram_above_disp``, ``u_ram_sweep1``; ``u_ram_sweep0``,
       ``u_ram_seg0``, ``u_ram_seg1``; ``u_ram_seg2`` to ``u_ram_seg4``,
       with the present orientations
     - equal gaps
   * - B, plane unit in the middle
     - ``u_ram_sweep0``, ``u_ram_seg0``, ``u_ram_seg1``; ``u_ram_seg2`` to
       ``u_ram_seg4`` (MX); the row of four at the south, read pins up
     - equal gaps
   * - C, one channel
     - as A, with ``u_ram_sweep1`` at the west end of row 1, and
       ``u_ram_sweep0`` and ``u_ram_sweep1`` in R0
     - one channel east of the west macro of every row, 20 um gaps
       elsewhere
   * - D, centre gap
     - A's rows 1 and 2 swapped, so that the row of four lies in the middle
     - row 2 gets one gap at the middle of the die, 20 um gaps elsewhere

B puts the 8-bit memories, which bring the fewest pins across a row, in the
row whose gaps are narrowest, and the segment memories on both sides of the
plane unit's band. C gathers the spare width of each row into one channel
aligned through all three rows. D was drawn after the first step of A, whose
overflow stood over the middle of row 2, and was not run at the goal.

Results
-------

At the goal die of 2,196.04 x 1,577.60 um (3.464 mm2, aspect 1.392), with
bands of 71, 82 and 82 um and gaps of 39 um in the row of four:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Utilization
     - Overflow, met1 / met2 / met3 / met4
     - Total
     - Setup WNS (ns)
     - Wire (um)
   * - A
     - 39.9%
     - 8,661 / 11,896 / 3,986 / 1,673
     - 26,216
     - -0.910
     - 2,968,890
   * - B
     - 39.8%
     - 13,790 / 21,947 / 4,690 / 6,247
     - 46,674
     - -1.186
     - 3,082,499
   * - C
     - 39.8%
     - 7,207 / 14,605 / 5,011 / 2,283
     - 29,106
     - -0.572
     - 2,975,611

.. image:: images/outline-rows-goal.png
   :width: 440

.. image:: images/outline-plane-middle-goal.png
   :width: 440

.. image:: images/outline-one-channel-goal.png
   :width: 440

The pictures show A, B and C in that order. In all three the overflow
covers the middle third of the die from the north band to the south band,
over the middle macros of every row. B is worst: its row of four lies at
the south edge, two rows from the validation unit that reads
``u_ram_rdisp``, and the sweep engine's memories are split between the
north and south rows. Routed, the standard cells of the second routed pass
would fill 45% of this core outside the macros, the plan's target.

A, the best at the goal, was then stepped up to 3.95 mm2 at three aspects,
and C and D were tried beside it.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um)
     - Area (mm2)
     - Aspect
     - Utilization
     - Overflow, met1 / met2 / met3 / met4
     - Total
     - Setup WNS (ns)
     - Wire (um)
   * - D
     - 2,282.98 x 1,640.16
     - 3.744
     - 1.392
     - 29.2%
     - 3,745 / 8,314 / 2,091 / 951
     - 15,101
     - -1.075
     - 2,953,206
   * - D
     - 2,342.78 x 1,683.68
     - 3.944
     - 1.391
     - 24.8%
     - 1,686 / 4,429 / 1,146 / 563
     - 7,824
     - -2.390
     - 2,938,323
   * - A
     - 2,342.78 x 1,683.68
     - 3.944
     - 1.391
     - 24.5%
     - 338 / 1,089 / 575 / 257
     - 2,259
     - -2.065
     - 2,621,454
   * - A
     - 2,265.96 x 1,740.80
     - 3.945
     - 1.302
     - 24.4%
     - 325 / 492 / 334 / 20
     - 1,171
     - -1.445
     - 2,467,391
   * - A
     - 2,185.92 x 1,806.08
     - 3.948
     - 1.210
     - 24.2%
     - 392 / 7,117 / 399 / 1,238
     - 9,146
     - -2.088
     - 2,638,629
   * - C
     - 2,265.96 x 1,740.80
     - 3.945
     - 1.302
     - 24.2%
     - 590 / 4,935 / 706 / 582
     - 6,813
     - -0.897
     - 2,590,970
   * - present floorplan
     - 2,381.88 x 1,841.44
     - 4.386
     - 1.293
     - 18.6%
     - 3 / 0 / 137 / 2
     - 142
     - -0.856
     - 2,433,064

The last row is the committed floorplan through the same stages and script,
as the reference for the others. On eight threads the global-route stage of
the second routed pass left no overflow on it, and here, placed and routed
on four threads, it left 142, so a count of this size lies within the
spread between runs. Its slack agrees with that stage's first global
route to the picosecond.

The tool's lines for A at 3.945 mm2::

    floorplan: arrangement A, core 2234.68 x 1708.16 um, die 2265.96 x 1740.80 um, 3944583 um2, aspect 1.302
    floorplan: bands north 123.7, 1 136.2, 2 136.2, south 22.5 um
    floorplan: row at 1600.80 um, gaps 61.9, 61.9, 61.9 um
    floorplan: row at 1014.30 um, gaps 92.7, 92.7 um
    met1            205705         75015           36.47%             3 /  0 / 325
    met2            217858         88449           40.60%             0 /  3 / 492
    met3            230019         81972           35.64%             4 /  0 / 334
    met4            148514         26222           17.66%             0 /  1 / 20
    Total           802096        271658           33.87%             7 /  4 / 1171
    [INFO GRT-0018] Total wirelength: 2467391 um
    timing: setup ss_100C_1v60 wns -1.445 tns -153.36, hold ff_n40C_1v95 wns -0.297 tns -11.56 ns

.. image:: images/outline-rows-3945.png
   :width: 440

.. image:: images/outline-centre-gap-3944.png
   :width: 440

Diagnosis
---------

At 3.95 mm2 the overflow of A stands in two places (first picture): a
bundle of vertical wires over ``u_ram_seg0``, the middle macro of row 2,
between bands 1 and 2, and the mouth of the gap east of it in band 1. A row
of three large macros covers the middle of the die at any spread of its
spare width, since the middle macro spans 683 um and the spare width is at
most 262 um, so the traffic between the sweep engine and the plane unit
meets a macro there. A taller core at the same area (aspect 1.30 against
1.39) halved the overflow although it narrowed the gaps from 88 and 131 um
to 62 and 93 um: the traffic that reaches a gap runs along the bands, and
bands of 124 to 136 um carried it better than bands of 108 to 117 um. At
aspect 1.21 the gaps (35 and 53 um) became the limit: nets crossed rows 1
and 2 over the macros, and most of the overflow was on met2. C's one
channel per row, 146 to 165 um wide at 3.95 mm2, lies west of the middle,
so the traffic elsewhere crossed row 2 over ``u_ram_seg0`` and
``u_ram_seg1`` and crowded the channel's mouth in band 1.

D opened the middle of row 2 with a 222 um gap, but the overflow moved
(second picture): a bundle over ``u_ram_seg0``, now the middle macro of
row 1, the mouths of the centre gap in band 1, and a block over
``u_ram_sweep1`` at the east end of row 2. It left more than three times
the overflow of A on the same die.

In most trials the worst setup endpoints are registers of the input skid
buffer (``u_stream_in/s_axis_tready``, the head pointer and the next
coordinates), which the flow repairs after global route. In D at 3.95 mm2
they are the write data inputs of ``u_ram_seg1``, whose nets detour around
the overflow. The slack was -0.86 ns on the present die and -0.57 to
-2.39 ns on the others, so no trial reached -0.3 ns before repair, the
present floorplan included.

Decision
--------

No outline at or under 3.95 mm2 routed without overflow, and the smallest
overflow there (1,171, A at aspect 1.30) is eight times that of the present
floorplan in the same script. The present floorplan is kept, and the die
area stays over its goal.

Not run: arrangement D at the goal, detailed routing and the repair and
antenna steps of any trial, and B with its gaps under placement blockages
(at the goal its bands alone would have held the cells at a density of
0.50, just over the placement density, so the floorplan left the gaps open).
The router's congestion report stopped at 20,000 regions for A and B at
the goal, so their pictures show part of the overflow only.

Later trials
------------

After release 1.0 the study went on with the levers that it had left alone
(run: area-recovery trials): the gaps free of rows and of all but one strap
pair, each gap sized by the tracks that cross it, the bands by their
horizontal traffic and the band straps at twice the pitch, judged through
the whole global-route stage with the clock guides lifted. Arrangement A at
aspect 1.30 then routed globally without overflow at 4.21 mm2, with setup
and clock figures better than the release floorplan's under the same
script, and overflowed at 4.04 and 4.10 mm2.
