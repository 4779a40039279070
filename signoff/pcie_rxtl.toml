include = "signoff/pcie_rxtl.limits.toml"
design = "design.json"

[files]
synth = "build/pcie_rxtl/orfs/results/asap7/pcie_rxtl/base/1_2_yosys.v"
odb = "build/pcie_rxtl/6_final.odb"
gds = "build/pcie_rxtl/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS WITHOUT A BUDGET
# Clocks, resets and the test controls in every mode, and each mode's unused ports,
# have no delay budget in the specification; they get the same driver and load as
# the ports that have one.
[[timing.port]]
name = "lclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fc_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "eg_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["lrst_n", "frst_n", "prst_n"]
modes = ["shift"]
reason = "In test mode each reset synchronizer passes its raw reset straight to the domain reset, so that the tester controls it between shifts."

[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n", "prst_n"]
modes = ["func"]
reason = "Each raw reset feeds only the two asynchronous stages of its reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.token_published_gray", "u_egress_fifo.token_published", "u_egress_fifo.token_read_gray", "u_egress_fifo.token_read", "u_egress_fifo.read_gray*", "u_egress_fifo.read_pointer*"]
reason = "Gray pointers of the egress FIFO: the published token pointer to fclk, the token and region read pointers back to lclk. Synthesis merges the top Gray bit of a pointer with the top bit of its binary count, which is the same bit, so those binary registers are named too (on the netlist of run P27 the published token pointer's top bit, token_published[4], as well)."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.flush_request", "u_egress_fifo.flush_ack"]
reason = "Request and acknowledge levels of the frst handshake, each held until the other side has answered."

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.row_sop*", "u_egress_fifo.row_eop*", "u_egress_fifo.token_region*"]
reason = "The sop/eop array and token regions are written on lclk and read on fclk only for rows and tokens that the synchronized token pointer has published."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.lclk_reset_flag", "u_apb_regs.reset_acknowledge"]
reason = "APB request and acknowledge levels between pclk and lclk, and the lrst in-reset flag with its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_register", "u_apb_regs.request_write", "u_apb_regs.request_data", "u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "Request and response words are held from the request until the acknowledge has been synchronized on the other side."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops on the floorplan and the chains are stitched after global placement."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain."

# UNUSED APB BITS
# The widest register field is CPL_TIMEOUT's 23:0, so bits 31:24 of a read are always 0
# and bits 31:24 of a write are ignored (Interface of pcie_rxtl, Registers).
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "No register has a field above bit 23, and undefined bits read as 0."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a field above bit 23, so a write ignores bits 31:24."

# COVERAGE
[[coverage.exclude]]
module = "rxtl_apb_regs"
text = ["default: read_value = '0;"]
reason = "request_register is loaded only for the six mapped offsets 0x000 to 0x014. Any other address ends with pslverr before a request is made, so codes 6 and 7 never reach the read mux."

[[coverage.exclude]]
module = "rxtl_ingress"
text = ["tlp_beat <= (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;"]
reason = "The beat count saturates at 15, but the longest legal TLP takes 9 beats (a 4-DW header, 64 payload DWs and a digest, with a Max_Payload_Size of 256 bytes), so the count never reaches 15."

# ROUTING AND POWER
# Signals route on M1 to M7; M8 and M9 carry the supply, whose M9 straps are the block pins
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static power of each macro for the drop analysis, from the requirements' figures
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 2.0

# HAND-OFF VIEWS
# The abstract and the timing models committed in views/ must equal those that make views
# writes from the final layout
[[rebuilt]]
committed = "views/pcie_rxtl.lef"
built = "build/pcie_rxtl/views/pcie_rxtl.lef"

[[rebuilt]]
committed = "views/pcie_rxtl_SS.lib"
built = "build/pcie_rxtl/views/pcie_rxtl_SS.lib"

[[rebuilt]]
committed = "views/pcie_rxtl_TT.lib"
built = "build/pcie_rxtl/views/pcie_rxtl_TT.lib"

[[rebuilt]]
committed = "views/pcie_rxtl_FF.lib"
built = "build/pcie_rxtl/views/pcie_rxtl_FF.lib"
