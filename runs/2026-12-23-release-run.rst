Release run
===========

The release run is one ``make signoff SIGNOFF_ARGS=--record`` of commit
00b6a23 on a clean clone in the project's work folder, with an empty build
folder, on 8 threads, from synthesis to both revisions' sign-off and own
checks. The flow stages are those of the ninth routed pass (flow of commit
76a370e). The commit adds the hand-off package, whose small views and
manifests were first taken from the ninth pass's build and kept in
``handoff/``, and the script of the integration figures.

Result
------

The ninth pass's build was not kept, so the run was compared with what the
repository holds from it: the record of sign-off figures
(``runs/signoff.csv``), the kept views and manifests of both packages, and
the figures in the ninth pass's record.

- ``--record`` wrote ``runs/signoff.csv`` anew; the file is byte for byte
  the one committed from the ninth pass, for both revisions.
- Sign-off's rebuilt check passed on both revisions: the abstracts, timing
  models, constraints and change list equal the kept ones, and so do the
  manifests, which hold the size and SHA-256 of the netlists with and
  without supply pins, the GDS and the three SPEF files of each revision.
  The final netlists, layouts and parasitics are therefore the ninth
  pass's, byte for byte.
- The trim stage ended as in the ninth pass, with 4,830 clk sinks from
  2.355 to 2.953 ns and 0.726 ns of clock transition on
  ``clock_band_22_net`` after five rounds, 73 delay cells out. The close
  stage ended at setup +0.211 ns and hold +0.021 ns on its own extraction,
  with the worst transition 1.379 ns at ``ANTENNA_2305/DIODE``.
- The own checks printed the ninth pass's figures: clk insertion 2.952 ns,
  skew 0.597 ns, clock transition 0.727 ns; ``eco_scope`` 276 nets over
  0.75 ns, 16 hold endpoints, 0.90%; for the stepping 216 cells added, 485 resized and 289 moved (3.04%), 81 hold-fix cells at 0.26% of the cell area, and clk insertion 2.938 ns, skew 0.601 ns and clock transition 0.741 ns on its extraction.

Differences from the ninth pass: the base's sign-off counted 29 checks
passed against 27, since the lock check ran in this clone (the ninth pass's
clone sat outside the work folder, where no locked copy is found) and the
rebuilt check now has the kept views to compare; the stepping's count
was 31 against 29 for the same two reasons. Stage times differ from the ninth pass's record, which
was run on a machine shared with other work; a continuous-integration run
of the same commit shared this run's machine during placement and global
route.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Own checks
   * - ``drv``
     - SIGNOFF OPEN drv (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
     - OWN CHECKS PASS, with the utilization pending
   * - ``drv_eco``
     - SIGNOFF PASS drv_eco: 31 passed; not applicable: levels, faults, record
     - OWN CHECKS PASS

``signoff run --release`` on both configurations of the release commit
3d49f3f, from a clean checkout of it on this run's build, each on 7 jobs
side by side (drv 559 s, drv_eco 585 s), gave::

    SIGNOFF FAIL drv (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults
    SIGNOFF PASS drv_eco: 32 passed; not applicable: levels, faults

The release bars leave nothing open, so ``drv`` fails there on its goals
alone, the die area. The record check, which the release run did not
compare since it wrote the record, passed on both revisions (18 and 17
figures).

Stage times
-----------

Wall-clock seconds on 8 threads, as ``make signoff`` printed them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 24
     - 
   * - floorplan, supply grid, taps, scan insertion
     - 12
     - 
   * - global placement
     - 110
     - 
   * - scan stitching
     - 27
     - 9 chains
   * - clock tree
     - 41
     - 
   * - global route
     - 161
     - no overflow
   * - detailed route
     - 801
     - no violation
   * - route
     - 381
     - antenna round
   * - clock trim
     - 908
     - 4,830 clk sinks from 2.355 to 2.953 ns, clock transition 0.726 ns, five rounds
   * - close
     - 726
     - setup +0.211 ns, hold +0.021 ns on its own extraction
   * - base final database, GDS and views
     - 98
     - seven views, each in a session of its own
   * - base sign-off
     - 538
     - SIGNOFF OPEN, die area only; DRC the longest check at 536 s
   * - base own checks
     - about 60
     - OWN CHECKS PASS, utilization pending
   * - stepping ECO with its extraction
     - 2,084
     - four transition checks on its own extraction; 0 nets over 0.75 ns
   * - stepping final database, GDS and views
     - 105
     - 
   * - stepping sign-off
     - 558
     - SIGNOFF PASS; DRC the longest check at 557 s
   * - stepping own checks
     - 58
     - OWN CHECKS PASS
   * - all of ``make signoff``
     - 6,793
     - 10:33 to 12:26

Figures
-------

Base, from its sign-off and own checks: setup +0.211 ns at ss_100C_1v60
(functional mode), hold +0.021 ns at ff_n40C_1v95, power 66.9 mW at the
typical corner (estimate, SRAMs typical only), cell area 301,029 um2, wire
1,855,300 um, die 4,386,089 um2 at an aspect of 1.29, 29,996 timed
endpoints; clk insertion 2.952 ns, skew 0.597 ns, clock transition
0.727 ns.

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

Not checked
-----------

The run compares its figures with the repository's record of the ninth
pass, not with that pass's databases, which were not kept; the equal
manifests stand for the final files. It does not repeat the outline study
or any clock-tree trial.
