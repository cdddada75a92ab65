# ============================================================================
# eco.mk : release 1.3 handshake ECO on the release 1.2 databases
# ============================================================================

HS_ROOT  := $(abspath build/eco_handshake)
HS_SRC   := $(HS_ROOT)/src
HS_PATCH := $(POWER_PATCH) $(sort $(wildcard $(PROJECT)/eco/handshake/*.patch))

# The copy is the power ECO's, with this ECO's patches applied after the
# power ECO's. It is made again whenever a patch or a copied file changes.
.PHONY: handshake-src
handshake-src: $(HS_SRC)/.applied

$(HS_SRC)/.applied: $(HS_PATCH) $(shell git -C $(PROJECT) ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)
	cd $(PROJECT) && cp -r $(ECO_COPIED) $(HS_SRC)/
	for patch in $(HS_PATCH); do patch -p1 -s -d $(HS_SRC) < $$patch; done
	touch $@

HS_PARTITION := $(HS_ROOT)/cdp_channel
HS_TOP       := $(HS_ROOT)/greiz_cdp

# ----------------------------------------------------------------------------
# Own checks on the handshake layouts
# ----------------------------------------------------------------------------

# The earlier ECOs' checks, run from this ECO's copy on its layouts. The
# scan chains gained this ECO's flops, so the shift simulation reads the
# chain order that the swap wrote.
$(eval $(call eco_checks,handshake,handshake-src,$(HS_SRC),$(HS_ROOT),$(HS_PARTITION),$(HS_TOP),cdp_channel_handshake,greiz_cdp_handshake,$(HS_ROOT)))

HANDSHAKE_CHECKS = handshake-xcheck handshake-xcheck-final handshake-switch-sim handshake-switch-sim-layout \
  handshake-switch-sim-top handshake-scan-shift-final handshake-flat-timing handshake-capture-timing \
  handshake-ir-total handshake-slvt-share handshake-check-floorplan

# The synthesis below calls the Makefile again for the ECO's own folder, and
# that call must not see these rules for the same files.
ifneq ($(ECO_SYNTH_CALL),1)

# ----------------------------------------------------------------------------
# ECO stages on the release 1.2 databases
# ----------------------------------------------------------------------------

# Each level is synthesized again from the patched copy, and the stages
# then work on the level's release 1.2 database (the power ECO's final
# database), one database a stage. The release databases are hashed into
# the first stage's stamp and never named as prerequisites. Hold and slew
# repair, global routing and detailed routing are the earlier ECOs' own
# scripts.
HS_SCRIPTS := $(PROJECT)/eco/handshake
HS_RELEASE := $(POWER_ROOT)
HS_VIEWS   := $(HS_PARTITION)/views
HS_VIEW_FILES = $(addprefix $(HS_VIEWS)/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib)
HS_RTL      = $(HS_SRC)/rtl/cdp_pkg.sv $(filter-out %/cdp_pkg.sv,$(sort $(wildcard $(HS_SRC)/rtl/*.sv)))
HS_SDC      = $(wildcard $(HS_SRC)/constraints/$(1)_*.sdc $(HS_SRC)/constraints/*.tcl)

handshake_run = LEVEL=$(1) BUILD=$(HS_ROOT)/$(1) RELEASE_BUILD=$(HS_RELEASE)/$(1) FLOW_HOME=$(FLOW_HOME) \
  SDC_DIR=$(HS_SRC)/constraints PARTITION_VIEWS=$(HS_VIEWS)

hs_repair = $(if $(filter greiz_cdp,$(1)),$(HS_SCRIPTS)/repair_top.tcl $(ECO_SCRIPTS)/repair.tcl,$(ECO_SCRIPTS)/repair.tcl)

handshake_files = $(addprefix $(PROJECT)/flow/scripts/,common.tcl corners.tcl) \
  $(wildcard $(PROJECT)/flow/$(1)/*.tcl) $(ECO_SCRIPTS)/eco_common.tcl $(call HS_SDC,$(1)) \
  $(if $(filter greiz_cdp,$(1)),$(addprefix $(HS_VIEWS)/cdp_channel,.lef _slow.lib _fast.lib _typical.lib))

# handshake_stage LEVEL, DATABASE, SCRIPT, DATABASE BEFORE, SETTINGS
# (SCRIPT may list the files that the script sources after it; the first runs)
define handshake_stage
$(HS_ROOT)/$(1)/stamps/$(2).sha: FORCE $(HS_SRC)/.applied
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES) $(5)" $(3) $$(call handshake_files,$(1))

$(HS_ROOT)/$(1)/$(2).odb: $(HS_ROOT)/$(1)/stamps/$(2).sha $(HS_ROOT)/$(1)/$(4).odb
	mkdir -p $(HS_ROOT)/$(1)/logs
	$$(call handshake_run,$(1)) STAGE_FROM=$(4) STAGE_TO=$(2) $(5) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(firstword $(3)) 2>&1 | tee $(HS_ROOT)/$(1)/logs/$(2).log
endef

define handshake_level
# Synthesis of the patched RTL, the equivalence reference and the source of
# the new registers' names. The top reads the release 1.2 partition views
# as its black box, and -o keeps the flow from bringing them up to date.
$(HS_ROOT)/$(1)/1_synth.v: FORCE $(HS_SRC)/.applied
	$(MAKE) --no-print-directory LEVEL=$(1) BUILD=$(HS_ROOT)/$(1) NUM_CORES=$(ECO_CORES) ECO_SYNTH_CALL=1 \
	  RTL_FILES="$$(HS_RTL)" PARTITION_BUILD=$(HS_RELEASE)/cdp_channel \
	  -o $(HS_RELEASE)/cdp_channel/views/cdp_channel.lef -o $(HS_RELEASE)/cdp_channel/views/cdp_channel.lib synth

$(HS_ROOT)/$(1)/stamps/registers.sha: FORCE
	@$$(STAMP) $$@ "" $(HS_SCRIPTS)/netlist.tcl $(PROJECT)/flow/scripts/common.tcl

$(HS_ROOT)/$(1)/handshake_registers.tcl: $(HS_ROOT)/$(1)/stamps/registers.sha $(HS_ROOT)/$(1)/1_synth.v
	mkdir -p $(HS_ROOT)/$(1)/logs
	$$(call handshake_run,$(1)) PARTITION_VIEWS=$(POWER_VIEWS) $(OPENROAD) -no_init -no_splash -exit $(HS_SCRIPTS)/netlist.tcl \
	  2>&1 | tee $(HS_ROOT)/$(1)/logs/handshake_registers.log

# The netlist is read with the release 1.2 partition views, as it was
# synthesized. The swap reads the release 1.2 database, whose content is in
# its stamp, and release 1.0's chain order. The top waits for the
# partition's new views.
$(HS_ROOT)/$(1)/stamps/11_handshake_swap.sha: FORCE $(HS_SRC)/.applied $(HS_ROOT)/$(1)/handshake_registers.tcl $(if $(filter greiz_cdp,$(1)),$(HS_VIEW_FILES))
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(HS_SCRIPTS)/swap.tcl $(HS_SCRIPTS)/status_read.tcl $$(call handshake_files,$(1)) \
	  $(HS_ROOT)/$(1)/handshake_registers.tcl $(HS_RELEASE)/$(1)/12_final.odb $(abspath build)/$(1)/scan_chains.txt

$(HS_ROOT)/$(1)/11_handshake_swap.odb: $(HS_ROOT)/$(1)/stamps/11_handshake_swap.sha $(HS_ROOT)/$(1)/handshake_registers.tcl
	mkdir -p $(HS_ROOT)/$(1)/logs
	$$(call handshake_run,$(1)) STAGE_TO=11_handshake_swap SCAN_ORDER=$(abspath build)/$(1)/scan_chains.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(HS_SCRIPTS)/swap.tcl 2>&1 | tee $(HS_ROOT)/$(1)/logs/11_handshake_swap.log

# Hold and slew repair of the touched nets, one session a mode. At the
# top, the nets from a new scan flop to a release 1.2 cell are held while
# repair_timing runs (eco/handshake/repair_top.tcl says why).
$(call handshake_stage,$(1),11_handshake_repair_fast,$(call hs_repair,$(1)),11_handshake_swap,ECO_MODE=fast)
$(call handshake_stage,$(1),11_handshake_repair_standard,$(call hs_repair,$(1)),11_handshake_repair_fast,ECO_MODE=standard)
$(call handshake_stage,$(1),11_handshake_repair_shift,$(call hs_repair,$(1)),11_handshake_repair_standard,ECO_MODE=shift)
$(call handshake_stage,$(1),11_handshake_repair_capture,$(call hs_repair,$(1)),11_handshake_repair_shift,ECO_MODE=capture)

# Routing, then the release's access, detailed route and finish stages
$(call handshake_stage,$(1),11_handshake_guides,$(ECO_SCRIPTS)/guides.tcl,11_handshake_repair_capture,)

$(HS_ROOT)/$(1)/stamps/11_handshake_access.sha: FORCE
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(PROJECT)/flow/scripts/access.py

$(HS_ROOT)/$(1)/11_handshake_access.odb: $(HS_ROOT)/$(1)/stamps/11_handshake_access.sha $(HS_ROOT)/$(1)/11_handshake_guides.odb
	STAGE_FROM=11_handshake_guides STAGE_TO=11_handshake_access LEVEL=$(1) BUILD=$(HS_ROOT)/$(1) \
	  $(OPENROAD) -python -threads $(ECO_CORES) $(PROJECT)/flow/scripts/access.py 2>&1 | tee $(HS_ROOT)/$(1)/logs/11_handshake_access.log

$(call handshake_stage,$(1),11_handshake_routed,$(PROJECT)/flow/scripts/detail_route.tcl,11_handshake_access,)
$(call handshake_stage,$(1),11_eco,$(POWER_SCRIPTS)/keep.tcl,11_handshake_routed,)
$(call handshake_stage,$(1),12_final,$(PROJECT)/flow/scripts/finish.tcl,11_eco,)

# GDS as the release streams it, with this ECO partition's layout at the top
$(HS_ROOT)/$(1)/12_final.gds: $(HS_ROOT)/$(1)/12_final.odb $(if $(filter greiz_cdp,$(1)),$(HS_PARTITION)/12_final.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(HS_ROOT)/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(if $(filter greiz_cdp,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HS_VIEWS)/cdp_channel.lef,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef) \
	  --reference-dir $(HS_ROOT)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(HS_ROOT)/$(1)/12_final.def \
	  -rd in_files="$(KIT_GDS) $(if $(filter greiz_cdp,$(1)),$(HS_PARTITION)/12_final.gds)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(HS_ROOT)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HS_ROOT)/$(1)/logs/12_gds.log
endef

$(eval $(call handshake_level,cdp_channel))
$(eval $(call handshake_level,greiz_cdp))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# LEF and one Liberty a corner, each corner in a session of its own. Pins
# and outline must match release 1.2's LEF.
$(HS_VIEW_FILES) &: $(HS_PARTITION)/12_final.odb $(PROJECT)/flow/scripts/views.tcl
	mkdir -p $(HS_VIEWS)
	for corner in slow typical fast; do \
	  $(call handshake_run,cdp_channel) VIEW_CORNER=$$corner VIEWS_STAGE=12_final \
	    $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(PROJECT)/flow/scripts/views.tcl \
	    2>&1 | tee $(HS_PARTITION)/logs/views_$$corner.log; \
	done
	cp $(HS_VIEWS)/cdp_channel_slow.lib $(HS_VIEWS)/cdp_channel.lib
	BUILD=$(HS_PARTITION) RELEASE_LEF=$(POWER_VIEWS)/cdp_channel.lef \
	  tclsh $(ECO_SCRIPTS)/compare_lef.tcl 2>&1 | tee $(HS_PARTITION)/logs/compare_lef.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handshake-partition handshake-top
handshake-partition: $(HS_PARTITION)/12_final.gds $(HS_VIEW_FILES)
handshake-top: handshake-partition $(HS_TOP)/12_final.gds

endif
