Row-above window size from the first synthesis
==============================================

The first synthesis of the full RTL was run three times, with
``ABOVE_WINDOW`` set to 1, 3 and 5, by OpenROAD-flow-scripts (Yosys with the
slang front end, hierarchical, ``ABC_AREA`` 1, no adder map) on the sky130hd
cells. The counts are those of ``synth_stat.txt`` for ``drv_top`` and include
the ten SRAM macros and 12 clock gates.

.. list-table::
   :header-rows: 1

   * - ``ABOVE_WINDOW``
     - Cells in ``drv_top``
     - Cells in the sweep engine
     - Area of cells and macros (um2)
   * - 1
     - 21,951
     - 8,408
     - 2.79E+06
   * - 3
     - 23,159
     - 9,628
     - 2.80E+06
   * - 5
     - 24,431
     - 10,946
     - 2.81E+06

Each step of two in the window adds about 1,250 cells, all in the sweep
engine. Even the widest window leaves the block a third under the planned
36,000 cells, so ``ABOVE_WINDOW`` was set to 5, the nearest. No logic was
added to reach the planned size. The plane value's two multipliers
(``drv_sweep_plane``, 5,984 cells) and the plane accumulator (3,494 cells)
are the largest units after the window.

Not checked here: the counts after scan insertion, repair and the clock tree,
which the placement and routing records give.
