Area-recovery trials
====================

Release 1.0 built the block on a die of 4,386,089 um2, against the goal of
at most 3,470,000 um2. The outline study had changed only the arrangement
of the macros. These trials moved what it left alone: the power grid in the
gaps between macros, the width of each gap, the height of each band and
the grid's straps in the bands. Each trial ran the flow from synthesis
through the global-route stage, with its repair, clock balance and antenna
steps, on the flow's eight threads, with only ``FLOW_OUTLINE`` set, and then
``make groute-trial`` on the stage's database.

Measurements on the release database
------------------------------------

``scripts/gap_traffic.tcl`` read the release run's routed database
(``close.odb``). A supply shape takes a track by the share of the track's
length in the region that it covers, widened by the layer's spacing and half
a wire. A net crosses a gap when its routed wires cut both the gap's upper
and lower edge, and the widest cut is the largest number of nets that one
horizontal line through the gap meets, sampled on every row.

.. list-table:: Tracks, and tracks taken by the supply grid
   :header-rows: 1

   * - Region
     - Size (um)
     - met1
     - met2
     - met3
     - met4
   * - north band
     - 2,350.6 x 162.2
     - 477 / 117.8
     - 5,110 / 52.3
     - 239 / 6.9
     - 2,555 / 466.2
   * - row 1, each of its three gaps
     - 100.4 to 100.8 x 416.5 to 446.5
     - 1,313 / 309.6
     - 218 / 2.1
     - 656 / 18.1
     - 109 / 19.0
   * - band 1
     - 2,350.6 x 174.5
     - 514 / 125.2
     - 5,110 / 51.6
     - 257 / 7.3
     - 2,555 / 454.4
   * - rows 2 and 3, each of their gaps
     - 150.4 to 150.9 x 416.5
     - 1,225 / 295.7
     - 327 / 3.4
     - 612 / 17.7
     - 164 / 30.0
   * - band 2
     - 2,350.6 x 170.0
     - 500 / 120.5
     - 5,110 / 51.1
     - 250 / 7.0
     - 2,555 / 447.3
   * - south band
     - 2,350.6 x 22.5
     - 66 / 15.2
     - 5,110 / 48.5
     - 33 / 0.9
     - 2,555 / 364.7

The met4 straps took 17% of the met4 tracks of a row-1 gap and 18% of those
of the wider gaps, and their via stacks lay on met2 and met3 at every row of
the gaps, which held rows under soft blockages. By length the pads cover
about one met2 track in a hundred, but the global router takes a pad's
tracks out of the whole routing cell around it.

.. list-table:: Nets through each gap
   :header-rows: 1

   * - Gap
     - Width (um)
     - Signal nets crossing
     - Clock nets crossing
     - Widest cut, signal (met2 / met4)
     - Widest cut, clock (met2 / met4)
   * - ``u_ram_rdisp`` | ``u_ram_above_int``
     - 100.4
     - 40
     - 0
     - 70 (58 / 13)
     - 3 (2 / 2)
   * - ``u_ram_above_int`` | ``u_ram_above_disp``
     - 100.4
     - 114
     - 6
     - 149 (112 / 40)
     - 10 (2 / 8)
   * - ``u_ram_above_disp`` | ``u_ram_sweep1``
     - 100.8
     - 46
     - 1
     - 71 (62 / 11)
     - 3 (2 / 2)
   * - ``u_ram_sweep0`` | ``u_ram_seg0``
     - 150.4
     - 87
     - 7
     - 148 (120 / 36)
     - 8 (1 / 8)
   * - ``u_ram_seg0`` | ``u_ram_seg1``
     - 150.9
     - 96
     - 2
     - 140 (109 / 35)
     - 4 (1 / 3)
   * - ``u_ram_seg2`` | ``u_ram_seg3``
     - 150.4
     - 42
     - 0
     - 89 (65 / 25)
     - 1 (1 / 1)
   * - ``u_ram_seg3`` | ``u_ram_seg4``
     - 150.9
     - 18
     - 1
     - 58 (45 / 20)
     - 3 (2 / 2)

The middle gap of row 1 and both gaps of row 2 carry twice the traffic of
the others, and row 3's gaps carry least. The sum of the signal and clock
cuts of each gap is the track count that sizes it (floorplan document,
section Gaps). The widest clock route through any gap was 10 tracks, 8 of
them on met4.

Acceptance test
---------------

``scripts/groute_trial.tcl`` reads the stage's database, times it on the
stage's global-route parasitics, lifts the clock nets' met1 and met2 guides
as the detailed-route stage does (``flow/clock_guides.tcl``), and writes the
guides before and after. ``scripts/guide_overflow.py`` then counts the
overflow that the lift adds on edges already at capacity. That count is the
project's own: it takes each macro as blocking met1 to met4 over its outline,
widens each supply shape by the layer's spacing and leaves out pin
blockages, so it is no global-router figure, and only the difference that
the lift makes is used. The clock figures are ``scripts/check_clock.tcl`` on
the stage's database, after its balance.

A trial passes when the stage's overflow plus what the lift adds stays
within the range of the control runs, setup after the stage's repair is no
worse than the control's in WNS, TNS and failing endpoints, and clk insertion
and the worst clock transition are no worse than the control's.

The control is the release floorplan under the same script. It reproduced
the release run's global-route stage to the picosecond and the track (0
overflow, 2,363,912 um of wire). Two more runs with the global router's
seed set (``FLOW_GROUTE_SEED``) gave its spread.

.. list-table:: Control runs, outline 1.0 (4,386,089 um2)
   :header-rows: 1

   * - Run
     - Stage overflow
     - Added by the lift
     - Setup WNS / TNS / failing
     - clk insertion
     - Clock transition
     - Wire (um)
   * - control
     - 0
     - 50
     - +0.106 / 0 / 0
     - 3.154 ns
     - 0.774 ns
     - 2,363,912
   * - seed 1
     - 0
     - 111
     - +0.365 / 0 / 0
     - 3.095 ns
     - 0.755 ns
     - 2,368,231
   * - seed 2
     - 57
     - 103
     - +0.316 / 0 / 0
     - 3.184 ns
     - 0.777 ns
     - 2,380,644

Overflow after the lift thus spans 50 to 160 on the release floorplan, and
a trial must stay within it. Slack and clock figures are judged against the
control itself (+0.106 ns, 3.154 ns, 0.774 ns).

Rounds
------

Round 1 (flow before commit a874fcc, not kept) removed the rows and all
but one strap of each supply from the gaps and sized each gap by its track
count, on a die of 4.05 mm2 with the band straps at 27.14 um and equal
bands. With no strap at all in the gaps, the power-grid stage's
connectivity check had found every band but one cut off from the pins, so
one strap of each supply stays in each gap, the one nearest its middle. The
global route left 106 of overflow, 91 of it on met3 across band 2 below
``u_ram_seg0``, and its rounds of rerouting detoured the clock nets: clk
insertion 4.124 ns, skew 0.791 ns, clock transition 1.132 ns, with band
buffer nets routed at two to five times their span.

Round 2 (commit a874fcc) added two fixes that round 1's map and the
control's guides justified. The control's busiest column used 0.75 of the
met3 tracks in the north band, 1.04 in band 1 and 0.98 in band 2, so the
bands now share the height by those loads. And since a rail draws a few
microamperes and most of the drop lies along the met5 straps, the band
straps are spaced at 54.28 um, which halves their via stacks.

Round 3 (commit bcb2e87) left out the rail vias at alternate straps, after
the 4.05 mm2 trial of round 2 left all of its overflow in band 1 in the
columns of two straps, and rounded dies down to stay within their area.

.. list-table:: Trials
   :header-rows: 1

   * - Round, outline
     - Die (um), area
     - Stage overflow (met1 / met2 / met3 / met4)
     - Added by the lift
     - Setup WNS / TNS / failing
     - clk insertion, skew, transition
     - Wire (um)
     - Result
   * - 1, 4.05
     - 2,294.48 x 1,759.84, 4,037,918
     - 106 (13 / 0 / 91 / 2)
     - 0
     - +0.607 / 0 / 0
     - 4.124, 0.791, 1.132 ns
     - 2,541,704
     - fails on overflow and clock
   * - 2, 4.05
     - 2,294.48 x 1,759.84, 4,037,918
     - 80 (2 / 4 / 69 / 5)
     - 0
     - +0.436 / 0 / 0
     - 3.581, 0.377, 1.120 ns
     - 2,438,218
     - fails on clock
   * - 2, 4.20
     - 2,336.80 x 1,800.64, 4,207,736
     - 0
     - 156
     - +0.395 / 0 / 0
     - 2.968, 0.341, 0.766 ns
     - 2,301,833
     - passes
   * - 3, 4.20
     - 2,336.34 x 1,787.04, 4,175,133
     - 0
     - 195
     - +0.357 / 0 / 0
     - 3.272, 0.651, 0.985 ns
     - 2,299,390
     - fails on the lift and clock
   * - 3, 4.12
     - 2,314.26 x 1,773.44, 4,104,201
     - 60
     - 0
     - -0.446 / -0.89 / 2
     - 3.138, 0.341, 0.751 ns
     - 2,421,285
     - fails on setup

.. image:: images/outline-4.20-groute.png
   :width: 500

.. image:: images/outline-4.05-overflow.png
   :width: 300

The first picture is round 2's 4.20 mm2 trial after global route: no row
and one strap pair in each gap, the north band thinner than bands 1 and 2.
The second shows where round 2's 4.05 mm2 trial overflowed: two columns of
band 1 at x = 890 and 1,490 um, where met4 straps stand.

Where a trial overflowed, the router's later rounds pushed clock nets off
their direct paths, and the clock figures followed the overflow more than
the area. Round 3's fix gave no gain: at 4.12 mm2 the overflow stayed and
setup failed on input-register paths, and at 4.175 mm2 the clock lost 0.3 ns
of insertion against round 2's 4.21 mm2 without any overflow, which is more
than the control's seeds moved it (0.09 ns). The flow went back to round 2's
code (commit ff22453), and outline 4.20 of round 2 went on to one full run.

That run, the fourth round, routed clean, but its clock insertion reached
3.174 ns against 3.0 ns after the trim stage's repeaters (run: outline 4.20
full run). With three rounds of fixes and a failed full run behind it and
no outline of at most 4.2 mm2 passing, the area recovery stopped there: the
flow's default stays release 1.0's outline and grid, and outlines 4.20 and
4.05 remain behind ``FLOW_OUTLINE``.

Stage times (s) on eight threads:

.. list-table::
   :header-rows: 1

   * - Run
     - synth
     - place
     - stitch
     - cts
     - groute
   * - control
     - 26.4
     - 116.1
     - 28.2
     - 48.1
     - 201.3
   * - seed 1, seed 2
     - (copied)
     - 107.7, 107.0
     - 23.8, 27.4
     - 40.1, 40.7
     - 189.8, 238.0
   * - round 1, 4.05
     - 26.2
     - 109.5
     - 23.9
     - 49.2
     - 296.2
   * - round 2, 4.05 and 4.20
     - 24.7, 24.3
     - 116.4, 111.3
     - 23.3, 23.1
     - 44.4, 41.2
     - 184.2, 124.6
   * - round 3, 4.20 and 4.12
     - 26.9, 26.8
     - 111.8, 123.0
     - 28.0, 26.4
     - 52.3, 43.4
     - 149.5, 248.7

Floorplan, power grid and tap stages took 1.3 to 6.1 s in every run. Two
trials ran side by side in rounds 2 and 3, so their times include the
sharing. Round 1's database and the round-3 code are not kept in the flow:
round 1 ran before its changes were committed, so it cannot be rebuilt from
the repository.

Not run: outlines under 4.05 mm2. Every smaller die has less band height
than the 4.05 mm2 trials, which already overflowed in band 1, and at the
goal's area the gaps at their minimum widths (a core of at least 2,232 um)
do not fit below an aspect of 1.4. No trial was routed in detail apart from
the full run's.
