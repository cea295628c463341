# Conduit-ICG sign-off configuration
include = "signoff/conduit_icg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lanes2/results/asap7/conduit_icg/base/1_2_yosys.v"
odb = "build/flow/lanes2/results/asap7/conduit_icg/base/6_final.odb"
gds = "build/flow/lanes2/results/asap7/conduit_icg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conduit_icg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conduit_icg_shift.sdc"]

# The kit's model of the register file has other ports, so the project's own stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# Port budgets in the idle mode
# The limits give the functional ports a budget in mode func and the scan ports in mode shift. Every
# port keeps a delay in both modes, so the idle mode holds the scan ports to 40% of the period and the
# functional ports to their func budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, and scan_out is tied low in the RTL until then"

# Unused port bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every burst starts on a 32-byte beat boundary"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are 1 to 16 beats long"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at addresses that are multiples of 4"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 7"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.acknowledge", "u_register_block.configured", "u_register_block.idle", "u_register_block.invalid_descriptor", "u_register_block.linked", "u_register_block.read_error", "u_register_block.request"]
reason = "levels through two flip-flops: the request and acknowledge of the command handshake, and the status bits"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.first_stage"]
reason = "asserted asynchronously and released through the register clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.first_stage"]
reason = "asserted asynchronously and released through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.reset_out"]
reason = "the core's reset state is read on the register side through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.core_snapshot"]
to = ["u_register_block.reg_counter"]
reason = "the core holds the snapshot from the edge that raises acknowledge, and the register side copies it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.command", "u_register_block.command_data"]
reason = "the command and its payload change only with a rising request, and the core samples them only after the synchronized request"
