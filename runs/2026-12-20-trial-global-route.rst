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

Fix for the next run
--------------------

The bands need height, which at this macro area can come only from a lower
utilization than 45%. The next floorplan sizes the core for routable bands
and reports utilization by the plan's definition as a measured figure, which
then stands as a miss against the 45% target. The placement density is
lowered so that cells spread along the bands instead of filling the channel
mouths.

Not checked: detailed routing, the clock tree, and repair of slew and
timing, none of which this trial ran. Utilization by the plan's definition at
placement was 41.4% (258,711 um2 of cells, scan flops and taps over
625,077 um2 of free core).
