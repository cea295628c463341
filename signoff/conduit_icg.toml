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
