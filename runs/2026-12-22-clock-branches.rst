Clock branches of the fifth routed pass
=======================================

The latest ``clk`` sinks of the fifth routed pass were grouped by the
trunk, repeater and clock gate on their path, on the final database with
sign-off's slow-corner SPEF. For each group the latest arrival was read
with and without the delays of the delay and rebalance cells on the path.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Latest
     - Latest without delay cells
   * - ``clock_trunk_gates``, ``clock_repeater_15086``, accumulator gate
     - 235
     - 3.368 ns
     - 3.056 ns
   * - ``clock_trunk_band_0``, ``clock_repeater_05085`` (strip under the south row)
     - 105
     - 3.326 ns
     - 3.067 ns
   * - ``clock_trunk_gates``, solve gate
     - 82
     - 3.203 ns
     - 2.723 ns
   * - ``clock_trunk_gates``, sweep gate
     - 1,716
     - 3.263 ns
     - 2.706 ns
   * - ``clock_trunk_gates``, accumulator gate, no repeater
     - 363
     - 3.274 ns
     - 2.624 ns
   * - ``clock_trunk_band_2``
     - 424
     - 3.297 ns
     - 2.317 ns
   * - ``clock_trunk_band_3``
     - 1,380
     - 3.299 ns
     - 2.207 ns

Only the two branches behind the trim stage's repeaters end after 2.95 ns
without delay cells. Every other branch has at least 0.23 ns to spare, so
the insertion limit needs about 0.12 ns off those two and a trim target
under 3.0 ns.

The path to band 1 through ``clock_trunk_band_1`` carries a 0.47 ns delay
cell at the port (``clock_delay_17``), so band 1's hub is reached at about
0.92 ns without it, not at the 1.39 ns read before. A copy of the
accumulator's gate in band 1, fed from that trunk, is therefore estimated
at about 2.5 ns for its 470 registers there (0.92 ns, then gate, band,
tap and leaf buffers at 0.3 to 0.5 ns each).

Gate copies by band
-------------------

The clock tree stage was changed on a copy of the fifth pass's build so
that each large gate gets a copy in every other band that holds at least
two taps of its registers, placed amid them and clocked from that band's
trunk. It made four copies::

    cts: u_accum_gate/u_cell_band_1 takes 470 registers in band 1
    cts: u_sweep_gate/u_cell_band_1 takes 411 registers in band 1
    cts: u_sweep_gate/u_cell_band_3 takes 208 registers in band 3
    cts: u_validate_gate/u_cell_band_3 takes 176 registers in band 3

The clock tree stage's balance target on placement parasitics fell from
2.973 ns (fifth routed pass) to 2.901 ns, with 208 delay cells against
213. The global-route stage, whose balance target had predicted the fifth
pass's routed insertion to within 4 ps, then balanced to 3.114 ns against
3.372 ns, with 80 delay cells::

    balance: round 0, 52 branches end early against 3.114 ns
    groute: 80 delay cells from the clock balance

Nothing was routed, so the trim stage's repeaters and the routed insertion
of this tree are not known, and the flow is unchanged. Routing it in full
comes next, with the trim target under 3.0 ns.
