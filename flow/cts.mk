# ==============================================================================
# cts.mk : clock tree and timing repair settings
# ==============================================================================

# Timing is repaired in the hook, once the constraints are read again
# against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export TXNC_SKEW_PLAN         = constraints/skew_plan.csv
export TXNC_REPAIR           ?= setup hold

# Hold is repaired 20 ps beyond zero, for the difference between the flow's
# parasitics and those that sign-off extracts (13 ps at FF in run 007), and
# so that about 5 ps remain for flat timing at the top
export HOLD_SLACK_MARGIN      = 20

# One buffer size for the whole tree, in SLVT, with wires on M5. Against
# LVT buffers the SLVT tree took 64 ps off the mean register arrival on the
# placed database (448 against 512 ps in a trial build of the tree alone),
# and 30-sink leaf clusters took 7 ps more. The tree holds about 2% of the
# instances, well inside the SLVT share.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 50
