include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[files]
synth = "build/cgra_tile/1_synth.v"
odb = "build/cgra_tile/9_final.odb"
gds = "build/cgra_tile/9_final.gds"

# power and ir take the sustained run's streaming window, as +test=workload prints it
# (FIGURE power_from_ns and power_to_ns)
[power]
from_ns = 21700
to_ns = 42222

# run-time copies of the kit's views without the placeholder clock energy, timing unchanged
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
lib = { slow = "build/cgra_tile/ram/fakeram7_256x32.lib", typical = "build/cgra_tile/ram/fakeram7_256x32.lib", fast = "build/cgra_tile/ram/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = { slow = "build/cgra_tile/ram/fakeram7_64x256.lib", typical = "build/cgra_tile/ram/fakeram7_64x256.lib", fast = "build/cgra_tile/ram/fakeram7_64x256.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into four chains after placement"

# the tile's own port budgets: half the period, and the tester's 4 ns on scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.508625]
output_ns = [0.0, 0.508625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
