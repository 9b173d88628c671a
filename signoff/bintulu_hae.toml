include = "signoff/bintulu_hae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bintulu_hae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bintulu_hae_shift.sdc"]
corners = ["ss_100C_1v60", "ff_n40C_1v95"]

# MACROS
# The flow's run-time LEF copies, which add a gate area to each input pin for antenna repair and
# obstruct met1 and met2 over the whole outline. The Liberty copies drop the 0.04 ns pin slew limit,
# and the slow and fast ones are scaled from the kit's typical one by ratios measured on the kit's
# cells (flow/scripts/sram_corner_view.tcl). Every slack through a macro is an estimate.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# TIMING
[timing]
max_delay_ns = 10.0
max_slew_ns = 0.5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "alloc_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["core_clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "The kit's SRAM Liberty gives these pins a 0.04 ns transition limit, which is only the edge of its tables and which no cell meets. The flow's copies drop it, and the pins are held to the 0.5 ns design limit of the SDC, the limit that the same Liberty sets on the other inputs."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q*", "u_apb_bridge.ack_q*", "u_apb_bridge.core_settle_q*"]
reason = "APB request into core_clk, and acknowledge and core-alive level into pclk, of the four-phase register access handshake, each through a two-flop hae_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "Access direction, address and write data are held in pclk while the request is high, and read data and error in core_clk until the request falls. Each is loaded only on the synchronised request or acknowledge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "Resets asserted asynchronously and released through hae_reset_sync in their own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "With scan_mode high the reset synchronizers are bypassed, so the tester drives the flops' resets directly and holds them steady through the shift"

# STRUCTURE
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Mux-D scan flops are swapped in after floorplan and stitched into eight chains after global placement, so the synthesised netlist has neither"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]", "alloc_req_data[45]",
]
reason = "Registers are word-aligned and no writable register field lies above bit 6, so the APB byte address and the upper write data bits are ignored. Request bit 45 is unused in every request format."

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awuser", "m_axi_wlast", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "The engine issues only single-beat INCR tag-clear writes of 8 bytes and 256-beat INCR sweep reads of 16 bytes, so these AXI fields are fixed by its specification"

[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]",
  "m_axi_araddr[10]", "m_axi_araddr[11]", "m_axi_araddr[18]", "m_axi_araddr[19]", "m_axi_araddr[20]",
  "m_axi_araddr[21]", "m_axi_araddr[22]", "m_axi_araddr[23]", "m_axi_araddr[24]", "m_axi_araddr[25]",
  "m_axi_araddr[26]", "m_axi_araddr[27]", "m_axi_araddr[28]", "m_axi_araddr[29]", "m_axi_araddr[30]",
  "m_axi_araddr[31]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[18]",
  "m_axi_awaddr[19]", "m_axi_awaddr[20]", "m_axi_awaddr[21]", "m_axi_awaddr[22]", "m_axi_awaddr[23]",
  "m_axi_awaddr[24]", "m_axi_awaddr[25]", "m_axi_awaddr[26]", "m_axi_awaddr[27]", "m_axi_awaddr[28]",
  "m_axi_awaddr[29]", "m_axi_awaddr[30]", "m_axi_awaddr[31]",
]
reason = "Every address lies in the 256 KB heap at HEAP_BASE, sweep bursts start on 4 KB boundaries and tag clears on 8-byte words, so these address bits are fixed"

[[allow]]
what = "constant_output"
names = [
  "alloc_rsp_data[16]", "alloc_rsp_data[17]", "alloc_rsp_data[18]", "alloc_rsp_data[19]",
  "alloc_rsp_data[20]", "alloc_rsp_data[21]", "alloc_rsp_data[22]", "alloc_rsp_data[23]",
  "alloc_rsp_data[24]", "alloc_rsp_data[25]", "alloc_rsp_data[27]", "alloc_rsp_data[28]",
]
reason = "These response bits carry address bits 19 to 28 and 30 to 31, which are zero for every address in the heap at HEAP_BASE 32'h2004_0000, and every other response has them at zero"

# MORE BENCHES
# A core reset in each cycle of a double free's handling, with the main bench's memory and APB
# models. signoff runs it in its coverage and mutant checks, not in its bench check or at a release.
[[extra_bench]]
top = "hae_reset_event_tb"
files = ["tb/hae_axi_memory.sv", "tb/hae_apb_master.sv", "tests/reset_event_tb.sv"]
plusargs = ["+test=reset_double_free", "+test=reset_ring_full", "+test=reset_axi_error"]

# POWER
[power]
workload = "test=workload"

# GOALS
[[goal]]
figure = "clock_latency_ns"
max = 3.5
