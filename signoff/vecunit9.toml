include = "signoff/vecunit9.limits.toml"
design = "designs/vecunit9.json"
# The stock start is judged as variant start, and a result of the tool as variant result (-D role=result),
# so a pending row that holds only for the start can name it.
name = "vecunit9-$role"

# The stock result by default; -D odb=... -D gds=... judges an edited block.
[vars]
role = "start"
odb = "build/stock-vecunit9/results/asap7/vecunit9/base/6_final.odb"
gds = "build/stock-vecunit9/results/asap7/vecunit9/base/6_final.gds"
# The stock result is the frozen start of an edited block (-D start=... judges another start).
start = "build/stock-vecunit9/results/asap7/vecunit9/base/6_final.odb"

[files]
synth = "build/stock-vecunit9/results/asap7/vecunit9/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# The tool edits only sizes, flavors and buffers: its result keeps the start's logic, tree, ports,
# pin shapes and outline.
[frozen]
start = "$start"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["flow/vecunit9/func.sdc"]

[[mode]]
name = "half"
sdc = ["flow/vecunit9/half.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_vecunit.u_cmd_fifo.read_gray", "u_vecunit.u_cmd_fifo.write_gray", "u_vecunit.u_rsp_fifo.read_gray", "u_vecunit.u_rsp_fifo.write_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer in the other domain"

# Synthesis merges the command FIFO's Gray read-pointer top bit with the binary top bit, which is the
# same bit, and the nine-lane netlist leaves the merged flop without a register name.
[[crossing]]
scheme = "synchroniser"
from = ["_120528_"]
reason = "top bit of a Gray-coded FIFO pointer, equal to the binary pointer's top bit, through the pointer's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_vecunit.u_core_reset_sync.reset_out_n"]
reason = "the interface domain sees the core domain's reset through the two-flop u_core_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_vecunit.u_cmd_fifo.entries", "u_vecunit.u_rsp_fifo.entries"]
reason = "FIFO words are read only under the synchronized write pointer"
