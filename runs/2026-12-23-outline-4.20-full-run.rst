Outline 4.20 full run
=====================

Round 2's outline 4.20 (2,336.8 x 1,800.6 um, 4,207,736 um2, aspect 1.298)
passed the global-route test of the area-recovery trials. One clean
``make signoff SIGNOFF_ARGS=--record`` then built it from an empty build
folder on eight threads. It ran on a branch of its own, commit ff22453 with
outline 4.20 made the default of the flow and of both sign-off
configurations and release 1.0's kept views moved aside, so that the run
stood for a release of the new outline; ``make signoff FLOW_OUTLINE=4.20``
on main builds the same layout. It started at 19:36 and ran both
revisions to their sign-off and own checks. The base routed clean and passed
sign-off's timing, layout, DRC and LVS checks, but its clock insertion
missed the cap, so the outline did not become the default and main keeps
release 1.0's. The run counts as the fourth round of the area recovery.

The global-route stage repeated round 2's trial exactly (no overflow,
2,301,833 um of wire, setup +0.468 ns after the stage). Detailed routing
ended with no violation, as in release 1.0.

Verdicts
--------

::

    SIGNOFF FAIL drv (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, levels, faults, record
    clock: FAIL (15.78 s), see build/own_checks/drv/clock.log
      miss: clk insertion 3.174 ns over 3.0 ns
    sram_power: FAIL (0.39 s), see build/own_checks/drv/sram_power.log
    OWN CHECKS FAIL: 2

Three things failed on the base:

- The clock insertion, 3.174 ns at ``u_sweep/u_plane/mean_delay[0][55]``
  against 3.0 ns, on sign-off's extraction at ss_100C_1v60 (own check).
- The rebuilt check: ``rebuilt.committed: there is no file
  handoff/drv/*.lef``. The branch had moved release 1.0's kept views to
  ``handoff/outline-1.0``, and a first build of an outline has no kept views,
  so its rebuilt check cannot pass until they are committed. This is a fault
  of the candidate's configuration, not of the layout.
- ``sram_power``, which could not open ``signoff/supply-$outline.toml``: it
  read the configuration's included paths without the outline. It now
  substitutes the configuration's variables as sign-off does.

The stepping ECO on that base stayed within its limits and its sign-off
failed on the rebuilt check alone, for the same reason; its own checks
failed on the same two items (the frozen clock tree at 3.166 ns on the
stepping's extraction, and ``sram_power``)::

    SIGNOFF FAIL drv_eco (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record
    eco_changes: 191 added, 397 resized, 245 moved, 833 of 32380 base instances, 2.57% (at most 4%)
    hold_share: 74 hold-fix cells, 740.7 of 305813.3 um2 of standard cells, 0.24% (must be under 8%)
    supply_macros: 40703 supply segments on 2 nets, 5 vias and 10 SRAMs compared, 0 differences

Cause of the clock miss
-----------------------

The trim stage's lines::

    trim: routed, 4830 clk sinks from 2.570 to 2.982 ns, clock transition 0.796 ns on clock_trunk_band_0_net, at ss_100C_1v60
    trim: clock_repeater_15056 on clock_band_46_net, 0.772 ns at ss_100C_1v60
    trim: with 3 repeaters, 4830 clk sinks from 2.570 to 3.170 ns, clock transition 0.650 ns on clock_trunk_band_1_net, at ss_100C_1v60
    trim: round 1, u_sweep/u_plane/mean_delay\[0\]\[55\]$_DFF_P_ at 3.170 ns has no delay cell left to take out

Routed, the tree was within the cap (2.982 ns) but three clock nets were
over 0.75 ns of transition. The repeaters that the trim stage put on them
brought the transition to 0.650 ns and moved the latest sink to 3.170 ns.
That sink lies on a branch without delay cells, so the stage could not take
the delay out again, as it had in release 1.0 (3.229 ns with its repeaters,
2.953 ns trimmed). The branch runs from ``clock_trunk_gates`` in the north
band (1,189, 1,782 um) to the sweep engine's clock gate in band 1 (927,
1,145 um), then from the band buffer beside the gate, through the west gap
of row 2, to a repeater in band 2 (977, 533 um) and a tap at (1,510, 560 um)
that clocks the sweep engine's plane registers, which the floorplan places
in band 2 beside the segment memories. At the global-route stage this clock
had read 2.968 ns, 0.19 ns less than the release floorplan's under the same
script, which did not show the repeater that the routed net would need.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Outline 4.20
   * - die, aspect
     - 4,386,089 um2, 1.293
     - 4,207,736 um2, 1.298
   * - utilization by the plan's definition
     - 19.9%
     - 21.6%
   * - wire length
     - 1,855,323 um
     - 1,815,836 um
   * - setup WNS, func, ss_100C_1v60
     - +0.211 ns
     - +0.565 ns
   * - hold WNS, ff_n40C_1v95
     - +0.021 ns
     - +0.058 ns
   * - clk insertion, skew, clock transition (own check)
     - 2.952, 0.597, 0.727 ns
     - 3.174, 0.601, 0.650 ns
   * - IR drop, ``VDD`` / ``VSS``
     - 0.230% / 0.229%
     - 0.305% / 0.287%
   * - power at the typical corner
     - 66.9 mW
     - 67.1 mW
   * - largest current density, met4 strap / via4 (own check)
     - 17.9% / 68.1% of the kit's limit
     - 17.9% / 67.2%
   * - stepping ECO scope on the base
     - 276 nets over 0.75 ns, 0.90%
     - 214 nets over 0.75 ns, 1 hold endpoint, 0.66%

.. list-table:: The stepping on each base
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Outline 4.20
   * - setup WNS, func, ss_100C_1v60
     - +0.747 ns
     - +0.897 ns
   * - hold WNS with 60 ps, ff_n40C_1v95
     - +0.024 ns
     - +0.048 ns
   * - nets over 0.75 ns
     - 0
     - 0 (worst 0.699 ns on the ECO's extraction)
   * - instances added, resized, moved
     - 216, 485, 289 (3.04%)
     - 191, 397, 245 (2.57%)
   * - hold-fix cells, share of cell area
     - 0.26%
     - 0.24%
   * - clk insertion on the stepping's extraction
     - 2.938 ns
     - 3.166 ns


The drop rose from 0.23% to 0.31% with the straps out of the gaps and the
band straps at twice the pitch, within the block's 0.5%. Its worst point on
``VDD`` is in the south band (1,263, 30 um), far from the die edges where
the straps are fed. Every other own check of the base passed: reset, scan
shift, floorplan (utilization pending), ECO scope, IR share and grid
current.

.. image:: images/outline-4.20-routed.png
   :width: 500

Stage times (s): synth 26.5, floorplan 2.7, pdn 3.9, tap 1.7, scan 3.5,
place 155.3, stitch 27.9, cts 47.2, groute 146.1, droute 957.7, route 315.2,
trim 364.2, close 377.2. The stepping ECO took 2,124 s, and the run ended at 21:23, 1 h 47 min after it began. The CI run of the candidate shared the
machine during placement.

What would be tried next
------------------------

The trim stage would take the delay back on a branch without delay cells by
sizing the repeater's driver, or the clock tree would give the sweep
engine's plane registers in band 2 a copy of the sweep gate in that band,
so that their branch does not cross row 2 behind a band buffer in band 1.
Either is a change to the clock tree that needs its own trials and a
further full run.
