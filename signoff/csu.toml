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

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "the slave answers every access with no wait state and an OKAY response, and no register drives read bits 27 to 29 or 31, which read as 0 (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are read and written whole at word addresses, hsize is not decoded, an address phase needs only htrans[1], and no writable register has bits above 15 (interface specification, Registers)"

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

# MUTANTS OF THE SATURATION VETO
# Each patch changes one line of the veto's logic, and the bench must fail on it.
[[fault]]
patch = "tests/faults/eco1_capture_veto.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_cdc_top_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_ctrl_readback.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_ctrl_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_ctrl_unwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_side_veto_slot0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_side_veto_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_side_veto_stuck1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_veto_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_veto_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_veto_stuck0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_veto_stuck1.patch"
fails = "bench"

# MUTANTS OF THE BANK CHOICE
# The free pool gives a block to its preferred bank's pair partner only when the partner has an address
# ready and queue room. The full_buffer run's uneven fill must catch the inverted test. The pool's own
# assertions stop the first copy, so the second has them removed and must fail on the records.
[[fault]]
patch = "tests/faults/pool_partner_inverted.patch"
fails = "bench:run/test=full_buffer"

[[fault]]
patch = "tests/faults/pool_partner_inverted_ports.patch"
fails = "bench:run/test=full_buffer"
