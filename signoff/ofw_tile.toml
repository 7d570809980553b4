# ofw_tile, hardened once and placed eight times in ofw_top

include = "signoff/ofw_tile.limits.toml"
design = "designs/ofw_tile.json"

[vars]
variant = "dx20"

[files]
synth = "build/ofw_tile/results/asap7/ofw_tile/$variant/1_2_yosys.v"
odb = "build/ofw_tile/results/asap7/ofw_tile/$variant/6_final.odb"
gds = "build/ofw_tile/results/asap7/ofw_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofw_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofw_tile_shift.sdc"]

# The specification's tile port budgets. The scan entry comes first, since
# the first entry that matches a port binds.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chain after the first placement"

# The tile is tested where it stands, in the top's bench, whose SRAMs take the
# plain-write model rather than the platform's, which ORs each write in.
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]
