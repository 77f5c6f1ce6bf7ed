First whole sign-off run
========================

``signoff run signoff/vet_engine.toml -j 2`` started at 02:55 UTC on
2026-12-24 on the layout of 00:32 UTC in the build folder (the run "port
buffers and scan_en repair" of the run table, 131,721 cells and 532,048
instances with fill as one- and two-site fillers), made before the scan ports
got their functional budget in commit 8ec84ad. It was stopped after 93
minutes, with DRC at 42 of its 88 windows and the constraint audit still
running, so it gave no verdict. The next layout had changed by then, and a
second whole run was started on it (``signoff_record.rst``). Memory stayed
below 33 GB of the 47 GB, with 15.3 GB left at the lowest.

Checks that reported
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - lock, size, placement, design, equiv, lvs, grid, power, parasitics,
       corners, macros, bench, rtl, ir, coverage, routing
     - pass
     - 0 to 4,165
   * - structure
     - fail: 6 unread inputs
     - 64
   * - crossings
     - fail: no [[crossing]] entries
     - 158
   * - electrical
     - open: clk_scan without a port buffer (listed)
     - 2,410
   * - slack
     - fail: hold -1.4 ps at FF, func and shift
     - 2,417

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 64 s
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": req_addr[0], ...
   FAIL  crossings    1 of 2 items passed, 158 s
           fail unlisted/func: 2127 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
   FAIL  slack        34 of 36 items passed, 2417 s
           fail hold/func/FF: -0.001376 ns (at least 0), ch3_rd_data[254] to u_router.g_port[3].u_port.rd_data_q[254]$_DFF_P_/D; 1 of 55209 endpoints miss

Diagnosis and fixes
-------------------

- req_addr[5:0] is the byte offset within a 64-byte data line and is read by
  nothing. It is listed under [[allow]] with that reason.
- The crossings between clk_ring and clk_core had no entries. Each now has
  its scheme in ``signoff/vet_engine.toml``: synchronizers for the two
  handshake toggles, qualified data for the command and answer words, the
  resets, and the ring chain's last flop at scan_out (shift mode only).
- The hold miss was on a layout built before the functional constraints gave
  the scan ports their 100 ps budget, so its ECO had not seen the final
  constraints. The next layout meets hold (+4.0 ps at FF in the router's
  timing).
- clk_scan gets a port buffer (``fill_and_clock.rst``).
- DRC was not finished. Of the 41 windows that ended, the deck marked 48,589
  shapes, most of them on the auxiliary via rules (V4 to V7 over M5 to M8)
  and on LIG.S.4-5. Whether these are beyond a stock block's classes is
  judged by the record run.

Not run before the stop: drc, clocks, sdc, constrained, exceptions, gatesim,
mutants, goals, record.
