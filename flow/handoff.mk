# ============================================================================
# handoff.mk : hand-off views of both levels from their final databases
# ============================================================================

# Level folders to take the final databases from, their constraints, and
# the hand-off folder. A final database is hashed and never named as a
# prerequisite, because the flow's own rule for it would then rebuild a
# level that is out of date. The default is release 1.3, the handshake
# ECO. Release 1.2's, 1.1's and 1.0's views are written with
#   make handoff HANDOFF=build/handoff_1_2 HANDOFF_PARTITION=build/eco_power/cdp_channel \
#     HANDOFF_TOP=build/eco_power/greiz_cdp HANDOFF_SDC=build/eco_power/src/constraints
#   make handoff HANDOFF=build/handoff_1_1 HANDOFF_PARTITION=build/eco_ring_mux/cdp_channel \
#     HANDOFF_TOP=build/eco_ring_mux/greiz_cdp HANDOFF_SDC=build/eco_ring_mux/src/constraints
#   make handoff HANDOFF=build/handoff_1_0 HANDOFF_PARTITION=build/cdp_channel \
#     HANDOFF_TOP=build/greiz_cdp HANDOFF_SDC=constraints
HANDOFF           ?= build/handoff
HANDOFF_PARTITION ?= build/eco_handshake/cdp_channel
HANDOFF_TOP       ?= build/eco_handshake/greiz_cdp
HANDOFF_SDC       ?= build/eco_handshake/src/constraints

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = fast standard shift

HO         := $(abspath $(HANDOFF))
HO_WORK    := $(HO)/work
HO_CHANNEL := $(HO)/cdp_channel
HO_TOP     := $(HO)/greiz_cdp

HO_RUN = FLOW_HOME=$(FLOW_HOME) SDC_DIR=$(abspath $(HANDOFF_SDC)) PARTITION_VIEWS=$(HO_CHANNEL) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

HO_SCRIPTS = $(addprefix $(PROJECT)/flow/scripts/,common.tcl handoff_export.tcl handoff_views.tcl handoff_sdc.tcl)

.PHONY: handoff handoff-partition handoff-top handoff-shift-check

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------

# Each level's work folder holds a link to its final database and to the
# hand-off's own parasitics under the names that the flow's scripts read,
# 12_final.odb and 12_final.spef, and the DEF that the GDS is streamed from.
define handoff_level
$(HO)/stamps/$(1).sha: FORCE
	@test -f $(2)/12_final.odb || { echo "no final database $(2)/12_final.odb"; exit 1; }
	@$$(STAMP) $$@ "" $(abspath $(2))/12_final.odb $(HO_SCRIPTS) \
	  $(PROJECT)/flow/$(1)/settings.tcl $(PROJECT)/flow/$(1)/backend.tcl $(wildcard $(abspath $(HANDOFF_SDC))/*)

$(HO)/$(1)/$(1).v $(HO)/$(1)/$(1).spef $(HO_WORK)/$(1)/12_final.def &: $(HO)/stamps/$(1).sha
	mkdir -p $(HO)/$(1) $(HO_WORK)/$(1) $(HO)/logs
	ln -sfn $(abspath $(2))/12_final.odb $(HO_WORK)/$(1)/12_final.odb
	ln -sfn $(HO)/$(1)/$(1).spef $(HO_WORK)/$(1)/12_final.spef
	LEVEL=$(1) BUILD=$(HO_WORK)/$(1) HANDOFF_OUT=$(HO)/$(1) \
	  $$(HO_RUN) $(PROJECT)/flow/scripts/handoff_export.tcl 2>&1 | tee $(HO)/logs/$(1)_export.log

# One session for each mode
$(foreach mode,$(HANDOFF_MODES),$(HO)/$(1)/$(1)_$(mode).sdc) : $(HO)/$(1)/$(1)_%.sdc: $(HO)/$(1)/$(1).spef $(3)
	LEVEL=$(1) BUILD=$(HO_WORK)/$(1) HANDOFF_OUT=$(HO)/$(1) HANDOFF_MODE=$$* \
	  $$(HO_RUN) $(PROJECT)/flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HO)/logs/$(1)_sdc_$$*.log
endef

$(eval $(call handoff_level,cdp_channel,$(HANDOFF_PARTITION)))
$(eval $(call handoff_level,greiz_cdp,$(HANDOFF_TOP),$(HO_CHANNEL)/cdp_channel_slow.lib))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition's LEF and Liberty are the files of its views folder, which
# the top was built and signed off with. They are written by the flow's
# views target from the same final database, one corner per session.
HO_CHANNEL_VIEWS = $(addprefix $(HO_CHANNEL)/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib)

$(HO_CHANNEL_VIEWS) &: $(HO)/stamps/cdp_channel.sha
	mkdir -p $(HO_CHANNEL)
	cp $(addprefix $(abspath $(HANDOFF_PARTITION))/views/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib) $(HO_CHANNEL)/

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# One session for each corner, since with several corners loaded the fast
# view gets the slow clock-to-output. Each corner reads the partition's view
# of the same corner.
HO_TOP_VIEWS = $(addprefix $(HO_TOP)/greiz_cdp,.lef _slow.lib _typical.lib _fast.lib)

$(HO_TOP_VIEWS) &: $(HO_TOP)/greiz_cdp.spef $(HO_CHANNEL_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=greiz_cdp BUILD=$(HO_WORK)/greiz_cdp VIEW_CORNER=$$corner HANDOFF_OUT=$(HO_TOP) \
	    $(HO_RUN) $(PROJECT)/flow/scripts/handoff_views.tcl 2>&1 | tee $(HO)/logs/greiz_cdp_views_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As the flow's own GDS: KLayout streams the DEF with the LEFs of a
# technology file whose paths count from the DEF's folder. The top takes
# the hand-off's partition GDS and LEF.
define handoff_gds
$(HO)/$(1)/$(1).gds: $(HO_WORK)/$(1)/12_final.def $(3)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(HO_WORK)/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(2) --reference-dir $(HO_WORK)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(HO_WORK)/$(1)/12_final.def \
	  -rd in_files="$(KIT_GDS) $(filter %.gds,$(3))" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(HO_WORK)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HO)/logs/$(1)_gds.log
endef

$(eval $(call handoff_gds,cdp_channel,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef))
$(eval $(call handoff_gds,greiz_cdp,$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HO_CHANNEL)/cdp_channel.lef,$(HO_CHANNEL)/cdp_channel.gds $(HO_CHANNEL)/cdp_channel.lef))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

handoff-partition: $(HO_CHANNEL_VIEWS) $(HO_CHANNEL)/cdp_channel.gds $(HO_CHANNEL)/cdp_channel.v \
  $(foreach mode,$(HANDOFF_MODES),$(HO_CHANNEL)/cdp_channel_$(mode).sdc)

handoff-top: $(HO_TOP_VIEWS) $(HO_TOP)/greiz_cdp.gds $(HO_TOP)/greiz_cdp.v \
  $(foreach mode,$(HANDOFF_MODES),$(HO_TOP)/greiz_cdp_$(mode).sdc)

handoff: handoff-partition handoff-top

# ----------------------------------------------------------------------------
# Shift constraints check
# ----------------------------------------------------------------------------

# The delivered shift SDC of each level is timed on the hand-off netlists
# and parasitics, the top flat with its partitions, and compared with flat
# timing of the same netlists from the mode files. HANDOFF_CHECK_SDC names
# another folder of LEVEL/LEVEL_shift.sdc files to check instead.
HANDOFF_CHECK_SDC ?= $(HANDOFF)
HO_CHECK := $(HO)/shift_check
HO_CHECK_RUN = PROJECT_DIR=$(PROJECT) FLOW_HOME=$(FLOW_HOME) CHECK_VIEWS=$(HO) \
  CHECK_SDC=$(abspath $(HANDOFF_CHECK_SDC)) CHECK_OUT=$(HO_CHECK)

handoff-shift-check: $(HO_CHANNEL)/cdp_channel.v $(HO_TOP)/greiz_cdp.v \
  $(HO_CHANNEL)/cdp_channel_shift.sdc $(HO_TOP)/greiz_cdp_shift.sdc
	mkdir -p $(HO_CHECK)
	@for level in cdp_channel greiz_cdp; do \
	  scripts/run_flat_timing.sh --level $$level --modes shift --jobs 2 --out $(HO_CHECK)/flat_$$level \
	    --top-netlist $(HO_TOP)/greiz_cdp.v --top-spef $(HO_TOP)/greiz_cdp.spef \
	    --partition-netlist $(HO_CHANNEL)/cdp_channel.v --partition-spef $(HO_CHANNEL)/cdp_channel.spef \
	    --sdc-dir $(abspath $(HANDOFF_SDC)) > $(HO_CHECK)/flat_$$level.log 2>&1 & \
	done; \
	wait
	@for level in cdp_channel greiz_cdp; do \
	  for corner in SS FF; do \
	    ( cd $(HO_CHECK) && CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_FLAT=$(HO_CHECK)/flat_$$level $(HO_CHECK_RUN) \
	      timeout 1800 sta -no_init -no_splash -exit $(PROJECT)/scripts/handoff_shift_check.tcl \
	      > $(HO_CHECK)/$${level}_$$corner.log 2>&1 ) & \
	  done; \
	done; \
	wait
	@status=0; \
	for log in $(addprefix $(HO_CHECK)/,cdp_channel_SS.log cdp_channel_FF.log greiz_cdp_SS.log greiz_cdp_FF.log); do \
	  grep -E '^(greiz_cdp|cdp_channel|reference pin|check_setup|no setup check|HANDOFF SHIFT CHECK)' $$log || echo "HANDOFF SHIFT CHECK FAIL: no verdict in $$log"; \
	  grep -q '^HANDOFF SHIFT CHECK PASS' $$log || status=1; \
	done; \
	if (( status )); then echo "HANDOFF SHIFT CHECK FAIL"; exit 1; fi; \
	echo "HANDOFF SHIFT CHECK PASS"
