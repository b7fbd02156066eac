Trial global route of the first floorplan
=========================================

The first full-size floorplan followed the plan: three macro rows, bands
between them sized by the cell area of the units that each holds, and the
core sized for 45% utilization by the plan's definition from the synthesized
cell area times a growth allowance of 1.35. The placed database of that run
was routed globally on met1 to met4 with layer adjustments of 0.45, 0.35, 0.2
and 0.1. The map of overflowing routing cells below was drawn from the
router's congestion report by ``scripts/congestion_map.py``.

.. image:: images/trial-global-route-overflow.png
   :width: 600

What the tools reported
-----------------------

Floorplan::

    floorplan: cells 206746 um2 x 1.35 / 0.45 + macros 2601589 um2 = core 2201 x 1466 um
    floorplan: bands north 60.2, 1 68.3, 2 28.0, south 23.3 um

Placement (scan flops swapped in, taps placed)::

    timing: setup ss_100C_1v60 wns -0.080 tns -0.20, hold ff_n40C_1v95 wns 0.078 tns 0.00 ns
    Design area 2860300 um^2 89% utilization.

Global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            162641        114671           70.51%             5 /  2 / 13972
    met2            139781        105728           75.64%             1 /  7 / 16018
    met3            109897         58537           53.27%             5 /  1 / 1833
    met4             66123         22782           34.45%             1 /  3 / 886
    Total           478442        301718           63.06%            12 / 13 / 32709
    timing: setup ss_100C_1v60 wns -2.556 tns -91.05, hold ff_n40C_1v95 wns 0.104 tns 0.00 ns

The worst setup paths after global route end on the read address pins of
``u_ram_sweep1`` (-7.40 ns) and ``u_ram_above_disp`` (-2.78 ns), whose nets
detour around the congestion, then in the plane multipliers of the sweep
engine (-1.47 ns).

Diagnosis
---------

The block has 0.21 mm2 of synthesized cells against the 0.52 mm2 that the
plan assumed, while the macros keep their 2.60 mm2. At 45% utilization the
macro rows take 1,280 um of the 1,466 um core height, which leaves bands of
28 to 68 um for all logic and all horizontal wiring. The placer packed the
logic at the mouths of the channels between macros, where it meets the
vertical wiring between bands. Overflow is spread over the middle third of
the die and lies on met1 and met2, the layers that the cells and the local
wiring use, while met3 and met4 are half used. This confirms review R9 for
this outline: the rows do not route when the bands are this thin.

Trials at lower utilization
---------------------------

The same netlist was then placed and routed globally with the core sized for
36% and 30%, with the gaps between macros either open to cells or closed by
placement blockages, and met1 to met4 adjusted by 0.2. Each global route took
14 to 20 minutes.

.. list-table::
   :header-rows: 1

   * - Target
     - Bands, north, 1 and 2 (um)
     - Gaps
     - Setup WNS placed (ns)
     - Overflow
     - Setup WNS after global route (ns)
   * - 45%
     - 60, 68, 28
     - open
     - -0.080
     - 32,709
     - -2.56
   * - 36%
     - 90, 97, 40
     - open
     - +0.530
     - 14,390
     - -5.49
   * - 36%
     - 90, 97, 40
     - blocked
     - +0.588
     - 14,143
     - -3.60
   * - 30%
     - 119, 126, 52
     - open
     - +0.014
     - 9,996
     - -7.32
   * - 30%
     - 119, 126, 52
     - blocked
     - +0.319
     - 4,849
     - -2.66

Even at 30% with the gaps blocked, almost all remaining overflow lies in
routing cells of no capacity over ``u_ram_seg0`` and ``u_ram_seg3``, the
middle macros of rows 2 and 3, and over the middle of row 1: nets that cross
a row take the straight way over a macro because the two or three gaps of
the row cannot carry them. The traffic between the bands is larger than the
gaps' tracks at any of these utilizations. Every segment memory is read and
written by the accumulator, and its read and write pins lie on opposite
faces, so each of the five words crosses a row once, besides the plane words
that the sweep engine reads across row 2 and the accumulate bus from the
validation unit across rows 1 and 2.

Fix for the next run
--------------------

Lower utilization alone does not make the rows route, so the floorplan
stays at the 45% target for now. The next floorplan must cut the traffic
across the rows: macros of one segment word placed so that the word's adder
sits where both its read and its write pins can be reached, wider gaps at
the middle of each row where the traffic is, or macro rows along the core's
edges with the logic in one region between them. Each is judged by trial
global route before the floorplan is fixed.

Not checked: detailed routing, the clock tree, and repair of slew and
timing, none of which this trial ran. Utilization by the plan's definition at
placement was 41.4% (258,711 um2 of cells, scan flops and taps over
625,077 um2 of free core).
