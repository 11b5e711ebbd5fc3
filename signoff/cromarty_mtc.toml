include = "signoff/cromarty_mtc.limits.toml"
design = "design.json"
patience = 4

# The layout is the flow's own (base) or the timing ECO's (eco).
[vars]
layout = "base"

[files]
synth = "build/flow/results/asap7/cromarty_mtc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cromarty_mtc/$layout/6_final.odb"
gds = "build/flow/results/asap7/cromarty_mtc/$layout/6_final.gds"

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

# UNREAD INPUTS
# An AHB-Lite slave treats SEQ like NONSEQ and BUSY like IDLE, so only
# HTRANS[1] decides a transfer.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike; HTRANS[1] decides each transfer"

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
# of the same rail. The lists are written by scripts/power_sources.py from the
# placed database (make power-sources-write), and make power-sources fails when
# they no longer match the layout.
#
# ACTIVITY WINDOW
# Power and IR drop take the activity of the workload run (test=workload) from
# its first patch beat to its last record: the span of FIGURE patch_cycles, in
# which 15 blobs are convolved back to back at 18,120 core cycles each. The
# weight and requantization load before it, about 76.5 us in which the MAC
# lanes' clocks are gated off, is left out. The engine runs in all of the
# window, against 87.5% at the required 51,200 blobs a second. The bench prints
# both times ("workload window: first beat at 76511.720 ns, last record at
# 332818.177 ns"); the window lies just inside them.
[power]
from_ns = 76512.0
to_ns = 332818.0
sources.VDD = [["M7", 4.8, 10.0], ["M7", 4.8, 50.0], ["M7", 4.8, 90.0], ["M7", 4.8, 130.0], ["M7", 4.8, 170.0], ["M7", 10.2, 10.0], ["M7", 10.2, 50.0], ["M7", 10.2, 90.0], ["M7", 10.2, 130.0], ["M7", 10.2, 170.0], ["M7", 15.6, 10.0], ["M7", 15.6, 50.0], ["M7", 15.6, 90.0], ["M7", 15.6, 130.0], ["M7", 15.6, 170.0], ["M7", 21.0, 10.0], ["M7", 21.0, 50.0], ["M7", 21.0, 90.0], ["M7", 21.0, 130.0], ["M7", 21.0, 170.0], ["M7", 26.4, 10.0], ["M7", 26.4, 50.0], ["M7", 26.4, 90.0], ["M7", 26.4, 130.0], ["M7", 26.4, 170.0], ["M7", 31.8, 10.0], ["M7", 31.8, 50.0], ["M7", 31.8, 90.0], ["M7", 31.8, 130.0], ["M7", 31.8, 170.0], ["M7", 37.2, 10.0], ["M7", 37.2, 50.0], ["M7", 37.2, 90.0], ["M7", 37.2, 130.0], ["M7", 37.2, 170.0], ["M7", 42.6, 10.0], ["M7", 42.6, 50.0], ["M7", 42.6, 90.0], ["M7", 42.6, 130.0], ["M7", 42.6, 170.0], ["M7", 48.0, 10.0], ["M7", 48.0, 50.0], ["M7", 48.0, 90.0], ["M7", 48.0, 130.0], ["M7", 48.0, 170.0], ["M7", 53.4, 10.0], ["M7", 53.4, 50.0], ["M7", 53.4, 90.0], ["M7", 53.4, 130.0], ["M7", 53.4, 170.0], ["M7", 58.8, 10.0], ["M7", 58.8, 50.0], ["M7", 58.8, 90.0], ["M7", 58.8, 130.0], ["M7", 58.8, 170.0], ["M7", 64.2, 10.0], ["M7", 64.2, 50.0], ["M7", 64.2, 90.0], ["M7", 64.2, 130.0], ["M7", 64.2, 170.0], ["M7", 69.6, 10.0], ["M7", 69.6, 50.0], ["M7", 69.6, 90.0], ["M7", 69.6, 130.0], ["M7", 69.6, 170.0], ["M7", 75.0, 10.0], ["M7", 75.0, 50.0], ["M7", 75.0, 90.0], ["M7", 75.0, 130.0], ["M7", 75.0, 170.0], ["M7", 80.4, 10.0], ["M7", 80.4, 50.0], ["M7", 80.4, 90.0], ["M7", 80.4, 130.0], ["M7", 80.4, 170.0], ["M7", 85.8, 10.0], ["M7", 85.8, 50.0], ["M7", 85.8, 90.0], ["M7", 85.8, 130.0], ["M7", 85.8, 170.0], ["M7", 91.2, 10.0], ["M7", 91.2, 50.0], ["M7", 91.2, 90.0], ["M7", 91.2, 130.0], ["M7", 91.2, 170.0], ["M7", 96.6, 10.0], ["M7", 96.6, 50.0], ["M7", 96.6, 90.0], ["M7", 96.6, 130.0], ["M7", 96.6, 170.0], ["M7", 102.0, 10.0], ["M7", 102.0, 50.0], ["M7", 102.0, 90.0], ["M7", 102.0, 130.0], ["M7", 102.0, 170.0], ["M7", 107.4, 10.0], ["M7", 107.4, 50.0], ["M7", 107.4, 90.0], ["M7", 107.4, 130.0], ["M7", 107.4, 170.0], ["M7", 112.8, 10.0], ["M7", 112.8, 50.0], ["M7", 112.8, 90.0], ["M7", 112.8, 130.0], ["M7", 112.8, 170.0], ["M7", 118.2, 10.0], ["M7", 118.2, 50.0], ["M7", 118.2, 90.0], ["M7", 118.2, 130.0], ["M7", 118.2, 170.0], ["M7", 123.6, 10.0], ["M7", 123.6, 50.0], ["M7", 123.6, 90.0], ["M7", 123.6, 130.0], ["M7", 123.6, 170.0], ["M7", 129.0, 10.0], ["M7", 129.0, 50.0], ["M7", 129.0, 90.0], ["M7", 129.0, 130.0], ["M7", 129.0, 170.0], ["M7", 134.4, 10.0], ["M7", 134.4, 50.0], ["M7", 134.4, 90.0], ["M7", 134.4, 130.0], ["M7", 134.4, 170.0], ["M7", 139.8, 10.0], ["M7", 139.8, 50.0], ["M7", 139.8, 90.0], ["M7", 139.8, 130.0], ["M7", 139.8, 170.0], ["M7", 145.2, 10.0], ["M7", 145.2, 50.0], ["M7", 145.2, 90.0], ["M7", 145.2, 130.0], ["M7", 145.2, 170.0], ["M7", 150.6, 10.0], ["M7", 150.6, 50.0], ["M7", 150.6, 90.0], ["M7", 150.6, 130.0], ["M7", 150.6, 170.0], ["M7", 156.0, 10.0], ["M7", 156.0, 50.0], ["M7", 156.0, 90.0], ["M7", 156.0, 130.0], ["M7", 156.0, 170.0], ["M7", 161.4, 10.0], ["M7", 161.4, 50.0], ["M7", 161.4, 90.0], ["M7", 161.4, 130.0], ["M7", 161.4, 170.0], ["M7", 166.8, 10.0], ["M7", 166.8, 50.0], ["M7", 166.8, 90.0], ["M7", 166.8, 130.0], ["M7", 166.8, 170.0], ["M7", 172.2, 10.0], ["M7", 172.2, 50.0], ["M7", 172.2, 90.0], ["M7", 172.2, 130.0], ["M7", 172.2, 170.0], ["M7", 177.6, 10.0], ["M7", 177.6, 50.0], ["M7", 177.6, 90.0], ["M7", 177.6, 130.0], ["M7", 177.6, 170.0], ["M7", 183.0, 10.0], ["M7", 183.0, 50.0], ["M7", 183.0, 90.0], ["M7", 183.0, 130.0], ["M7", 183.0, 170.0], ["M7", 188.4, 10.0], ["M7", 188.4, 50.0], ["M7", 188.4, 90.0], ["M7", 188.4, 130.0], ["M7", 188.4, 170.0], ["M7", 193.8, 10.0], ["M7", 193.8, 50.0], ["M7", 193.8, 90.0], ["M7", 193.8, 130.0], ["M7", 193.8, 170.0], ["M7", 199.2, 10.0], ["M7", 199.2, 50.0], ["M7", 199.2, 90.0], ["M7", 199.2, 130.0], ["M7", 199.2, 170.0], ["M7", 204.6, 10.0], ["M7", 204.6, 50.0], ["M7", 204.6, 90.0], ["M7", 204.6, 130.0], ["M7", 204.6, 170.0], ["M7", 210.0, 10.0], ["M7", 210.0, 50.0], ["M7", 210.0, 90.0], ["M7", 210.0, 130.0], ["M7", 210.0, 170.0], ["M7", 215.4, 10.0], ["M7", 215.4, 50.0], ["M7", 215.4, 90.0], ["M7", 215.4, 130.0], ["M7", 215.4, 170.0], ["M7", 220.8, 10.0], ["M7", 220.8, 50.0], ["M7", 220.8, 90.0], ["M7", 220.8, 130.0], ["M7", 220.8, 170.0], ["M7", 226.2, 10.0], ["M7", 226.2, 50.0], ["M7", 226.2, 90.0], ["M7", 226.2, 130.0], ["M7", 226.2, 170.0], ["M7", 231.6, 10.0], ["M7", 231.6, 50.0], ["M7", 231.6, 90.0], ["M7", 231.6, 130.0], ["M7", 231.6, 170.0], ["M7", 237.0, 10.0], ["M7", 237.0, 50.0], ["M7", 237.0, 90.0], ["M7", 237.0, 130.0], ["M7", 237.0, 170.0], ["M7", 242.4, 10.0], ["M7", 242.4, 50.0], ["M7", 242.4, 90.0], ["M7", 242.4, 130.0], ["M7", 242.4, 170.0], ["M7", 247.8, 10.0], ["M7", 247.8, 50.0], ["M7", 247.8, 90.0], ["M7", 247.8, 130.0], ["M7", 247.8, 170.0], ["M7", 253.2, 10.0], ["M7", 253.2, 50.0], ["M7", 253.2, 90.0], ["M7", 253.2, 130.0], ["M7", 253.2, 170.0], ["M7", 258.6, 10.0], ["M7", 258.6, 50.0], ["M7", 258.6, 90.0], ["M7", 258.6, 130.0], ["M7", 258.6, 170.0], ["M7", 264.0, 10.0], ["M7", 264.0, 50.0], ["M7", 264.0, 90.0], ["M7", 264.0, 130.0], ["M7", 264.0, 170.0], ["M7", 269.4, 10.0], ["M7", 269.4, 50.0], ["M7", 269.4, 90.0], ["M7", 269.4, 130.0], ["M7", 269.4, 170.0], ["M7", 274.8, 10.0], ["M7", 274.8, 50.0], ["M7", 274.8, 90.0], ["M7", 274.8, 130.0], ["M7", 274.8, 170.0], ["M7", 280.2, 10.0], ["M7", 280.2, 50.0], ["M7", 280.2, 90.0], ["M7", 280.2, 130.0], ["M7", 280.2, 170.0], ["M7", 285.6, 10.0], ["M7", 285.6, 50.0], ["M7", 285.6, 90.0], ["M7", 285.6, 130.0], ["M7", 285.6, 170.0], ["M7", 291.0, 10.0], ["M7", 291.0, 50.0], ["M7", 291.0, 90.0], ["M7", 291.0, 130.0], ["M7", 291.0, 170.0]]
sources.VSS = [["M7", 4.16, 30.0], ["M7", 4.16, 70.0], ["M7", 4.16, 110.0], ["M7", 4.16, 150.0], ["M7", 4.16, 190.0], ["M7", 9.56, 30.0], ["M7", 9.56, 70.0], ["M7", 9.56, 110.0], ["M7", 9.56, 150.0], ["M7", 9.56, 190.0], ["M7", 14.96, 30.0], ["M7", 14.96, 70.0], ["M7", 14.96, 110.0], ["M7", 14.96, 150.0], ["M7", 14.96, 190.0], ["M7", 20.36, 30.0], ["M7", 20.36, 70.0], ["M7", 20.36, 110.0], ["M7", 20.36, 150.0], ["M7", 20.36, 190.0], ["M7", 25.76, 30.0], ["M7", 25.76, 70.0], ["M7", 25.76, 110.0], ["M7", 25.76, 150.0], ["M7", 25.76, 190.0], ["M7", 31.16, 30.0], ["M7", 31.16, 70.0], ["M7", 31.16, 110.0], ["M7", 31.16, 150.0], ["M7", 31.16, 190.0], ["M7", 36.56, 30.0], ["M7", 36.56, 70.0], ["M7", 36.56, 110.0], ["M7", 36.56, 150.0], ["M7", 36.56, 190.0], ["M7", 41.96, 30.0], ["M7", 41.96, 70.0], ["M7", 41.96, 110.0], ["M7", 41.96, 150.0], ["M7", 41.96, 190.0], ["M7", 47.36, 30.0], ["M7", 47.36, 70.0], ["M7", 47.36, 110.0], ["M7", 47.36, 150.0], ["M7", 47.36, 190.0], ["M7", 52.76, 30.0], ["M7", 52.76, 70.0], ["M7", 52.76, 110.0], ["M7", 52.76, 150.0], ["M7", 52.76, 190.0], ["M7", 58.16, 30.0], ["M7", 58.16, 70.0], ["M7", 58.16, 110.0], ["M7", 58.16, 150.0], ["M7", 58.16, 190.0], ["M7", 63.56, 30.0], ["M7", 63.56, 70.0], ["M7", 63.56, 110.0], ["M7", 63.56, 150.0], ["M7", 63.56, 190.0], ["M7", 68.96, 30.0], ["M7", 68.96, 70.0], ["M7", 68.96, 110.0], ["M7", 68.96, 150.0], ["M7", 68.96, 190.0], ["M7", 74.36, 30.0], ["M7", 74.36, 70.0], ["M7", 74.36, 110.0], ["M7", 74.36, 150.0], ["M7", 74.36, 190.0], ["M7", 79.76, 30.0], ["M7", 79.76, 70.0], ["M7", 79.76, 110.0], ["M7", 79.76, 150.0], ["M7", 79.76, 190.0], ["M7", 85.16, 30.0], ["M7", 85.16, 70.0], ["M7", 85.16, 110.0], ["M7", 85.16, 150.0], ["M7", 85.16, 190.0], ["M7", 90.56, 30.0], ["M7", 90.56, 70.0], ["M7", 90.56, 110.0], ["M7", 90.56, 150.0], ["M7", 90.56, 190.0], ["M7", 95.96, 30.0], ["M7", 95.96, 70.0], ["M7", 95.96, 110.0], ["M7", 95.96, 150.0], ["M7", 95.96, 190.0], ["M7", 101.36, 30.0], ["M7", 101.36, 70.0], ["M7", 101.36, 110.0], ["M7", 101.36, 150.0], ["M7", 101.36, 190.0], ["M7", 106.76, 30.0], ["M7", 106.76, 70.0], ["M7", 106.76, 110.0], ["M7", 106.76, 150.0], ["M7", 106.76, 190.0], ["M7", 112.16, 30.0], ["M7", 112.16, 70.0], ["M7", 112.16, 110.0], ["M7", 112.16, 150.0], ["M7", 112.16, 190.0], ["M7", 117.56, 30.0], ["M7", 117.56, 70.0], ["M7", 117.56, 110.0], ["M7", 117.56, 150.0], ["M7", 117.56, 190.0], ["M7", 122.96, 30.0], ["M7", 122.96, 70.0], ["M7", 122.96, 110.0], ["M7", 122.96, 150.0], ["M7", 122.96, 190.0], ["M7", 128.36, 30.0], ["M7", 128.36, 70.0], ["M7", 128.36, 110.0], ["M7", 128.36, 150.0], ["M7", 128.36, 190.0], ["M7", 133.76, 30.0], ["M7", 133.76, 70.0], ["M7", 133.76, 110.0], ["M7", 133.76, 150.0], ["M7", 133.76, 190.0], ["M7", 139.16, 30.0], ["M7", 139.16, 70.0], ["M7", 139.16, 110.0], ["M7", 139.16, 150.0], ["M7", 139.16, 190.0], ["M7", 144.56, 30.0], ["M7", 144.56, 70.0], ["M7", 144.56, 110.0], ["M7", 144.56, 150.0], ["M7", 144.56, 190.0], ["M7", 149.96, 30.0], ["M7", 149.96, 70.0], ["M7", 149.96, 110.0], ["M7", 149.96, 150.0], ["M7", 149.96, 190.0], ["M7", 155.36, 30.0], ["M7", 155.36, 70.0], ["M7", 155.36, 110.0], ["M7", 155.36, 150.0], ["M7", 155.36, 190.0], ["M7", 160.76, 30.0], ["M7", 160.76, 70.0], ["M7", 160.76, 110.0], ["M7", 160.76, 150.0], ["M7", 160.76, 190.0], ["M7", 166.16, 30.0], ["M7", 166.16, 70.0], ["M7", 166.16, 110.0], ["M7", 166.16, 150.0], ["M7", 166.16, 190.0], ["M7", 171.56, 30.0], ["M7", 171.56, 70.0], ["M7", 171.56, 110.0], ["M7", 171.56, 150.0], ["M7", 171.56, 190.0], ["M7", 176.96, 30.0], ["M7", 176.96, 70.0], ["M7", 176.96, 110.0], ["M7", 176.96, 150.0], ["M7", 176.96, 190.0], ["M7", 182.36, 30.0], ["M7", 182.36, 70.0], ["M7", 182.36, 110.0], ["M7", 182.36, 150.0], ["M7", 182.36, 190.0], ["M7", 187.76, 30.0], ["M7", 187.76, 70.0], ["M7", 187.76, 110.0], ["M7", 187.76, 150.0], ["M7", 187.76, 190.0], ["M7", 193.16, 30.0], ["M7", 193.16, 70.0], ["M7", 193.16, 110.0], ["M7", 193.16, 150.0], ["M7", 193.16, 190.0], ["M7", 198.56, 30.0], ["M7", 198.56, 70.0], ["M7", 198.56, 110.0], ["M7", 198.56, 150.0], ["M7", 198.56, 190.0], ["M7", 203.96, 30.0], ["M7", 203.96, 70.0], ["M7", 203.96, 110.0], ["M7", 203.96, 150.0], ["M7", 203.96, 190.0], ["M7", 209.36, 30.0], ["M7", 209.36, 70.0], ["M7", 209.36, 110.0], ["M7", 209.36, 150.0], ["M7", 209.36, 190.0], ["M7", 214.76, 30.0], ["M7", 214.76, 70.0], ["M7", 214.76, 110.0], ["M7", 214.76, 150.0], ["M7", 214.76, 190.0], ["M7", 220.16, 30.0], ["M7", 220.16, 70.0], ["M7", 220.16, 110.0], ["M7", 220.16, 150.0], ["M7", 220.16, 190.0], ["M7", 225.56, 30.0], ["M7", 225.56, 70.0], ["M7", 225.56, 110.0], ["M7", 225.56, 150.0], ["M7", 225.56, 190.0], ["M7", 230.96, 30.0], ["M7", 230.96, 70.0], ["M7", 230.96, 110.0], ["M7", 230.96, 150.0], ["M7", 230.96, 190.0], ["M7", 236.36, 30.0], ["M7", 236.36, 70.0], ["M7", 236.36, 110.0], ["M7", 236.36, 150.0], ["M7", 236.36, 190.0], ["M7", 241.76, 30.0], ["M7", 241.76, 70.0], ["M7", 241.76, 110.0], ["M7", 241.76, 150.0], ["M7", 241.76, 190.0], ["M7", 247.16, 30.0], ["M7", 247.16, 70.0], ["M7", 247.16, 110.0], ["M7", 247.16, 150.0], ["M7", 247.16, 190.0], ["M7", 252.56, 30.0], ["M7", 252.56, 70.0], ["M7", 252.56, 110.0], ["M7", 252.56, 150.0], ["M7", 252.56, 190.0], ["M7", 257.96, 30.0], ["M7", 257.96, 70.0], ["M7", 257.96, 110.0], ["M7", 257.96, 150.0], ["M7", 257.96, 190.0], ["M7", 263.36, 30.0], ["M7", 263.36, 70.0], ["M7", 263.36, 110.0], ["M7", 263.36, 150.0], ["M7", 263.36, 190.0], ["M7", 268.76, 30.0], ["M7", 268.76, 70.0], ["M7", 268.76, 110.0], ["M7", 268.76, 150.0], ["M7", 268.76, 190.0], ["M7", 274.16, 30.0], ["M7", 274.16, 70.0], ["M7", 274.16, 110.0], ["M7", 274.16, 150.0], ["M7", 274.16, 190.0], ["M7", 279.56, 30.0], ["M7", 279.56, 70.0], ["M7", 279.56, 110.0], ["M7", 279.56, 150.0], ["M7", 279.56, 190.0], ["M7", 284.96, 30.0], ["M7", 284.96, 70.0], ["M7", 284.96, 110.0], ["M7", 284.96, 150.0], ["M7", 284.96, 190.0], ["M7", 290.36, 30.0], ["M7", 290.36, 70.0], ["M7", 290.36, 110.0], ["M7", 290.36, 150.0], ["M7", 290.36, 190.0]]
