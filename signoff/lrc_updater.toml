include = "signoff/lrc_updater.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lrc_updater.v"
def = "build/backend/final.def"
gds = "build/backend/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrc_updater_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_updater_shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the core reset is asserted and released synchronously, from a reset flop beside the block
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.18]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "register request, held by the requester until cfg_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs/ack*"]
reason = "the core's acknowledge level, returned to the register clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync/stage_two*"]
reason = "core reset state, recorded in RESET_SEEN"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the requester from cfg_req to cfg_ack and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs/read_data*"]
reason = "loaded before the acknowledge level rises and held until the next access"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[power]
workload = "test=workload"
mode = "func"
# the DPU's bumps, one feed point a rail on a 40 um pitch, VSS offset by half a pitch
sources.VDD = [
  ["M9", 10.000, 12.000],
  ["M9", 10.000, 52.000],
  ["M9", 10.000, 92.000],
  ["M9", 50.000, 12.000],
  ["M9", 50.000, 52.000],
  ["M9", 50.000, 92.000],
  ["M9", 90.000, 12.000],
  ["M9", 90.000, 52.000],
  ["M9", 90.000, 92.000],
  ["M9", 130.000, 12.000],
  ["M9", 130.000, 52.000],
  ["M9", 130.000, 92.000],
]
sources.VSS = [
  ["M9", 30.000, 32.000],
  ["M9", 30.000, 72.000],
  ["M9", 70.000, 32.000],
  ["M9", 70.000, 72.000],
  ["M9", 110.000, 32.000],
  ["M9", 110.000, 72.000],
  ["M9", 150.000, 32.000],
  ["M9", 150.000, 72.000],
]
