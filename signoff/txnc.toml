# ==============================================================================
# txnc.toml : sign-off configuration of the txnc level
# ==============================================================================

include = "signoff/txnc.limits.toml"
design  = "design.json"
# Every time-out of the sign-off command is multiplied by patience. The rtl
# check's proof on the written readings of the RTL takes 2,200 to 2,400 s
# on this block.
patience = 8

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/txnc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/txnc/base/6_final.odb"
gds   = "build/flow/results/asap7/txnc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/mem/model/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem/model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/mem/model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/mem/model/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ------------------------------------------------------------------------------
# Scan ports in both modes: at least a third of the clk_core period. The
# constraints give them a third of the 10 ns shift period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.3137]
output_ns = [0.0, 0.3137]

# Functional ports in the shift mode, which the specification budgets only in
# the functional mode: the tightest functional budget, 1.28 ns, for all.
[[timing.port]]
name      = ["txref_*", "rx_*", "rxc_*", "fhi_*", "fho_*", "apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.28]
output_ns = [0.0, 1.28]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after floorplan; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Clock domain crossings (Clocking and Resets, section 3)
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_clip_events.acknowledge", "u_clip_events.request", "u_core_events.acknowledge", "u_core_events.request", "u_core_regs.acknowledge", "u_core_regs.cfg_out_level", "u_smp_events.acknowledge", "u_smp_events.request", "u_smp_in.read_gray", "u_smp_in.write_binary[3]", "u_smp_in.write_gray", "u_smp_out.read_gray", "u_smp_out.write_binary[4]", "u_smp_out.write_gray"]
reason = "levels, toggles and Gray pointers into two-flop synchronizers; the top bit of each binary write count equals the top bit of its Gray code"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n"]
to     = ["u_rst_smp_sync.rst_out", "u_rst_smp_sync.sync_stage1"]
reason = "reset port into its own synchronizer, asserted asynchronously and released on clk_smp"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_fh_n"]
to     = ["u_rst_fh_sync.rst_out", "u_rst_fh_sync.sync_stage1"]
reason = "reset port into its own synchronizer, asserted asynchronously and released on clk_fh"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_rst_core_sync.rst_out", "u_rst_core_sync.sync_stage1"]
reason = "reset port into its own synchronizer, asserted asynchronously and released on clk_core"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_apb_n"]
to     = ["u_rst_apb_sync.rst_out", "u_rst_apb_sync.sync_stage1"]
reason = "reset port into its own synchronizer, asserted asynchronously and released on clk_apb"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset_apb.rst_out", "u_core_reset_smp.rst_out", "u_rst_core_sync.rst_out", "u_rst_smp_sync.rst_out", "u_smp_reset_apb.rst_out", "u_smp_reset_core.rst_out", "u_stream.stream_up"]
reason = "domain resets and their copies into the reset copies of the other domains, and the stream level into its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_out.storage"]
to     = ["u_smp_out.rxc_i", "u_smp_out.rxc_q", "u_smp_out.rxc_valid"]
reason = "output FIFO words, read in clk_smp only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_in.storage"]
to     = ["u_smp_in.head"]
reason = "input FIFO words, read in clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_events.held", "u_core_events.held", "u_clip_events.held"]
to     = ["u_smp_events.cause_set", "u_core_events.cause_set", "u_clip_events.cause_set"]
reason = "held cause words, taken in clk_apb only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
to     = ["u_core_regs.access_write", "u_core_regs.access_word", "u_core_regs.access_wdata"]
reason = "held register request, taken in clk_core only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.acknowledge_error", "u_core_regs.acknowledge_rdata"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held read data and error flag, taken in clk_apb only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte offset within a word is not decoded"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "txnc_core_regs"
text   = ["default: begin"]
reason = "the handshake state has five codes in three bits and leaves reset at IDLE, so no input reaches the other three"

[[coverage.exclude]]
module = "txnc_core_regs"
text   = ["default: ;"]
reason = "a register write is made only to a mapped, writable, non-coefficient word, and every such word has its own case item"

[[coverage.exclude]]
module = "txnc_nco_table"
text   = ["default: value = 15'd0;"]
reason = "the NCO folds the phase to an index of 0 to 256, so no index above 256 reaches the table"

[[coverage.exclude]]
module = "txnc_rls_refit"
text   = ["default: begin"]
reason = "the refit sequence has nine states in four bits and leaves reset at R_IDLE, so no input reaches the other seven codes"

# ------------------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------------------
# Bumps of each rail 50 um apart on the M9 straps, generated by
# scripts/feed_points.tcl from the placed database (the grid is fixed at the
# floorplan).
[power]
sources.VDD = [["M9", 13.453, 14.660], ["M9", 13.453, 64.660], ["M9", 13.453, 114.660], ["M9", 13.453, 164.660], ["M9", 63.453, 14.660], ["M9", 63.453, 64.660], ["M9", 63.453, 114.660], ["M9", 63.453, 164.660], ["M9", 113.453, 14.660], ["M9", 113.453, 64.660], ["M9", 113.453, 114.660], ["M9", 113.453, 164.660], ["M9", 163.453, 14.660], ["M9", 163.453, 64.660], ["M9", 163.453, 114.660], ["M9", 163.453, 164.660], ["M9", 213.453, 14.660], ["M9", 213.453, 64.660], ["M9", 213.453, 114.660], ["M9", 213.453, 164.660]]
sources.VSS = [["M9", 41.578, 39.660], ["M9", 41.578, 89.660], ["M9", 41.578, 139.660], ["M9", 91.578, 39.660], ["M9", 91.578, 89.660], ["M9", 91.578, 139.660], ["M9", 141.578, 39.660], ["M9", 141.578, 89.660], ["M9", 141.578, 139.660], ["M9", 191.578, 39.660], ["M9", 191.578, 89.660], ["M9", 191.578, 139.660], ["M9", 241.578, 39.660], ["M9", 241.578, 89.660], ["M9", 241.578, 139.660]]
