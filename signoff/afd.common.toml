# Sardine-AFD sign-off settings shared by every configuration
include = "signoff/afd.limits.toml"
design = "design.json"

[files]
synth = "build/afd/synth/afd.v"
def = "build/afd/final/afd.def"
gds = "build/afd/final/afd.gds"

# Modes
[[mode]]
name = "acq"
sdc = ["constraints/acq.sdc"]

[[mode]]
name = "mon"
sdc = ["constraints/mon.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# The layout is made with copies of the SRAM LEFs that give every input pin a gate area, so the router repairs
# antennas on the nets into them. Liberty and GDS are the kit's. The simulation models keep the kit's cycle
# behaviour without its per-access printout.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/afd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/afd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/afd/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell meets, so they are held to the slew limit of the constraints"

# Port electrical
# Neighbouring blocks on the chip drive and receive every port. A buf_4 is a usual port driver there, and 20 fF
# stands for a short route at the chip level and the input of the receiving cell.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The chain pins carry no data outside shift, and take the east outputs' budget on det_clk there.
[[timing.port]]
name = "scan_in"
modes = ["acq", "mon"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "scan_out"
modes = ["acq", "mon"]
output_ns = [0.0, 5.6]

# The tester drives and strobes every clocked port on scan_clk in shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Crossings
# test_mode bypasses the reset synchronizers in shift, so every reset pin reaches its registers directly there.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["det_rst_n", "smp_rst_n", "axi_rst_n"]
reason = "scan test takes every reset from its pin, past the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["det_rst_n", "smp_rst_n", "axi_rst_n"]
reason = "each reset is asserted at once and released through a reset synchronizer in its own domain"

# The first enable stage of each clock mux leg takes both the asynchronous select and the other leg's enable,
# and each of them gates the other.
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "*u_det_mux.pll_en_q[1]", "*u_det_mux.xtal_en_q[1]"]
to = ["*u_det_mux.pll_en_q[0]", "*u_det_mux.xtal_en_q[0]"]
gated_by = ["clk_sel", "*u_det_mux.pll_en_q[1]", "*u_det_mux.xtal_en_q[1]"]
reason = "clock mux leg enables, each pair clocked on the falling edge of its own leg"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.wr_gray_q", "*u_fifo.rd_gray_q", "*u_fifo.flush_q", "*u_fifo.ack_q", "u_axi.req_q", "u_axi.ack_q",
  "u_axi.axi_flag_q"]
to = ["*stage_q[0]"]
reason = "bit synchronizers for the Gray pointers, the FIFO reset requests and acknowledges, and the AXI request, acknowledge and reset flag"

# In monitor det_clk runs from the crystal, so the PLL leg's enable reaches det_clk through a bit synchronizer
# that tells the engine which leg is active.
[[crossing]]
scheme = "synchroniser"
from = ["*u_det_mux.pll_en_q[1]"]
to = ["*u_pll_active_sync.stage_q[0]"]
reason = "the PLL leg's enable, taken into det_clk by the bit synchronizer that selects the monitor mode"

# A reset that reaches another domain sets a flag there asynchronously, which that domain synchronizes before use
# and clears.
[[crossing]]
scheme = "other"
from = ["u_det_rst_sync.stage_q[1]", "u_axi_rst_sync.stage_q[1]"]
to = ["*u_fifo.ack_low_q", "*u_fifo.flush_q", "u_axi.det_flag_q", "u_axi.axi_flag_q"]
reason = "reset flags, set at once by the other domain's synchronized reset and cleared after their own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.g_entry*.entry_q*"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_axi.write_q", "u_axi.addr_q", "u_axi.wdata_q", "u_axi.wstrb_q"]
reason = "the request fields are held from the request edge until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_axi.rsp_rdata_q", "u_axi.rsp_err_q"]
reason = "the response is held from the acknowledge edge until the synchronized request falls"

# Scan
# Each lockup latch holds a chain's bit for half a cycle where the chain passes from one clock tree to another.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, added by the scan stage"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# Registers
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1 and 0 are ignored"
