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

[[mode]]
name = "func"
sdc = ["flow/lsu/func.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
