include = "signoff/larache_rx.limits.toml"
design = "design.json"
# The gate-level runs of the final netlist take about 35 s of the simulator's wall time per simulated
# ms when they run alone, and the longest bench runs simulate 32 to 34 ms, about 20 minutes, the
# gate-level check's time-out at a patience of 2. With the sign-off's other checks on the machine,
# a 34-ms run gave no verdict in time at a patience of 1 and a 47-ms run at 2. Every time-out is
# tripled.
patience = 3

[files]
synth = "build/synth/larache_rx.v"
def = "build/flow/larache_rx.def"
gds = "build/flow/larache_rx.gds"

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
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

# scan_en is free in shift mode and carries the scan budget to every SCE pin and to the unit and
# group gates' test enables, for the capture pulse and the first shift after it.
[[timing.port]]
name = "scan_en"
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

# Release 1.4's goals. The cell area comes down by the hold buffers' share (release 1.3: 553,662 um2,
# with 3,547 hold buffers of 15,480 um2), power stays near release 1.3's 88.4 mW and 14.1 mW.
[[goal]]
figure = "cell_area_um2"
max = 548000

[[goal]]
figure = "power_mw"
max = 90

[[goal]]
figure = "clock_power_mw"
max = 14.5
