# ==============================================================================
# txnc.toml : sign-off configuration of the txnc level
# ==============================================================================

include = "signoff/txnc.limits.toml"
design  = "design.json"
patience = 4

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
