# ----------------------------------------------------------------------------
# verdict_engine_1_5.toml  Sign-off of release 1.5, the map ready bits, a
#                          metal-only change on release 1.4
# ----------------------------------------------------------------------------
# Release 1.4's routed database changed in metal alone: the MAP_READY
# register and its rule in the decide stage are built from release 1.4's
# spare cells, and no cell is added, removed, moved or resized. The limits are
# release 1.4's, the only locked part.
include = "signoff/verdict_engine_spares.limits.toml"
name    = "verdict_engine_spares-1_5"
design  = "eco/verdict_engine_1_5.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# synth is the patched RTL synthesised, the reference that the equivalence
# check holds the changed layout to; the layout is not synthesised again.
[files]
synth = "build/release_1_5/synth.v"
def   = "build/release_1_5/final.def"
gds   = "build/release_1_5/final.gds"

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------
# Against release 1.4's final layout: its ports, pins with their shapes and
# layers, pin order, outline, placement, clock tree and every layer below M1
# stay, and so do the power layers M8 and M9 with the via between them.
[frozen]
start  = "build/release_1_4/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V8"]
reason = "a metal-only change on release 1.4's masks keeps its abstract, its cells, its tree and its power grid"

# No cell may be added, removed, moved or resized: the change takes spare
# cells only.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change's own nets: 35 added and 31 of release 1.4's that it touches
# (a pin moved on or off, a tie net of a group that it takes). The allowance
# is 0, since every other net is held as special wiring while the changed
# nets are routed (run 024).
[[goal]]
figure = "nets_rerouted"
max    = 66

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/release_1_3/verdict_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/release_1_3/verdict_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave unbudgeted in a mode
# ----------------------------------------------------------------------------
# Scan ports in func carry no data. They keep the dispatch figure so that
# every port stays timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# In shift the functional ports keep their func budgets.
[[timing.port]]
name      = "cmp*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "free_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cpu_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and the test mode input
[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "pclk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "presetn"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "test_mode"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous reset inputs, each into its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.request", "u_apb_registers.acknowledge", "u_apb_registers.bridge_reset_stretched"]
reason = "bridge request and acknowledge toggles, and the APB reset stretched for the core half"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.held_*"]
reason = "address, direction and write data held in pclk registers while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.response_*"]
reason = "read data and error flag held in clk registers while the acknowledge toggle crosses"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Descriptor fields that the dispatch rules fix for an output. A CPU redirect
# always carries return code 4 and the redirect flag, a host descriptor return
# code 2 with no target, and bits 95 to 89 are 0 on every descriptor.
[[allow]]
what   = "constant_output"
names  = [
            "cpu_data[69]", "cpu_data[70]", "cpu_data[71]", "cpu_data[88]",
            "cpu_data[89]", "cpu_data[90]", "cpu_data[91]", "cpu_data[92]",
            "cpu_data[93]", "cpu_data[94]", "cpu_data[95]", "tx_data[89]", "tx_data[90]",
            "tx_data[91]", "tx_data[92]", "tx_data[93]", "tx_data[94]", "tx_data[95]",
            "host_data[69]", "host_data[70]", "host_data[71]", "host_data[72]",
            "host_data[73]", "host_data[74]", "host_data[75]", "host_data[76]",
            "host_data[77]", "host_data[78]", "host_data[79]", "host_data[80]",
            "host_data[81]", "host_data[82]", "host_data[83]", "host_data[84]",
            "host_data[85]", "host_data[86]", "host_data[87]", "host_data[88]",
            "host_data[89]", "host_data[90]", "host_data[91]", "host_data[92]",
            "host_data[93]", "host_data[94]", "host_data[95]"
]
reason = "descriptor fields fixed by the output's dispatch rule (interface section 2.2)"

# Reserved verdict bits and the byte offset of a word address.
[[allow]]
what   = "unread_input"
names  = [
            "apb_paddr[0]", "apb_paddr[1]", "cmp0_data[81]", "cmp0_data[82]",
            "cmp0_data[83]", "cmp0_data[84]", "cmp0_data[85]", "cmp0_data[86]",
            "cmp0_data[87]", "cmp0_data[88]", "cmp0_data[89]", "cmp0_data[90]",
            "cmp0_data[91]", "cmp0_data[92]", "cmp0_data[93]", "cmp0_data[94]",
            "cmp0_data[95]", "cmp1_data[81]", "cmp1_data[82]", "cmp1_data[83]",
            "cmp1_data[84]", "cmp1_data[85]", "cmp1_data[86]", "cmp1_data[87]",
            "cmp1_data[88]", "cmp1_data[89]", "cmp1_data[90]", "cmp1_data[91]",
            "cmp1_data[92]", "cmp1_data[93]", "cmp1_data[94]", "cmp1_data[95]",
            "cmp2_data[81]", "cmp2_data[82]", "cmp2_data[83]", "cmp2_data[84]",
            "cmp2_data[85]", "cmp2_data[86]", "cmp2_data[87]", "cmp2_data[88]",
            "cmp2_data[89]", "cmp2_data[90]", "cmp2_data[91]", "cmp2_data[92]",
            "cmp2_data[93]", "cmp2_data[94]", "cmp2_data[95]", "cmp3_data[81]",
            "cmp3_data[82]", "cmp3_data[83]", "cmp3_data[84]", "cmp3_data[85]",
            "cmp3_data[86]", "cmp3_data[87]", "cmp3_data[88]", "cmp3_data[89]",
            "cmp3_data[90]", "cmp3_data[91]", "cmp3_data[92]", "cmp3_data[93]",
            "cmp3_data[94]", "cmp3_data[95]"
]
reason = "verdict bits 95 to 81 are reserved and ignored, and APB addresses are word aligned (interface sections 2.1 and 1.3)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The release's timing models are committed under views/release_1_5/ where
# they differ from release 1.4's; make mr-views writes them again from its
# layout. The abstract is held to release 1.0's, which the release keeps.
[[rebuilt]]
committed = "views/verdict_engine.lef"
built     = "build/release_1_5/views/verdict_engine.lef"

[[rebuilt]]
committed = "views/release_1_5/verdict_engine_*.lib"
built     = "build/release_1_5/views/verdict_engine_*.lib"

[[rebuilt]]
committed = "views/release_1_5/verdict_engine_*.sdc"
built     = "build/release_1_5/views/verdict_engine_*.sdc"
