# Release 1.1: release 1.0 with the counter clear, made as a functional ECO on its routed database
include = "signoff/larache_rx.limits.toml"
design = "build/eco_counter_clear/design.json"

[files]
synth = "build/eco_counter_clear/synth/larache_rx.v"
def = "build/eco_counter_clear/flow/larache_rx.def"
gds = "build/eco_counter_clear/flow/larache_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAM LEFs give no antenna gate area, so the flow reads copies with
# ANTENNAGATEAREA on every input pin and the antenna check reads the same copies.
# The kit's simulation models return the old word when port 1 reads the word that port 0
# writes in the same cycle, which the macros leave undefined; the bench's models stop there.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco_counter_clear/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eco_counter_clear/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = "tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"

# The kit's SRAM views hold address and mask slew to 0.04 ns, which no cell meets. A strong
# driver is placed beside each pin and the pins are held to the constraints' own limit.
[[timing.macro_pin]]
name = [
  "*.u_macro/addr0[*]",
  "*.u_macro/addr1[*]",
  "*.u_macro/wmask0[*]",
]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no sky130hd cell meets"

# Functional ports carry the scan budget in shift mode, so that no path through them goes
# untimed while the chains shift.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 16.0]

# In func mode the chain heads still take scan_in at the scan flops' data pins, and the
# chain ends drive scan_out, so both keep the shift budget's 40% share of the clk_fast period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.07]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.07]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "held inactive while the chains shift, since scan_mode takes them straight to the clears"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb_regs.cfg_req",
  "u_apb_regs.cfg_ack",
  "u_apb_regs.cfg_loaded",
  "u_apb_regs.snap_req",
  "u_apb_regs.snap_ack",
  "u_scheduler.running",
  "u_clock_reset.phase_slip",
]
reason = "four-phase handshakes and status bits between pclk and clk_mem or clk_fast, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.send_*"]
reason = "configuration copy held on the pclk side while cfg_req is high; clk_mem loads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot[*"]
reason = "counter snapshot held in clk_mem until snap_ack falls; pclk copies it only once the synchronized acknowledge is seen"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement, and scan_out is tied low in the RTL until then"

# In func mode the last flop of the pclk chain reaches scan_out, which is timed against
# clk_fast for shift; outside test the top does not read scan_out, and the path is false.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the pclk chain's last flop drives scan_out, which the top ignores outside scan shift"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and LOOP_GAINS has no field in write data bits 23 to 20 and 31 to 28"

# The router's database of release 1.0 is read here as its DEF. Supply straps and the top's
# pins lie on met5 and via4, which the ECO's routing does not reach.
[frozen]
start = "build/flow/larache_rx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
reason = "release 1.0 was handed over, so the counter clear is a functional ECO on its routed database"
# BEGIN except (written by eco/counter_clear/frozen_except.py from the ECO's reports)
# 5 added flops join the clock tree's sinks, and 301 gates of the
# counters' and STATUS read's old cones were left without loads and removed
except = [
  'u_apb_regs.cfg_clear$_DFF_PP0_',
  'u_apb_regs.clear_request$_DFFE_PP0P_',
  'u_apb_regs.clear_wait\[0\]$_DFFE_PP0P_',
  'u_apb_regs.clear_wait\[1\]$_DFFE_PP1P_',
  'u_apb_regs.send_clear$_DFFE_PP_',
  '_51519_',
  '_51645_',
  '_51646_',
  '_51647_',
  '_51648_',
  '_51649_',
  '_51650_',
  '_51651_',
  '_51652_',
  '_51653_',
  '_51655_',
  '_51890_',
  '_51891_',
  '_51892_',
  '_51893_',
  '_51894_',
  '_51895_',
  '_51896_',
  '_51897_',
  '_51898_',
  '_51899_',
  '_51900_',
  '_51901_',
  '_51902_',
  '_51903_',
  '_51904_',
  '_51905_',
  '_51906_',
  '_51907_',
  '_51908_',
  '_51909_',
  '_51910_',
  '_51911_',
  '_51912_',
  '_51913_',
  '_51914_',
  '_51915_',
  '_51916_',
  '_51917_',
  '_51918_',
  '_51919_',
  '_51920_',
  '_51921_',
  '_51922_',
  '_51923_',
  '_51924_',
  '_51925_',
  '_51926_',
  '_51927_',
  '_51928_',
  '_51929_',
  '_51930_',
  '_51931_',
  '_51932_',
  '_51933_',
  '_51934_',
  '_51935_',
  '_51936_',
  '_51937_',
  '_51938_',
  '_51939_',
  '_51940_',
  '_51941_',
  '_51942_',
  '_51943_',
  '_51944_',
  '_51945_',
  '_51946_',
  '_51947_',
  '_51948_',
  '_51949_',
  '_51950_',
  '_51951_',
  '_51952_',
  '_51953_',
  '_51954_',
  '_51955_',
  '_51956_',
  '_51957_',
  '_51958_',
  '_51959_',
  '_51960_',
  '_51961_',
  '_51962_',
  '_51963_',
  '_51964_',
  '_51965_',
  '_51966_',
  '_51967_',
  '_51968_',
  '_51969_',
  '_51970_',
  '_51971_',
  '_51972_',
  '_51973_',
  '_51974_',
  '_51975_',
  '_51976_',
  '_51977_',
  '_51978_',
  '_51979_',
  '_51980_',
  '_51981_',
  '_51982_',
  '_51983_',
  '_51984_',
  '_51985_',
  '_51986_',
  '_51987_',
  '_51988_',
  '_51989_',
  '_51990_',
  '_51991_',
  '_51992_',
  '_51993_',
  '_51994_',
  '_51995_',
  '_51996_',
  '_51997_',
  '_51998_',
  '_51999_',
  '_52000_',
  '_52001_',
  '_52002_',
  '_52003_',
  '_52004_',
  '_52005_',
  '_52006_',
  '_52007_',
  '_52008_',
  '_52009_',
  '_52010_',
  '_52011_',
  '_52012_',
  '_52013_',
  '_52014_',
  '_52015_',
  '_52016_',
  '_52017_',
  '_52018_',
  '_52019_',
  '_52020_',
  '_52021_',
  '_52022_',
  '_52023_',
  '_52024_',
  '_52025_',
  '_52026_',
  '_52027_',
  '_52028_',
  '_52029_',
  '_52030_',
  '_52031_',
  '_52032_',
  '_52033_',
  '_52034_',
  '_52035_',
  '_52036_',
  '_52037_',
  '_52038_',
  '_52039_',
  '_52040_',
  '_52041_',
  '_52042_',
  '_52043_',
  '_52044_',
  '_52045_',
  '_52046_',
  '_52047_',
  '_52048_',
  '_52049_',
  '_52050_',
  '_52051_',
  '_52052_',
  '_52053_',
  '_52054_',
  '_52055_',
  '_52056_',
  '_52057_',
  '_52058_',
  '_52059_',
  '_52060_',
  '_52061_',
  '_52062_',
  '_52063_',
  '_52064_',
  '_52065_',
  '_52066_',
  '_52067_',
  '_52068_',
  '_52069_',
  '_52070_',
  '_52071_',
  '_52072_',
  '_52073_',
  '_52074_',
  '_52075_',
  '_52076_',
  '_52077_',
  '_52078_',
  '_52079_',
  '_52080_',
  '_52081_',
  '_52082_',
  '_52083_',
  '_52084_',
  '_52085_',
  '_52086_',
  '_52087_',
  '_52088_',
  '_52089_',
  '_52090_',
  '_52091_',
  '_52092_',
  '_52093_',
  '_52094_',
  '_52095_',
  '_52096_',
  '_52097_',
  '_52098_',
  '_52099_',
  '_52100_',
  '_52101_',
  '_52102_',
  '_52103_',
  '_52104_',
  '_52105_',
  '_52106_',
  '_52107_',
  '_52108_',
  '_52109_',
  '_52110_',
  '_52111_',
  '_52112_',
  '_52113_',
  '_52114_',
  '_52115_',
  '_52116_',
  '_52117_',
  '_52118_',
  '_52119_',
  '_52120_',
  '_52121_',
  '_52122_',
  '_52123_',
  '_52124_',
  '_52125_',
  '_52126_',
  '_52127_',
  '_52128_',
  '_52129_',
  '_52130_',
  '_52131_',
  '_52132_',
  '_52133_',
  '_52134_',
  '_52135_',
  '_52136_',
  '_52137_',
  '_52138_',
  '_52139_',
  '_52140_',
  '_52141_',
  '_52142_',
  '_52143_',
  '_52144_',
  '_52145_',
  '_52146_',
  '_52147_',
  '_52148_',
  '_52149_',
  '_52150_',
  '_52151_',
  '_52152_',
  '_52153_',
  '_52154_',
  '_52155_',
  '_52156_',
  '_52157_',
  '_52158_',
  '_52159_',
  '_52160_',
  '_52161_',
  '_52162_',
  '_52163_',
  '_52164_',
  '_52165_',
  '_52166_',
  '_52167_',
  '_52168_',
  '_52169_',
  'load_slew1865',
  'load_slew1866',
  'load_slew2797',
  'load_slew2880',
  'rebuffer4742',
  'rebuffer5885',
  'rebuffer5978',
  'rebuffer6200',
  'rebuffer6722',
  'rebuffer6723',
]
# END except

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 0
