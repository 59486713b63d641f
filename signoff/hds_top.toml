include = ["signoff/hds_top.limits.toml", "signoff/hds_top_bumps.toml"]
design = "designs/hds_top.json"
# The top's SDC audits run one OpenROAD session for each mode side by side with the DRC windows, and the func
# audit had not ended within 60 minutes, the time-out at the default patience of 3, on hds_top run 14.
patience = 8

[vars]
build = "build"

[files]
synth = "$build/hds_top/synth.v"
def = "$build/hds_top/10_final.def"
gds = "$build/hds_top/hds_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hds_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hds_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hds_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hds_top/mbist.sdc"]

# the locked entries cover rx*, wr*, cq_* and cfg_* outside shift and scan_* in shift
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wr*", "cq_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "scan_clk", "tck", "rst_n", "trst_n", "scan_en", "scan_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "hds_port"
lef = "$build/hds_port/abstract/hds_port.lef"
gds = "$build/hds_port/hds_port.gds"
report = "$build/signoff/hds_port/report.json"
lib = { slow = "$build/hds_port/abstract/hds_port_slow.lib", typical = "$build/hds_port/abstract/hds_port_typical.lib", fast = "$build/hds_port/abstract/hds_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells and stitched after placement; the RTL has the scan ports only"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, two-flop synchronizer at the root"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture", "mbist"]
reason = "outside pin into the root synchronizer; in test modes it is only held"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1, held low in shift and capture; tck is stopped while it changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request"]
reason = "run request pulse from tck into clk through the scheduler's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sched.done"]
reason = "BIST done from clk into tck through the TAP's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_done_sync.stage2"]
gated_by = ["u_bist_sched.start"]
reason = "the TAP's synchronized done back into clk through the scheduler's two-flop synchronizer, cleared at a start"

[[crossing]]
scheme = "qualified"
from = ["u_bist_sched.result"]
reason = "results are held in the clk domain and captured at Capture-DR only after the synchronized done on two tck edges"

[[allow]]
what = "constant_output"
names = ["cq_wlast", "cq_wstrb", "cq_awaddr[0]", "cq_awaddr[1]", "cq_awaddr[2]", "cq_awaddr[3]", "cq_awaddr[4]", "cq_awaddr[5]", "cq_wdata[82]", "cq_wdata[83]", "cq_wdata[84]", "cq_wdata[85]", "cq_wdata[86]", "cq_wdata[87]", "cq_wdata[88]", "cq_wdata[89]", "cq_wdata[90]", "cq_wdata[91]", "cq_wdata[92]", "cq_wdata[93]", "cq_wdata[94]", "cq_wdata[95]", "cq_wdata[96]", "cq_wdata[97]", "cq_wdata[98]", "cq_wdata[99]", "cq_wdata[100]", "cq_wdata[101]", "cq_wdata[102]", "cq_wdata[103]", "cq_wdata[104]", "cq_wdata[105]", "cq_wdata[106]", "cq_wdata[107]", "cq_wdata[108]", "cq_wdata[109]", "cq_wdata[110]", "cq_wdata[111]", "cq_wdata[112]", "cq_wdata[113]", "cq_wdata[114]", "cq_wdata[115]", "cq_wdata[116]", "cq_wdata[117]", "cq_wdata[118]", "cq_wdata[119]", "cq_wdata[120]", "cq_wdata[121]", "cq_wdata[122]", "cq_wdata[123]", "cq_wdata[124]", "cq_wdata[125]"]
reason = "the completion port writes whole 64-byte lines in one-beat bursts, so the line offset bits, every strobe and wlast are fixed; bits 125:82 of slot 0 are reserved and cleared at the pins"
