include = "signoff/vecunit_reduced.limits.toml"
design = "designs/vecunit_reduced.json"
# The stock start is judged as variant start, and a result of the tool as variant result (-D role=result),
# so a pending row that holds only for the start can name it.
name = "vecunit_reduced-$role"

# The stock result by default; -D odb=... -D gds=... judges an edited block.
[vars]
role = "start"
odb = "build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb"
gds = "build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.gds"
# The stock result is the frozen start of an edited block (-D start=... judges another start).
start = "build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/6_final.odb"

[files]
synth = "build/stock-vecunit_reduced/results/asap7/vecunit_reduced/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# The tool edits only sizes, flavors and buffers: its result keeps the start's logic, tree, ports,
# pin shapes and outline.
[frozen]
start = "$start"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["flow/vecunit_reduced/func.sdc"]

[[mode]]
name = "half"
sdc = ["flow/vecunit_reduced/half.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "io_rst_n"]
reason = "each domain's reset is asserted asynchronously and released through its own synchronizer"

# The command FIFO's read pointer keeps one flop for its binary and Gray top bit, which share it. The
# other pointers' binary copies are cleared at edges, so their Gray bits stay flops of their own.
[[crossing]]
scheme = "synchroniser"
from = ["u_vecunit.u_cmd_fifo.read_binary[2]", "u_vecunit.u_cmd_fifo.read_gray", "u_vecunit.u_cmd_fifo.write_gray", "u_vecunit.u_rsp_fifo.read_gray", "u_vecunit.u_rsp_fifo.write_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["u_vecunit.u_core_reset_sync.reset_out_n"]
reason = "the interface domain sees the core domain's reset through the two-flop u_core_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_vecunit.u_cmd_fifo.entries", "u_vecunit.u_rsp_fifo.entries"]
reason = "FIFO words are read only under the synchronized write pointer"
