Release 1.0
===========

Release 1.0 delivers both revisions of ``drv_top``: the base ``drv`` and the
extended-lifetime stepping ``drv_eco``, an ECO on the base's routed
database. Both were built from one clean checkout with an empty build
folder by one ``make signoff SIGNOFF_ARGS=--record``, from synthesis to
both sign-offs and both sets of own checks (run: release run). The stepping
is signed off. The base is not, since its die is over the area goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
   * - flow of the release run
     - 00b6a23
   * - release
     - 3d49f3f, the commit that added these notes

The flow commit has the same flow stages as commit 76a370e, the flow of
the ninth routed pass, and adds the hand-off package of the next section,
with its kept views, and the script of the integration figures. The
release commit adds these notes and the figures of the release run to the
README, the integration notes and the run records, and changes no file
that the build reads. It is checked with ``signoff run --release`` from a
clean checkout, on the release run's build, and the commit after it
records the verdicts. Later commits change documents only.

Hand-off package
----------------

``make signoff`` (or ``make handoff``) writes each revision's package to
``build/package/drv`` and ``build/package/drv_eco``. The files that are
small enough and are not netlists, layouts or parasitics are kept in the
repository under ``handoff/drv`` and ``handoff/drv_eco`` (1.7 MB in all),
and sign-off's rebuilt check holds them equal to the build. The netlists,
the GDS and the SPEF stay in the build (233 MB for the base and 234 MB for
the stepping), since the repository keeps no netlist, layout or
parasitics. Each
package's ``manifest.txt`` gives every delivered file's size and SHA-256,
so a rebuild can be compared with the release file by file. A SPEF's
``*DATE`` line carries the time of its extraction, so its size and digest
are taken without that line. ``make handoff-commit`` copies the kept files
from the build into ``handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Kept in the repository
   * - ``drv_top.v``
     - gate-level netlist without supply pins and without the cells that
       have no signal pin (taps, fill, decap)
     - no
   * - ``drv_top_pg.v``
     - gate-level netlist with supply pins and every cell
     - no
   * - ``drv_top.gds``
     - the routed and filled block, with the cells' and SRAMs' GDS merged
       in
     - no
   * - ``drv_top_max.spef``, ``drv_top_min.spef``, ``drv_top_nom.spef``
     - parasitics of every signal net at the maximum, minimum and nominal
       RC corners
     - no
   * - ``drv_top.lef``
     - abstract, with the met5 straps as supply pins
     - yes
   * - ``drv_top_func_slow.lib``, ``drv_top_func_fast.lib``,
       ``drv_top_shift_slow.lib``, ``drv_top_shift_fast.lib``
     - timing models of each mode at ss_100C_1v60 and ff_n40C_1v95
     - yes
   * - ``drv_func.sdc``, ``drv_shift.sdc``
     - constraints of each mode as the block was signed off, standalone
     - yes
   * - ``drv_eco_changes.csv`` (``drv_eco`` only)
     - every instance that the ECO added, resized or moved
     - yes
   * - ``manifest.txt``
     - size and SHA-256 of every file above
     - yes

The stepping's views carry its own limits, 60 ps of hold uncertainty and
0.75 ns of transition on every net. The integration notes describe how
each view is written and what the top level must add to the timing
models.

The change list is written from the base's and the stepping's final
layouts. It gives each instance's cell and placement before and after,
and for an added cell the net on its input pin, which is the net that it
buffers or, for an antenna diode, protects. A cell that the ECO resized
and moved is listed once, as both. In the release run the ECO added 276
instances (216 buffers and delay cells, and 60 antenna diodes), resized
485 and moved 289 of those it resized. The project's own check of the
ECO's scope (``eco_changes``) counts the same 216, 485 and 289, without
the diodes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``make signoff`` (release run)
     - ``signoff run --release`` on the release commit
   * - ``drv``
     - SIGNOFF OPEN drv (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
     - SIGNOFF FAIL drv (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults
   * - ``drv_eco``
     - SIGNOFF PASS drv_eco: 31 passed; not applicable: levels, faults, record
     - SIGNOFF PASS drv_eco: 32 passed; not applicable: levels, faults

The release bars leave nothing open, so ``drv`` fails there on its
die-area goal alone; every other check passed on both revisions, the
record check among them, which the release run itself, writing the
record, did not compare. The project's own checks passed on both revisions in
the release run, apart from the base's utilization, which
``signoff/pending`` lists.

Figures before and after the ECO
--------------------------------

The base column is timed at the stepping's limits: its setup from its
sign-off, its hold with 60 ps and its transitions from the ECO's timing
of the base on its own extraction. The stepping's column is from its
sign-off (run: release run).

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
     - 0.697 ns at a signal pin (sign-off), 0.741 ns on a clock net (own
       check)
   * - nets over 0.75 ns
     - 276
     - 0
   * - cells added / resized / moved
     -
     - 216 / 485 / 289 (3.04% of 32,558), and 60 antenna diodes
   * - hold-fix cells, share of cell area
     -
     - 81 cells, 0.26%
   * - ``clk`` insertion / skew, own check
     - 2.952 / 0.597 ns
     - 2.938 / 0.601 ns

Margins
-------

The block's thinnest margins, and what at the top level would use them
up, are given in the integration notes, section Margins. In short: clock
transition 0.727 ns on the base and 0.741 ns on the stepping's extraction
against 0.75 ns, clock insertion 2.952 ns against 3.0 ns, and hold at
ff_n40C_1v95 +0.021 ns on the base (run: release run).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Limit and cause
   * - die area
     - 4,386,089 um2 routed, against at most 3,470,000 um2; 4,207,736 um2
       routed clean with clk insertion at 3.174 ns against 3.0 ns is the
       smallest outline that went through a full run (run: outline 4.20
       full run)
     - The ten SRAMs (seven 512x32 of 683.1 x 416.5 um and three 1024x8
       of 455.3 x 446.5 um, 2.60 mm2 in all) obstruct met1 to met4, which
       are the only signal layers, and fill three quarters of the goal's
       die, so every net between two macro rows passes through the gaps
       between macros. Four arrangements overflowed in global route from
       the goal up to 3.95 mm2 (run: outline study). With the gaps and
       bands sized by their traffic and the grid planned for the bands,
       4.21 mm2 routed, but on its routed wires the clock tree needed
       repeaters that took its latest branch, from the sweep engine's gate
       in band 1 to the plane registers in band 2, over the cap; 4.04 and
       4.10 mm2 overflowed or lost the clock or setup in global route (run:
       area-recovery trials).
   * - utilization by the plan's definition
     - 19.9% routed, against 45%; 21.6% on the 4.21 mm2 outline
     - the same outlines
   * - three surviving mutants
     - 47 of the 50 drawn mutants caught (30 of 30, and 17 of 20 in
       control logic)
     - Each of the three changes no value at the ports; the verification
       document, section Mutants, gives the argument for each.
   * - RTL equivalence
     - 15,092 of 15,248 compare points proved
     - 156 register bits rest on 64 random runs of 20,000 cycles with no
       difference: bits 51 to 63 of ``u_stream_out/m_axis_tdata`` and of
       each of the output FIFO's eleven entries ``u_stream_out/store``.
       The equivalence of the final netlist with the synthesized one is
       proved in full in the functional mode, scan outputs aside.
   * - SRAM views
     - typical corner only
     - Timing, power and IR drop through the SRAMs are estimates.
   * - timing models
     - no derates
     - The top level applies the block's derates itself.

What would be tried next
------------------------

- Die area and utilization: outline 4.20 again, with the trim stage
  sizing the driver of a repeated branch that has no delay cell to give
  back, or with a copy of the sweep engine's clock gate in band 2 for its
  plane registers there, and the kept hand-off views of the outline
  committed before its sign-off, since a first build of an outline has
  none for the rebuilt check (run: outline 4.20 full run). Below 4.1 mm2,
  only an aspect other than the specification's or SRAMs of another shape
  would help, and both need the customer's consent.
- Clock transition margin: a band buffer of fewer taps for a gate's taps
  in another band, with the lifted clock guides, on
  ``clock_band_22_net``, the net at 0.727 ns.
- Hold at ff_n40C_1v95: the close stage repairs hold on its own
  extraction to 20 ps over the 40 ps of uncertainty. Repairing the base to
  the stepping's 60 ps as well would give the top level more room, at the
  cost of hold cells that the base does not need.
- Surviving mutants: none is planned, since no test at the ports can
  catch them.
- RTL equivalence: a proof of the 156 bits with a deeper induction, or a
  stated invariant of the output FIFO's upper bits.
