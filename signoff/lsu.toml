include = "signoff/lsu.limits.toml"
design = "designs/lsu.json"
# The stock start is judged as variant start, and a result of the tool as variant result (-D role=result),
# so a pending row that holds only for the start can name it.
name = "lsu-$role"

# The stock result by default; -D odb=... -D gds=... judges an edited block.
[vars]
role = "start"
odb = "build/stock-lsu/results/asap7/lsu/base/6_final.odb"
gds = "build/stock-lsu/results/asap7/lsu/base/6_final.gds"
# The stock result is the frozen start of an edited block (-D start=... judges another start).
start = "build/stock-lsu/results/asap7/lsu/base/6_final.odb"

[files]
synth = "build/stock-lsu/results/asap7/lsu/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# The tool edits only sizes, flavors and buffers: its result keeps the start's logic, tree, ports,
# pin shapes and outline.
[frozen]
start = "$start"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]

[[allow]]
what = "constant_output"
names = ["mreq_addr[0]", "mreq_addr[1]", "mreq_addr[2]"]
reason = "a write names one word and a read one line, so address bits 2:0 are tied low (Load-store unit, section Ports)"

[[mode]]
name = "func"
sdc = ["flow/lsu/func.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
reason = "either input asserts both domains' resets asynchronously, and each domain releases its own through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer in the other domain"

# Synthesis names each domain's second reset flop after the synchronizer's output.
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_out_n", "u_mem_reset_sync.reset_out_n"]
reason = "each domain's reset state reaches the other through a two-flop synchronizer (u_core_alive_sync, u_mem_alive_sync), and is read there at edges to clear the port registers"

# Synthesis merges the response FIFO's Gray top bit with the binary top bit, which is the same bit,
# and keeps the binary register's name for it.
[[crossing]]
scheme = "synchroniser"
from = ["u_response_fifo.read_binary[2]"]
reason = "top bit of a Gray-coded FIFO pointer, equal to the binary pointer's top bit, through the pointer's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.entries", "u_response_fifo.entries"]
reason = "FIFO words are read only under the synchronized write pointer"
