# ----------------------------------------------------------------------------
# uft_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/uft_top.limits.toml"
design  = "designs/uft_top.json"

[files]
synth = "build/uft_top/synth.v"
def   = "build/uft_top/6_final.def"
gds   = "build/uft_top/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/uft_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uft_top_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The bank group is hardened once and placed four times.
[[macro]]
name = "uft_group"
lef  = "build/uft_group/uft_group.lef"
gds  = "build/uft_group/6_final.gds"

[macro.lib]
slow    = "build/uft_group/uft_group_SS.lib"
typical = "build/uft_group/uft_group_TT.lib"
fast    = "build/uft_group/uft_group_FF.lib"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during placement"

# ---------------------------------------------------------------- crossings

# Test mode hands rst_n straight to the logic, so this entry holds in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_toggle", "u_command.acknowledge_toggle", "u_command.ecc_alarm",
          "u_command.init_done", "u_reset_sync.stage2"]
reason = "handshake toggles and status levels, each through its own two-stage u_sync instance"

[[crossing]]
scheme = "synchroniser"
from   = ["ahb_hresetn"]
to     = ["u_command.u_sync_fabric_reset.stage1"]
reason = "the fabric reset is synchronized into clk to reset the core end of the command handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_command", "u_ahb.held_address", "u_ahb.g_write_data[*].data_word"]
to     = ["u_command.opcode", "u_command.double_entry", "u_command.address", "u_command.write_data"]
reason = "the held command words stay still until the synchronized request toggle loads them"

[[crossing]]
scheme = "qualified"
from   = ["u_command.read_data", "u_command.status_corrected", "u_command.status_error",
          "u_command.status_uncorrectable"]
to     = ["u_ahb.ahb_hrdata"]
reason = "read data and status stay still from before the acknowledge toggle until the next command"

# [power] sources for the chip's bumps are added with the top's M8 and M9 mesh.
