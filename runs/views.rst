==============
Hand-off views
==============

``make views views-read views-read-cases`` ran on 2026-12-24 (4 threads) on a
copy of the layout of the whole sign-off run (commit e82a373, whose layout
commit 7471dd0 keeps), with the view scripts of commit 03ef082. The views of release 1.0 (commit 30ea188), written in
the build of its ``make signoff`` run, have the same sizes and read back
with the same figures (``runs/release_1.0.rst``).

=========================  ===============  ==========================================
File                       Size (bytes)     Read back
=========================  ===============  ==========================================
vet_engine.gds             200,748,424      top vet_engine, 223.560 x 186.840 um, as
                                            the LEF; 16 macros as empty black boxes
vet_engine.lef             415,652          2,542 signal pins (west 201, east 2,284,
                                            south 57), supply on M8 and M9,
                                            obstructions on M1 to M7
vet_engine_slow.lib        6,751,175        pins as the LEF, 2,642 clock-to-output,
vet_engine_typical.lib     6,748,796        1,210 setup and 1,208 hold arcs each
vet_engine_fast.lib        6,910,820
vet_engine.v               32,884,624       264,380 instances, 129,692 of them
                                            taps, fill and decap
vet_engine_slow.spef       201,900,684      read with the netlist at each corner
vet_engine_typical.spef    201,900,684
vet_engine_fast.spef       201,900,684
vet_engine_func.sdc        1,187,446        no unconstrained endpoint; setup 40.0 /
                                            167.4 / 220.6 ps, hold 23.5 / 13.0 /
                                            6.1 ps (SS / TT / FF)
vet_engine_shift.sdc       3,338,245        no unconstrained endpoint; setup
                                            4,625.6 / 5,006.8 / 5,222.9 ps, hold
                                            19.8 / 12.2 / 4.9 ps
=========================  ===============  ==========================================

The three SPEF files are equal, because the final stage extracts one set of
wire parasitics, and the corners differ only in their cell libraries. The
SDC slacks are the timer's on the router's extraction, not sign-off's.

``make views-read-cases`` caught every bad input: a truncated LEF, SDCs that
source a missing file, the functional SDC without core_rst_n's input delay,
the shift SDC with scan_en held at the port, pins moved off their edges (202
pin errors) and a timing model whose constraints keep a driving cell (1,221
ports).

Not checked on the views: DRC and LVS of the GDS (sign-off checked the
layout's own GDS), whether the models' arcs match flat timing, the shift SDC
in a timer other than OpenSTA 3.1.0, and the Liberty area.
