# ============================================================================
# config.mk : partition synthesis settings for ORFS
# ============================================================================

export PLATFORM       = asap7
export DESIGN_NAME    = cdp_channel
export DESIGN_NICKNAME = cdp_channel

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT)/flow/scripts/synth.sdc
export SYNTH_SCRIPT       = $(PROJECT)/flow/scripts/synth.tcl

# ----------------------------------------------------------------------------
# Front end and mapping
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export CORNER                  = WC

# LVT comes first, so flops and clock buffers are LVT and SLVT is taken only
# where ABC needs speed.
export ASAP7_USE_VT = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
