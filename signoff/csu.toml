include = ["signoff/csu.limits.toml", "signoff/power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/csu/1_synth.v"
odb = "build/csu/final.odb"
gds = "build/csu/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/csu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the hclk flops at the head of scan chain 0 and its first clk flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req_reg", "u_cfg_cdc.ack_reg", "u_status_cdc.req_reg", "u_status_cdc.ack_reg"]
reason = "request and acknowledge of the configuration (hclk to clk) and status (clk to hclk) handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_reg"]
reason = "the core reset is asynchronous at the pin and reaches only the first stage of its three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer_data[*]_reg"]
to = ["u_cfg_cdc.dst_data[*]_reg"]
reason = "configuration word held in the hclk register until the synchronized acknowledge; captured in clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.transfer_data[*]_reg"]
to = ["u_status_cdc.dst_data[*]_reg"]
reason = "status word held in the clk register until the synchronized acknowledge; captured in hclk when the synchronized request arrives"
