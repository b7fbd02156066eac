Frame-order run
===============

The stream input's frame logic raised its abort event when it took a bad
beat, but the end of the previous frame only when that frame's last beat
left the skid buffer, where it can wait behind the row spacing or for
output FIFO room. A start of frame that was itself a bad line end,
presented in the cycle after a complete pass 2, then reached pass control
before that pass's end: pass control cleared the sequence on the abort and
set it to 2 on the late end, and the next pass 3 came out unflagged and was
counted in ``FRAMES``. The bench run ``test=frame_order`` shows it: on the
RTL before the fix it fails with ``STATUS`` 0x05 where 0x01 is due, pass 3
beats without ``m_axis_tuser[3]`` and ``FRAMES`` at 1::

    ERROR at 102157000 ps: register 0x13 reads 0005 after the bad beat, width 1 height 2, pass 3 aborted after pass 2, expected 0001
    ERROR at 102354000 ps: pass 3 beat 0: tuser 0101, expected 1101
    ERROR at 108257000 ps: register 0x10 reads 0001 after pass 3, width 1 height 2, pass 3 aborted after pass 2, expected 0000

The fix is in ``drv_stream_in`` alone. It counts the frame ends that wait in
the skid buffer, and an abort taken while any of them waits is held until
they have been issued, so that pass control sees the events in frame order.
A held abort and the frame end ahead of it can reach pass control in the
same cycle, where the abort takes precedence as the later event. The port
timing is unchanged. With the fix the bench passes 16 of 16 runs, the new
one among them, and the mutants and coverage checks pass with the same
three surviving mutants as before.

The run
-------

Commit 9e4fbdb was built on a clean clone with an empty build folder and
``HOME`` set to an empty folder, on the flow's 8 threads, with main's
default settings (release 1.0's outline and clock-tree settings):
``make handoff`` for both revisions, then ``make handoff-commit`` to renew
the kept views (commit 5e7635c), then ``make signoff SIGNOFF_ARGS=--record``
on the same build, which found every stage up to date and ran sign-off and
the own checks of both revisions. The commits between 9e4fbdb and 5e7635c
change only the bench, ``design.json`` and documents, none of them an input
of a flow stage. The bench checks and one run of the CI target shared the
machine during global and detailed route.

Stage times in seconds: synthesis 33, floorplan to scan 19, placement 157,
stitch 32, clock tree 53, global route 207, detailed route 1,273, route
386, trim 889, close 980, base views 152, stepping ECO 2,377, stepping
views 128. Synthesis to both packages took 1 h 42 min, and sign-off with
the own checks of both revisions 46 min.

Base
----

The clock tree meets neither the insertion nor the skew cap. The trim stage
started from 4,679 clk sinks between 2.635 and 3.302 ns on the route
stage's extraction, with 0.808 ns of transition on ``clock_band_9_net``,
and put repeaters on the trunks to bands 0 and 1 and on two band nets::

    trim: with 4 repeaters, 4679 clk sinks from 2.635 to 3.544 ns, clock transition 0.596 ns on clock_band_24_net, at ss_100C_1v60
    trim: round 1, u_sweep/u_plane/product_y\[10\]$_DFF_P_ at 3.048 ns has no delay cell left to take out
    trim: trimmed, 4679 clk sinks from 2.344 to 3.077 ns, clock transition 0.581 ns on clock_band_24_net, at ss_100C_1v60

The sweep engine's plane registers stay the latest with no delay cell left
on their branch, and the segment SRAMs' clock pins the earliest. This is
the same mechanism as in the control build of the clock-margins record
(3.263 ns there), on a netlist whose placement differs.

.. code-block:: text

    SIGNOFF OPEN drv (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    clk: 4679 sinks, insertion 3.102 ns at u_ram_rdisp/u_sram/clk0, earliest 2.345 ns at u_ram_seg3/u_sram/clk0, skew 0.756 ns, clock transition 0.585 ns at clock_rebalance_78/A
    eco_scope: 241 nets over 0.75 ns, 4 hold endpoints under 60 ps, 32095 instances, share 0.76%, within the limit of 4%, under the base flow's 3%
    OWN CHECKS PASS

The own checks pass with two listed in ``signoff/pending``: utilization
(19.4%) and the clock check (insertion and skew).

Stepping
--------

The ECO ran on the new base's final database as before. It ended at setup
+0.752 ns and hold +0.027 ns at ff_n40C_1v95 with 60 ps, and no net over
0.75 ns (worst 0.706 ns, at an antenna diode's pin).

.. code-block:: text

    SIGNOFF PASS drv_eco: 31 passed; not applicable: levels, faults, record
    clk: 4679 sinks, insertion 3.123 ns at u_ram_rdisp/u_sram/clk0, earliest 2.338 ns at u_ram_seg3/u_sram/clk0, skew 0.785 ns, clock transition 0.586 ns at clock_tap_122/A
    eco_changes: 219 added, 457 resized, 271 moved, 947 of 32095 base instances, 2.95% (at most 4%)
    hold_share: 89 hold-fix cells, 890.9 of 300468.2 um2 of standard cells, 0.30% (must be under 8%)
    OWN CHECKS PASS

Results
-------

Sign-off figures, on its extraction; power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - ``drv``
     - ``drv_eco``
   * - setup WNS, func, ss_100C_1v60
     - +0.211 / +0.747 ns
     - +0.407 ns
     - +0.752 ns
   * - setup WNS, shift, ss_100C_1v60
     - +15.446 / +14.809 ns
     - +15.184 ns
     - +15.058 ns
   * - hold WNS, ff_n40C_1v95
     - +0.021 / +0.024 ns
     - +0.048 ns
     - +0.027 ns
   * - clk insertion / skew / transition, own check
     - 2.952 / 0.597 / 0.727 ns (base)
     - 3.102 / 0.756 / 0.585 ns
     - 3.123 / 0.785 / 0.586 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.230% / 0.229% (base)
     - 0.221% / 0.224%
     - 0.221% / 0.224%
   * - power, workload at tt
     - 66.9 mW (base)
     - 66.3 mW
     - 66.3 mW
   * - cell area
     - 301,029 um2 (base)
     - 293,683 um2
     - 300,468 um2
   * - wire length
     - 1,855,300 um (base)
     - 1,834,800 um
     - 1,848,400 um
   * - stepping changes, hold-fix cells
     - 3.04%, 0.26%
     -
     - 2.95%, 0.30%
   * - ``rtl`` check
     - 156 of 15,248 points on random cycles
     - every point proved
     - every point proved

The ``rtl`` check proved 80 outputs, 4,719 registers' next states, 4,656
clocks and as many resets, and 515 macro inputs on both revisions, with no
random cycles. ``--record`` renewed ``runs/signoff.csv`` for both. Sign-off's
``rebuilt`` check passed, 8 of 8 and 9 of 9, against the renewed kept views.

``make integration-figures`` on this build gave a worst setup slack into an
SRAM of +3.182 ns and out of one of +4.087 ns at ss_100C_1v60, and worst hold
slacks of +0.141 ns into and +6.241 ns out of an SRAM at ff_n40C_1v95. The
supply derating was not measured on this build. The integration notes keep
release 1.0's figures.
