Stepping ECO trials
===================

The stepping revision ``drv_eco`` is ``flow/eco.tcl`` applied to the routed
base database of ``drv`` with the stepping's limits: 60 ps of hold
uncertainty at every corner and 0.75 ns of transition on every net. Two
trials were made, one on each of the last two base databases. Neither gave
a complete sign-off of the revision.

First trial, on the second routed pass
--------------------------------------

The stage read ``build/flow/6_final.odb`` of the second routed pass and the
base sign-off's extraction of it, on four threads. Repairs and placement
took about 4 minutes, the incremental global route 2.5 and the detailed
route 19.6. The antenna loop after the detailed route kept checking
without repairing and was stopped, and the database was filled from the
first detailed route by hand, so the antenna round did not run. Its
sign-off ran a subset of 20 checks (``--only``), without the bench,
coverage, mutants, gate-level simulation, RTL comparison, power, drop, DRC
and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at the stepping's limits
     - ECO
   * - setup WNS / TNS, func, ss_100C_1v60
     - -0.028 / -0.033 ns
     - +0.016 / 0 ns
   * - setup WNS / TNS, shift, ss_100C_1v60
     - +4.563 / 0 ns
     - +4.839 / 0 ns
   * - hold WNS at ss_100C_1v60, 40 / 60 ps
     - 0.151 / 0.131 ns
     - 0.269 / 0.249 ns
   * - hold WNS at ff_n40C_1v95, 40 / 60 ps
     - 0.013 / -0.007 ns (1 endpoint)
     - 0.052 / 0.032 ns
   * - largest transition, ss_100C_1v60
     - 3.198 ns (``u_ram_seg4`` ``din0[31]``)
     - 3.767 ns (``u_plane_solve/_1520_/B``)
   * - nets over 0.75 ns, ss_100C_1v60
     - 275
     - 92
   * - cells added / resized / moved (sign-off's frozen figures)
     -
     - 213 / 397 / 213, 2.31% of 35,697 instances
   * - hold-fix cells, share of standard-cell area
     - 0.02%
     - 0.03% (8 cells, 80.1 um2)

The base figures come from an OpenROAD session on the base sign-off's
parasitics, within 3 ps of sign-off's own setup slack; the ECO figures from
its sign-off, where hold at 40 ps is the 60 ps figure plus 0.02 ns. The
sign-off passed frozen, equivalence, slack in every mode and corner,
routing, clocks, constraints, placement and the grid, and failed::

    antenna: 40 nets
    electrical: 861 slew pins and 6 capacitance pins over at ss_100C_1v60, worst place3177/X at 737.7 fF

The resizer times the nets that it changes on its own estimates, and the
extracted wires of the new buffers came out far longer than it assumed. The
first version of the stage, which left those nets on the wire-load model,
had given 1,479 slew pins and -2.02 ns of setup; the stage now estimates
them from placement under the extraction. Three clock nets over 0.75 ns are
frozen with the clock tree. The own checks of the revision passed on this
database: changes 2.31% against 4%, hold-fix cells 0.03% against 8%, and
the supply wiring and SRAM placements equal to the base's; each check was
seen to fail on its bad input in ``tests/cases``.

Second trial, on the third routed pass
--------------------------------------

On the third pass's base (eight threads), the placement check first
stopped on eleven base diodes beside a ``conb_1``, since the base's
antenna round puts its diodes in unlegalised; the check now runs without
the padding that placed the new cells. The repairs then gave::

    eco: 201 cells added, 430 resized, 0 moved, 0 removed, 1310 nets changed
    eco: hold-fix cells 790.8 um2 of 320927.8 um2 of standard cells, 0.25%
    transition: ss_100C_1v60 worst 1.241 ns at _1705_/Y, 11 nets over 0.75 ns
    timing: setup ss_100C_1v60 wns 0.946 tns 0.00, hold ff_n40C_1v95 wns 0.027 tns 0.00 ns

that is 1.73% of the 36,513 instances. The detailed route of the 1,310
changed nets fell to 2 violations by its 45th iteration and then spent
more than 8 minutes on each further iteration; it was stopped in the 60th
iteration, 47 minutes in, so this trial has no routed database, views or
sign-off.

Open
----

- The resizer's estimates of the nets it changes are far from their
  extraction: repair on extracted parasitics of the changed nets, in a
  second round after their route, is the next step.
- The ECO's detailed route converges slowly on a block this sparse: a
  bounded iteration count with the remaining violations repaired in a
  further round is to be tried.
- Antennas on the changed nets were not repaired in either trial.
