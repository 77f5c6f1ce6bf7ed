CI run on the first routed pass
===============================

This is ``make check`` as ``.ci/run`` calls it, on a clean checkout of commit
8ec84ad with an empty HOME, on 2026-12-24. It took 35 minutes and ended with
``12 passed, 0 failed``. The bench and mutant step was repeated on commit
a9f7a92, after the bench gained the tests for four mutants. Timing through the
SRAM macros rests on their typical-only models, so those slacks are estimates.
The whole sign-off run was not made, so coverage, gate-level simulation,
crossings, power, static drop, DRC and LVS were not judged by the sign-off
command here.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bench (sign-off), twelve runs
     - pass; accepted_per_kcycle 996, hit_to_channel_cycles 8
   * - mutants (sign-off)
     - open: 23 of 30 over all modules (a9f7a92; 20 of 30 on 8ec84ad), 15 of 20 in control logic
   * - synthesis
     - 114,747 cells, 26,996 flops, 23,602 um2 with macros
   * - placement, ideal clocks, SS
     - WNS -35.8 ps, TNS -124.9 ps, on the ring-to-core command crossing
   * - routed, router's own timing
     - setup +20.3 ps, hold +6.5 ps, 0 DRC markers, 0 antenna violations
   * - equivalence, RTL to synthesized and synthesized to final
     - both proved
   * - scan shift, 16 chains
     - pass
   * - early sign-off on the placed DEF (sdc, constrained, exceptions, taps)
     - pass
   * - sign-off on the routed layout (placement, macros, grid, routing, slack, electrical)
     - pass, except port_buffers on clk_scan (listed)
   * - clock tree, gating, threshold mix, floorplan checks
     - pass

Sign-off slack and clock figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +18.4 ps
     - +226.0 ps
     - +25.5 ps
     - +3.7 ps
   * - shift
     - +5,518 ps
     - +5,731 ps
     - +25.5 ps
     - +3.4 ps

The clock check gave an insertion of 371.9 ps and a skew of 34.2 ps at SS in
func mode (247.7 ps and 28.9 ps at FF), over 26,618 flop and macro pins. Region
gates and means all lie within 25 ps of the trunk plan, the control region's
mean at SS furthest, 23.6 ps early. The layout holds 131,419 cells at 67.0%
utilization, with 98.39% of flops behind the four regional gates and no SLVT
cell.

Worst setup path at SS
----------------------

The worst func path at SS is a bounded crossing, not a clk_core path: the
scan input of the ring chain reaches the first ring flop's scan pin under the
851 ps clk_core to clk_ring bound.

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk_core)
   Endpoint: u_ring.stage_data[0][3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_ring)
   Path Group: path delay
                                0.1000    0.4973 v input external delay
       1    0.8246    0.0292    0.0816    0.5896 v input1202/Y (HB4xp67_ASAP7_75t_L)
       1    0.8374    0.0249    0.0641    0.6537 v hold18992/Y (HB3xp67_ASAP7_75t_L)
       ...
                      0.0183    0.0001    0.8152 v u_ring.stage_data[0][3]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                                0.8510    0.8510   max_delay
                                          0.0184   slack (MET)

The path carries four hold cells, because its hold check at FF sits against
the same bound. The launch time includes the clk_core latency up to a tracker
flop (397 ps), which the crossing bound counts from the port's reference pin.

What failed or went unchecked
-----------------------------

- clk_scan meets its two clock muxes with no buffer (port_buffers). A buffer
  there delayed the scan clock by 21.5 ps and broke a chain in one trial.
- Seven mutants survive; none changes a port behaviour that the specification
  defines.
- The sign-off command's constraint checks on the routed layout (sdc,
  constrained, exceptions) ran for over an hour in one trial and were stopped,
  so CI runs them on the placed DEF only.
- The static drop was not judged by sign-off. The estimate in
  ``doc/power_plan.rst`` stands.
