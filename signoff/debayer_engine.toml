include = ["signoff/debayer_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
final = "build/flow/final"
synth = "build/flow/synth/debayer_engine.v"
kit = "build/kit_update"

[files]
synth = "$synth"
def = "$final/debayer_engine.def"
gds = "$final/debayer_engine.gds"

# Updated kit: banned cells removed, routing capacitance 8% higher
[platform]
lef = ["$kit/lef/sky130_fd_sc_hd.tlef", "$kit/lef/sky130_fd_sc_hd_merged.lef"]
gds = ["$kit/platform/gds/sky130_fd_sc_hd.gds"]
netlist = ["$kit/platform/cdl/sky130hd.cdl"]

[[corner]]
name = "ss_100C_1v60"
lib = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/debayer_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/debayer_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Memories, simulated by the project's models of the kit macros, with the run-time copies of their
# abstracts that give their inputs a gate area for the antenna rules, and of their typical Liberty.
# The Liberty copies limit every signal input to the macro's default 0.5 ns, in place of the kit's
# 0.04 ns on the address and mask pins, which no cell meets at the slow corner, and no limit on the
# others, because the SDC cannot give a macro pin a limit of its own.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Crossings between the pixel and APB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.commit_request", "u_register_file.commit_ack",
        "u_register_file.status_request", "u_register_file.status_ack",
        "u_register_file.pixel_reset_mark", "u_register_file.u_reset_mark_sync.data_out"]
reason = "four-phase commit handshake, toggle status handshake, and the pixel reset's mark with its echo, each bit through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.hold_*", "u_register_file.status_hold"]
reason = "held data: the hold bank changes only while the commit handshake is idle, the status word only while the status handshake waits, and each is sampled after its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each asynchronous reset is released through its own two-stage reset_sync"

# Scan is stitched in the layout; in functional use scan_en is 0 and scan_out is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added by the flow after synthesis"

# The chain that crosses from the APB to the pixel domain passes one lockup latch
[[allow]]
what = "latch"
names = ["scan_chain0_lockup"]
reason = "lockup latch where scan chain 0 changes clock domain"

[power]
workload = "test=workload"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word accesses ignore address bits 1 and 0, and no register has a field above bit 15"
