Integration notes
=================

``drv_top`` is a flat sky130hd block of 2,381.9 x 1,841.4 um with ten SRAM
macros, placed between the stereo matcher and the frame-buffer DMA. It is
clocked by ``clk`` at 12.0 ns and by ``ring_clk`` at 50 ns, and it is
supplied by ``VDD`` and ``VSS`` over met5 straps that cross the whole die.
Signals use met1 to met4 only. The port behaviour is given in the interface
specification and the physical plan in the floorplan document.

The block comes in two revisions with the same ports, outline and supply
pins. ``drv`` is the base, built by the flow. ``drv_eco`` is the stepping, an
ECO on the base's routed and filled database. Every figure in these notes
comes from the release run of release 1.0 and belongs to ``drv`` unless it
names the stepping. The release notes list what is delivered.

Stream connections
------------------

The matcher drives the pass 1 frame. The DMA stores each pass's output and
sends it back as the next pass's input, pass 2 in raster order and pass 3 in
reverse raster order, the last pixel of the last line first. It sends the
three passes of one frame in order and may start the next frame's pass 1 as
soon as pass 3 has been sent. The block accepts one beat per cycle except
during the sum clear (512 cycles after a pass 1 start of frame), the solve (at
most 47,126 cycles after the last beat of pass 1), a few cycles at each start
of frame, and the row spacing of narrow images. A DMA that cannot hold a whole
pass must still accept every output beat, since the output FIFO reserves room
only for pixels already in flight.

A beat flagged in ``m_axis_tuser[3]`` marks data that the DMA should discard.
Of a short or long line only the last beat is flagged, because the line's
earlier beats may already have left, and its frame is aborted.
After an aborted pass 1 the DMA should restart the frame from pass 1, because
every later pass stays flagged until a pass 1 completes.

Register ring
-------------

The block is one node of the register ring. Its position in the chain sets
the hop count that the controller writes in a request. A node takes a
request whose hop count is 0 and decrements it otherwise. The controller must
keep one request on the ring at a time and time out its own wait, because a
response is dropped when the ring is reset or when a byte arrives while the
node is sending.

Clocks
------

``clk`` (83.3 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other.
``clk`` must be at least three and less than 16/3 times as fast as
``ring_clk``, which at 83.3 MHz allows a ``ring_clk`` between 15.6 and
27.8 MHz. The upper limit comes from the 16-cycle ready hold after a core
reset, which must exceed three ``ring_clk`` periods. A faster ``clk`` or a
slower ``ring_clk`` needs a longer hold in ``drv_regs``.

Each clock enters at its port and reaches the registers and SRAM clock pins
through the block's own tree. The top level balances its tree against the
insertion below, taken from the port to the block's registers. The timing
models give the earliest and latest insertion of a rising edge at each
corner. They are computed on the extraction of that corner's RC without
derates and without a driver at the clock port. The project's clock check
reads sign-off's slow-corner extraction with the constraints' derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Corner
     - Earliest
     - Latest
     - Run
   * - ``clk``
     - timing model
     - ss_100C_1v60
     - 1.939 ns
     - 2.508 ns
     - release run
   * - ``clk``
     - timing model
     - ff_n40C_1v95
     - 0.720 ns
     - 0.915 ns
     - release run
   * - ``clk``
     - clock check on sign-off's parasitics
     - ss_100C_1v60
     - 2.355 ns
     - 2.952 ns
     - release run
   * - ``ring_clk``
     - timing model
     - ss_100C_1v60
     - 0.932 ns
     - 0.941 ns
     - release run
   * - ``ring_clk``
     - timing model
     - ff_n40C_1v95
     - 0.365 ns
     - 0.369 ns
     - release run
   * - ``ring_clk``
     - clock check on sign-off's parasitics
     - ss_100C_1v60
     - 1.168 ns
     - 1.177 ns
     - release run

The port budgets count from the mean arrival of each clock at its registers,
the mean of each register's early and late arrival. In sign-off it is the
same in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 2.654 ns
     - 1.465 ns
     - 0.968 ns
   * - ``ring_clk``
     - 1.118 ns
     - 0.641 ns
     - 0.434 ns

The clock pins load the top's clock net with 36.5 fF on ``clk`` and 10.9 fF
on ``ring_clk`` in the slow models, and with 35.5 fF and 10.7 fF in the fast
ones. The ``clk`` port drives five cells of the tree directly: the trunk
buffers of the clock gates and of bands 0 and 1, and the delay cells in
front of the trunks of bands 2 and 3. ``ring_clk`` drives one buffer.

Port budgets
------------

Every stream, ring and scan port passes a ``buf_4`` port buffer inside the
block. The budgets below are the input and output delays of
the constraints, counted from the clock arrival at a reference register,
the register nearest the mean arrival of its clock at every corner. The
top level must deliver an input within the maximum and keep it at least the
minimum after the edge, and must capture an output with the given delay to
spare. The register column names the register at the end of each port's
path in the functional mode. Every stream
input is captured in a register at the port. ``u_stream_in/port_beat`` holds
``s_axis_tlast`` in bit 0, ``s_axis_tuser`` in bits 3 to 1 and
``s_axis_tdata`` in bits 67 to 4, and ``u_stream_in/port_valid_raw`` holds
``s_axis_tvalid``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Register behind the port
   * - ``s_axis_tdata[63:0]``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - ``u_stream_in/port_beat[67:4]``
   * - ``s_axis_tvalid``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - ``u_stream_in/port_valid_raw``
   * - ``s_axis_tuser[2:0]``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - ``u_stream_in/port_beat[3:1]``
   * - ``s_axis_tlast``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - ``u_stream_in/port_beat[0]``
   * - ``s_axis_tready``
     - ``clk``
     -
     - 5.4 ns, 0 ns
     - ``u_stream_in/s_axis_tready``
   * - ``m_axis_tready``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - ``u_stream_out/m_axis_tdata[*]``
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tuser[3:0]``,
       ``m_axis_tlast``
     - ``clk``
     -
     - 5.4 ns, 0 ns
     - ``u_stream_out/m_axis_tdata[*]``, ``m_axis_tvalid``,
       ``m_axis_tuser[*]``, ``m_axis_tlast``
   * - ``ring_in_data[7:0]``
     - ``ring_clk``
     - 25 ns, 0 ns
     -
     - ``u_ring_node/access_write_data[*]``, ``access_address[*]``,
       ``access_write``, ``local_run``
   * - ``ring_in_valid``
     - ``ring_clk``
     - 25 ns, 0 ns
     -
     - ``u_ring_node/access_write_data[*]`` (enable)
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 25 ns, 0 ns
     - ``u_ring_node/ring_out_data[*]``, ``ring_out_valid``
   * - ``rst_n``
     - ``clk``
     - 0 ns, at most 12 ns to the registers
     -
     - ``u_core_reset`` synchronizer
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0 ns, at most 12 ns to the registers
     -
     - ``u_ring_reset`` synchronizer
   * - ``scan_in[7:0]``
     - ``clk``
     - 4.8 ns, 0 ns
     -
     - first register of chains 0 to 7
   * - ``scan_out[7:0]``
     - ``clk``
     -
     - 5.4 ns, 0 ns
     - last register of chains 0 to 7
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 25 ns, 0 ns
     - 25 ns, 0 ns
     - first and last register of chain 8
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -
     - clock gates' test enable, reset bypass

The reference registers below are those of the constraints view and are the
same in both modes. Sign-off resolves the same budgets on its own extraction
and may pick another register at each corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register (clock pin)
     - Run
   * - ``clk``
     - ``u_sweep/pipe_data[0][137]$_DFF_P_/CLK``
     - release run
   * - ``ring_clk``
     - ``u_ring_node/access_write_data[12]$_DFFE_PP_/CLK``
     - release run

The resets are asserted asynchronously and released through a synchronizer
of their own clock. Their delay to the registers is bounded at 12 ns with
the clock latency ignored, and they have no hold check in the functional
mode. The clock crossings inside the block are bounded in the same way.

Test
----

``scan_en`` and ``test_mode`` are 1 in the shift mode and 0 in functional
use. ``test_mode`` also bypasses the reset synchronizers. In the shift mode
both clocks run at 50 ns, and every port is budgeted at 25 ns of input and
output delay with a minimum of 0 ns, ``rst_n`` with ``clk`` and
``ring_rst_n`` with ``ring_clk``. Chains 0 to 7 shift on ``clk`` and chain
8 on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First register (``scan_in``)
     - Last register (``scan_out``)
   * - 0
     - 602
     - ``u_ram_seg4/rd_data[31]``
     - ``u_plane_accum/add_weighted_y[6]``
   * - 1
     - 602
     - ``u_plane_accum/add_weighted_y[1]``
     - ``u_ram_seg0/rd_data[23]``
   * - 2
     - 601
     - ``u_plane_accum/wait_gx[2]``
     - ``u_sweep/above_disparity[0][55]``
   * - 3
     - 601
     - ``u_sweep/above_disparity[0][65]``
     - ``u_validate/acc_segment[3]``
   * - 4
     - 601
     - ``u_sweep/pipe_data[0][182]``
     - ``u_sweep/pipe_user[0][15]``
   * - 5
     - 601
     - ``u_ram_above_disp/rd_data[5]``
     - ``u_stream_out/store[9][7]``
   * - 6
     - 601
     - ``u_stream_out/store[4][64]``
     - ``u_stream_out/store[9][23]``
   * - 7
     - 601
     - ``u_stream_out/store[4][23]``
     - ``u_regs/g_edge[2].bank_value[13]``
   * - 8
     - 74
     - ``u_ring_node/ring_out_valid``
     - ``u_ring_node/access_request``

The chains and their ends are those of the release run's scan stitching,
read from its log and the final layout.

Power
-----

The supply pins are the met5 straps of ``VDD`` and ``VSS``. They are 1.6 um
wide and run horizontally from the west to the east die edge, so that the
top's met5 grid continues them at the block's edges or over the block. The
power grid stage places them at a pitch of 27.2 um with an offset of 13.6 um
from the core's lower edge, which lies 16.32 um above the die's. Measured
from the die's lower edge, the straps in the database are as follows, as
the abstract's session reads them.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps across the die
     - First centre
     - Last centre
     - Pitch
   * - ``VSS``
     - 67
     - 29.92 um
     - 1,825.12 um
     - 27.2 um
   * - ``VDD``
     - 66
     - 43.52 um
     - 1,811.52 um
     - 27.2 um

A ``VDD`` and a ``VSS`` strap are therefore 13.6 um apart. ``VDD`` has one
more met5 strap, centred 22.10 um above the die's lower edge and cut into
three pieces inside the core (x from 15.64 to 722.08 um, 829.04 to
1,536.28 um and 1,670.38 to 2,366.24 um). It does not reach the die edge and
must not be relied on as a connection point.

The specification limits the static IR drop to 3% of the supply on each
rail, shared between the levels, since their drops add. The block keeps
0.5% of the supply on each rail, and the top level's drop between its
supply pads and the block's edges must stay within the other 2.5%. The
block used 0.230% (4.14 mV) on ``VDD`` and 0.229% (4.12 mV) on ``VSS`` at
the typical corner with the activity of the workload run, fed at both ends
of every strap that crosses the die. The grid's largest current densities
are 17.9% of the kit's DC limit on a met4 strap and 68.1% through a via
from met4 to met5 at an SRAM ring (``scripts/grid_current.py`` on the
release run's drop analysis). Power at the typical
corner is 66.9 mW, of which the SRAMs take 41.8 mW.

SRAM estimates
--------------

The sky130 SRAM macros have Liberty views at the typical corner only
(TT, 1.8 V, 25 C). The block uses them at every corner with a 10% derate on
the macros, so every figure that depends on them is an estimate. These are
the power and IR drop below, the slack of every path that starts or ends at
an SRAM, and the clock insertion to the SRAM clock pins, which is part of
the models' earliest and latest insertion.

The slacks below are read by ``scripts/integration_figures.tcl``
(``make integration-figures``) on the final database with sign-off's
extraction of each corner and the functional mode's constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM power at the typical corner
     - 41.8 mW of 66.9 mW
   * - power of each SRAM, 1 kbyte and 2 kbyte macros
     - 3.14 mW and 4.63 mW
   * - static IR drop, worst rail (``VDD``)
     - 0.230% (4.14 mV)
   * - worst setup slack into an SRAM, ss_100C_1v60
     - +3.219 ns, ``u_ram_seg4`` ``csb1``
   * - worst setup slack out of an SRAM, ss_100C_1v60
     - +4.344 ns, ``u_ram_above_int`` ``dout1[0]``
   * - worst hold slack into an SRAM, ff_n40C_1v95
     - +0.086 ns, ``u_ram_above_disp`` ``din0[0]``
   * - worst hold slack out of an SRAM, ff_n40C_1v95
     - +6.197 ns, ``u_ram_seg0`` ``dout1[1]``

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their final
databases, ``drv`` from ``build/flow`` and ``drv_eco`` from ``build/eco``,
and gathers each revision's package in ``build/package/drv`` and
``build/package/drv_eco``. The release notes list the package's files, and
which of them the repository keeps under ``handoff/``. Each view is written
by ``flow/final.tcl`` in an OpenROAD session of its own with at most two
threads, and each session fails when a check on its file fails.
``scripts/handoff_package.py`` then copies the views into the package,
notes in each kept file that it is generated, writes the stepping's change
list and the manifest.

.. list-table::
   :header-rows: 1

   * - View
     - Package file
     - Written from
   * - netlists
     - ``drv_top.v``, ``drv_top_pg.v``
     - ``6_final.v`` and ``6_final_pg.v`` of the final stage, without and
       with supply pins, the first without the cells that have no signal
       pin (taps, fill, decap)
   * - layout
     - ``drv_top.gds``
     - ``6_final.gds``, the final DEF with the cells' and SRAMs' GDS merged
       in by KLayout
   * - abstract
     - ``drv_top.lef``
     - 183 signal pins on met2 and met3 at the die edges, ``VDD`` (USE
       POWER) with one port for each of its 69 met5 straps and ``VSS``
       (USE GROUND) with 67, and an obstruction over the whole outline on
       nwell, pwell, li1 and met1 to met4, with none on met5
   * - timing models
     - ``drv_top_func_slow.lib``, ``drv_top_func_fast.lib``,
       ``drv_top_shift_slow.lib``, ``drv_top_shift_fast.lib``
     - for each mode and corner, the setup and hold of each input against
       its clock, clock-to-output delay and transition by load, the
       earliest and latest clock insertion, and the pin capacitances
   * - parasitics
     - ``drv_top_max.spef``, ``drv_top_min.spef``, ``drv_top_nom.spef``
     - every signal net, extracted with the kit's OpenRCX rules for the
       maximum, minimum and nominal RC corners and the cut resistances of
       the kit's nominal technology LEF; the maximum serves ss_100C_1v60 and
       the minimum ff_n40C_1v95, as in sign-off
   * - constraints
     - ``drv_func.sdc``, ``drv_shift.sdc``
     - for each mode, the clocks, uncertainties, propagated clocks, case
       analysis, derates, port drivers and loads, transition limits, port
       budgets and exceptions

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which blocks met5 as well. The final stage replaces the supply pins with
the met5 shapes of ``VDD`` and ``VSS`` from the database's special wires
and removes met5 from the obstruction. It then checks that every port and
both supplies are in the file, with one met5 port for each strap, that
met1 to met4 are obstructed and that met5 is not.

Each timing model is written with one corner loaded, because with both
corners loaded the fast model takes its clock-to-output times from the slow
corner. The mode's constraints are read before the parasitics. Read the
other way round, the constraints' ``set_load`` stays on the clock port while
the model is written and adds its 20 fF to the pin capacitance and to the
insertion. ``write_timing_model`` sets the constraints' port delays, loads
and derates aside while it works, so the models contain none of the
block's derates (5% on cells and nets, 10% on the SRAMs), and the top level
must apply them to the models' arcs itself. The models are also written
without the constraints' port drivers, since ``write_timing_model`` counts
a driver's delay into every arc. The top level times its own drivers into
the models' pin capacitances. Each model reads the extraction of its own
RC corner.

The constraints are written by ``write_sdc`` after the mode's constraints
and the parasitics are read. The project's constraints source the sign-off
tool's ``at_mean_arrival`` procedure for the port budgets. The written files
contain its result, a ``-reference_pin`` on every input and output delay,
and no ``source`` command or procedure call, and the final stage fails if
one is left. They keep ``set_propagated_clock`` on both clocks and every
port budget.

.. list-table::
   :header-rows: 1

   * - Session
     - Writes
     - Time on 2 threads
   * - final database
     - ``6_final.odb``, ``.def``, ``.v``, ``_pg.v``
     - 18 s
   * - abstract
     - ``drv_top.lef``
     - 6 s
   * - timing model, each mode and corner
     - ``drv_top_MODE_CORNER.lib``
     - 12 to 15 s
   * - constraints, each mode
     - ``drv_MODE.sdc``
     - 20 to 21 s
   * - GDS (KLayout)
     - ``6_final.gds``
     - 7 s

The times are those of the base's views in the release run.

Stepping
--------

The stepping ``drv_eco`` has the same ports, outline, supply pins, clock
tree and macros as the base, so the supply figures above hold for both. Its
clock insertion on its own extraction is 2.938 ns at the latest register
and 2.337 ns at the earliest, against 2.952 and 2.355 ns in the base, since
the ECO changed wires beside the frozen tree. Its
views read its own limits, 60 ps of hold uncertainty and 0.75 ns of
transition. The base column below is timed at the stepping's limits; the
base's hold with 60 ps and its transitions come from the ECO's timing of
the base on its own extraction, and the stepping's figures from its
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``drv`` at the stepping's limits
     - ``drv_eco``
   * - setup WNS / TNS, func, ss_100C_1v60
     - +0.211 / 0 ns
     - +0.747 / 0 ns
   * - setup WNS / TNS, shift, ss_100C_1v60
     - +15.446 / 0 ns
     - +14.809 / 0 ns
   * - hold WNS at ss_100C_1v60, 60 ps
     - +0.230 ns
     - +0.242 ns
   * - hold WNS at ff_n40C_1v95, 60 ps
     - +0.001 ns
     - +0.024 ns
   * - largest transition, ss_100C_1v60
     - 1.379 ns
     - 0.697 ns on a signal pin, 0.741 ns on a clock net
   * - nets over 0.75 ns
     - 276
     - 0
   * - cells added / resized / moved
     -
     - 216 / 485 / 289 (3.04% of 32,558)
   * - hold-fix cells, share of cell area
     -
     - 0.26%

The stepping signs off (SIGNOFF PASS). The counts of changed cells are
those of the project's own check ``eco_changes``. The change list in the stepping's package names each of them,
and also the 60 antenna diodes that the ECO's routing added.

Margins
-------

The block assumes that each clock reaches its port with no source latency
of its own, driven by a ``buf_4`` with 20 fF of load on the port, which is
a rising transition at the ``clk`` port of 0.260 ns at ss_100C_1v60 and
0.120 ns at ff_n40C_1v95, and 0.150 ns and 0.070 ns at ``ring_clk``. Every
insertion above counts from the port. The margins below are those that
the top level can use up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``drv``
     - ``drv_eco``
   * - clock transition, ss_100C_1v60
     - 0.75 ns
     - 0.727 ns (23 ps left)
     - 0.741 ns (9 ps left)
   * - ``clk`` insertion, ss_100C_1v60
     - 3.0 ns
     - 2.952 ns (48 ps left)
     - 2.938 ns (62 ps left)
   * - ``clk`` skew, ss_100C_1v60
     - 0.7 ns
     - 0.597 ns
     - 0.601 ns
   * - hold WNS at ff_n40C_1v95
     - 0 ns, with 40 ps and 60 ps of uncertainty
     - +0.021 ns
     - +0.024 ns
   * - setup WNS, functional mode, ss_100C_1v60
     - 0 ns, with 0.36 ns of uncertainty
     - +0.211 ns
     - +0.747 ns

The clock transition is that of ``clock_band_22_net``, the accumulator
gate's band net to its taps in another band, on met3 and met4. The top
level uses these margins up in the following ways.

- A slower clock edge at the port than the ``buf_4`` gives delays the
  cells that the port drives, and every insertion with them.
- Top-level wires on met5 over the block couple to the block's met3 and
  met4 clock nets, which the block's extraction sees only under its own
  straps. This raises the clock transition first, where the stepping has
  9 ps left.
- The block is timed at the corners' nominal supply. A top-level drop
  beyond the block's own 0.23% slows the whole tree, raising insertion,
  transition and the setup of the worst path.
- More clock uncertainty than 40 ps (the base) or 60 ps (the stepping), or
  derates above 5% on the block's cells and wires, use up the hold
  margin at ff_n40C_1v95. The worst hold path runs inside the block, from
  ``u_plane_solve/state[3]`` to the scan input of ``u_ram_seg0/rd_data[8]``,
  between two branches of the tree, so the top level's skew to other
  blocks does not reach it.
- The worst setup path ends at the ``s_axis_tready`` output, whose 5.4 ns
  of output delay the top level must not exceed.

Supply derating
~~~~~~~~~~~~~~~

The block is timed at the slow corner's nominal 1.60 V. The specification's
3% of static drop is shared: the block keeps 0.5% and the top level 2.5%,
so a cell of the block may see 1.552 V at the slow corner. On the control
build of the clock margins record (the changed stream output with release 1.0's clock
tree; run: clock margins), ``scripts/supply_derate.py`` timed the final
database with sign-off's slow extraction at the kit's ss_100C_1v60 and
ss_100C_1v40 cell views and interpolated linearly to 1.552 V. The SRAMs
keep their typical-only views at both supplies, so the figures are
estimates, and since a cell's delay rises faster as the supply falls, the
straight line between the two views overstates the change at 1.552 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.60 V
     - 1.40 V
     - 1.552 V, interpolated
   * - ``clk`` insertion
     - 3.263 ns
     - 4.542 ns
     - 3.570 ns (+0.307 ns)
   * - worst setup slack, functional mode
     - +0.217 ns
     - -4.951 ns
     - -1.023 ns (-1.240 ns)

The worst setup path at 1.60 V runs from ``u_stream_in/held_count[1]`` to
``u_stream_in/s_axis_tready``, and at 1.40 V from ``u_sweep/pipe_valid[8]``
to the same register. A top level that lets the block's supply fall by the
whole 3% at the slow corner therefore needs about 1.2 ns more on the
block's worst paths than the sign-off at 1.60 V shows, or a slow corner
that already includes the drop.

Open items
----------

- ``drv`` is not signed off. Every sign-off check passes except the
  die-area goal: the die of 4,386,000 um2 is over the specification's
  3,470,000 um2, and utilization is 19.9% against 45%. The project's own
  checks pass otherwise, the clock check among them. The release notes
  give the cause and the best outline tried.
- ``drv_eco`` signs off, and its own checks pass. Its clock transition is
  0.741 ns against the cap of 0.75 ns.
- The models contain no derates, as described above.
- Timing, power and IR drop through the SRAMs are estimates from their
  typical-only views.
- The lowest ``VDD`` met5 strap does not reach the die edge.
