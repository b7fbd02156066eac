Balancewheel-DRV interface
==========================

This document gives everything that is seen at the ports and registers of
``drv_top``. The function behind it is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 83.3 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input pixel
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``clk``
     - input handshake
   * - ``s_axis_tuser``
     - in
     - 3
     - ``clk``
     - bit 0 start of frame; bits 2:1 pass, read on the start-of-frame beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - end of line
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - result pixel
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``clk``
     - output handshake
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - bit 0 start of frame; bits 2:1 pass; bit 3 flagged beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - end of line
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - reset bypass for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``clk``, 8 on ``ring_clk``

In functional use ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is 0 in
the RTL, and the chains are joined to these ports by scan insertion.

Streams
-------

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
valid and ready are both high. ``s_axis_tready`` comes from a register.
``m_axis_tvalid`` and the output payload stay stable until the beat is taken.

Frames and lines
~~~~~~~~~~~~~~~~

A frame of a pass is ``HEIGHT`` lines of ``WIDTH`` beats. Its first beat has
``s_axis_tuser[0]`` set and gives the pass in ``s_axis_tuser[2:1]`` (0 for
pass 1, 1 for pass 2, 2 for pass 3). ``s_axis_tlast`` marks the last beat of
every line. ``WIDTH`` and ``HEIGHT`` are sampled at the start of frame, so a
register write during a frame takes effect at the next one. Pass 3 is sent in
reverse raster order.

Every accepted beat of a frame gives exactly one output beat, in order. The
output beat carries the input's line end in ``m_axis_tlast``, sets
``m_axis_tuser[0]`` on the first beat of the frame, and copies the pass into
``m_axis_tuser[2:1]``.

Input checks
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``tlast`` on a beat before column ``WIDTH`` - 1 (short line)
     - The beat is processed and output with ``m_axis_tlast`` and
       ``m_axis_tuser[3]`` set. The frame is aborted.
   * - no ``tlast`` on column ``WIDTH`` - 1 (long line)
     - The beat is processed and output with ``m_axis_tlast`` and
       ``m_axis_tuser[3]`` set. The frame is aborted.
   * - start of frame during a frame
     - The frame in progress is aborted without closing its open output line,
       and the beat starts a new frame.
   * - start of frame with the unused pass code 3 in ``s_axis_tuser[2:1]``
     - The beat is dropped, and any frame in progress is aborted.
   * - beat without start of frame while no frame is active
     - The beat is dropped.

Of a short or long line only the beat named in the table is flagged. The
line's earlier beats are output unflagged. An aborted frame counts once in
``MALFORMED``, and every dropped beat counts in ``DROPPED``. After an abort,
beats are accepted and dropped until the next start of frame, which recovers
the block.

Pass order
~~~~~~~~~~

A pass 2 frame that does not follow a complete, solved pass 1, and a pass 3
frame that does not follow a complete, unflagged pass 2, are processed with
``m_axis_tuser[3]`` set on every beat. A pass 1 start of frame always begins
a new frame sequence, and a complete pass 3, an aborted frame or a flagged
pass 2 ends it. A pass 2 that follows a pass 1 whose frame was aborted
is therefore flagged, and its planes read as invalid.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is low:

* during reset, and for up to four cycles after the reset ends;
* after a pass 1 start of frame has been accepted, while the 512 segment sums
  are cleared (512 cycles);
* after the last beat of a complete pass 1, until the solve ends (at most
  47,126 cycles);
* after a start of frame has been accepted, until the previous frame has
  left the pipeline, and for at most four cycles more;
* at the first beat of every line but the first, until ``max(0, 16 -
  WIDTH)`` idle cycles have passed since the previous line's last beat;
* while the output FIFO has no room for every pixel in flight.

For a pass 1 start of frame the clear follows the start's own hold. When the
pipeline is empty, the third beat of a pass 1 frame is accepted 521 cycles
after its start of frame.

The solve hold is counted from the acceptance of the last beat of pass 1 at
the port. That beat passes the port register, the frame logic, the skid
buffer and the pipeline, and 16 cycles later its sums are written and pass
control has seen the pipeline empty. A last beat that is held behind another
hold starts the 16 cycles only when that hold ends. In a frame of one or two
beats it waits for the 512-cycle clear. At ``WIDTH`` 1 it waits in the port
buffer for the row spacing of the line before it (15 cycles), and can then
wait up to 15 cycles more in the skid buffer. The solve then takes at most
512 x 92 = 47,104 cycles and 6 cycles to start and end. The hold therefore
lasts at most 16 + 47,104 + 6 = 47,126 cycles while the output takes every
beat. The frames above, whose last beat waits, stay well below this figure
because their solve is shorter. A frame one pixel wide has no horizontal
gradient samples, so a segment takes at most 76 cycles, and in a frame of one
or two beats at most two segments have weight.

Every stream input is captured in a register at the port, and the frame
logic works on the registered beat a cycle later, so each of the holds above
reaches the port a cycle late. The beat after the one that starts a hold (a
start of frame, the last beat of a line or of a pass 1 frame) can already be
accepted. It is kept in a buffer and processed when the hold ends, exactly
as if the port had waited. ``s_axis_tready`` is therefore low from the
second cycle after the beat that starts a hold until the hold has ended and
the buffer is empty, which adds a cycle or two at the port to each hold.

The output never waits for the input. A 640 by 480 frame takes at most
1,050,000 cycles through all three passes and the solve when both streams
run without pauses, counted from the acceptance of the pass 1 start of frame
to the transfer of the last pass 3 beat.

Stream words
------------

Pass 1 input, from the matcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - left disparity *dl*
   * - 15:8
     - right-image disparity *dr* at the same column
   * - 23:16
     - intensity *I*
   * - 35:24
     - best matcher cost *c1*
   * - 47:36
     - second-best matcher cost *c2*
   * - 56:48
     - segment *s*
   * - 63:57
     - ignored

Pass 1 output and pass 2 input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - segment *s*
   * - 10:9
     - class: 0 valid, 1 occluded, 2 mismatched, 3 border
   * - 18:11
     - own disparity *dO*; the occluder's disparity for an occluded pixel
   * - 22:19
     - confidence *cO*
   * - 26:23
     - edge cost *eL* to the pixel at *x* - 1
   * - 30:27
     - edge cost *eU* to the pixel at *y* - 1
   * - 63:31
     - 0 at the output, ignored at the input

Pass 2 output, pass 3 input and pass 3 output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 30:0
     - the pass 1 fields, passed through
   * - 44:31
     - result disparity *D*, 8.6 fixed point
   * - 48:45
     - result confidence *C*
   * - 50:49
     - result source: 0 own, 1 propagated, 2 plane, 3 none
   * - 63:51
     - 0 at the output, ignored at the input

In pass 3 input bits 50:31 carry the forward result. In pass 2 input they are
ignored.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. The controller sends one
request at a time and waits for its response or for a time-out of its own
before it sends the next. A packet is four bytes on four consecutive cycles
with ``ring_in_valid`` high, and packets are separated by at least one cycle
with valid low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - kind: 0 write request, 1 read request, 2 response, 3 error response
   * - 0
     - 5:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data, bits 7:0
   * - 3
     - 7:0
     - data, bits 15:8

The node passes every byte to ``ring_out_data`` one ``ring_clk`` cycle later,
with one exception and one change. A request whose hop count is 0 is for this
node: it is taken off the ring and nothing of it is passed on. A request with
any other hop count is passed on with the count one lower. Responses pass
unchanged. A valid run of fewer than four bytes for this node is dropped. Of
a longer run, the first four bytes are taken as a request and the bytes after
the fourth are passed on as they are.

The node answers a request that it has taken with a packet of kind 2 or 3, hop
count 0, the same address, and in bytes 2 and 3 the register's value for a
successful read, or zero for a write and for an error. It sends the response
as soon as the access ends, on four consecutive cycles after at least one idle
cycle. A byte on ``ring_in_data`` in a cycle in which ``ring_out_data``
carries a byte of this node's response is lost, with the rest of its run. A
request for this node that arrives before the previous access has ended with
its response is lost as well.

The response is an error where:

* the core is in reset or not yet ready when the request is taken;
* the core enters reset while the access is in flight;
* the address is not in the register map;
* a write goes to a read-only register, or gives ``WIDTH`` or ``HEIGHT`` a
  value outside its range in the register's own bits (the register keeps its
  value).

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The node and the register file exchange an access by a four-phase handshake.
The node holds address, data and direction in registers without reset,
raises its request only while the synchronized acknowledge is low, and waits
for the acknowledge. The core acts on a synchronized request once, raises the
acknowledge with the read data and the error flag held, and lowers it when
the request falls.

The core also drives a ready level. Ready is low during core reset. It rises
17 ``clk`` cycles after the core leaves reset, or once the core has seen the
request low if that is later, so a request that was high when the core left
reset is never acted on. The hold of at least 16 ``clk`` cycles must exceed
three ``ring_clk`` periods, so that the node's synchronizer sees ready fall
even for the shortest core reset. ``clk`` must be at least three and less than
16/3 times as fast as ``ring_clk`` (at 83.3 MHz, ``ring_clk`` between 15.6 and
27.8 MHz), and a faster ``clk`` or a slower ``ring_clk`` needs a longer hold.
The node starts an access only while the synchronized ready is high and
answers an error at once otherwise. While an access is in flight the node
watches ready too: when ready falls the node drops its request and answers an
error, and the next access works once ready rises again.

The outcomes of each reset during an access:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``ring_rst_n`` before the core has seen the request
     - No access takes place and no response is sent.
   * - ``ring_rst_n`` after the core has seen the request
     - The access completes in the core, because the held address and data
       have no reset. No response is sent.
   * - ``rst_n`` during an access
     - The node answers an error, unless the core had completed the access
       and the node had seen its acknowledge fall before the reset, in which
       case the response stands. Either way the core's registers hold their
       reset values.
   * - an access in the first cycle after either reset ends
     - It is answered with an error while the core is not ready, and served
       normally once the core is ready.

Register map
------------

Registers are 16 bits wide. Unused bits read as 0 and are ignored on write.
A write to a configuration register takes effect in the cycle after the
core acts on it. Change the thresholds and tables only between frames,
because pixels in flight would otherwise see a mix of values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``WIDTH``
     - read, write
     - 9:0
     - 640
     - line length in pixels, 1 to 640
   * - 0x01
     - ``HEIGHT``
     - read, write
     - 8:0
     - 480
     - lines per frame, 1 to 480
   * - 0x02
     - ``LR_THRESHOLD``
     - read, write
     - 7:0
     - 1
     - left-right check tolerance
   * - 0x03
     - ``CONF_SHIFT``
     - read, write
     - 2:0
     - 2
     - confidence shift
   * - 0x04
     - ``GRAD_THRESHOLD``
     - read, write
     - 3:0
     - 2
     - largest gradient counted in the plane sums
   * - 0x08 to 0x0B
     - ``EDGE_H``
     - read, write
     - 15:0
     - 0x4321, 0x8765, 0xCBA9, 0xFFED
     - horizontal edge costs, entry 4 *k* + *i* of register 0x08 + *k* in
       bits 4 *i* + 3 to 4 *i*
   * - 0x0C to 0x0F
     - ``EDGE_V``
     - read, write
     - 15:0
     - 0x4321, 0x8765, 0xCBA9, 0xFFED
     - vertical edge costs, laid out as ``EDGE_H``
   * - 0x10
     - ``FRAMES``
     - read, clear
     - 15:0
     - 0
     - complete, unflagged pass 3 frames
   * - 0x11
     - ``MALFORMED``
     - read, clear
     - 15:0
     - 0
     - aborted frames
   * - 0x12
     - ``DROPPED``
     - read, clear
     - 15:0
     - 0
     - dropped input beats
   * - 0x13
     - ``STATUS``
     - read
     - 4:0
     - 0
     - bit 0 ``planes_valid``; bits 2:1 frame sequence (0 start, 1 after a
       solved pass 1, 2 after an unflagged pass 2); bit 3 frame active; bit 4
       clear or solve running

The reset tables give entry *n* the cost *n* + 1, and entry 15 the cost 15.

Counters saturate at 0xFFFF. A write of any value clears a counter. A read
returns the value before any count in the same cycle. A count in the same
cycle as a clearing write is kept, so the counter then reads 1.

``STATUS`` and the counters follow the frame logic, some cycles after the
port and later where the output FIFO holds the input back. Bits that one
event changes may change in different cycles.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock, so a reset ends on the second rising edge of
its clock after its port rises. No port accepts a transfer before the reset
behind it has ended, and ring bytes that arrive earlier are ignored. The first
ring byte that counts is the one sampled on the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises. In ``test_mode`` the synchronizers
pass the reset ports straight through.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome at the ports
   * - ``rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` low, output FIFO emptied,
       registers at reset values, ``planes_valid`` clear, frame sequence back
       to its start. Ring accesses are answered with an error until the core
       is ready.
   * - ``ring_rst_n``
     - ``ring_out_valid`` low, ring bytes ignored, node idle. A response that
       was being sent is cut short. The streams run on, with the current
       settings. ``ring_clk`` may stop while ``ring_rst_n`` is low.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two pixels of one segment in consecutive cycles of pass 1
     - Both are added, in order, as if one at a time.
   * - right-image buffer write and read of one column
     - The read sees the value written for the current line, for any *dl*
       from 0 to 255 and any width.
   * - row-above write for one line and read for the next, at one column
     - The read sees the row above, by the row spacing.
   * - a counter read while it counts
     - The read gives the value before the count.
   * - a counter clear while it counts
     - The counter reads 1 afterwards.
   * - a register write during a frame
     - ``WIDTH`` and ``HEIGHT`` apply from the next frame; other settings
       from the next cycle.
