# ----------------------------------------------------------------------------
# uft_group_eco.toml : sign-off of the group's static-first ECO
# ----------------------------------------------------------------------------

include = "signoff/uft_group.limits.toml"
name    = "uft_group-eco"
design  = "designs/uft_group_eco.json"

# The equivalence check compares the ECO's routed netlist with the patched
# RTL synthesized anew. The layout itself is the base's, edited by script.
[files]
synth = "build/uft_group_eco/synth/synth.v"
def   = "build/uft_group_eco/6_final.def"
gds   = "build/uft_group_eco/6_final.gds"

# ---------------------------------------------------------------- ECO

[frozen]
start  = "build/uft_group/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO leaves the macros, pins, power grid and clock tree of the base as they are, and adds or moves at most 300 cells"

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved + cells_resized + cells_removed"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/uft_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uft_group_shift.sdc"]

# ---------------------------------------------------------------- port budgets

# The top's transport buses take 60% of the core period on either side of
# the partition boundary, so the group keeps 40% for its own port logic.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The group is tested where it stands in the top's bench, which also holds
# the result-table SRAMs.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location during placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the group's reset arrives synchronized from the top, so it has no test bypass; the pin keeps the partition's scan interface the same as the top's"
