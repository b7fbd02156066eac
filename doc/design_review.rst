Design review
=============

The plan was reviewed against the requirements before design work began, and
again by a second reading of the plan. Each row below is a fault shown by a
failing case, the fix that the specification now carries, and the test or
run that covers it. Bench runs are named by their plusargs, and cases by
their folder under ``tests/cases``. Rows P1 to P6 are faults found in the
layout and reports of the second routed pass, rows H1 to H5 faults found in
the ninth routed pass and its hand-off, rows A1 to A5 faults found in
release 1.0's floorplan and grid, rows J1 to J4 faults found in the plan
to recover its area, rows F1 to F5 faults found in the area recovery's
landing, and rows K1 to K5 faults found in the plan of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One segment over a whole 640 by 480 frame needs about 186 bits of
       exact sums. A field that saturates alone while its divisor keeps
       counting moves the centroid, at weight 200 from x = 319.5 to 70.
     - high
     - Weights of 2 bits, and saturation by groups: the weight, disparity
       and centroid sums stop together at the weight cap, and each gradient
       sum stops with its count (specification, section Plane sums).
     - case ``saturate`` (640 by 40, one segment, weight 3) in
       ``test=cases``
   * - R2
     - A segment with no weight gets a 0/0 plane, and the pixels of a wholly
       occluded segment take a phantom near plane.
     - high
     - The solver marks such a plane invalid and gives a zero slope where a
       gradient has no samples. Occluded pixels accept candidates of any
       segment below their occluder.
     - case ``noplane``
   * - R3
     - A ring reset after the core has seen a request, but before it samples
       address and data, lets the core write 0 to register 0.
     - high
     - The node's holding registers have no reset, and a request is raised
       only while the synchronized acknowledge is low.
     - ``test=ring_reset``
   * - R4
     - A core reset during a pending write answers an error, then the core
       performs the held write after the reset, and the next read completes
       on the stale acknowledge.
     - high
     - The core publishes a ready level, low in reset and until it has seen
       the request low. The node starts an access only while ready is high.
     - ``test=core_reset``
   * - R5
     - With a write lag of 3 and a width of 2, pixel (0, 1) reads column 0
       of the row above before row 0 has written it.
     - medium
     - The input holds each line start until the row spacing has passed, so
       every width from 1 to 640 is legal.
     - ``test=narrow`` (cases ``width1``, ``width2``, ``width16``)
   * - R6
     - With the row buffers' write lag, pixel 100 with *d* = 1 reads column
       99 before the current line has written it.
     - medium
     - The right-image buffer is written at the input stage, before any
       read of *x* - *d*.
     - case ``lrcheck`` (disparities 0, 1 and 2)
   * - R7
     - An occluded pixel measured at 12 beside a box at 40 on a background
       at 20 refuses the true background candidate when its own 12 is the
       limit.
     - medium
     - Pass 1 writes the occluder's disparity into the own-disparity field
       of an occluded pixel, which never offers it as a candidate.
     - case ``occluder``
   * - R8
     - With a latency of 10 and 8 FIFO entries the input stalls on every
       round trip, and a frame takes 1,382,400 cycles.
     - medium
     - The output FIFO holds the deepest latency plus two entries, and its
       flops are counted in the size.
     - ``test=workload``, figure ``frame_cycles``
   * - R9
     - Row 1 leaves 330 to 410 vertical tracks in its gaps, and the first
       plan sent 295 to 362 nets past it before the stream and scan.
     - high
     - Reads are captured in the band that faces the read pins, logic sits
       beside the memories it uses most, and wide datapaths are split by
       memory word. The floorplan carries a crossing table.
     - trial global route and its congestion map (runs record); the
       plan's rows overflow near 45%. With gaps of at least 100 um and the
       height from the aspect, the first routed pass left 546 overflows in
       the routing cells across the macro top edges; with the edges on the
       routing grid none remain and the block routes clean (runs: macro
       edges on the routing grid, second routed pass), at 20.4%
       utilization, which stands open
   * - R10
     - 45% by the plan's definition reads 83% as sign-off's
       ``utilisation_pct``, and 45% as the flow's setting would make a
       6.94 mm2 core.
     - medium
     - The definition is stated, and a project script measures it on the
       placed and routed database.
     - floorplan check script
   * - R11
     - Nets repaired only to 1.5 ns need an edit each in the stepping ECO,
       which allows about 1,440 instances, hold fixes included.
     - medium
     - Every full run reports the ECO scope at both corners, and the base
       flow's margins keep it under 3% of the instances.
     - ECO scope report of every full run (``scripts/eco_scope.tcl``):
       3.66% on the first clock-tree database; with the base flow's slew
       margin of 50% and hold margin of 60 ps, 0.07% at global route (18
       nets, 2 hold endpoints; run: first routed pass) and 0.82% on the
       routed block with sign-off's extracted parasitics (275 nets over
       0.75 ns, 18 hold endpoints under 60 ps; run: second routed pass)
   * - R12
     - Adding 3 mW to each SRAM counts its clock power twice and analyses
       the drop at 72 mW of macro power instead of 30.
     - low
     - Power is added only where a macro's own figure is below 3 mW, and
       the drop record states what was used.
     - power run, SRAM figures in the drop record (``scripts/sram_power.py``,
       seen to fail on a list with one SRAM at 1.018 mW): on the routed
       block every SRAM's own Liberty power is at least 3.142 mW, so no
       ``macro_mw`` is added; 41.9 mW of the 70.4 mW are the SRAMs', and the
       drop is 0.25% (run: second routed pass; estimates, since the SRAM
       views are typical only)
   * - S1
     - The node raises a request, and ``rst_n`` alone is pulsed before the
       acknowledge arrives. The core never acts on the old request and waits
       for it to fall, while the node waits for an acknowledge.
     - high
     - The node watches the synchronized ready while an access is in flight.
       When ready falls it drops the request and answers an error.
     - ``test=core_reset``
   * - S2
     - Width 4, line *r* paused before its last pixel. The next line may
       start 51 cycles after line *r* started, but its last pixel then comes
       4 cycles after line *r*'s last pixel and reads the line before.
     - medium
     - The row spacing is timed from the previous line's last accepted beat,
       with ``max(0, 16 - WIDTH)`` idle cycles.
     - ``test=narrow`` with source pauses
   * - S3
     - Width 64, lines back to back, last pixel at *d* = 63. The next line's
       column 0 overwrites the right-image entry that the pixel still has to
       read.
     - medium
     - The right-image buffer is addressed circularly by a pointer that
       advances with every pixel, and read at the pixel's write address
       minus *d*.
     - case ``width64``
   * - S4
     - A flat segment at 32 below a flat segment at 30 gains a vertical
       slope of 0.083 from its top line, because a step between segments is
       counted as a gradient.
     - medium
     - A gradient counts only between valid pixels of one segment. Pass 1
       keeps the row above's segment and class in the sweep memories.
     - case ``gradient``
   * - S5
     - Pass 1 is aborted by a short line, and the following pass 2 reads
       unsolved sums as planes, with every output line unflagged.
     - high
     - Only a pass 1 start of frame restores normal operation. A pass 2
       without a solved pass 1 is flagged on every line, and its planes read
       as invalid.
     - ``test=malformed``
   * - S6
     - An occluded pixel at (0, 0) with no candidate takes its segment's
       plane value of 40, nearer than its occluder at 30.
     - medium
     - The occluder limit applies to the plane value too. Where the plane
       value is not below the occluder, the result is none.
     - case ``fallback``
   * - P1
     - The second routed pass's die is 4.39 mm2, 27% over the 3.47 mm2
       that 45% utilization gives from the routed cell area. Every outline
       tried before it was the same three rows, sized by cell area and
       with macro edges off the routing grid.
     - medium
     - Four macro arrangements placed and routed globally from the goal up
       to 3.95 mm2, macro edges on the grid. Three rows are the only way
       to share the macros at aspect 1.2 to 1.4, and a row of three 512x32
       macros always covers the die's centre line, where the vertical
       traffic crosses. None routed without overflow (best 1,171 at 3.945
       mm2), so the die is kept, and the die-area goal and utilization
       stay open.
     - run: outline study
   * - P2
     - The clock tree was balanced on placement parasitics to 3.107 ns and
       ended at 3.549 ns and 0.739 ns of skew once extracted, with 0.897
       ns of transition where a gate's band buffer in band 1 drove delay
       cells in band 2 across a macro row.
     - high
     - The global-route stage balances the tree again on global-route
       parasitics. Feed buffers for gated branches, gates moved to their
       registers' band and repeaters on the trunks across the macro rows
       each made the latest branch later on global-route parasitics (3.58,
       3.64 and 3.73 ns against 3.19 ns), so none was kept. A clock trim
       stage on the routed wires puts repeaters on the clock nets over the
       transition limit and takes out the delay cells that give back their
       delay: clock transition 0.667 ns, skew 0.610 ns and insertion 3.368
       ns on the fifth pass's final database. Trimming further stops at 3.27 ns behind
       the accumulator's clock gate, and a hub and trunk for each side of
       the clock port made the latest branch later on global-route
       parasitics (3.465 and 3.516 ns against 3.372 ns). A copy of each
       clock gate at every leaf of its registers ended at 3.038 ns on the
       routed wires, but the repeaters that two 2.4 mm trunks then needed
       for the transition limit took it to 3.335 ns with 0.806 ns of skew,
       so it was not kept. On the routed wires, twice the spacing on the
       long clock nets put them on met1 where the channels' met4 is full,
       and taking taps out of the latest branches stopped at 3.475 ns
       behind the accumulator's gate. Copies of the large gates in the
       other bands ended at 3.558 and 3.437 ns once the trunks to the two
       southern bands took their repeaters. Taps that drive up to 40
       registers without leaf buffers, split where their clock pins would
       pass 125 ps at typical, with the clock tree stage's balance leaving
       0.3 ns to the global-route stage's, took the insertion to 3.084 ns
       with 0.583 ns of skew. Its long clock nets were then found partly on
       met1 and met2, where the global router's overflow rounds and the
       route and trim stages' reroutes had put them. With their long guides
       moved to met3 and met4 before each detailed route, and repeaters
       only on clock nets over 0.74 ns, the insertion is 2.952 ns, skew
       0.597 ns and clock transition 0.727 ns.
     - runs: third and fifth routed passes, clock tree by sides, clock gate
       copies, sixth routed pass, clock trim trials, clock branches,
       seventh, eighth and ninth routed passes, own clock check
   * - P3
     - 8,327 antenna diodes, a quarter of the logic cells, and most slew
       misses on SRAM input nets with up to six diodes. ``seg_wr_data[159]``
       ran 650 um from a ``nand2_1`` to ``u_ram_seg4`` ``din0[31]`` with a
       3.2 ns slew that ``repair_design`` never changed, as it did not
       change the same bit of ``u_ram_sweep0``; the reason inside the tool
       was not found. The SRAM inputs' gate area of 0.06 um2 had no source.
     - high
     - Each read pin's capture register is placed at the pin. The SRAM
       views' gate areas come from the kit's SPICE netlist (0.6 um2 at each
       data, address and control input, 0.222 um2 at a clock pin). Layer
       jumpers are tried before diodes, and the routed wires get one
       antenna iteration. A driver that ``repair_design`` leaves over the
       slew limit takes the strongest cell of its kind. A buffer at each
       SRAM input, tried in the third pass, left 11 of the 19 antenna nets
       on its smaller gate and was dropped.
     - run: third routed pass; the flow after it from placement to global
       route (3,718 diodes against 6,564, both drivers upsized)
   * - P4
     - The worst setup path ran from ``s_axis_tuser[0]`` through the frame
       logic to ``u_stream_in/next_x[7]``, -0.025 ns, although the port's
       4.8 ns input delay leaves room for no logic.
     - medium
     - Every stream input is captured in a register at the port, and a
       one-beat buffer holds the beat that arrives as a hold starts. The
       interface's flow control states the extra beat.
     - bench (every test), reset check, run: third routed pass
   * - P5
     - ``scan_en`` was held by case analysis in both modes and false-pathed
       for setup in the flow, so its tree to about 4,800 scan flops and
       twelve clock gates was never timed.
     - medium
     - The shift mode holds only ``test_mode``, and times ``scan_en`` as a
       port at the shift budget of both clocks (18.06 ns setup and 0.97 ns
       hold slack on the second pass's layout).
     - run: third routed pass, sign-off in the shift mode
   * - P6
     - ``u_ram_above_int`` ``dout1[6]`` drove 30.18 fF against 27.56 fF: its
       capture register stood 93 um from the pin, with an antenna diode on
       the wire.
     - medium
     - Capture registers are placed at their read pins (P3).
     - run: third routed pass
   * - H1
     - The README's release section named commit 39468e5 and the fifth
       pass's databases, while its other figures came from the ninth pass's
       flow of 76a370e. A release stated that way cannot be rebuilt.
     - medium
     - A release is one commit, built from a clean checkout in one run,
       and every figure of the README, the integration notes and the
       release notes comes from that run and names it.
     - release run; release notes
   * - H2
     - The hand-off existed only in the build folder, so a reader could
       not see which files make it up, nor check that a rebuild gives the
       same files.
     - medium
     - ``make handoff`` gathers each revision's package with a manifest
       of sizes and SHA-256 digests. Its small views and the manifest are
       kept under ``handoff/``, and sign-off's rebuilt check holds them
       equal to the build.
     - release run, sign-off's rebuilt check on both revisions
   * - H3
     - The stepping's changed cells were counted (216 added, 485 resized,
       289 moved) but not listed, while the requirements ask for the cells
       added.
     - medium
     - The stepping's package has a change list from the two final
       layouts: each instance, its cell before and after, added, resized
       or moved, and for an added cell the net that it buffers.
     - release run, ``handoff/drv_eco/drv_eco_changes.csv``
   * - H4
     - The outline's limit was stated differently in the README and in
       ``signoff/pending``, without its physical cause.
     - low
     - The release notes and both pending rows give one cause: the ten
       macros (2.60 mm2) obstruct met1 to met4, the only signal layers,
       and fill three quarters of the goal's die, and a row of three
       512x32 macros covers the die's centre line in any arrangement at
       the required aspect. Best figure 3.945 mm2 with 1,171 of overflow;
       the die is 4.386 mm2.
     - run: outline study; release notes, section Open items
   * - H5
     - The thinnest margins were not given to the top-level integrator:
       clock transition 0.727 ns on the base and 0.741 ns on the
       stepping's extraction against 0.75 ns, clock insertion 2.952 ns
       against 3.0 ns, and hold +0.021 ns at ff_n40C_1v95 on the base.
     - medium
     - The integration notes state each margin from the release run, the
       clock edge that the block assumes at its clock ports, and what at
       the top level would use each margin up.
     - release run; integration notes, section Margins
   * - A1
     - The grid spent the gaps' tracks: a met4 strap of each supply every
       27.14 um took 17 to 18% of the met4 tracks of every gap, and its via
       stacks lay on met2 and met3 at every row, where no cell drew
       current.
     - high
     - On the smaller outlines the gaps hold no rows, so no rails or via
       stacks, and keep one strap of each supply, which joins the bands'
       grids. The band straps stand 54.28 um apart, sized against the
       block's share of the drop (0.5% per rail) with the current density
       checked against the kit's limits (floorplan document, section Power
       grid). Release 1.0's grid is unchanged.
     - run: area-recovery trials (measurements); own check grid_current
       in the outline 4.20 full run
   * - A2
     - The gaps of a row were equal, while the middle gap of row 1 and both
       gaps of row 2 carried twice the crossing traffic of the others
       (widest cuts of 70 to 159 tracks), and the bands were equal while
       band 1 used 1.04 and the north band 0.75 of their met3 tracks at
       their busiest columns.
     - high
     - On the smaller outlines each gap takes the row's spare width in
       proportion to the signal and clock tracks at its widest cut on
       release 1.0's routed database, and each band the free height in
       proportion to its horizontal traffic.
     - run: area-recovery trials, rounds 1 and 2
   * - A3
     - The outline study predated the clock's met3 and met4 guides and the
       trim stage, so its figures were not the present flow's, and a trial
       could show no overflow with the clock on met1 and met2.
     - high
     - The trials run the present flow's global-route stage with its
       repair and balance, lift the clock guides as detailed routing does,
       and count the overflow that the lift adds; clk insertion and clock
       transition after the balance are part of the test.
     - run: area-recovery trials (acceptance test)
   * - A4
     - The lowest ``VDD`` met5 strap of release 1.0 stopped short of the die
       edges and lay off the 27.2 um pitch: pdngen leaves out a strap within
       about 3 um of the core edge and puts a shorter one in its place.
     - medium
     - The smaller outlines make the core's height a multiple of 13.6 um
       and put the straps 6.8 um inside both core edges, and their
       power-grid stage stops if any met5 strap misses a die edge or the
       pitch. Release 1.0's layout keeps the short strap, which the
       integration notes tell the top level not to use.
     - power-grid stage of every trial and of the outline 4.20 full run
   * - A5
     - The single 100 um minimum gap forbade every die under about
       4.36 mm2 at aspect 1.3, in the flow and in the floorplan check.
     - medium
     - Each gap has its own minimum width, the width at which its widest
       cut fills 70% of the met2 and met4 tracks that global routing may
       use, and ``scripts/check_floorplan.tcl`` holds each gap to it and
       finds no row in a gap.
     - floorplan check on every trial and on the outline 4.20 full run's
       routed database
   * - J1
     - A grid sized against the whole 3% could reach 1.5% and pass
       sign-off while spending the top level's share.
     - high
     - The block keeps 0.5% per rail. Sign-off's bar stayed at the locked
       3%, since the command refuses a second value for a limit that the
       locked file sets, and an own check held 0.5% until the locked
       limits took the 0.5% themselves (row F1).
     - sign-off's IR check in the reproduction run
   * - J2
     - Global routing moves clock nets off met3 and met4 in its overflow
       rounds, so a trial judged at global route could hide the clock's
       cost.
     - high
     - As A3, and each gap's track count includes the clock tracks of its
       widest cut.
     - run: area-recovery trials
   * - J3
     - An outline adopted before a full run passed would leave main
       unbuildable.
     - high
     - The outline stays behind ``FLOW_OUTLINE`` with 1.0 as the default.
       One clean ``make signoff`` of a commit that made outline 4.20 the
       default missed the clock insertion cap, so main kept 1.0. The feed
       points of each outline are in ``signoff/supply-OUTLINE.toml``.
     - run: outline 4.20 full run
   * - J4
     - Overflow differs between runs of one floorplan (0 on eight threads,
       142 on four), so a small difference means nothing.
     - medium
     - A control of the release floorplan and two runs with the router's
       seed set give the range (50 to 160 after the lift), and every trial
       runs on the pinned eight threads.
     - run: area-recovery trials (control runs)
   * - F1
     - An own script held sign-off's own drop figure to a second bar of
       0.5% per rail, while sign-off's bar stood at 3%.
     - medium
     - The locked limits hold 0.5% per rail in both configurations, so
       sign-off's IR check holds the block's share itself. The own check
       and its test case are gone; the integration notes give the shares
       with sign-off's figure. ``scripts/grid_current.py`` stays, since
       sign-off does not judge current density.
     - sign-off's IR check in the reproduction run
   * - F2
     - No ``make signoff`` of main had run since release 1.0, although the
       floorplan, power-grid and global-route stages, the flow's settings,
       both sign-off configurations and ``scripts/sram_power.py`` had
       changed; that the default still built release 1.0 rested on a
       global-route control run and on sign-off runs over the old build.
     - high
     - One clean ``make signoff`` of main with the new limits from an empty
       build folder on eight threads, its figures compared with the README.
     - run: reproduction run
   * - F3
     - Sign-off's ``rtl`` check left 156 compare points undecided on
       random runs in both revisions: bits 51 to 63 of the stream output
       register and of each of its store's eleven entries. Both result
       sources drive those bits 0, which the RTL held in registers that
       only that invariant keeps at 0. On the synthesized netlist the
       check failed outright (60 registers differing, 55 without a partner
       and 163 undecided).
     - high
     - The stream output stores and registers only bits 50:0 and drives
       bits 63:51 as 0, which every pass's output format gives (interface
       description, pass output formats). The 13 constant outputs are
       listed for the structure check.
     - sign-off's rtl check on the synthesized netlist and on the final
       netlists (verification document, section Equivalence with the RTL)
   * - F4
     - The clock figures sat at their caps: 0.741 ns of clock transition
       on the stepping against 0.75 ns, and 2.952 ns of clk insertion
       against 3.0 ns. The router's seed alone moved insertion by 89 ps
       at global route, and a repeater in series on a gated band net had
       made its branch the latest.
     - high
     - Design targets of 2.90 ns of insertion and 0.72 ns of clock
       transition, which the own clock check prints, and a trim target of
       2.85 ns. The control build of the changed netlist missed the cap
       (3.263 ns). Trial 1 (``FLOW_TREE=split``) shared a gate's taps in
       another band among band buffers in parallel and missed it too
       (3.453 ns); trial 2 (``FLOW_TREE=copies``) puts a copy of the gate
       in that band. Open until trial 2 is routed and judged.
     - run: clock margins
   * - F5
     - The README offered outlines 4.20 and 4.05 as builds, though neither
       is signed off.
     - low
     - The README and the floorplan document say so beside the setting.
     - README, floorplan document (section Smaller outlines)
   * - K1
     - A reproduction run stops being a control once the netlist changes.
     - medium
     - The reproduction run only shows that main rebuilds release 1.0. A
       control build of the changed netlist with release 1.0's tree is
       the reference of the clock trials.
     - runs: reproduction run, clock margins (control)
   * - K2
     - A setup gain at the ports could be claimed for a lower insertion,
       although the worst path is between registers and the port budgets
       count from the mean clock arrival.
     - low
     - No such claim is made; setup is stated only as measured.
     - run: clock margins
   * - K3
     - A supply derating at the top level's share alone would understate
       what the block sees.
     - medium
     - The derating uses the whole 3% (1.552 V at the slow corner),
       interpolated between the kit's ss 1.60 V and 1.40 V views.
     - integration notes, section Supply derating
   * - K4
     - Trials judged on the flow's own estimates miss sign-off's clock
       figures by about 0.2 ns.
     - high
     - Each trial is judged by sign-off's timing group and by the own
       clock check on that run's extraction (``make clock-judge``).
     - run: clock margins
   * - K5
     - A repeater in series on a clock net mends its transition at the
       cost of its branch's insertion.
     - high
     - Trial 1 shared a gate's far taps among band buffers in parallel,
       each within an estimated load of 0.38 pF; routed, a group still
       read 0.854 ns and the gate's own net slowed, so trial 2 removes the
       long gated run with a gate copy in the far band instead.
     - run: clock margins (trials 1 and 2)
