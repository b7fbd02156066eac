Floorplan
=========

This document describes the physical plan of ``drv_top`` from synthesis
through global placement: the outline, the SRAM rows, the pins, the power
grid, the nets that cross the macro rows, and the flow stages that build it.
The floorplan stage computes every figure below from the synthesized netlist,
so the tables give the values of the current netlist and the rules that
produce them.

Outline
-------

The three macro rows fix the core width. Each row is flush with the core at
both ends and needs gaps of at least 100 um between its macros, so the north
row of four SRAMs (2,049 um) sets the width at 2,350.6 um. The height follows
from the target aspect of 1.3. At 45% utilization by the plan's definition
the same cells would need a core only 1,466 um high even with 50 um gaps,
and bands that thin did not route (runs: trial global route, macro
arrangements, floorplan sized by the aspect). The floorplan stage takes the
larger of the height from the aspect and the height from the utilization
target.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cell area
     - 206,746 um2 (24,431 cells)
   * - macro area
     - 2,601,589 um2 (ten SRAMs)
   * - core
     - 2,350.6 x 1,808.8 um
   * - die
     - 2,381.9 x 1,841.4 um
   * - aspect ratio
     - 1.30
   * - core outside the macros
     - 1,650,200 um2

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core outside the macros. With 0.21 mm2 of synthesized
cells it comes to about a third of the 45% target, a miss that stands in
the sign-off list of open items with the routed figure. The core starts
15.64 um from the die edge in x and 16.32 um in y, a multiple of the site
width and of the row height, so that cell pins stay on the routing tracks.
The die margin also carries the routes to the macro pins that face the core
edge.

The die is 4.386 mm2, over the die-area goal of 3,470,000 um2. The widths
of the macros allow only one way to share them among rows of a core that
small, the three rows of this floorplan, and at the goal's area even the
widest core allowed (aspect 1.4) leaves gaps of only 39 um in the north
row and 58 um in the others. No arrangement of the rows routed there, nor
on a die of 3.95 mm2 (run: outline study).

Smaller outlines
~~~~~~~~~~~~~~~~

``FLOW_OUTLINE`` names another outline of ``flow/common.tcl``: 4.20 or
4.05, a die of that many square millimetres at an aspect of 1.30. Their
core is the die less the margins, rounded to whole sites and to whole
multiples of five rows. Their gaps and bands are sized by traffic and their
grid is planned for the bands, as the sections below describe, and the
floorplan check holds each gap to its own minimum width. Outline 4.20
(2,336.8 x 1,800.6 um, 4,207,736 um2) routed clean in a full run, whose
sign-off passed every check of timing, layout, DRC and LVS, but its clock
insertion reached 3.174 ns against 3.0 ns, so the flow's default stays release 1.0's outline
(runs: area-recovery trials, outline 4.20 full run). Neither smaller outline
is signed off: that full run of 4.20 also failed sign-off's ``rebuilt``
check, since a first build of an outline has no kept hand-off views, and
4.05 has not been detailed-routed.

Macro rows
----------

The ten SRAMs sit in three rows that span the core width, flush with the core
edge at both ends, with equal gaps between them. A macro is never rotated,
only mirrored. Port 0 writes and port 1 reads (the specification, section
Memories).

.. list-table::
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Orientation
     - Read pins face
   * - 1
     - ``u_ram_rdisp``, ``u_ram_above_int``, ``u_ram_above_disp``
     - R0
     - north band (validation)
   * - 1
     - ``u_ram_sweep1``
     - MX
     - band 1 (sweep engine)
   * - 2
     - ``u_ram_sweep0``
     - MY
     - band 1 (sweep engine)
   * - 2
     - ``u_ram_seg0``
     - R0
     - band 1 (sweep engine)
   * - 2
     - ``u_ram_seg1``
     - MY
     - band 1 (sweep engine)
   * - 3
     - ``u_ram_seg2``, ``u_ram_seg3``, ``u_ram_seg4``
     - MX
     - south band

The LEF views place the pins as follows, for orientation R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - 1024 x 8
     - 512 x 32
   * - upper edge, met4
     - ``dout1``, ``addr1[2:0]``
     - ``dout1``, ``addr1[1:0]``, ``clk1``
   * - lower edge, met4
     - ``din0``, ``dout0``, ``addr0[2:0]``, ``wmask0``
     - ``din0``, ``dout0``, ``addr0[1:0]``, ``wmask0``, ``addr1[8:7]``
   * - west edge, met3, lower half
     - ``addr0[9:3]``, ``csb0``, ``web0``, ``clk0``
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
   * - east edge, met3
     - ``addr1[9:3]`` low, ``csb1`` and ``clk1`` high
     - ``addr1[6:2]`` low, ``csb1`` high

The read port faces the band that reads it. At the west end of a row, R0
puts the write port's side pins on the die margin. At the east end,
``u_ram_seg1`` is mirrored in x (MY) for the same result, so that the read address pins on the lower east side face a gap in
every row. ``u_ram_sweep0`` is mirrored in x as well: it is written from
above through the gap to its east, and the mirror brings its whole write
port to that gap, which leaves seven read address pins on the margin.
``u_ram_sweep1`` is mirrored in y (MX) to turn its read port towards the
sweep engine. Row 3 is mirrored in y, so that the write ports of the three
segment memories face band 2, where the accumulator forms the new sums, and
only the registered read words cross the row from the south band.

Each macro's top edge lies on a multiple of 6.9 um from the die's origin,
the global routing cell, so that no routing cell holds a sliver of macro:
with the edges 0.8 um above the grid lines, the cells across them kept almost
no vertical capacity and held all 546 overflows of the first routed pass,
and on the grid the same placement routed without overflow (run: macro edges
on the routing grid). A
macro lower than its row keeps its bottom edge level with the row. Rows are
cut 2.72 um around each macro, and row pieces shorter than 14 um are removed,
since the tap rule would leave them without taps. The SRAM outputs drive
only the read capture register of their wrapper, which the placer puts beside
the read pins.

Bands
-----

The rows leave four bands of logic. The south band is at least 20 um high
and the three others share the rest of the height equally. Sized by the
area of the units that each holds, band 2 was the thinnest although it
carries the traffic of all five segment memories, and it overflowed in
global route. Placement blockages cover the gaps between the macros of a
row, so that the gaps stay free for the wires between the bands.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Units
   * - north
     - 161.4 um
     - ``u_stream_in``, ``u_stream_out``, ``u_pass_ctrl``, ``u_regs``,
       ``u_ring_node`` at the west end, ``u_validate``
   * - 1
     - 169.8 um
     - ``u_sweep``
   * - 2
     - 169.8 um
     - ``u_plane_accum``, ``u_plane_solve``
   * - south
     - 23.3 um
     - read ports of row 3, scan ports

.. list-table::
   :header-rows: 1

   * - Row
     - Top edge
     - Gaps
   * - 1
     - 1,663.70 um
     - 100.5 um
   * - 2
     - 1,042.70 um
     - 150.6 um
   * - 3
     - 456.20 um
     - 150.6 um

The smaller outlines share the free height by the met3 tracks that each
band used at its busiest column in release 1.0's global route, where the
bands were equal: 0.75 in the north band, 1.04 in band 1 and 0.98 in band 2
(run: area-recovery trials). On outline 4.20 that gives 114.5, 178.0 and
167.7 um, with 22.5 um in the south band.

Gaps
----

The gaps between the macros of a row carry every net between two bands.
Release 1.0's gaps hold rows under soft blockages and the grid's straps.
The smaller outlines keep no rows in the gaps, so no cells, rails or via
stacks, and only one met4 strap of each supply. Each of their gaps takes a
share of its row's spare width in proportion to the signal and clock
tracks at its widest cut, counted on release 1.0's routed database by
``scripts/gap_traffic.tcl`` (run: area-recovery trials). A gap must be at
least as wide as the width at which that cut fills 70% of the met2 and met4
tracks that global routing may use there, 2.39 tracks per micrometre after
the layer adjustments, which was the load of release 1.0's busiest gap.
``scripts/check_floorplan.tcl`` holds each gap of those outlines to that
width and release 1.0's to 100 um.

.. list-table::
   :header-rows: 1

   * - Row
     - Gap
     - Tracks at the widest cut
     - Minimum
     - Width on outline 4.20
   * - 1
     - ``u_ram_rdisp`` | ``u_ram_above_int``
     - 73
     - 43.6 um
     - 60.8 um
   * - 1
     - ``u_ram_above_int`` | ``u_ram_above_disp``
     - 159
     - 95.0 um
     - 132.6 um
   * - 1
     - ``u_ram_above_disp`` | ``u_ram_sweep1``
     - 74
     - 44.2 um
     - 63.1 um
   * - 2
     - ``u_ram_sweep0`` | ``u_ram_seg0``
     - 156
     - 93.2 um
     - 132.9 um
   * - 2
     - ``u_ram_seg0`` | ``u_ram_seg1``
     - 144
     - 86.0 um
     - 123.3 um
   * - 3
     - ``u_ram_seg2`` | ``u_ram_seg3``
     - 90
     - 53.8 um
     - 152.3 um
   * - 3
     - ``u_ram_seg3`` | ``u_ram_seg4``
     - 61
     - 36.4 um
     - 104.0 um

The widths are those that the floorplan check measured on the placed
database. Row 3 carries the least traffic but has the same spare width as
the others, since every row spans the core. The traffic is counted for the
macros' places in release 1.0, so a rearrangement of the macros needs a new
count.

Pins
----

Signal pins are on met2 along the north and south edges and on met3 along the
west and east edges, at least 2 um apart. Supply pins are the met5 straps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``s_axis_*``
     - north
     - from 100 um to 40 um west of the centre
   * - ``clk``, ``rst_n``
     - north
     - 20 um either side of the centre
   * - ``m_axis_*``
     - north
     - from 40 um east of the centre to 100 um from the east end
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - north band
   * - ``ring_out_*``
     - east
     - north band
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 200 um either side of the centre

Power grid
----------

``VDD`` and ``VSS`` reach the cells over met1 rails, met4 straps and met5
straps. The met5 straps cross the whole die at one pitch and offset, so that
the level above continues them, and they are the block's supply pins. Over
each SRAM they meet the met4 segments of the macro's ``vccd1`` and ``vssd1``
rings, which join ``VDD`` and ``VSS``. The met4 straps stop 2 um short of
each macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
   * - met1
     - horizontal, on the rows
     - 0.48 um
     - 2.72 um
     - rows
   * - met4
     - vertical, core only
     - 1.6 um
     - 27.14 um
     - 13.57 um
   * - met5
     - horizontal, die edge to die edge
     - 1.6 um
     - 27.2 um
     - 13.6 um

The block keeps its static drop within 0.5% of the supply on each rail, its
share of the specification's 3%, and the top level the rest; release 1.0
uses 0.23% (integration notes, section Power). Almost all of the drop lies
along the met5 straps, which are fed only at the die edges. A rail between
two met4 straps carries a few microamperes, so its drop is a few microvolts
at either pitch below. ``scripts/grid_current.py`` holds the current
density of every supply wire and via to the kit's DC limits.

In release 1.0 the straps run through the gaps, where they take 17 to 18%
of the met4 tracks and their via stacks lie on met2 and met3 at every row,
while no cell there draws current. The smaller outlines plan the grid for
the bands instead. Their band straps stand 54.28 um apart, twice the pitch
above, which halves the via stacks that block met2 and met3 in the bands.
Their gaps keep one strap of each supply, the one nearest the middle, since
without them the connectivity check found each band's grid joined to the
pins only through the level above. Their core's height is a multiple of
13.6 um, half the met5 pitch, so that the met5 straps stand 6.8 um inside
both core edges. pdngen leaves out a strap within about 3 um of a core edge
and puts a shorter one in its place, which in release 1.0 left a ``VDD``
strap off the pitch that does not reach the die edges; on the smaller
outlines the power-grid stage stops if any met5 strap misses a die edge or
the pitch.

Signals use met1 to met4 only.

Crossings
---------

The tables count the nets that cross each macro row and use each gap, from
the LEF pin positions above and the bus widths of the RTL. Constant bits are
left out. The placer decides where the multiplexers in front of the shared
memories sit, so the counts assume each multiplexer beside the pins that it
drives. Global routing congestion is to be compared against them.

.. list-table::
   :header-rows: 1

   * - Row
     - Nets
     - Count
   * - 1
     - write ports of the three 1024 x 8 memories, to the lower edge
     - 57
   * - 1
     - read address bits on the lower east side of the 1024 x 8 memories
     - 21
   * - 1
     - sweep engine writes into the upper write port of ``u_ram_sweep1``
     - 41
   * - 1
     - validation reads of ``u_ram_sweep1`` and its read address
     - 22
   * - 1
     - validation access to ``u_ram_sweep0``
     - 44
   * - 1
     - pixel bus to the sweep engine
     - 114
   * - 1
     - sweep results to the output FIFO
     - 57
   * - 1
     - validation to plane accumulator
     - 51
   * - 1
     - pass control, clocks, resets and scan enable
     - 21
   * - 1
     - total
     - 428
   * - 2
     - ``u_ram_seg0`` and ``u_ram_seg1`` read data to accumulator and solver
     - 56
   * - 2
     - ``u_ram_seg2`` to ``u_ram_seg4`` read data to the plane lookup
     - 53
   * - 2
     - segment read address, before and after the owner multiplexer
     - 20
   * - 2
     - write port of ``u_ram_sweep0``, from validation and sweep engine
     - 63
   * - 2
     - read address bits on the lower side of ``u_ram_sweep0``
     - 7
   * - 2
     - validation to plane accumulator
     - 51
   * - 2
     - pass control, clocks, resets and scan enable
     - 16
   * - 2
     - total
     - 266
   * - 3
     - write ports of ``u_ram_seg2`` to ``u_ram_seg4``, to the lower edge
     - 89
   * - 3
     - read address bits on the lower side and edge of row 3
     - 21
   * - 3
     - scan ports
     - 20
   * - 3
     - total
     - 130

A gap of width *w* offers about *w*/0.46 met2 and *w*/0.92 met4 tracks, less
three met4 tracks for each power strap. The die margin beside a row end
offers 34 met2 and 17 met4 tracks. The nets that only pass a row are shared
evenly among the gaps of that row.

.. list-table::
   :header-rows: 1

   * - Gap
     - Tracks
     - Pin nets
     - Passing nets
     - Use
   * - row 1, west margin
     - 51
     - 19
     - 0
     - 37%
   * - row 1, ``u_ram_rdisp`` to ``u_ram_above_int``
     - 159
     - 26
     - 117
     - 90%
   * - row 1, ``u_ram_above_int`` to ``u_ram_above_disp``
     - 159
     - 26
     - 117
     - 90%
   * - row 1, ``u_ram_above_disp`` to ``u_ram_sweep1``
     - 159
     - 17
     - 117
     - 84%
   * - row 1, east margin
     - 51
     - 6
     - 0
     - 12%
   * - row 2, west margin
     - 51
     - 7
     - 0
     - 14%
   * - row 2, ``u_ram_sweep0`` to ``u_ram_seg0``
     - 239
     - 63
     - 98
     - 67%
   * - row 2, ``u_ram_seg0`` to ``u_ram_seg1``
     - 239
     - 15
     - 98
     - 47%
   * - row 2, east margin
     - 51
     - 9
     - 0
     - 18%
   * - row 3, west margin
     - 51
     - 9
     - 0
     - 18%
   * - row 3, ``u_ram_seg2`` to ``u_ram_seg3``
     - 239
     - 76
     - 10
     - 36%
   * - row 3, ``u_ram_seg3`` to ``u_ram_seg4``
     - 239
     - 40
     - 10
     - 21%
   * - row 3, east margin
     - 51
     - 9
     - 0
     - 18%

Routability
-----------

Global routing on met1 to met4, with a layer adjustment of 0.2, was run on
placements of the current netlist at three utilization targets, with the
gaps between macros open to cells and with soft placement blockages over
them.

.. list-table::
   :header-rows: 1

   * - Target
     - Core height
     - Gaps
     - Overflow
     - Setup slack at global route
   * - 45%
     - 1,466 um
     - open
     - 32,709
     - -2.56 ns
   * - 36%
     - 1,537 um
     - open
     - 14,390
     - -5.49 ns
   * - 36%
     - 1,537 um
     - blocked
     - 14,143
     - -3.60 ns
   * - 30%
     - 1,608 um
     - open
     - 9,996
     - -7.32 ns
   * - 30%
     - 1,608 um
     - blocked
     - 4,849
     - -2.66 ns

None of these placements routes. Two thirds of the overflow lies over the
macros. With the gaps open, the placer puts logic and buffers in them, and a
net between two gaps of one row crosses the macro between them, since the
placer's wire length model does not see the macro. With the gaps blocked,
the remaining overflow lies over ``u_ram_seg0`` and ``u_ram_seg3``, the
683 um wide middle macros of rows 2 and 3, on nets between band 1 and band 2
whose ends sit straight above and below them. At 45% the bands are 28 to
68 um high, too thin to hold the logic, so the floorplan stage blocks the
gaps only where the bands alone hold the cells at the placement density.

The floorplan that the flow builds sizes the height by the aspect, with gaps
of at least 100 um, equal bands and row 3 mirrored. Placed at a density of
0.5 and routed globally with adjustments of 0.45, 0.35, 0.1 and 0.1 on met1
to met4, it left 302 overflows in single routing cells along the upper edges
of the rows (run: floorplan sized by the aspect).

Smaller outlines were first judged from the clock-tree database with the
global-route stage's layers, adjustments and rerouting rounds and without
its repair. The present rows did best among the arrangements tried (run:
outline study). The table below gives those figures.

The area-recovery trials then ran the whole global-route stage of the
present flow: ``make groute-trial FLOW_BUILD=build/trials/NAME
FLOW_OUTLINE=NAME`` builds the outline through that stage and runs
``scripts/groute_trial.tcl``, ``scripts/check_clock.tcl`` and
``scripts/guide_overflow.py`` on its database. It prints the stage's
overflow, setup and hold after the repair with the failing endpoints, clk
insertion, skew and clock transition after the balance, and the overflow
that lifting the clock guides adds (run: area-recovery trials).

.. list-table::
   :header-rows: 1

   * - Die
     - Aspect
     - Gaps, north row / others
     - Overflow
     - Setup slack at global route
   * - 2,196 x 1,578 um (3.46 mm2)
     - 1.39
     - 39 / 58 um
     - 26,216
     - -0.91 ns
   * - 2,343 x 1,684 um (3.94 mm2)
     - 1.39
     - 88 / 131 um
     - 2,259
     - -2.07 ns
   * - 2,266 x 1,741 um (3.94 mm2)
     - 1.30
     - 62 / 93 um
     - 1,171
     - -1.45 ns
   * - 2,382 x 1,841 um (4.39 mm2)
     - 1.29
     - 100 / 151 um
     - 142 on four threads, none on eight
     - -0.86 ns

The overflow of the smaller outlines lies over the middle macro of row 2
and at the mouths of the gaps beside it. A row of three 512 x 32 memories
covers the middle of the die however its gaps are spread, so the traffic
between bands 1 and 2 meets a macro there, and it needs the bands' height
to reach a gap.

Placement
---------

Before global placement each constant load gets its own tie cell, so that no
constant net crosses the block. Global placement is timing driven, with both
corners loaded, at a target density of 0.5, which spreads the logic over the
tall bands and leaves room for the repair buffers. Detailed placement keeps one
site free on either side of each tie cell.

After global placement every SRAM read pin's capture register is moved to
the pin (248 registers). Left to placement, a capture register stood 93 um
from its pin, over the SRAM output's 27.56 fF limit (run: second routed
pass). The third routed pass also gave every SRAM input a ``buf_2`` of its
own beside the pin. With the SRAM inputs at their real gate area of 0.6
um2, the buffer's smaller gate then ended the long nets, and 11 of the 19
antenna nets left on the routed block ended on one, so the flow no longer
adds them. The two long input nets whose ``nand2_1`` driver
``repair_design`` leaves at 3.2 to 3.5 ns are handled in the global-route
and detailed-route stages, where every driver still over the slew limit
after ``repair_design`` takes the strongest cell of its kind.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - cells, taps excluded
     - 25,363
   * - taps
     - 8,042
   * - utilization as placed
     - 41.5%
   * - setup, ss_100C_1v60, ideal clocks
     - worst -0.173 ns, total -0.22 ns
   * - hold, ff_n40C_1v95, ideal clocks
     - worst 0.126 ns, total 0 ns

The failing endpoints are the ``s_axis_tready`` register and three bits of
the input head pointer in ``u_stream_in``, left to timing repair after the
clock tree.

Stages
------

ORFS runs synthesis only. The later stages are scripts in ``flow/``, each of
which reads the database of the one before and writes its own, so that any
stage can be rerun alone. A stage reruns when the content of one of its
inputs changes. The times are wall-clock times on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
     - Stops on
     - Time
   * - macro views
     - ``flow/macro_views.py``
     - ``build/flowtmp/*.lib``, ``*.lef``
     - a view without the expected limits or pins
     - 1 s
   * - synthesis
     - ``flow/config.mk`` (ORFS)
     - ``build/flow/1_synth.v``
     - a synthesis error
     - 51 s
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``build/flow/floorplan.odb``
     - a constraint warning, an unconstrained endpoint, a macro off the grid,
       outside the core, overlapping or turned
     - 6 s
   * - power grid
     - ``flow/pdn.tcl``
     - ``build/flow/pdn.odb``
     - an unconnected supply pin or grid shape
     - 6 s
   * - taps
     - ``flow/tap.tcl``
     - ``build/flow/tap.odb``
     - an unconnected supply pin
     - 3 s
   * - scan flops
     - ``flow/scan.tcl``
     - ``build/flow/scan.odb``
     - a plan of other than nine chains
     - 9 s
   * - global placement
     - ``flow/place.tcl``
     - ``build/flow/place.odb``, ``place.png``
     - an illegal placement, an unconnected supply pin, an unconstrained
       endpoint
     - 240 s
   * - scan chains
     - ``flow/stitch.tcl``
     - ``build/flow/stitch.odb``, ``stitch.v``, ``scan_chains.txt``
     - a flop of no known clock, an illegal placement, an unconstrained
       endpoint
     - 40 s

The macro views are run-time copies of the kit's SRAM views. The Liberty
copy drops the 0.04 ns slew limit on the address and mask pins, which no
sky130hd cell meets, and the constraints hold those pins to 1.5 ns. The LEF
copy gives each input pin a gate area, which the kit's LEF leaves out, so
that the antenna checks see the nets into the macros. The area is summed
from the transistor gates on the pin in the kit's SPICE netlist of the
macro: every data, address, mask and select input is the D input of an
OpenRAM flop, 0.6 um2, and each clock pin 0.222 um2.

``scan_replace`` swaps every flop for its scan twin and leaves the scan data
and enable pins open until the chains are stitched after placement. Those
pins are the only unconstrained endpoints that the stages before stitching
accept. The stitch stage orders the flops of each clock domain in a snake
through strips of eight rows, cuts the ``clk`` snake into eight chains of
575 or 576 flops and makes the 74 ``ring_clk`` flops chain 8. A chain never
ends on a synchronizer's flop. The stage builds a buffer tree for
``scan_en`` and repairs slew and capacitance on the whole block, because the
chain hops and the port runs are long. ``scripts/scan_shift.sh`` then shifts
a pattern through every chain of the stitched netlist in Icarus and checks
each chain's length at its ``scan_out``.

The stages after stitching are listed below with their wall-clock times in
the second routed pass on 8 threads, 2 for the final database and views
(run: second routed pass).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
     - Time
   * - clock tree
     - ``flow/cts.tcl``
     - ``build/flow/cts.odb``
     - 80 s
   * - global route, repair, antennas
     - ``flow/groute.tcl``
     - ``build/flow/groute.odb``
     - 419 s
   * - global route and repair again, detailed route
     - ``flow/droute.tcl``
     - ``build/flow/droute.odb``
     - 36 min in the second routed pass: 8 min of global route and repair,
       28 min of detailed route
   * - one antenna round on the routed wires, fill
     - ``flow/route.tcl``
     - ``build/flow/route.odb``
     - 27 min in the second routed pass
   * - extraction, last repairs, antenna rounds, fill
     - ``flow/extract.tcl``, ``flow/eco.tcl`` (step ``close``)
     - ``build/flow/close.odb``
     - 30 min on 4 threads on the third routed pass's route (run: close
       stage trials)
   * - final database and views
     - ``flow/final.tcl``, ``flow/gds.py``
     - ``build/flow/6_final.odb``, ``6_final.gds``, ``build/handoff/drv/``
     - 39 s for the database and netlists, 63 s for the SPEF, 12 s for the
       abstract, 17 s for the GDS, 31 to 36 s for each mode and corner's
       model and each mode's constraints

Global route runs 15 rounds of rerouting with the layer adjustments of the
routability section. The clock tree's non-default rules are removed first,
because with them each round took ten times as long. Slew (50% margin),
setup (0.05 ns) and hold (0.06 ns) are then repaired on global-route
parasitics, and the moved cells legalised and their nets routed again.
The clock tree is then balanced again on the global-route parasitics (see
the clock tree section). Antennas are repaired next, where a repair costs
an incremental global route: layer jumpers first, since they add no load,
then diodes where a jumper cannot serve. The diodes load the SRAM input nets,
and in the same session a repair after them stopped (EST-0104) or crashed,
so the route stage, in a session of its own, routes the block globally
again, repairs slew, setup and hold on those wires and routes it again.
Detailed routing uses met1 to met4; one more antenna round on the routed
wires follows if violations remain, with one iteration as the router
expects on routed wires, and only one round, since each routes the whole
block again; the rows are then filled.

The clock nets above the leaves are routed on met3 and met4. The global
router leaves that range in its overflow rounds, so before each detailed
route every guide of such a net that runs over more than one gcell on met1
or met2 is moved to met3 or met4 by its direction, with via guides down to
its old layer at both ends (run: ninth routed pass).

The clock trim stage times the routed block on its own extraction and puts
a ``clkbuf_16`` halfway along the route of each clock net over 0.74 ns of
transition, then takes delay cells of the balance out of the branches that
the repeaters made later than the latest sink before them (see the clock
tree section). Its changed clock nets are routed again, and each round is
extracted before the next.

The close stage times the routed block on its own extraction. The
extraction uses the kit's rules for the maximum RC at ss_100C_1v60 and the
minimum RC at ff_n40C_1v95, with the cut resistances of the kit's nominal
technology LEF, which are the parasitics that sign-off extracts. On the
third routed pass's route it reproduced sign-off's setup (-0.085 ns, TNS
-0.16 ns) and hold (+0.047 ns) to the picosecond. The stage then runs the
ECO script of the stepping revision at the base's limits: slew with a 10%
margin, the drivers that repair leaves over the limit upsized to the
strongest cell of their kind, setup with 0.02 ns and hold with 0.02 ns of
margin. The clock trees and the port nets are held. Cells that the repair
leaves alone are locked while the changed ones are legalised, and only the
changed nets are routed again. The router stops at its 30th iteration, and
the nets still in violation then lose their wires and are routed again.
Up to two antenna rounds on the routed wires follow, then fill. On the
third routed pass's route the stage resized 3 cells (both ``nand2_1``
drivers of the long SRAM data nets to ``nand2_8``), which took setup to
+0.174 ns and hold to +0.046 ns on a new extraction with no slew or
capacitance violation, and one antenna round took the 19 nets to 1 (run:
close stage trials).

The final stage renames the nets that share a name with their driving
instance, since a SPEF reader takes their nodes for pins of that instance.
The extraction and the close stage rename them the same way.

Ports are buffered in the stitching stage, once the scan chains reach their
ports, with ``buf_4``, the driving cell that the constraints give the
inputs.

``scripts/check_floorplan.tcl`` holds the placed database to these rules:
the utilization window, the core aspect ratio, the macro orientations, gaps
and keep-outs, the pin edges and layers, the top signal layer, and the scan
chain count once the chains are stitched.

Clock tree
----------

``clk`` enters at the middle of the north edge and reaches about 4,600 flops,
twelve clock gates and the twenty SRAM clock pins over four bands that the
macro rows separate, so the tree is built by bands and not by one
balanced tree over the die. The clock tree stage builds it with its own
buffers:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - trunk
     - ``clkbuf_16`` beside the port
     - one run to the large clock gates and one to each band
   * - band buffer
     - ``clkbuf_16``
     - up to 12 taps within 500 um, beside the gate for a gated net and
       amid its taps otherwise
   * - tap
     - ``clkbuf_16``
     - up to 40 flops within 250 um, and fewer where their clock pins'
       transition at tt_025C_1v80 would pass 125 ps by the estimate below
   * - SRAM buffer
     - ``clkbuf_4`` beside the pin
     - one SRAM clock pin, fed like a tap of ungated flops

The registers of each clock net are split by band and halved along the
longer side until each tap fits. A tap's transition at the flops is taken
as 21 ps + 2.56 ps for each flop + 0.18 ps for each micron of the flops'
half perimeter, which fitted the 218 taps of the seventh pass within 22 ps.
Sign-off holds clock pins to 150 ps at tt_025C_1v80. Each clock gate stays
where placement put it, since gates moved away from their enable logic
failed setup on the enable.

The tree is balanced with delay cells in three stages. The clock tree
stage walks the tree from the port on placement parasitics and puts a
delay cell in front of each branch that ends early by more than 0.3 ns
plus the shortest delay cell. It leaves the 0.3 ns because the delay cells
come out short of their wires' delay on that estimate: branches balanced
there to 2.870 ns ended at 3.138 ns on global-route parasitics (run:
seventh routed pass). The global-route stage then balances in full on
global-route parasitics, in up to four rounds, each legalised and routed
before the next estimate. Once routed, the trunks to the two southern
bands pass the transition limit (0.82 and 0.83 ns on the ninth pass), and
the band nets of gates whose flops lie in another band come near it
(0.72 and 0.73 ns). The clock trim stage gives each clock net over 0.74 ns
a ``clkbuf_16`` halfway along its route, found on the gcells of its guides
outside the macros. The threshold sits just under the limit, since a
repeater adds a whole stage to its branch. The repeaters make their
branches later, so the stage
then takes delay cells out of the latest branches, in up to five rounds,
until no sink is later than 2.95 ns or the latest has no delay cell left
whose removal keeps its sinks at the floor or later. The floor is 2.35 ns,
or the latest sink that the round can reach less 0.65 ns where that is
higher, which keeps the skew 50 ps under its cap. Each removal is taken to
make the sinks behind it earlier by 0.6 of the cell's delay when the
latest sink is estimated, and by the whole delay when the floor is tested,
since a segment SRAM's clock pin once moved by 0.85 of the delays taken
out (run: frame-order run). A delay cell stays
where its removal would join pins over more than 500 um, unless its own
output net spans 100 um at most, since its driver would otherwise drive
the cell's wire. On the ninth pass this ended at 2.953 ns. On the eighth,
with the clock nets partly on met1 and met2 and repeaters from 0.70 ns,
it ended at 3.076 ns behind a repeater on the sweep engine's band net
(runs: eighth and ninth routed passes).

Repeaters on the global-route wires raised the global-route stage's
target (3.156 and 3.268 ns against 2.990 ns), and a global-route target at
the latest branch without delay cells ended at 3.207 ns once routed and
trimmed (run: eighth routed pass). Earlier trees are in the records: taps of eight leaf
buffers ended at 3.368 ns (run: fifth routed pass); hubs and trunks for
each side of the clock port made the latest branch later on global-route
parasitics (run: clock tree by sides); copies of each clock gate at every
leaf of its registers, or in each band, ended at 3.335 to 3.558 ns once
their trunks took repeaters (runs: sixth and seventh routed passes). No
clear channel can run through the three rows below the clock port: with
three 683 um macros in a row of 2,351 um, the middle macro covers the
centre line wherever it stands.

The stock tree builder balanced the gated subtrees by putting about
1.5 ns of buffers ahead of every ungated register, which gave 5.4 ns of
insertion and 1.4 ns of skew (run: first clock tree). ``ring_clk`` has 74
flops at the west end of the north band and keeps the tree builder's tree,
behind a buffer beside its port.

Constraints
-----------

``constraints/drv.sdc`` holds the clocks, port budgets, derates, limits and
exceptions of every mode. ``constraints/drv_func.sdc`` and
``constraints/drv_shift.sdc`` name the mode and read it. Without a mode, as in
the flow, it gives the functional clocks and budgets and leaves ``scan_en``
and ``test_mode`` free, so that the shift paths are timed and repaired too.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
     - Port budgets
   * - flow
     - 12.0 ns
     - 50 ns
     - none
     - streams and scan chains 0 to 7, 4.8 ns in and 5.4 ns out; ring and
       chain 8, 25 ns
   * - ``func``
     - 12.0 ns
     - 50 ns
     - ``scan_en`` and ``test_mode`` at 0
     - as in the flow
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``scan_en`` and ``test_mode`` at 1
     - every port 25 ns

Outside the shift mode, ``rst_n`` and ``ring_rst_n`` are asynchronous: their
paths are bounded by a maximum delay of 12.0 ns, without hold checks. Paths
between ``clk`` and ``ring_clk`` are bounded likewise in every mode. All
instances have derates of 5% on cells and nets, early and late, and the
SRAMs 10%, since their views are typical only.
