Scan enable slew, port buffers and thin hold
============================================

Sign-off on the routed layout of 23:27 failed two electrical items. It also
failed hold at FF:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst u_clocking.region_on[2]$_SDFF_PP1_/SE 0.3613 ns (at most 0.32)
   fail port_buffers: 15 ports meet logic with no buffer or pad between: ch0_cmd_credit, ch0_rd_valid, ...
   fail hold/func/FF: -0.004002 ns (at least 0), scan_in[11] to u_router.g_port[1].u_port.ring_data[203]$_DFFE_PP_/SI

Make runs 1 to 5 took the netlist of ``runs/eco.rst`` through ``make -o
build/vet_engine/synth/vet_engine.v place cts route eco final check_clock
check_floorplan``, with the router at 8 threads. Sign-off ran once, on make
run 2, as ``signoff run signoff/vet_engine.toml -j 4 --only
electrical,slack``. Make run 5 is the flow as it now stands. Every slack rests on the typical-only SRAM models and is
an estimate.

Scan enable slew
----------------

Every pin over the limit is an SE pin on scan_en, in both modes. The tree
stage moves the four regional clock gates and their enable flops
(``region_on``) to the taps, and placement has already buffered scan_en by
then. On the layout of ``runs/eco.rst``, ``region_on[2]`` stood at (193, 81)
um. The leaf buffer that drove it stood at (52, 57) um and also drove the
``idle_count`` flops. Its routed slew was 399 ps at SS. No stage after
placement repairs scan_en. The flow's timer also checks no slew on a net
held by case analysis, so the final report showed nothing.

The tree stage now lifts the case analysis on scan_en for one
``repair_design`` with a 10% slew margin (``post_tree_slew_margin``). The
constraints read next set it again. The final stage reports slew and
capacitance with scan_en and scan_mode free (``ELECTRICAL`` in
``final.log``). This is not yet a cure:

- In make run 1, ``repair_design -case_ports`` buffered only the port's own
  net and left 390.9 ps at ``region_on[2]/SE``.
- In make runs 2 and 5, with scan_en set free, the repair added 3 buffers.
  Sign-off passed slew in both modes on make run 2, and ``final.log`` of
  make run 5 lists no pin.
- Make runs 3 and 4 kept the clk_scan buffer (below), which gave the
  placement of make run 1. The repair found 6 nets and added 5 buffers, but
  ``final.log`` still listed 4 SE pins over, at 390.9 ps worst. Make run 4
  also released the gates' dont_touch for the repair. It gave the same
  result, so that change was taken out again.

So the repair holds on one placement and not on the other, and we have not
found why. The estimate at the tree stage may read these nets under the
limit, or a later stage may change them.

Port buffers
------------

The flow had no port buffering. A port met a buffer only where synthesis,
the placer or hold repair had put one. Single-bit inputs into logic kept
none, such as the channel credit and valid inputs, ``req_valid``,
``ring_in_valid`` and some ``req_check`` bits. The outputs passed because
the scan flops have only QN and drive the ports through an inverter, and
sign-off counts an inverter as a buffer.

The placement stage now runs ``buffer_ports`` for inputs and outputs once
the chains are stitched, so the scan ports get a buffer too. It adds 1,211
input and 1,321 output buffers (BUFx2). buffer_ports leaves out scan_en and
scan_mode, which are held by case analysis, and also clk_core and clk_ring.
Sign-off requires no buffer on a port that is constant in every mode, or on
a clock port that meets one cell.

clk_scan is no clock in the functional constraints, so it gets a buffer. In
make run 1 that buffer put the scan clock 21.5 ps later at the muxes (shift
insertion 388.1 ps against 366.6 ps in func). The stage takes it out again
(``unbuffered_ports``). Sign-off then failed port_buffers on clk_scan alone
(make run 2), because it meets two muxes. Make runs 3 and 4 kept the buffer.
On that placement, ``check_floorplan`` found chain 7 cut short of
``scan_out[7]``, with 1,140 scan flops on no chain, and the slew repair
failed as described above. We went back to the flow of make run 2, so
clk_scan remains the one port that fails.

Hold
----

Sign-off's hold on make run 2 was 1.4 ps under the router's. The router had
+2.4 ps at FF after the ECO, and sign-off read -1.4 ps at ``ch3_rd_data[254]``
into ``rd_data_q[254]``. The ECO used to mend only endpoints below 0 ps. It
now mends every endpoint below 3 ps (``eco_hold_trigger``) and aims for 5 ps
(``eco_hold_margin``). In make run 5 it added 4 delay cells in func and 9 in
shift. The miss at ``scan_in[11]`` of the 23:27 layout did not appear in
either sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 23:27
     - make run 2
     - make run 5 (flow as now)
   * - sign-off slew, pins over (func SS, shift SS)
     - 17, 17
     - 0, 0
     - not run (router: 0)
   * - sign-off ports without a buffer
     - 15
     - 1 (clk_scan)
     - not run
   * - sign-off hold at FF, func / shift (ps)
     - -4.0 / -3.4
     - -1.4 / -1.1 (2 endpoints)
     - not run
   * - sign-off setup at SS (ps)
     - met
     - +21.3
     - not run
   * - router setup WNS at SS, func (ps)
     - +37.6 (``runs/eco.rst``)
     - +18.0
     - +18.0
   * - router hold WNS at FF, func / shift (ps)
     - +0.7 / +0.1 (``runs/eco.rst``)
     - +2.4 / +1.0
     - +4.5 / +3.0
   * - cells, without taps and fill
     - 130,020 (``runs/eco.rst``)
     - 131,710
     - 131,721
   * - insertion at SS, func / shift (ps)
     - 372.3 / 372.8 (``runs/eco.rst``)
     - 382.2 / 382.7
     - 382.2 / 382.7
   * - router DRC markers
     - 0
     - 0
     - 0

Failed, open or unchecked
-------------------------

- Sign-off was not run on make run 5. Its slew and hold figures are the
  router's. Port buffers are expected as in make run 2, with clk_scan still
  bare.
- clk_scan fails port_buffers. A buffer there costs about 21 ps of shift
  insertion, and on the placement that it gave, chain 7 was cut and the slew
  repair did not hold. A buffer set beside the two muxes has not been tried.
- The scan_en repair depends on the placement (make runs 3 and 4), and we do
  not know why.
- ``check_clock`` fails on every run. In make runs 2 and 5 it fails on the
  insertion, 382.2 ps over 380. In make runs 1, 3 and 4 it also fails on the
  lookup and control means, more than 25 ps under the plan. Setup at SS fell
  from +37.6 to +18.0 ps. The tree was not tuned again for the 2,531 port
  buffers. ``check_floorplan`` passed after make runs 2 and 5, each run on
  its own, since make stops at check_clock.
- ``post_tree_slew_margin`` and ``eco_hold_trigger`` were each set once and
  never varied.
