Macro edges on the routing grid
===============================

Global route of the first routed pass left 546 overflow (met1 16, met2
353, met3 145, met4 32), all of it in the routing cells across the macros'
top edges, and the antenna repair's reroute refused it (GRT-0232). This
run measured where the overflow comes from, on the first routed pass's
clock-tree database, with the global-route stage's own layers, adjustments
and 15 rerouting rounds, at four threads, and no timing repair.

Diagnosis
---------

The congestion report of the first routed pass, grouped by routing cell
row (6.9 um cells from the die's origin)::

    Vertical, cells from y = 455.4 um:   67 cells, overflow 74   (row 3 tops at 456.2)
    Vertical, cells from y = 1041.9 um:  88 cells, overflow 97   (row 2 tops at 1042.7)
    Vertical, cells from y = 1635.3 um:  14 cells, overflow 14   (sweep1 top at 1636.1)
    Vertical, cells from y = 1662.9 um: 122 cells, overflow 179  (row 1 tops at 1663.7)

Each top edge lay 0.8 um above a grid line, so the cell across it held
0.8 um of macro and 6.1 um of free rows. Those cells showed a vertical
capacity of 0 or 1 against a usage of 2, while the same cells one row up
had their full capacity: the router counts a cell that a macro enters as
blocked for vertical wires, and every wire into the top pins (met4, 1.06 um
deep) and every vertical wire through the band passes it.

Trial
-----

All ten macros moved down by the same amount, so that the placement stays
as it is and only the edges move against the grid:

.. list-table::
   :header-rows: 1

   * - Top edge against the grid
     - met1
     - met2
     - met3
     - met4
     - Wire (um)
   * - 0.8 um above (first routed pass)
     - 16
     - 353
     - 145
     - 32
     - 2,491,514
   * - on the grid line (moved 0.8 um)
     - 0
     - 0
     - 0
     - 0
     - 2,438,439
   * - 0.4 um below (moved 1.2 um)
     - 0
     - 0
     - 159
     - 2
     - 2,450,459

A third trial (moved up by 2.0 um) was stopped once the second had
answered. The tool's lines for the edge on the grid::

    met1            281954         74698           26.49%             0 /  0 /  0
    met2            290469         86288           29.71%             0 /  0 /  0
    met3            310790         84692           27.25%             0 /  0 /  0
    met4            198226         25148           12.69%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:54

Fix
---

The floorplan now puts every macro's top edge on a multiple of 6.9 um
from the die's origin (``flow/floorplan.tcl``, procedure
``top_edge_above``): the rows' tops move from 1663.7, 1042.7 and 456.2 um
to 1662.9, 1041.9 and 455.4 um. With no overflow left, antennas are
repaired in the global-route stage, where a repair costs an incremental
global route, and the routed wires get one more round at most (run: second
routed pass).
