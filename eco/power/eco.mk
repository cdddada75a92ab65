# ============================================================================
# eco.mk : release 1.2 power ECO (SRAM clock gates) on the release 1.1 databases
# ============================================================================

POWER_ROOT  := $(abspath build/eco_power)
POWER_SRC   := $(POWER_ROOT)/src
POWER_PATCH := $(sort $(wildcard $(PROJECT)/eco/ring_mux/*.patch)) $(sort $(wildcard $(PROJECT)/eco/power/*.patch))

# The copy is the ring mux ECO's, with the power ECO's patches applied after
# the ring mux ECO's. It is made again whenever a patch or a copied file
# changes.
.PHONY: power-src
power-src: $(POWER_SRC)/.applied

$(POWER_SRC)/.applied: $(POWER_PATCH) $(shell git -C $(PROJECT) ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cd $(PROJECT) && cp -r $(ECO_COPIED) $(POWER_SRC)/
	for patch in $(POWER_PATCH); do patch -p1 -s -d $(POWER_SRC) < $$patch; done
	touch $@

POWER_PARTITION := $(POWER_ROOT)/cdp_channel
POWER_TOP       := $(POWER_ROOT)/greiz_cdp

# ----------------------------------------------------------------------------
# Own checks on the power layouts
# ----------------------------------------------------------------------------

# The ring mux ECO's checks, run from the power ECO's copy on its layouts,
# and each SRAM's clock arrival against release 1.1's.
$(eval $(call eco_checks,power,power-src,$(POWER_SRC),$(POWER_ROOT),$(POWER_PARTITION),$(POWER_TOP),cdp_channel_power,greiz_cdp_power))

POWER_CHECKS = power-xcheck power-xcheck-final power-switch-sim power-switch-sim-layout power-switch-sim-top \
  power-scan-shift-final power-flat-timing power-capture-timing power-ir-total power-slvt-share \
  power-check-floorplan power-macro-insertion

# Arrivals at every SRAM clock pin in fast mode at SS and FF, each level's
# release 1.1 and power ECO final database on its extracted parasitics, one
# corner a session
POWER_INSERTION = $(POWER_ROOT)/insertion

.PHONY: power-macro-insertion
power-macro-insertion: power-src
	mkdir -p $(POWER_INSERTION)
	for level in cdp_channel greiz_cdp; do \
	  for corner in SS FF; do \
	    LEVEL=$$level BUILD=$(POWER_INSERTION) FLOW_HOME=$(FLOW_HOME) SDC_DIR=$(ECO_SRC)/constraints \
	      PARTITION_VIEWS=$(ECO_ROOT)/cdp_channel/views ENABLES_CORNER=$$corner \
	      ENABLES_DB=$(ECO_ROOT)/$$level/12_final.odb ENABLES_SPEF=$(ECO_ROOT)/$$level/12_final.spef \
	      ENABLES_OUT=$(POWER_INSERTION)/release_$${level}_$$corner.rpt \
	      $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/eco/power/sram_enables.tcl \
	      > $(POWER_INSERTION)/release_$${level}_$$corner.log 2>&1 & \
	    LEVEL=$$level BUILD=$(POWER_INSERTION) FLOW_HOME=$(FLOW_HOME) SDC_DIR=$(POWER_SRC)/constraints \
	      PARTITION_VIEWS=$(POWER_PARTITION)/views ENABLES_CORNER=$$corner \
	      ENABLES_DB=$(POWER_ROOT)/$$level/12_final.odb ENABLES_SPEF=$(POWER_ROOT)/$$level/12_final.spef \
	      ENABLES_OUT=$(POWER_INSERTION)/power_$${level}_$$corner.rpt \
	      $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/eco/power/sram_enables.tcl \
	      > $(POWER_INSERTION)/power_$${level}_$$corner.log 2>&1 & \
	  done; \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { echo "FAIL a timing session failed, see $(POWER_INSERTION)"; exit 1; }; \
	python3 $(PROJECT)/eco/power/compare_insertion.py --pending $(PROJECT)/signoff/pending 5 \
	  $(foreach level,cdp_channel greiz_cdp,$(foreach corner,SS FF,$(POWER_INSERTION)/release_$(level)_$(corner).rpt $(POWER_INSERTION)/power_$(level)_$(corner).rpt)) \
	  | tee $(POWER_INSERTION)/insertion.txt

# The synthesis below calls the Makefile again for the ECO's own folder, and
# that call must not see these rules for the same files.
ifneq ($(ECO_SYNTH_CALL),1)

# ----------------------------------------------------------------------------
# ECO stages on the release 1.1 databases
# ----------------------------------------------------------------------------

# Each level is synthesized again from the patched copy, and the stages
# then work on the level's release 1.1 database (the ring mux ECO's final
# database), one database a stage. The release databases are hashed into
# the first stage's stamp and never named as prerequisites, as in the ring
# mux ECO. Hold and slew repair, global routing and the ring mux ECO's
# report of the trees are the ring mux ECO's own scripts.
POWER_SCRIPTS := $(PROJECT)/eco/power
POWER_RELEASE := $(ECO_ROOT)
POWER_VIEWS   := $(POWER_PARTITION)/views
POWER_VIEW_FILES = $(addprefix $(POWER_VIEWS)/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib)
POWER_RTL      = $(POWER_SRC)/rtl/cdp_pkg.sv $(filter-out %/cdp_pkg.sv,$(sort $(wildcard $(POWER_SRC)/rtl/*.sv)))
POWER_SDC      = $(wildcard $(POWER_SRC)/constraints/$(1)_*.sdc $(POWER_SRC)/constraints/*.tcl)

power_run = LEVEL=$(1) BUILD=$(POWER_ROOT)/$(1) RELEASE_BUILD=$(POWER_RELEASE)/$(1) FLOW_HOME=$(FLOW_HOME) \
  SDC_DIR=$(POWER_SRC)/constraints PARTITION_VIEWS=$(POWER_VIEWS)

power_files = $(addprefix $(PROJECT)/flow/scripts/,common.tcl corners.tcl) \
  $(wildcard $(PROJECT)/flow/$(1)/*.tcl) $(ECO_SCRIPTS)/eco_common.tcl $(call POWER_SDC,$(1)) \
  $(if $(filter greiz_cdp,$(1)),$(addprefix $(POWER_VIEWS)/cdp_channel,.lef _slow.lib _fast.lib _typical.lib))

# power_stage LEVEL, DATABASE, SCRIPT, DATABASE BEFORE, SETTINGS
define power_stage
$(POWER_ROOT)/$(1)/stamps/$(2).sha: FORCE $(POWER_SRC)/.applied
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES) $(5)" $(3) $$(call power_files,$(1))

$(POWER_ROOT)/$(1)/$(2).odb: $(POWER_ROOT)/$(1)/stamps/$(2).sha $(POWER_ROOT)/$(1)/$(4).odb
	mkdir -p $(POWER_ROOT)/$(1)/logs
	$$(call power_run,$(1)) STAGE_FROM=$(4) STAGE_TO=$(2) $(5) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(3) 2>&1 | tee $(POWER_ROOT)/$(1)/logs/$(2).log
endef

define power_level
# Synthesis of the patched RTL, the equivalence reference and the source of
# the gates' names. The top reads the release 1.1 partition views as its
# black box, and -o keeps the flow from bringing them up to date.
$(POWER_ROOT)/$(1)/1_synth.v: FORCE $(POWER_SRC)/.applied
	$(MAKE) --no-print-directory LEVEL=$(1) BUILD=$(POWER_ROOT)/$(1) NUM_CORES=$(ECO_CORES) ECO_SYNTH_CALL=1 \
	  RTL_FILES="$$(POWER_RTL)" PARTITION_BUILD=$(POWER_RELEASE)/cdp_channel \
	  -o $(POWER_RELEASE)/cdp_channel/views/cdp_channel.lef -o $(POWER_RELEASE)/cdp_channel/views/cdp_channel.lib synth

$(POWER_ROOT)/$(1)/stamps/gates.sha: FORCE
	@$$(STAMP) $$@ "" $(POWER_SCRIPTS)/netlist.tcl $(PROJECT)/flow/scripts/common.tcl

$(POWER_ROOT)/$(1)/power_gates.tcl: $(POWER_ROOT)/$(1)/stamps/gates.sha $(POWER_ROOT)/$(1)/1_synth.v
	mkdir -p $(POWER_ROOT)/$(1)/logs
	$$(call power_run,$(1)) PARTITION_VIEWS=$(ECO_VIEWS) $(OPENROAD) -no_init -no_splash -exit $(POWER_SCRIPTS)/netlist.tcl \
	  2>&1 | tee $(POWER_ROOT)/$(1)/logs/power_gates.log

# The netlist is read with the release 1.1 partition views, as it was
# synthesized. The swap reads the release 1.1 database, whose content is in its stamp.
# The top waits for the partition's new views.
$(POWER_ROOT)/$(1)/stamps/11_power_swap.sha: FORCE $(POWER_SRC)/.applied $(POWER_ROOT)/$(1)/power_gates.tcl $(if $(filter greiz_cdp,$(1)),$(POWER_VIEW_FILES))
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(POWER_SCRIPTS)/swap.tcl $$(call power_files,$(1)) \
	  $(POWER_ROOT)/$(1)/power_gates.tcl $(POWER_RELEASE)/$(1)/12_final.odb

$(POWER_ROOT)/$(1)/11_power_swap.odb: $(POWER_ROOT)/$(1)/stamps/11_power_swap.sha $(POWER_ROOT)/$(1)/power_gates.tcl
	mkdir -p $(POWER_ROOT)/$(1)/logs
	$$(call power_run,$(1)) STAGE_TO=11_power_swap \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(POWER_SCRIPTS)/swap.tcl 2>&1 | tee $(POWER_ROOT)/$(1)/logs/11_power_swap.log

# Hold and slew repair of the touched nets, one session a mode
$(call power_stage,$(1),11_power_repair_fast,$(ECO_SCRIPTS)/repair.tcl,11_power_swap,ECO_MODE=fast)
$(call power_stage,$(1),11_power_repair_standard,$(ECO_SCRIPTS)/repair.tcl,11_power_repair_fast,ECO_MODE=standard)
$(call power_stage,$(1),11_power_repair_shift,$(ECO_SCRIPTS)/repair.tcl,11_power_repair_standard,ECO_MODE=shift)
$(call power_stage,$(1),11_power_repair_capture,$(ECO_SCRIPTS)/repair.tcl,11_power_repair_shift,ECO_MODE=capture)

# Routing, then the release's access, detailed route and finish stages
$(call power_stage,$(1),11_power_guides,$(ECO_SCRIPTS)/guides.tcl,11_power_repair_capture,)

$(POWER_ROOT)/$(1)/stamps/11_power_access.sha: FORCE
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(PROJECT)/flow/scripts/access.py

$(POWER_ROOT)/$(1)/11_power_access.odb: $(POWER_ROOT)/$(1)/stamps/11_power_access.sha $(POWER_ROOT)/$(1)/11_power_guides.odb
	STAGE_FROM=11_power_guides STAGE_TO=11_power_access LEVEL=$(1) BUILD=$(POWER_ROOT)/$(1) \
	  $(OPENROAD) -python -threads $(ECO_CORES) $(PROJECT)/flow/scripts/access.py 2>&1 | tee $(POWER_ROOT)/$(1)/logs/11_power_access.log

$(call power_stage,$(1),11_power_routed,$(PROJECT)/flow/scripts/detail_route.tcl,11_power_access,)

# The partition's threshold swaps on the routed database (vt.tcl); the top
# takes its routed database as it is.
$(call power_stage,$(1),11_eco,$(if $(filter cdp_channel,$(1)),$(POWER_SCRIPTS)/vt.tcl,$(POWER_SCRIPTS)/keep.tcl),11_power_routed,)
$(call power_stage,$(1),12_final,$(PROJECT)/flow/scripts/finish.tcl,11_eco,)

# Timing at the SRAM enables and clocks in fast mode at SS: release 1.1 on
# its extracted parasitics, the swap and the repaired database before
# routing on the placement estimate, and the final database extracted
$(POWER_ROOT)/$(1)/reports/sram_enables_release.rpt: $(POWER_SCRIPTS)/sram_enables.tcl
	mkdir -p $(POWER_ROOT)/$(1)/reports $(POWER_ROOT)/$(1)/logs
	$$(call power_run,$(1)) SDC_DIR=$(ECO_SRC)/constraints PARTITION_VIEWS=$(ECO_VIEWS) \
	  ENABLES_DB=$(POWER_RELEASE)/$(1)/12_final.odb ENABLES_SPEF=$(POWER_RELEASE)/$(1)/12_final.spef ENABLES_OUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(POWER_SCRIPTS)/sram_enables.tcl > $(POWER_ROOT)/$(1)/logs/sram_enables_release.log 2>&1

$(POWER_ROOT)/$(1)/reports/sram_enables_%.rpt: $(POWER_ROOT)/$(1)/%.odb $(POWER_SCRIPTS)/sram_enables.tcl
	mkdir -p $(POWER_ROOT)/$(1)/reports
	$$(call power_run,$(1)) ENABLES_DB=$$< ENABLES_OUT=$$@ \
	  $$(if $$(filter 12_final,$$*),ENABLES_SPEF=$(POWER_ROOT)/$(1)/12_final.spef) \
	  $(OPENROAD) -no_init -no_splash -exit $(POWER_SCRIPTS)/sram_enables.tcl > $(POWER_ROOT)/$(1)/logs/sram_enables_$$*.log 2>&1

POWER_REPORTS_$(1) = $(addprefix $(POWER_ROOT)/$(1)/reports/sram_enables_,release.rpt 11_power_swap.rpt 11_power_repair_capture.rpt 12_final.rpt)

# GDS as the release streams it, with the power ECO partition's layout at the top
$(POWER_ROOT)/$(1)/12_final.gds: $(POWER_ROOT)/$(1)/12_final.odb $(if $(filter greiz_cdp,$(1)),$(POWER_PARTITION)/12_final.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(POWER_ROOT)/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(if $(filter greiz_cdp,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(POWER_VIEWS)/cdp_channel.lef,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef) \
	  --reference-dir $(POWER_ROOT)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(POWER_ROOT)/$(1)/12_final.def \
	  -rd in_files="$(KIT_GDS) $(if $(filter greiz_cdp,$(1)),$(POWER_PARTITION)/12_final.gds)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(POWER_ROOT)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(POWER_ROOT)/$(1)/logs/12_gds.log
endef

$(eval $(call power_level,cdp_channel))
$(eval $(call power_level,greiz_cdp))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# LEF and one Liberty a corner, each corner in a session of its own. Pins
# and outline must match release 1.1's LEF.
$(POWER_VIEW_FILES) &: $(POWER_PARTITION)/12_final.odb $(PROJECT)/flow/scripts/views.tcl
	mkdir -p $(POWER_VIEWS)
	for corner in slow typical fast; do \
	  $(call power_run,cdp_channel) VIEW_CORNER=$$corner VIEWS_STAGE=12_final \
	    $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(PROJECT)/flow/scripts/views.tcl \
	    2>&1 | tee $(POWER_PARTITION)/logs/views_$$corner.log; \
	done
	cp $(POWER_VIEWS)/cdp_channel_slow.lib $(POWER_VIEWS)/cdp_channel.lib
	BUILD=$(POWER_PARTITION) RELEASE_LEF=$(ECO_VIEWS)/cdp_channel.lef \
	  tclsh $(ECO_SCRIPTS)/compare_lef.tcl 2>&1 | tee $(POWER_PARTITION)/logs/compare_lef.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: power-partition power-top
power-partition: $(POWER_PARTITION)/12_final.gds $(POWER_VIEW_FILES) $(POWER_REPORTS_cdp_channel)
power-top: power-partition $(POWER_TOP)/12_final.gds $(POWER_REPORTS_greiz_cdp)

endif
