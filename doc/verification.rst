Verification
============

The block is verified against the specification by a self-checking
top-level testbench, a bit-exact reference model, and a few short scripts
for what the testbench cannot see. The testbench and the model were written
from the specification by engineers other than the RTL's authors.

Reference model and cases
-------------------------

``model/drv_model.py`` computes the output words of each pass from the
register settings and a pass 1 frame. ``model/test_model.py`` checks the
model against hand-worked figures of the specification. The generator
``tests/cases/generate.py`` writes each case's settings, input and expected
outputs of all three passes, and the per-line CRC values of the workload.

.. list-table::
   :header-rows: 1

   * - Case
     - Size
     - What it shows
   * - ``basic``
     - 32 x 16
     - every class and every result source
   * - ``width1``, ``width2``, ``width16``
     - 1 x 24, 2 x 20, 16 x 12
     - narrow images with the row spacing
   * - ``width64``
     - 64 x 6
     - the circular right-image buffer, read back to column 0 from the line
       end
   * - ``lrcheck``
     - 300 x 3
     - disparities 0, 1, 2 and 255 in the left-right check
   * - ``occluder``
     - 64 x 8
     - an occluded pixel takes the background, not its own measurement
   * - ``noplane``
     - 32 x 12
     - invalid planes and a plane without gradient samples
   * - ``gradient``
     - 48 x 8
     - no slope from a step between segments
   * - ``fallback``
     - 32 x 6
     - an occluded pixel's plane value above its occluder gives none
   * - ``seg511``
     - 32 x 8
     - segments 0 and 511, ignored input bits
   * - ``saturate``
     - 640 x 40
     - one segment at weight 3 saturates its weight group in line 34
   * - ``random``
     - 48 x 32
     - random thresholds, confidence shift and edge tables
   * - ``window``
     - 40 x 12
     - a result that differs for every window size
   * - ``clamp``
     - 320 x 3
     - a plane that rises one pixel per column, so that the plane value
       clamps at 16383 from column 296

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - a 640 by 480 frame through all passes without back-pressure, per-line
       CRC, and the figure ``frame_cycles`` against 1,050,000
   * - ``test=cases``, from all ones
     - every case, with its settings written over the ring. The run starts
       with every variable that has no initial value at 1 (Verilator's
       ``+verilator+rand+reset+1``), registers, memory words and nets that
       nothing drives included, so that a bit of the RTL that nothing drives,
       or that is read before a reset or a write sets it, can show at the
       output ports. The other runs start from zeros.
   * - ``test=stalls``, seeds 1 and 2
     - random back-pressure and source gaps
   * - ``test=malformed``
     - short and long lines in each pass, a start of frame mid-frame, an
       unused pass code, stray beats, the counters, flagged later passes and
       recovery
   * - ``test=core_reset``
     - ``rst_n`` alone at eight phases of a ring access with the streams
       busy, a reset during the solve, and a beat and an access in the first
       cycle after the reset ends, then a reset in test mode, after which
       ``s_axis_tready`` rises within four cycles
   * - ``test=ring_reset``
     - ``ring_rst_n`` alone at ten phases of a write and of a read while a
       case streams, and an access in the first ring cycle after the reset,
       also in test mode
   * - ``test=registers``
     - every register kind, error answers, counters read and cleared while
       they count, size registers written during a frame
   * - ``test=narrow``
     - widths 1, 2, 16 and 64, back to back and with source pauses
   * - ``test=order``
     - passes out of order and repeated
   * - ``test=frame_order``
     - a start of frame that is already a bad line end, presented in the
       cycle after a complete pass 2, while that pass's last beat can still
       wait behind the row spacing or for output room: at width 1, at width
       13 with the output held for 300 cycles, and eight runs at widths 9 to
       46 with random output stalls. The following complete pass 3 must be
       flagged on every beat, ``STATUS`` must read 0x01 and ``FRAMES`` 0.
       The random runs reach the race in about one run in eight, so the
       fixed cases are the ones that catch it.
   * - ``test=ring``
     - pass-through, hop count, short and long runs, a request during an
       access, and eight packets for other nodes behind a read, which pass
       unchanged one ring cycle later while the answer waits for an idle
       cycle

Every run also checks the stream protocol on both ports, tlast and tuser on
every beat, one output beat for each accepted input beat, no unknown output
after reset, and the row spacing, and has a watchdog.

Mutants
-------

Sign-off draws 50 mutants of the RTL. The bench catches 47, and the three
others survive the added tests too. Each
of the three changes nothing that the ports show, for the reason given, so no
test can catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen
   * - ``u_validate.valid3`` stuck at 1 as the load enable of ``left_dl``
     - The register is read only for a pixel whose left neighbour is the
       previous beat of the same line. The pixel bus holds that beat until
       the next one, so a load in an idle cycle writes the value it already
       holds.
   * - ``u_stream_in.issue`` inverted as the load enable of ``done_pass``
     - The register is read only with ``frame_done``. From the start of a
       frame until its last beat leaves, the head of the skid buffer holds
       only beats of that frame, so idle cycles load the same pass code.
   * - ``u_pass_ctrl.solve_clock_en`` stuck at 1
     - The solver leaves its idle state only on ``solve_start``, which comes
       while the enable is already high, and is idle again before the enable
       falls. In its idle state no solver register changes.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Seen to fail
   * - ``scripts/reset_xcheck.sh``
     - a four-state Icarus simulation from unknown state through both resets,
       in which no control output may be unknown afterwards
     - on the RTL as first written, where ``m_axis_tuser`` and
       ``m_axis_tlast`` had no reset, and on a copy without the reset of
       ``m_axis_tvalid``
   * - ``scripts/scan_shift.sh``
     - a pattern shifted through every chain of the stitched netlist (in
       CI) and of the final netlist (``make signoff``), each chain's length
       at its port
     - on netlists with one chain cut and with two scan inputs swapped
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed or the routed database
     - on a database with a turned macro, a moved pin and a met5 wire
   * - ``scripts/check_clock.tcl``
     - clock insertion, skew and clock-net transition at ss_100C_1v60 over
       every flop and the twenty SRAM clock pins, on the final database with
       sign-off's extracted parasitics
     - on a database with a weakened leaf buffer and on one with an SRAM
       clock pin disconnected
   * - ``scripts/eco_scope.tcl``
     - nets over 0.75 ns at ss_100C_1v60 and hold endpoints with less than
       60 ps at either corner, as a share of the instances, against 4%
     - on a copy of a clock-tree database with four clock buffers weakened
       (5.39%)
   * - ``scripts/sram_power.py``
     - the power of each SRAM that the drop analysis used, at least 3 mW
     - on an instance list with one SRAM at 1.018 mW

A miss of an own script that signoff/pending lists under the script's name,
or under a floorplan item such as ``utilization``, is reported and does not
fail the run. ``scripts/own_checks.sh`` runs them all on the final layout.

Gate-level simulation
---------------------

Every bench run passed on the synthesized netlist and on the final netlist
of the routed block, each from three random starts and from all ones
(sign-off's gatesim check, 22 of 22 items, in the whole sign-off run of the
second routed pass). It is not in CI.

On the same final netlist sign-off's equivalence check proved it equal to
the synthesized one in the functional mode (scan outputs not compared), its
RTL check matched it to the RTL (156 of 14,684 compare points on 20,000
random cycles rather than a proof), and its structure check found no latch,
loop, constant output, unread input or badly driven net (run: second routed
pass).

Equivalence with the RTL
------------------------

Up to release 1.0, sign-off's ``rtl`` check left 156 compare points
undecided in both revisions and rested them on 64 random runs of 20,000
cycles: bits 51 to 63 of ``u_stream_out/m_axis_tdata`` and of each of the
eleven entries of ``u_stream_out/store``. Both result sources, the
validation stage and the sweep engine, drive those bits 0, and every pass's
output format gives them as 0 (interface description, pass output
formats). The RTL still held them in registers, which start from any value
in the check and equal the netlist's only under that invariant. Run on
the synthesized netlist of that RTL (a scratch configuration with
``files.odb`` at the floorplan stage's database), the check failed: 60
registers' next states differed, among them bits 51 to 55 of each store
entry, the netlist's bits 64 to 68 of each entry had no partner, the
output's ``tlast`` and ``tuser`` registers were unmatched, and 163 points
were undecided, seven of them in the sweep engine's plane products. The
cause of the pairing was not traced further than that list.

The stream output now holds only bits 50:0 in its store and output
register and drives bits 63:51 as 0, and the structure check lists those
13 constant outputs. On the synthesized netlist of the changed RTL the
check proved every point with no random runs. On the final netlists of
both revisions of the present RTL it proves 80 of 80 outputs, 4,719 of 4,719
registers' next states, 4,656 registers' clocks and edges and their resets
and sets, and 515 of 515 macro inputs, with no random runs (run: skew-floor
run). The bench (16 of 16 items), coverage (3 of 3) and mutants (2 of 2,
with the three survivors below) pass on the present RTL in the same run.

Coverage over the bench runs is 99.71% of lines and 99.18% of branches, and
runs in CI. The lines not reached are two default arms of state machines for
state codes that no input leads to, the ring node's branch for an
acknowledge still high when a new request starts, which only a stopped
``clk`` reaches, and a branch of the sweep window that the window size of 5
disables.
