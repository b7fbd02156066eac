Eighth routed pass
==================

The eighth pass took the seventh pass's taps that drive their registers
(T9b) back into the flow with three changes, ran it through ``make
signoff`` from the clock tree stage on 8 threads, and fixed the two stops
that the run met on the way. The stages before the clock tree are those of
the seventh pass, unchanged.

Changes
-------

* Taps are split where their registers' clock pins would pass 125 ps of
  transition at tt_025C_1v80. Over the seventh pass's 218 taps that
  transition fitted 21 ps + 2.56 ps a register + 0.18 ps a micron of the
  registers' half perimeter, within 22 ps at most (6 ps rms). The limit of
  40 registers within 250 um stays.
* The clock tree stage's balance leaves branches up to 0.3 ns early. On
  the seventh pass, branches balanced there to 2.870 ns on placement
  parasitics ended at 3.138 ns on global-route parasitics, where the latest
  branch without delay cells ended at 2.518 ns, and the global-route
  stage then padded every other branch to 3.138 ns.
* The trim stage runs up to three rounds in place of two, and may take out
  a delay cell whose own output net spans at most 100 um even where the
  pins that its removal joins span more than 500 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 53 s
     - 269 taps, 58 band buffers, 172 delay cells; latest branch 3.096 ns,
       balance target 2.796 ns
   * - global route
     - 212 s
     - balance target 2.990 ns, 154 delay cells in three rounds; setup
       +0.106 ns, hold -0.003 ns at its end
   * - detailed route
     - 1,360 s
     - setup +0.300 ns, hold +0.041 ns on global-route parasitics
   * - route
     - 364 s
     - 191 nets with antenna violations, 14 after its round
   * - clock trim
     - 685 s
     - see below
   * - close
     - 670 s
     - setup +0.126 ns, hold +0.039 ns on its own extraction; one
       repeater on ``scan_enable_1_4`` (1.689 ns)

Routed and extracted, the sinks ended from 2.642 to 3.290 ns. Six clock
nets were over the trim stage's 0.70 ns and took a repeater each:
``clock_band_45_net`` (1.127 ns, the sweep engine's gate to its taps in
another band), ``clock_trunk_band_1_net`` (0.924 ns),
``clock_band_33_net`` (0.806 ns), ``clock_trunk_band_0_net`` (0.805 ns),
``clock_band_22_net`` (0.793 ns) and ``clock_band_23_net`` (0.773 ns).
With them the sinks ended at 3.274 ns.

The trim stage first stopped on ``reroute: the guides of
clock_band_45_net miss its driver``: the route stage's repair had moved
the band buffer out of the gcells of its guides. The search for a
repeater's point now starts from the guided gcell nearest to a pin that
the guides miss; the stepping ECO had stopped on the same error for
``net4551`` in the seventh pass. With the span rule alone, the stage
then ended at 3.129 ns after three rounds at
``u_plane_accum/written_word1[10]``, behind ``clock_delay_105``, a delay
cell beside its tap on a repeater's net of eight taps. Its clock path,
read on the trimmed database with the close stage's slow SPEF::

    clk (in)                          0.149   0.149
    clock_trunk_gates                 0.442   0.591   at the port
    clock_delay_24                    0.303   0.895
    u_accum_gate/u_cell               0.405   1.300
    clock_band_23                     0.367   1.667   beside the gate
    clock_repeater_35068              0.581   2.247
    clock_delay_105                   0.355   2.602
    clock_tap_130                     0.228   2.830

These are the early delays, without the 5% late derate. The output span
rule let that cell go, and the stage took 16 delay cells out in its first
round and ended at 2.497 to 3.076 ns, at ``u_sweep/u_plane/product_y[11]``
behind the repeater on ``clock_band_45_net``, with no delay cell left on
that branch.

Sign-off of that base ended in SIGNOFF FAIL with 27 checks passed, the
die area open and ``electrical`` failed: 56 pins over 1.5 ns at
ss_100C_1v60, worst ``ANTENNA_2307/DIODE`` at 1.515 ns. They are all on
``u_ram_above_disp/net4812``, a scan net from ``wire4813`` (``buf_16`` at
1,171, 619 um) to one register's ``SCD`` pin at 1,386, 1,674 um, with
0.49 pF of wire and 55 diodes. The close stage had left it under its
transition report's 1.419 ns worst, and its antenna round then put diodes
on 15 nets and routed them again. ``clocks`` passed: the clock pins'
transition at tt_025C_1v80 reached 138.9 ps against 150 ps (167.48 ps in
the seventh pass). Setup was +0.134 ns, hold at ff_n40C_1v95 +0.033 ns,
port skew at the slow corner 0.198 ns, power 67.0 mW (estimate). The own
checks found ``clk`` insertion 3.103 ns at
``u_sweep/u_plane/product_y[11]``, skew 0.603 ns and clock transition
0.625 ns, and an ECO scope of 275 nets over 0.75 ns and 40 hold endpoints
under 60 ps (0.96%).

The close stage now runs the stepping's transition checks on the base
too, at 1.40 ns: the routed block is extracted after the antenna round,
each net over it has its driver upsized or a repeater halfway along its
route, and the changed nets are routed and checked for antennas again.
Run again from the close stage, its check found two nets over 1.40 ns::

    transition: ss_100C_1v60 worst 1.515 ns at u_ram_above_disp/rd_data[5]$_DFFE_PP_/SCD, 2 nets over 1.40 ns
    transition: u_ram_above_disp/net4812 1.5149 ns
    transition: sweep1_wr_data[31] 1.4188 ns
    eco: check 1, 1 drivers upsized, 1 nets left with no stronger driver: u_ram_above_disp/net4812
    transition: ss_100C_1v60 worst 1.348 ns at _1705_/Y, 0 nets over 1.40 ns

The ``nand2_1`` driving ``sweep1_wr_data[31]`` became a ``nand2_8`` and
``net4812`` took a ``buf_16`` halfway along its route.

Sign-off of the base then ended in SIGNOFF OPEN with 28 checks passed and
only the die-area goal open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth routed pass
     - Eighth routed pass
   * - ``clk`` insertion, own check
     - 3.368 ns
     - 3.084 ns
   * - ``clk`` skew, own check
     - 0.610 ns
     - 0.583 ns
   * - clock transition, own check
     - 0.667 ns
     - 0.625 ns
   * - clock pins at tt_025C_1v80, sign-off
     - 94 ps
     - 138.9 ps
   * - setup, functional mode, ss_100C_1v60
     - +0.428 ns
     - +0.133 ns
   * - hold, ff_n40C_1v95
     - +0.023 ns
     - +0.039 ns
   * - utilization by the plan's definition
     - 20.3%
     - 19.9%
   * - power, workload at tt (estimate)
     - 70.4 mW
     - 67.0 mW
   * - ECO scope
     - 249 nets over 0.75 ns, 17 hold endpoints under 60 ps (0.81%)
     - 273 nets over 0.75 ns, 40 hold endpoints under 60 ps (0.96%)

The worst setup path runs from ``u_plane_accum/clear_active`` to
``u_stream_in/s_axis_tready``. The latest sink is the one that the trim
stage left, ``u_sweep/u_plane/product_y[11]``, at 3.084 ns with the
constraints' 5% late derate. Insertion stays in ``signoff/pending``.

Trials
------

Each ran on this pass's clock tree stage output, at 3 or 4 threads, up
to the global route stage's balance.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route stage target
     - Note
   * - no balance in the clock tree stage
     - 3.104 ns, 302 delay cells, 41 branches still early after four
       rounds
     - the clock tree stage's hold repair put in 234 cells against 48;
       setup +0.048 ns after the global-route stage's repair
   * - a ``clkbuf_16`` halfway along each clock net over 0.50 ns before
       the global-route stage's balance
     - 3.156 ns with 12 repeaters (no balance in the clock tree stage),
       3.268 ns with 8 (this pass's)
     - each repeater's stage cost more than the transition that it took
       off; setup -0.207 ns at the stage's end with 8
   * - the global-route stage's target at the latest branch without delay
       cells
     - 2.704 ns, no delay cell added
     - routed on 6 threads: 2.523 to 3.171 ns, 3.391 ns with 7 repeaters,
       3.207 ns trimmed at ``u_ram_rdisp``'s SRAM clock, with no delay
       cell left there

Stepping ECO
------------

The stepping ECO first ran on this base from ``make signoff`` with three
transition checks. In its second check the repeater that the first check
had put beside ``u_ram_seg0`` on ``net4551`` got a corridor patch, a
straight met2 run from the pin to the base net's guides, that ran through
that SRAM, and the router left the net with 56 shorts against the macro::

    eco: check_2 route, 7 violations on 1 nets
    eco: check_2 route, 56 violations on 3 nets
    eco: check_2 route ends with violations, see build/eco/check_2_drc.rpt

A net whose patch would run more than a gcell into a macro now keeps the
global router's guides. Run again, the second check routed with no
violation (``net4551 keeps its global-route guides, since a patch would
cross a macro``), and the third check then ended with one net over the
limit: the nets over 0.70 ns went from 90 to 23 to 8, and
``u_plane_accum/net3771`` rose from 0.861 ns to 1.547 ns with its first
repeater and stood at 1.022 ns after its second. The stepping now runs a
fourth check. The ECO with four checks and the stepping's views and
sign-off were run by hand with the make rules' commands on the same base
(``make -o build/flow/close.odb`` for the views), since the base's close
stage, which reads the same script, runs three checks as before and ends
in the same database; a clean ``make signoff`` runs both in order.

With four checks the nets over 0.70 ns went from 90 to 23 to 8 to 1, and
the fourth check left none over 0.75 ns (worst 0.721 ns on the ECO's own
extraction; ECO 1,994 s). Sign-off of the stepping ended in SIGNOFF PASS
with 30 checks passed: setup +0.466 ns, hold with 60 ps at ff_n40C_1v95
+0.022 ns, worst transition 0.699 ns at ss_100C_1v60. Its own checks
passed: 202 cells added, 487 resized and 282 moved, 2.97% of the base's
32,671 instances; hold-fix cells at 0.25% of the cell area; supply wiring
and macros equal to the base's; ECO scope 0 nets over 0.75 ns and 31 hold
endpoints under 60 ps. Its own clock check reads 3.133 ns of insertion
with 0.644 ns of skew on its extraction.

Not run or not checked
----------------------

* The trials ran on 3, 4 or 6 threads, not the flow's 8, so their figures
  are not those that the flow would give.
* The figures of the trial with a global-route target at the latest
  branch without delay cells rest on that trial's own trim stage; it did
  not go on to the close stage.
* No tree was tried with the sweep engine's band buffer for its other
  band placed at that band net's route midpoint from the clock tree stage
  on, which is the next step for the insertion.
