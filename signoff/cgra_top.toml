include = ["signoff/cgra_top.limits.toml", "signoff/cgra_top.bumps.toml"]
design = "designs/cgra_top.json"
patience = 4

[files]
synth = "build/cgra_top/1_synth.v"
odb = "build/cgra_top/9_final.odb"
gds = "build/cgra_top/9_final.gds"

# power and ir take the sustained run's streaming window, as +test=workload prints it
# (FIGURE power_from_ns and power_to_ns)
[power]
from_ns = 21700
to_ns = 42222

[[macro]]
name = "cgra_tile"
lef = "build/cgra_tile/views/cgra_tile.lef"
gds = "build/cgra_tile/9_final.gds"
lib = { slow = "build/cgra_tile/views/cgra_tile_slow.lib", typical = "build/cgra_tile/views/cgra_tile_typical.lib", fast = "build/cgra_tile/views/cgra_tile_fast.lib" }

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
sdc = ["constraints/cgra_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into four chains after placement"

# scan ports, and the functional ports' budgets kept in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# inputs that the interface document marks as ignored
[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
         "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
         "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hprot", "ahb_hburst",
         "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave decodes address bits 15 to 0 and ignores HPROT, HBURST and HMASTLOCK (interface document, AHB-Lite ports); HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

# clock-domain crossings (specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_req", "u_bridge.host_ack", "u_bridge.host_busy"]
reason = "request (hclk to clk) and acknowledge and busy (clk to hclk) of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset.stage_n"]
reason = "host reset pin, asserted asynchronously and released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_n"]
reason = "core reset pin, asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n"]
reason = "the fabric side's copy of the core reset, through a two-flop synchronizer in hclk, so that the slave refuses transfers during the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_write", "u_ahb.host_addr", "u_ahb.host_wdata"]
reason = "request fields, held by the slave while host_req is high; the bridge takes them only once its synchronized copy of host_req is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.host_err", "u_bridge.host_rdata"]
reason = "response fields, set by the bridge before host_ack rises and held until host_req falls; the slave takes them only once its synchronized copy of host_ack is high"
