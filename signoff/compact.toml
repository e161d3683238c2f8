# the compact derivative of g1125: the same RTL laid out in an outline of its own, with the
# grade's goals and power files, its own feed points and its own die area goal; -D load=sparse
# selects the sparse workload's power goal
include = ["signoff/lrc_updater.limits.toml", "signoff/grade_g1125.toml", "signoff/power_g1125-$load.toml"]
name = "lrc_updater-g1125-compact"
design = "designs/g1125-compact.json"
patience = 3

[vars]
workload = "test=workload"
load = "full"

# the synthesized RTL and the derivative's layout
[files]
synth = "build/g1125-compact/synth/lrc_updater.v"
def = "build/g1125-compact/backend/final.def"
gds = "build/g1125-compact/backend/final.gds"

# area recovery: at most 85% of the released die
[[goal]]
figure = "die_area_um2"
max = 13500

[[mode]]
name = "func"
sdc = ["constraints/lrc_updater_func.sdc"]
vars = { GRADE = "g1125" }

[[mode]]
name = "shift"
sdc = ["constraints/lrc_updater_shift.sdc"]
vars = { GRADE = "g1125" }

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
from = ["u_cfg_port/request_held*"]
reason = "register request level, captured from cfg_req in the cfg_clk domain and held until cfg_req falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs/ack*"]
reason = "the core's acknowledge level, returned to the register clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs/busy*"]
reason = "the core's busy level, returned to the register clock to hold off a new request"

[[crossing]]
scheme = "synchroniser"
from = ["u_init/initialized*"]
reason = "the core's initialized flag, low from any core reset until initialization has ended (at least 128 core cycles, over 100 ns, against the 4 ns register clock), recorded in RESET_SEEN while low"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port/write_held*", "u_cfg_port/address_held*", "u_cfg_port/data_held*"]
reason = "loaded with the request level and held until the next request; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs/read_data*"]
reason = "loaded with the core acknowledge and held until the next access; the register port takes it in the first cycle of the synchronized acknowledge"

# reserved descriptor bits, ignored by the specification
[[allow]]
what = "unread_input"
names = ["dsc_data[27]", "dsc_data[28]", "dsc_data[29]", "dsc_data[30]", "dsc_data[31]", "dsc_data[32]", "dsc_data[33]", "dsc_data[34]", "dsc_data[35]", "dsc_data[36]", "dsc_data[37]", "dsc_data[38]", "dsc_data[39]", "dsc_data[40]", "dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[44]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]", "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]"]
reason = "reserved field of the descriptor, bits 63 to 27"

# the power-recovery bench of the same top, counted for coverage and mutants
[[extra_bench]]
top = "lrc_power_tb"
files = ["tests/lrc_power_tb.sv"]
plusargs = ["+test=p1_idle_flush", "+test=p1_one_row", "+test=p1_many_flushes", "+test=p1_many_backpressure",
            "+test=p2_reset_idle_flush", "+test=p2_reset_credit", "+test=p2_reset_egress_held",
            "+test=p4_after_flush", "+test=p4_clean_rows", "+test=p4_forwarding", "+test=p4_random",
            "+test=counter_carry"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[power]
workload = "$workload"
mode = "func"
# the DPU's bumps on a 40 um pitch, VSS offset by half a pitch, with the die 4 um lower on the
# array than the released grades, so that each rail has a row of feed points over the
# accumulator row
sources.VDD = [
  ["M9", 10.000, 8.000],
  ["M9", 10.000, 48.000],
  ["M9", 10.000, 88.000],
  ["M9", 50.000, 8.000],
  ["M9", 50.000, 48.000],
  ["M9", 50.000, 88.000],
  ["M9", 90.000, 8.000],
  ["M9", 90.000, 48.000],
  ["M9", 90.000, 88.000],
  ["M9", 130.000, 8.000],
  ["M9", 130.000, 48.000],
  ["M9", 130.000, 88.000],
]
sources.VSS = [
  ["M9", 30.000, 28.000],
  ["M9", 30.000, 68.000],
  ["M9", 70.000, 28.000],
  ["M9", 70.000, 68.000],
  ["M9", 110.000, 28.000],
  ["M9", 110.000, 68.000],
]

# hand-off views of the derivative, held to the ones that its views stage rebuilds
[[rebuilt]]
committed = "views/g1125-compact/lrc_updater.lef"
built = "build/g1125-compact/backend/views/lrc_updater.lef"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_slow.lib"
built = "build/g1125-compact/backend/views/lrc_updater_slow.lib"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_fast.lib"
built = "build/g1125-compact/backend/views/lrc_updater_fast.lib"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_pins.txt"
built = "build/g1125-compact/backend/views/lrc_updater_pins.txt"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_func.sdc"
built = "build/g1125-compact/backend/views/lrc_updater_func.sdc"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_shift.sdc"
built = "build/g1125-compact/backend/views/lrc_updater_shift.sdc"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_scan_chains.txt"
built = "build/g1125-compact/backend/views/lrc_updater_scan_chains.txt"

[[rebuilt]]
committed = "views/g1125-compact/lrc_updater_scan_order.txt"
built = "build/g1125-compact/backend/views/lrc_updater_scan_order.txt"
