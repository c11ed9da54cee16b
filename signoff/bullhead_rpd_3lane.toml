# Bullhead-RPD three-lane sign-off configuration

include = "signoff/bullhead_rpd_3lane.limits.toml"
design = "designs/bullhead_rpd_3lane.json"

# The layout under judgement
[vars]
layout = "build/bullhead_rpd_3lane/flow/final"

[files]
synth = "build/bullhead_rpd_3lane/synth/bullhead_rpd.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with run-time LEF copies that give each input an antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/signoff/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/signoff/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/signoff/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the macros' 0.04 ns limit on address and mask pins is met by no listed cell at the slow corner; the SDC's design limit holds them instead"

# Structure
[[allow]]
what = "unread_input"
names = ["pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CTRL and STATUS take the low six bits of a write; no register stands behind the other bits"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request*", "u_control_crossing.acknowledge*", "u_status_crossing.request*", "u_status_crossing.acknowledge*"]
reason = "the request and acknowledge of each handshake are single levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.held_data*", "u_status_crossing.held_data*"]
reason = "the data of each handshake is held from the request until the acknowledge, and taken only while the synchronized request is new"

# 120 MHz grade, beside the locked 105 MHz limits
[[goal]]
figure = "period_ns"
max = 8.333

# Three lanes, 4,096 samples per 1,064 cycles at 120 MHz
[[goal]]
figure = "bench_msamples_per_s"
min = 1385

# At least 0.25 ns of setup slack at the slow corner, and at most 190 mW on the
# workload at 120 MHz
[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "power_mw"
max = 190

[power]
workload = "test=workload"
