# ============================================================================
# config.mk : top-level synthesis settings for ORFS
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = greiz_cdp
export DESIGN_NICKNAME = greiz_cdp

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
# Macros and the hardened partition
# ----------------------------------------------------------------------------

# The partition is a black box here, declared by its RTL. Its LEF from its
# own placed run links the netlist. Its Liberty stays out of synthesis,
# because a Liberty cell has no parameters and the instances carry LANES;
# placement and timing read it.
export SYNTH_BLACKBOXES = cdp_channel
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PARTITION_VIEWS)/cdp_channel.lef

# The front end checks every instance in the sources, the black box's
# included, so it must know the partition's SRAM as a cell too.
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
