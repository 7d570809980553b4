include = "signoff/ofw_top.limits.toml"
design = "designs/ofw_top.json"
patience = 4

[vars]
top = "build/ofw_top/results/asap7/ofw_top/eco"
stage = "6_final"
tile_views = "build/ofw_tile/views"
tile = "build/ofw_tile/results/asap7/ofw_tile/dx20"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

# Budgets of the pins outside the specification's modes. In functional
# operation the core chain inputs, which run up to the tiles, get a nominal
# 100 ps, and the chain outputs those of the other pins of their clock. The
# functional pins keep theirs while shifting.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wake_*"
modes = ["shift"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["shift"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and the asynchronous resets, in both modes
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/ofw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofw_top_shift.sdc"]

# The platform's model ORs each write into the old word, so every run takes
# the plain-write model instead.
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "ofw_tile"
lef = "$tile_views/ofw_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile_views/ofw_tile_slow.lib", typical = "$tile_views/ofw_tile_typical.lib", fast = "$tile_views/ofw_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers for a scan flop and stitches nine chains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through ofw_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes sit between the reset synchronizers and their loads; the resets are held off while shifting"

# four-phase handshakes and the wake status levels, each through ofw_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_cfg_tx.req", "u_regfile.u_clear_tx.req", "u_regfile.u_record_rx.ack",
        "u_core_cross.u_cfg_rx.ack", "u_core_cross.u_clear_rx.ack", "u_core_cross.u_record_tx.req",
        "u_core_cross.wake_irq", "u_core_cross.wake_rules"]
reason = "request and acknowledge of the configuration, wake clear and event handshakes, and the wake levels that STATUS copies"

# each domain's internal reset, seen by the other domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n_sync", "fab_rst_int_n"]
reason = "the internal core reset reaches the fabric side, and the internal fabric reset the core side, through ofw_sync"

# data held stable while its request is high
[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_data"]
to = ["u_core_cross.cfg_held"]
reason = "configuration snapshot, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.clear_count"]
to = ["u_core_cross.clear_held"]
reason = "RECEIVED count of a wake clear, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_cross.record_data"]
to = ["u_regfile.u_log.g_entry[*].entry"]
reason = "event record, written into the log on the synchronized request"

# AHB-Lite bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 24 bits, so write data bits 24 to 31 are ignored, and NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "no register has a bit 28 or 29 that can be 1 (ID is 0x4F465701, LOG_DATA uses bit 31), so they always read 0"
