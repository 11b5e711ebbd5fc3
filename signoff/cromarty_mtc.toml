include = "signoff/cromarty_mtc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cromarty_mtc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cromarty_mtc/base/6_final.odb"
gds = "build/flow/results/asap7/cromarty_mtc/base/6_final.gds"

# MODES
# Functional mode is the flow's constraints with the test pins held low.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after floorplan and stitched into chains after global placement"

# CROSSINGS
# The AHB crossing registers are named after the ports between ahb_slave and csr,
# which hierarchical synthesis gives to the flops (u_csr/cross_ack) and flat
# synthesis to their output nets (cross_ack).
[[crossing]]
scheme = "synchroniser"
from = ["*cross_req*", "*cross_ack*", "*cross_link*"]
reason = "four-phase request and acknowledge of the AHB register crossing, and the core's link flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*cross_addr*", "*cross_write*", "*cross_wdata*", "*cross_rdata*", "*cross_error*"]
reason = "address, direction and write data are held while the request is high, read data and error while the acknowledge is high, and each is taken only on its synchronized flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "chain_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset synchronizer of its clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "chain_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset pin straight to the registers of its domain"

# POWER
# M8 CROSSINGS
# The chip grid is assumed to run M8 straps across the block, with VDD and VSS
# alternating every 20 um, so each rail repeats at a 40 um pitch. Each list takes
# one ["M7", x, y] point, in um, where an M8 strap of its rail crosses an M7 strap
# of the same rail. They stay empty until the power grid is built, and until then
# the analysis feeds the whole M7 pins and reads low.
[power]
sources.VDD = []
sources.VSS = []
