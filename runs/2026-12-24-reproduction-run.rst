Reproduction run
================

One ``make signoff SIGNOFF_ARGS=--record`` of commit ab1075f, main after the
area recovery with the renewed locked limits (``ir_drop_pct`` 0.5 on each
rail), on a clean clone in the project's work folder with an empty build
folder, on the flow's 8 threads. It was started before the RTL change of
release 1.1, to show whether main still builds release 1.0 after the
changes to the floorplan, power-grid and global-route stages, the flow's
settings, both sign-off configurations and ``scripts/sram_power.py``
(design review row F2). It shared the machine with the control build and
the clock trials of release 1.1 for most of its length, so its stage times
are not comparable with the release run's.

The run was started without a ``HOME`` variable. Sign-off's LVS check then
stopped with ``magic exited with -11`` at the start of its extraction
(the kernel logged a segmentation fault in libc), so the base's verdict
was SIGNOFF FAIL on LVS alone. The LVS check run again on the same build
with ``HOME`` set to an empty folder passed. Release runs set ``HOME``.

Result
------

- Sign-off's ``rebuilt`` check passed, 8 of 8: the base's abstract, timing
  models, constraints and manifest equal those kept from release 1.0, and
  the manifest holds the size and SHA-256 of the netlists, the GDS and the
  three SPEF files. The base is therefore release 1.0's, byte for byte.
- ``--record`` wrote ``runs/signoff.csv`` with no change for the base.
- The detailed-route stage lifted the guides of 21 clock nets, 8,556 um, as
  in the ninth pass; the trim stage went through the same rounds (3.229,
  3.057, 3.148, 2.958 ns) to 4,830 clk sinks from 2.355 to 2.953 ns; the
  close stage ended at setup +0.211 ns and hold +0.021 ns.
- Base sign-off: 28 checks passed, LVS as above, the die-area goal open.
  Setup +0.211 ns, hold +0.021 ns, power 66.9 mW (estimate), cell area
  301,029 um2, wire 1,855,300 um, 29,996 timed endpoints, all as in the
  README. The IR check passed against the new 0.5% bar.
- The ``rtl`` check passed with 156 of 15,248 compare points resting on
  20,000 random cycles, the starting point of design review row F3.
- Own checks of the base: OWN CHECKS PASS, utilization pending. clk
  insertion 2.952 ns, skew 0.597 ns, clock transition 0.727 ns;
  ``eco_scope`` 276 nets over 0.75 ns and 16 hold endpoints, 0.90%; drop
  0.230% on ``VDD`` and 0.229% on ``VSS``; the grid's largest current
  densities 17.9% of the kit's limit on met4 and 68.1% on via4. All equal
  the README's figures.

The stepping's part of the run repeated release 1.0's stepping:

- Sign-off's ``rebuilt`` check passed, 9 of 9, the change list among the
  kept views, so the stepping too is release 1.0's, byte for byte, and
  ``--record`` left ``runs/signoff.csv`` unchanged.
- The ECO ended at setup +0.747 ns, hold +0.024 ns at ff_n40C_1v95 and
  0.741 ns of worst transition at ``clock_tap_124/A``, no net over
  0.75 ns, as in the release run.
- Sign-off: 30 checks passed, frozen, equiv, rtl (the same 156 points on
  random cycles), DRC and IR among them; LVS stopped as on the base, for
  the same missing ``HOME``, and passed when run again with it set.
- Own checks: OWN CHECKS PASS. clk insertion 2.938 ns, skew 0.601 ns,
  clock transition 0.741 ns; 216 cells added, 485 resized and 289 moved,
  3.04% of the base's instances; 81 hold-fix cells, 0.26% of the cell
  area; supply wiring unchanged.

Stage times, in seconds, with two other builds running: synthesis 57,
placement 312, stitch 62, clock tree 88, global route 402, detailed route
2,029, route 923, trim 3,011, close 2,578, stepping ECO 5,196; the
stepping's DRC check took 1,386. The whole run took from 22:22 to 03:42.
