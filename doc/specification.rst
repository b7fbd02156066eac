Balancewheel-DRV specification
==============================

The disparity refinement and validation unit (DRV) sits between the stereo
matcher and the frame-buffer DMA of the stereo vision processor. It takes the
matcher's per-pixel disparities, checks them against the right image, fits a
plane to each superpixel segment, and fills weak or occluded pixels by a
forward and a reverse sweep. A frame of up to 640 by 480 pixels passes through
the block three times, one pixel per cycle, over a 64-bit AXI4-Stream port on
each side. Settings and status are reached over an 8-bit register ring on its
own clock.

This document gives the function bit-exactly. The ports, the stream word
layouts, the register ring and the register map are given in the interface
specification, which is the companion document. The reference model in
``model/`` follows both documents.

Parameters and number formats
-----------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ABOVE_WINDOW``
     - 5 (1 to 5)
     - row-above candidate window in pixels
   * - ``ROW_SPACING``
     - 16 cycles
     - least distance between the acceptance of one column in two
       consecutive rows
   * - segments
     - 512
     - segment numbers 0 to 511
   * - image size
     - 1 to 640 by 1 to 480
     - set by the ``WIDTH`` and ``HEIGHT`` registers

Refined disparities are unsigned fixed-point numbers of 14 bits with 6
fractional bits (8.6), so that the value *D* stands for *D*/64 pixels.
Slopes are 11-bit two's complement numbers in the same scale, and centroids
are unsigned with 6 fractional bits. ``clamp(v)`` limits a value to the range
0 to 16383. ``v >> n`` on a signed value is an arithmetic shift, which rounds
towards minus infinity. ``sat(v)`` limits a confidence to the range 0 to 15.

The window was planned at 3 and set to 5 after the first synthesis, because
the block came out well under its planned size at every window (the runs
record gives the counts). The planned size is therefore about 24,500 cells,
the first synthesis at a window of 5, with a ceiling of 49,000 in the
sign-off limits. No logic is added or removed to reach a cell count. The row-above window covers the offsets *j* from
``-floor((ABOVE_WINDOW-1)/2)`` to ``floor(ABOVE_WINDOW/2)``, so a window of 3
covers -1, 0 and 1, and a window of 2 covers 0 and 1.

Frame sequence
--------------

A frame is processed in three passes, which the DMA sends in order. The pass
number is taken from ``s_axis_tuser[2:1]`` on the start-of-frame beat.

1. Pass 1, validation. The sums of all 512 segments are cleared, then every
   pixel is validated and its contribution is added to its segment's sums.
   The output of pass 1 is the input of pass 2.
2. Solve. When the last pixel of a complete pass 1 has been accepted and its
   sums are written, the solver turns each segment's sums into a plane.
   ``s_axis_tready`` is low until the solve ends.
3. Pass 2, forward sweep, in raster order. Its output is the input of pass 3.
4. Pass 3, reverse sweep. The DMA sends the pass 2 output in reverse raster
   order, the last pixel of the last line first. The output of pass 3 is the
   final result, in the same reverse order.

Coordinates
~~~~~~~~~~~

Within a pass, *u* is the processing column (0 at the first beat of a line)
and *v* the processing row (0 for the first line of the frame). The image
coordinates are *x* = *u*, *y* = *v* in passes 1 and 2, and
*x* = ``WIDTH`` - 1 - *u*, *y* = ``HEIGHT`` - 1 - *v* in pass 3. The sign
σ is +1 in pass 2 and -1 in pass 3. In pass 3 the processing-left neighbour
of a pixel is therefore the pixel at *x* + 1, and the processing row above is
the image row *y* + 1.

Row spacing
~~~~~~~~~~~

The row-above memories are written some cycles after a column is read, so a
narrow image could read a column of the row above before that row wrote it.
The input therefore leaves at least ``max(0, ROW_SPACING - WIDTH)`` idle
cycles between the last beat of a line and the first beat of the next line
of the same frame. Any column is then accepted
at least ``ROW_SPACING`` cycles after the same column of the previous line,
whatever pauses the source makes. At a width of 16 or more this costs
nothing.

Throughput
~~~~~~~~~~

Without back-pressure a 640 by 480 frame takes 3 x 307,200 pixel cycles, 512
cycles to clear the sums, and at most 512 x 92 = 47,104 cycles for the solve,
about 969,300 cycles in all against the limit of 1,050,000. The
throughput does not depend on ``ABOVE_WINDOW``.

Validation pass
---------------

Each beat of pass 1 carries the left disparity *dl*, the right-image
disparity *dr* at the same column, the intensity *I*, the best and
second-best matcher costs *c1* and *c2*, and the segment *s*.

Left-right check
~~~~~~~~~~~~~~~~

*R*\ [*x*] is the right-image disparity *dr* of column *x* of the current
line. The class of a pixel is:

.. list-table::
   :header-rows: 1

   * - Condition, in this order
     - Class
     - Code
     - Own disparity field
   * - *dl* > *x*
     - border (the match lies outside the right image)
     - 3
     - *dl*
   * - abs(*dl* - *R*\ [*x* - *dl*]) <= ``LR_THRESHOLD``
     - valid
     - 0
     - *dl*
   * - *R*\ [*x* - *dl*] > *dl*
     - occluded (a nearer surface hides the pixel)
     - 1
     - *R*\ [*x* - *dl*], the occluder's disparity
   * - otherwise
     - mismatched
     - 2
     - *dl*

An occluded pixel carries its occluder's disparity in place of its own
measurement and never offers it as a candidate. The right-image buffer is
written at the input stage, so *R*\ [*x*] of the current line is seen even
for *dl* = 0.

Confidence and weight
~~~~~~~~~~~~~~~~~~~~~

The margin is *m* = *c2* - *c1* where *c2* > *c1*, and 0 otherwise. The
confidence is ``conf = min(15, m >> CONF_SHIFT)``, which every pixel carries
whatever its class. The plane weight is ``w = conf >> 2`` (0 to 3).

Edge costs
~~~~~~~~~~

Two 16-entry tables of 4-bit costs, ``EDGE_H`` and ``EDGE_V``, give the
cost of carrying a candidate across an intensity step:

* ``eL = EDGE_H[abs(I - I_left) >> 4]``, with *I_left* the intensity at
  (*x* - 1, *y*); 15 where *x* = 0.
* ``eU = EDGE_V[abs(I - I_up) >> 4]``, with *I_up* the intensity at
  (*x*, *y* - 1); 15 where *y* = 0.

Plane sums
----------

Each segment has eight sums in five 32-bit words, one word in each segment
memory, at the segment number as address. The sums are cleared before each
pass 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Sum
   * - ``u_ram_seg0``
     - 15:0, 23:16, 31:24
     - weight sum *SW*, x-gradient count *NGX*, y-gradient count *NGY*
   * - ``u_ram_seg1``
     - 23:0
     - weighted disparity sum *SWD*
   * - ``u_ram_seg2``
     - 25:0
     - weighted column sum *SWX*
   * - ``u_ram_seg3``
     - 24:0
     - weighted row sum *SWY*
   * - ``u_ram_seg4``
     - 12:0, 28:16
     - x-gradient sum *SGX*, y-gradient sum *SGY*, two's complement

Unused bits are written as zero. Pixels are added in their order of arrival,
and the result equals that of adding them one at a time, whatever sequence
of segments arrives.

Weight group
~~~~~~~~~~~~

A valid pixel with *w* > 0 is added where *SW* + *w* <= 65535:

* *SW* += *w*, *SWD* += *w* · *dl*, *SWX* += *w* · *x*, *SWY* += *w* · *y*.

Otherwise none of the four sums changes, so they always describe one set of
pixels. The group saturates after at least 21,845 pixels of weight 3 or
65,535 of weight 1. A segment that covers a whole 640 by 480 frame at weight
3 therefore stops adding in its 35th line, and its plane is the plane of
those first lines. The widths follow: *SWD* < 2\ :sup:`24`, *SWX* <
2\ :sup:`26` and *SWY* < 2\ :sup:`25` at the cap.

Gradients
~~~~~~~~~

A horizontal gradient is counted at a valid pixel whose left neighbour
(*x* - 1, *y*) is valid and in the same segment. With *g* = *dl* - *dl_left*
and abs(*g*) <= ``GRAD_THRESHOLD``, where *NGX* < 255:

* *NGX* += 1, *SGX* += *g*.

A vertical gradient is counted in the same way from the pixel above
(*x*, *y* - 1) into *NGY* and *SGY*. The class, segment and disparity of the
row above are kept in the row-above memories during pass 1. A step between
two segments is never counted as slope. A count stops at 255, and its sum
stops with it, so abs(*SGX*) <= 255 x 15 fits in 13 bits. The gradients do
not depend on the weight.

Plane solver
------------

Between pass 1 and pass 2 one sequential radix-2 divider, with 16 quotient
bits, turns the sums of each segment, 0 to 511 in order, into a plane,
written over the sums in place. Every quotient truncates towards zero, and a
segment with *SW* = 0 gets all five words zero even where it has gradient
samples.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Memory, bits
   * - valid
     - 1 where *SW* > 0
     - ``u_ram_seg0``, bit 0
   * - *MEAN*
     - floor(*SWD* · 64 / *SW*), 14 bits
     - ``u_ram_seg1``, 13:0
   * - *CX*
     - floor(*SWX* · 64 / *SW*), 16 bits
     - ``u_ram_seg2``, 15:0
   * - *CY*
     - floor(*SWY* · 64 / *SW*), 15 bits
     - ``u_ram_seg3``, 14:0
   * - *AX*
     - sign(*SGX*) · floor(abs(*SGX*) · 64 / *NGX*); 0 where *NGX* = 0
     - ``u_ram_seg4``, 10:0
   * - *AY*
     - sign(*SGY*) · floor(abs(*SGY*) · 64 / *NGY*); 0 where *NGY* = 0
     - ``u_ram_seg4``, 26:16

A segment with *SW* = 0 gets an invalid plane, with all five words zero. All
other bits are zero. Each division takes 18 cycles (load, 16 steps, store),
and a segment at most 92 with its read. A segment with no weight takes 12
cycles, and a slope with no samples 2.

The plane value of a valid plane at an image pixel (*x*, *y*) is::

    P(x, y) = clamp(MEAN + ((AX * (64*x - CX) + AY * (64*y - CY)) >> 6))

Planes are usable only while the status flag ``planes_valid`` is set. It is
set when a solve ends and cleared by reset, by the start of every pass 1, and
by a pass 1 that ends without being solved. While it is clear, every plane
reads as invalid.

Sweep passes
------------

Passes 2 and 3 run the same engine. Each beat carries the pass 1 fields of
the pixel: segment *s*, class, own disparity *dO*, confidence *cO* and the
edge costs *eL* and *eU*. A pass 3 beat also carries the forward result
(*dF*, *cF*, *srcF*) of pass 2.

Each pixel gets a result (*D*, *C*, *SRC*) with a 14-bit disparity, a 4-bit
confidence and a source code: 0 own measurement, 1 propagated, 2 plane,
3 none. A result with source 3 has *D* = 0 and *C* = 0. The result of a
pixel is kept, with the pixel's own segment, for its processing-right
neighbour and for the next processing row.

Costs of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~

The horizontal cost *eH* between a pixel and its processing-left neighbour
is *eL* of the pixel in pass 2, and *eL* of the processing-left neighbour in
pass 3. The vertical cost *eV* between a pixel and the processing row above
is *eU* of the pixel in pass 2, and *eU* of the pixel at the same column of
the processing row above in pass 3.

Plane stepping
~~~~~~~~~~~~~~

With the pixel's plane usable and valid, *sAX* = σ · *AX* and *sAY* = σ ·
*AY*; otherwise both are 0. A candidate from a source of the same segment is
stepped along the pixel's plane. A candidate from another segment, which only
an occluded pixel accepts, is carried unchanged.

Candidates
~~~~~~~~~~

The candidates of the pixel at (*u*, *v*), in order of priority:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Exists where
     - Disparity
     - Confidence
   * - own
     - class valid
     - 64 · *dO*
     - *cO*
   * - forward (pass 3)
     - *srcF* < 3
     - *dF*
     - *cF*
   * - above, offset *j*, in increasing *j*
     - *v* > 0, 0 <= *u* + *j* < ``WIDTH``, result at (*u* + *j*, *v* - 1) has source < 3
     - clamp(*D* + *sAY* - *j* · *sAX*) for the same segment, else *D*
     - sat(*C* - *eV* - abs(*j*))
   * - left
     - *u* > 0, result at (*u* - 1, *v*) has source < 3
     - clamp(*D* + *sAX*) for the same segment, else *D*
     - sat(*C* - *eH*)

A candidate is admitted where its confidence is at least 1 and

* for an occluded pixel, its disparity is below 64 · *dO* (the occluder),
  whatever its segment;
* for any other pixel, its source has the pixel's segment.

The own and forward candidates always have the pixel's segment.

Selection
~~~~~~~~~

The admitted candidate with the highest confidence wins. Among equal
confidences the earlier one in the table wins, so the left candidate wins
only with a strictly higher confidence than every other. The result takes
the winner's disparity and confidence, and its source is 0 for the own
candidate, *srcF* for the forward candidate and 1 for the others.

Where no candidate is admitted and the pixel's plane is usable and valid,
the result is the plane value *P*\ (*x*, *y*) at confidence 0 with source 2.
For an occluded pixel whose plane value is not below 64 · *dO*, and for a
pixel without a usable valid plane, the result has source 3.

A plane result has confidence 0, so it is never admitted as a candidate
elsewhere.

Malformed input and pass order
------------------------------

The interface specification states how lines and frames are checked and
flagged at the ports. The function depends on them as follows.

* A pass that ends early (a malformed line, a new start of frame, or reset)
  is incomplete. After an incomplete pass 1 no solve is run, and
  ``planes_valid`` stays clear until a later pass 1 completes and is solved.
* A pass 2 that does not follow a complete and solved pass 1, and a pass 3
  that does not follow a complete, unflagged pass 2, run with every output
  line flagged. Only a pass 1 start of frame restores normal operation.
* A flagged pass computes its results by the same rules, with every plane
  read as invalid where ``planes_valid`` is clear. Its first line reads no row
  above and its later lines read only what the pass itself wrote, so its
  results are defined.

Resets
------

A reset of the core domain (``rst_n``) alone returns every core register,
counter and status flag to its reset value, empties the pipeline and the
output FIFO, and clears ``planes_valid``. Memory contents are kept but not
used. While ``rst_n`` is low and until the reset has ended, ``s_axis_tready``
and ``m_axis_tvalid`` are low. A register access in
flight on the ring is answered with an error.

A reset of the ring domain (``ring_rst_n``) alone idles the ring node. The
core keeps running on its current settings. An access that the core has
already seen completes in the core, and no response is sent for it.

Pipeline
--------

Every unit runs at one pixel per cycle without stalling. The output FIFO
holds at least the deepest pipeline latency plus two entries, and
``s_axis_tready`` is high only while the FIFO has room for every pixel in
flight, so the pipeline never waits for ``m_axis_tready``. Each SRAM read is
captured in a register in its wrapper, beside the macro's read pins, because
the macro gives its data only after the falling edge.

.. list-table::
   :header-rows: 1

   * - Pass
     - Path through the units
   * - 1
     - stream input, validation (right-image buffer write, read at *x* - *dl*,
       row-above reads, class, confidence, edge costs, gradients), plane
       accumulator (segment read, add, write), stream output
   * - solve
     - pass control, plane solver (read five words, five divisions, write
       five words)
   * - 2 and 3
     - stream input, sweep engine (plane lookup, row-above window read,
       candidate preparation, left recurrence, row-above write), stream
       output

The left recurrence is the one loop that must close in one cycle. Every
comparison that does not depend on the left neighbour's result is prepared
a stage earlier: the best of the other candidates, the background limit and
the segment test. The loop is then one addition of the step, a comparison of
the previous result against prepared thresholds, and one select.

The segment sums are updated by read-modify-write. A pixel of the same
segment as one still in flight takes the sum from the pipeline instead of the
memory, so consecutive pixels of one segment add without a gap.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_ram_rdisp``
     - 1024 x 8
     - right-image disparity of the current line (pass 1)
   * - ``u_ram_above_int``
     - 1024 x 8
     - intensity of the row above (pass 1)
   * - ``u_ram_above_disp``
     - 1024 x 8
     - disparity of the row above (pass 1)
   * - ``u_ram_seg0`` to ``u_ram_seg4``
     - 512 x 32
     - segment sums, then planes
   * - ``u_ram_sweep0``, ``u_ram_sweep1``
     - 512 x 32
     - row above at even and odd columns: class, segment and valid flag in
       pass 1, results and *eU* in passes 2 and 3

Port 0 writes and port 1 reads. A read and a write of one address are never
latched on the same edge. The right-image buffer is addressed circularly: a
pointer advances with every pass 1 pixel and is never reset by a line, and
the read is at the pixel's own write address minus *dl*. An entry therefore
lives 1,024 pixels, far longer than the 255 pixels back that a read can
reach, and the next line never overwrites a value that is still to be read.
The row-above memories are addressed by the processing column; the row
spacing keeps every read after the write of the same column.

All macros are clocked from the ungated clock and idle with their chip
selects high. Their Liberty views are typical only, so every timing figure
on an SRAM path is an estimate.

Clocks and modes
----------------

``clk`` drives the pixel pipeline, the register file and the core side of
the register handshake. ``ring_clk`` drives the ring node alone; the two
clocks are asynchronous. Clock gates, with ``scan_en`` as test enable, sit
on the units that are idle in some pass and on the wide table registers. In
the ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
50 ns, and the reset synchronizers pass their reset ports straight through.
Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``; no chain ends on
the first stage of a synchronizer.

Power
-----

The block has one supply, ``VDD`` at 1.8 V with ``VSS``, on a grid of met1
rails, vertical met4 straps and horizontal met5 straps that cross the whole
die. Met5 is the top metal, so nothing reaches the block's grid from above.
The level above continues each met5 strap at the block's west and east
edges, and the supply enters there. The static drop analysis therefore
feeds each rail only at both ends of every met5 strap that spans the die,
which is the least favourable case for the middle of the block. Feeding
over the whole length of the straps, as if a grid lay above them, would
show almost no drop.

The drop is at most 3% of the supply on each rail, for the block alone, at
the typical corner with the activity of the workload run. The level above
adds its own drop between its supply pads and the block's edges. Each SRAM
is analysed at no less than 3 mW: where the power that sign-off computes for
an SRAM from its view is lower, the configuration adds the difference to
every instance of that memory.

Extended-lifetime stepping
--------------------------

The extended-lifetime stepping, revision ``drv_eco``, has the function, RTL,
SRAMs, pins, power grid and clock tree of the routed block. Two timing limits
are tighter, at every corner and in both modes:

.. list-table::
   :header-rows: 1

   * - Limit
     - Block
     - Stepping
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - transition on every net
     - 1.5 ns
     - 0.75 ns

The stepping is made by an ECO on the routed block's database. It adds,
resizes or moves at most 4% of that database's instances, and the hold-fix
cells of the block's flow and of the ECO together take under 8% of the
standard-cell area. Setup stays met in both modes at every corner, and the
final netlist must be proved equal to the synthesized one.

The instance count of a layout is the number of its instances other than
fill, tap and decap cells, so it holds the standard cells, the antenna
diodes and the ten SRAMs: 35,697 in the routed block of the second routed
pass. The standard-cell area is the area of the same instances without the
SRAMs. A hold-fix cell is a buffer that hold repair inserted, which the
resizer names ``hold`` and a number.
