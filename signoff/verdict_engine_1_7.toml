# ----------------------------------------------------------------------------
# verdict_engine_1_7.toml  Sign-off of release 1.7, the repair of release 1.6
# ----------------------------------------------------------------------------
# Release 1.6's RTL with the check stage's enable taken in the arbitrate
# stage, synthesised and laid out anew by release 1.6's stages with spare
# groups, on release 1.0's die and pins. The limits are release 1.4's, the
# only locked part.
include = "signoff/verdict_engine_spares.limits.toml"
name    = "verdict_engine_spares-1_7"
design  = "eco/verdict_engine_1_7.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The layout's folder is a variable, so that a trial layout built in another
# folder can be judged as it is (-D layout=FOLDER).
[vars]
layout = "build/release_1_7"

# synth is the repaired RTL synthesised at 1.0 GHz, the netlist that the
# layout starts from and that the equivalence check holds it to.
[files]
synth = "build/release_1_7/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.6
# ----------------------------------------------------------------------------
# Against release 1.4's final layout, whose ports, pins, pin order and
# outline releases 1.5 and 1.6 keep: the repair keeps them too, so
# integration keeps release 1.0's abstract. Placement, clock tree and every
# mask layer are new.
[frozen]
start  = "build/release_1_4/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the repair is a drop-in for release 1.6, which keeps release 1.0's abstract"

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
# The release's timing models are committed under views/release_1_7/ where
# they differ from release 1.0's; make hl-views writes them again from its
# layout. The abstract is held to release 1.0's, which the release keeps.
[[rebuilt]]
committed = "views/verdict_engine.lef"
built     = "build/release_1_7/views/verdict_engine.lef"

[[rebuilt]]
committed = "views/release_1_7/verdict_engine_*.lib"
built     = "build/release_1_7/views/verdict_engine_*.lib"

[[rebuilt]]
committed = "views/release_1_7/verdict_engine_*.sdc"
built     = "build/release_1_7/views/verdict_engine_*.sdc"
