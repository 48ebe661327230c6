# ==============================================================================
# config.mk : ORFS settings of the txnc block
# ==============================================================================

export DESIGN_NAME = txnc
export PLATFORM    = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES      ?= $(shell jq -r '.files[]' design.json)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/flow.sdc

# ORFS drops SDC_FILE after synthesis, and the clock tree hook reads the
# constraints again
export TXNC_SDC            = constraints/flow.sdc

# Kit SRAMs and register files
MACRO_MASTERS = fakeram7_256x32 fakeram_256x128 fakeram_256x64 \
                fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------------------

# The first flavour gives the flops and clock buffers
export ASAP7_USE_VT   = RVT LVT SLVT

# Synthesis maps at the slow corner, the later stages repair at both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
