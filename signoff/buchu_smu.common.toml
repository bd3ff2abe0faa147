# MODES
[[mode]]
name = "func"
sdc = ["constraints/buchu_smu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buchu_smu_shift.sdc"]

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# Shift mode keeps the functional budgets of each interface.
[[timing.port]]
name = ["lsu_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports carry no functional data, so functional mode gives them a full cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock, reset and test controls are bounded by their own constraints.
[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "smu_bank"
lef = "build/smu_bank/views/smu_bank.lef"
gds = "build/smu_bank/final.gds"
lib = { slow = "build/smu_bank/views/smu_bank_SS.lib", fast = "build/smu_bank/views/smu_bank_FF.lib", typical = "build/smu_bank/views/smu_bank_TT.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The partitions count with their own run's power, which holds 1.5 mW for each of their
# active macros, since the abstract SRAM model has no power tables.
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no register has a field above bit 8, so the upper data bits of the register port are never read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_core_sync.stage1", "u_rst.u_core_sync.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_rst.u_reg_sync.stage1", "u_rst.u_reg_sync.stage2", "u_rst.u_handshake_sync.stage1", "u_rst.u_handshake_sync.stage2"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released through two-flop reset synchronizers, one on reg_clk for the port side and one on clk for the core side of the register handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the synchronizer output is asserted at once and used as a synchronous reset of the core's configuration, flags and datapath and to gate the ready outputs, so that no transfer completes while rst_n is low; a register that sees it fall between edges is held in reset from the next edge on, and the release is synchronous; it resets no part of the register handshake that reg_clk sees, whose request synchronizer, acknowledge and read data are reset by reg_rst_n alone, and a new access waits for the registered reset tree, which is asserted one edge later and synchronously, so an access in flight is acknowledged once"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_port", "u_regs.ack_core"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_port", "u_regs.we_port", "u_regs.wdata_port"]
reason = "address, direction and data are registered on reg_clk before the request rises, by the same term that raises req_port and never by the reset, and held until the acknowledge falls; the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
to = ["u_regs.reg_rdata"]
reason = "read data loads with the acknowledge and is held by the core until the request falls, also across a reset of rst_n alone, since only reg_rst_n resets it; reg_rdata loads only when the synchronized acknowledge rises"
