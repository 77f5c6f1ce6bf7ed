# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# UNREAD INPUTS
# A request names a 64-byte data line, so the byte offset within the line
# has no use in the engine.
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "req_addr[5:0] is the byte offset within the 64-byte data line, which the check word does not depend on"

# CLOCK CROSSINGS
# clk_ring and clk_core are asynchronous. Each direction of the command
# handshake has one toggle, taken through a two-flop synchronizer, and the
# command words beside it are held from the toggle flip until the next command.
# The chain end comes first, because the chain is stitched by location and
# its last ring flop may be one that a later entry names (rn_cmd_payload in
# the 769 ps layout), whose scheme then does not fit scan_out
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
reason = "the last flop of the ring-domain scan chain drives scan_out[15], which carries data only in shift mode, where clk_scan clocks both trees; the chain is stitched by location, so its last ring flop changes with the placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ct_cmd_toggle", "u_ring.rn_cmd_toggle"]
reason = "handshake toggles, one each way, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rn_cmd_op", "u_ring.rn_cmd_payload"]
reason = "command words held by the ring side from its toggle flip until the core answers, and read by the core only after the synchronized toggle has flipped"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.command_status", "u_control.u_regs.command_rdata"]
to = ["u_ring.answer_status", "u_ring.write_rdata", "u_ring.answer_rdata"]
reason = "answer words loaded one clk_core cycle before the core toggle flips and changed by nothing else, a core reset included, and taken by the ring side only once the synchronized toggle agrees; the ring side answers 0x03 for a command that a core reset meets through its dropped flag and synchronized core reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocking.u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin, synchronized in clk_core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clocking.u_ring_reset_sync.stage1"]
reason = "asynchronous ring reset pin, synchronized in clk_ring"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_reset_sync.stage2", "u_clocking.u_ring_reset_sync.stage2"]
reason = "each domain's synchronized reset is synchronized again in the other domain, where it clears that side's half of the command handshake"

# PORTS
# The specification gives the scan ports a budget in shift mode only. In
# functional mode they carry no data and get a 100 ps outside budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# EXTRA BENCH
# The main bench with the checkers of the regional gates, the buffer lane reads
# and the remap installs bound in. Sign-off's bench may not reach inside the
# design, so they stay here. Sign-off flattens the design for its mutants, so
# the checkers bind to the gate cells and the macros, which keep their names.
[[extra_bench]]
top = "vet_tb"
files = ["tb/vet_tb_pkg.sv", "tb/vet_tb_channel.sv", "tb/vet_tb_ring.sv", "tb/vet_tb.sv", "tb/vet_tb_gates.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=workload_sweep",
  "+test=latency,idle_ready,burst_ready",
  "+test=misses,lru_sweep",
  "+test=ordering,remap_sets",
  "+test=fills,counterexamples",
  "+test=migration,migration_accept",
  "+test=backpressure,write_credits",
  "+test=core_reset,ring_reset,migration_reset,response_reset",
  "+test=resets,answer_reset",
  "+test=repeat,chains",
  "+test=idle_gates,repeat_deep"
]
