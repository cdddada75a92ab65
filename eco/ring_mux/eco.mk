# ============================================================================
# eco.mk : release 1.1 ring scan mux ECO on the release 1.0 databases
# ============================================================================

ECO_ROOT  := $(abspath build/eco_ring_mux)
ECO_SRC   := $(ECO_ROOT)/src
ECO_PATCH := $(sort $(wildcard $(PROJECT)/eco/ring_mux/*.patch))

# The copy holds every folder that a patch may touch. It is made again
# whenever a patch or a copied file changes.
ECO_COPIED := rtl constraints tb tests scripts designs flow

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCH) $(shell git -C $(PROJECT) ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCH); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# Own checks on the ECO layouts
# ----------------------------------------------------------------------------

# The patched benches and scripts run from the patched copy, and write
# their results under it. The flat timing reads the patched constraints.
# No rule names an ECO database as a prerequisite, since its stage rules
# would then rebuild a level whose stamps have changed; make signoff builds
# the ECO stages first. The same checks serve each ECO:
# eco_checks PREFIX, COPY TARGET, COPY, ROOT, PARTITION BUILD, TOP BUILD,
# PARTITION CONFIGURATION, TOP CONFIGURATION and, where an ECO added scan
# flops, the root of its levels' chain order files
define eco_checks
.PHONY: $(1)-xcheck $(1)-xcheck-final $(1)-scan-shift-final $(1)-flat-timing $(1)-capture-timing
.PHONY: $(1)-ir-total $(1)-slvt-share $(1)-check-floorplan $(1)-switch-sim $(1)-switch-sim-layout $(1)-switch-sim-top

$(1)-xcheck: $(2)
	FLOW_HOME=$$(FLOW_HOME) $(3)/scripts/run_xcheck.sh

$(1)-xcheck-final: $(2)
	FLOW_HOME=$$(FLOW_HOME) $(3)/scripts/run_xcheck.sh --name final \
	  --netlist $(6)/12_final.v --netlist $(5)/12_final.v

$(1)-scan-shift-final: $(2)
	FLOW_HOME=$$(FLOW_HOME) SCAN_ORDER_CDP_CHANNEL=$(or $(9),$$(abspath build))/cdp_channel/scan_chains.txt \
	  SCAN_ORDER_GREIZ_CDP=$(or $(9),$$(abspath build))/greiz_cdp/scan_chains.txt $(3)/scripts/run_scan_shift.sh \
	  --db $(5)/12_final.odb --db $(6)/12_final.odb

# The switch benches read the ECO's own pending list, which holds only the
# sequences outside the specification's conditions. A cdp bench run on the
# partition netlists takes about 45 minutes, so the two corners run side by
# side.
$(1)-switch-sim: $(2)
	FLOW_HOME=$$(FLOW_HOME) $(3)/scripts/run_switch_sim.sh --bench all \
	  --pending $(3)/tests/switch/pending --build $(4)/switch

$(1)-switch-sim-layout: $(2)
	mkdir -p $(4)/switchsdf/logs
	cp $(5)/12_final.v $(5)/12_final.spef $(4)/switchsdf/
	for pair in slow:ss fast:ff; do \
	  corner=$$$${pair%:*}; name=$$$${pair#*:}; \
	  ( LEVEL=cdp_channel BUILD=$(4)/switchsdf FLOW_HOME=$$(FLOW_HOME) SDF_CORNER=$$$$corner \
	      SDF_NETLIST=$(4)/switchsdf/12_final.v SDF_SPEF=$(4)/switchsdf/12_final.spef \
	      SDF_FILE=$(4)/switchsdf/cdp_channel_$$$$corner.sdf \
	      $$(OPENROAD) -no_init -no_splash -exit $(3)/scripts/write_sdf.tcl \
	      > $(4)/switchsdf/logs/write_sdf_$$$$corner.log 2>&1 || exit 1; \
	    status=0; \
	    for bench in channel cdp; do \
	      FLOW_HOME=$$(FLOW_HOME) $(3)/scripts/run_switch_sim.sh --bench $$$$bench \
	        --channel-netlist $(4)/switchsdf/12_final.v --channel-sdf $(4)/switchsdf/cdp_channel_$$$$corner.sdf \
	        --probes $(3)/tests/switch/cdp_probes_channel_netlist.svh --window 400 --tolerance 5 \
	        --pending $(3)/tests/switch/pending --corner $$$$name --build $(4)/switchsdf \
	        --time-limit 9000 || status=1; \
	    done; \
	    exit $$$$status ) > $(4)/switchsdf/logs/switch_$$$$name.log 2>&1 & \
	done; \
	status=0; \
	for job in $$$$(jobs -p); do wait $$$$job || status=1; done; \
	cat $(4)/switchsdf/logs/switch_ss.log $(4)/switchsdf/logs/switch_ff.log; \
	exit $$$$status

$(1)-switch-sim-top: $(2)
	FLOW_HOME=$$(FLOW_HOME) OPENROAD=$$(OPENROAD) $(3)/scripts/run_switch_top.sh \
	  --top-build $(6) --partition-build $(5) \
	  --pending $(3)/tests/switch/pending --out $(4)/switchtop

$(1)-flat-timing: $(2)
	scripts/run_flat_timing.sh --sdc-dir $(3)/constraints \
	  --top-netlist $(6)/12_final.v --top-spef $(6)/12_final.spef \
	  --partition-netlist $(5)/12_final.v --partition-spef $(5)/12_final.spef \
	  --level greiz_cdp --out $(4)/flat/greiz_cdp

$(1)-capture-timing: $(2)
	status=0; \
	for level in cdp_channel greiz_cdp; do \
	  scripts/run_flat_timing.sh --sdc-dir $(3)/constraints \
	    --top-netlist $(6)/12_final.v --top-spef $(6)/12_final.spef \
	    --partition-netlist $(5)/12_final.v --partition-spef $(5)/12_final.spef \
	    --level $$$$level --modes capture --out $(4)/flat/$$$${level}_capture || status=1; \
	done; \
	exit $$$$status

$(1)-ir-total:
	scripts/ir_total.tcl cdp_channel build/signoff/$(7)/report.json \
	  greiz_cdp build/signoff/$(8)/report.json

$(1)-slvt-share:
	PARTITION_BUILD=$(5) TOP_BUILD=$(6) \
	  $$(OPENROAD) -no_init -no_splash -exit $$(PROJECT)/scripts/slvt_share.tcl

# Utilization is read from the release 1.0 macro stage, which the ECOs keep.
$(1)-check-floorplan: $(2)
	status=0; \
	for level in cdp_channel greiz_cdp; do \
	  ln -sfn $$(abspath build)/$$$$level/3_macros.odb $(4)/$$$$level/3_macros.odb; \
	  CHECK_STAGE=12_final LEVEL=$$$$level BUILD=$(4)/$$$$level FLOW_HOME=$$(FLOW_HOME) \
	    SDC_DIR=$(3)/constraints PARTITION_VIEWS=$(5)/views \
	    $$(OPENROAD) -no_init -no_splash -exit $$(PROJECT)/scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$$$status
endef

ECO_CHECKS = eco-xcheck eco-xcheck-final eco-switch-sim eco-switch-sim-layout eco-switch-sim-top \
  eco-scan-shift-final eco-flat-timing eco-capture-timing eco-ir-total eco-slvt-share eco-check-floorplan

ECO_PARTITION := $(ECO_ROOT)/cdp_channel
ECO_TOP       := $(ECO_ROOT)/greiz_cdp

$(eval $(call eco_checks,eco,eco-src,$(ECO_SRC),$(ECO_ROOT),$(ECO_PARTITION),$(ECO_TOP),cdp_channel_ring_mux,greiz_cdp_ring_mux))

# Stages

# The synthesis below calls the Makefile again for the ECO's own folder, and
# that call must not see these rules for the same files.
ifneq ($(ECO_SYNTH_CALL),1)

# ----------------------------------------------------------------------------
# ECO stages on the release 1.0 databases
# ----------------------------------------------------------------------------

# Each level is synthesized again from the patched copy, as the release
# flow does, and the ECO stages then work on the level's release database,
# one database a stage. The release databases are hashed into the first
# stage's stamp and never named as prerequisites, because the flow's own
# rule for them would rebuild a level that is out of date.
ECO_CORES    ?= 6
ECO_SCRIPTS  := $(PROJECT)/eco/ring_mux
ECO_RELEASE  := $(abspath build)
ECO_VIEWS    := $(ECO_PARTITION)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib)
ECO_RTL       = $(ECO_SRC)/rtl/cdp_pkg.sv $(filter-out %/cdp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SDC       = $(wildcard $(ECO_SRC)/constraints/$(1)_*.sdc $(ECO_SRC)/constraints/*.tcl)

eco_run = LEVEL=$(1) BUILD=$(ECO_ROOT)/$(1) RELEASE_BUILD=$(ECO_RELEASE)/$(1) FLOW_HOME=$(FLOW_HOME) \
  SDC_DIR=$(ECO_SRC)/constraints PARTITION_VIEWS=$(ECO_VIEWS)

eco_files = $(addprefix $(PROJECT)/flow/scripts/,common.tcl corners.tcl) \
  $(wildcard $(PROJECT)/flow/$(1)/*.tcl) $(ECO_SCRIPTS)/eco_common.tcl $(call ECO_SDC,$(1)) \
  $(if $(filter greiz_cdp,$(1)),$(addprefix $(ECO_VIEWS)/cdp_channel,.lef _slow.lib _fast.lib _typical.lib))

# eco_stage LEVEL, DATABASE, SCRIPT, DATABASE BEFORE, SETTINGS
define eco_stage
$(ECO_ROOT)/$(1)/stamps/$(2).sha: FORCE $(ECO_SRC)/.applied
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES) $(5)" $(3) $$(call eco_files,$(1))

$(ECO_ROOT)/$(1)/$(2).odb: $(ECO_ROOT)/$(1)/stamps/$(2).sha $(ECO_ROOT)/$(1)/$(4).odb
	mkdir -p $(ECO_ROOT)/$(1)/logs
	$$(call eco_run,$(1)) STAGE_FROM=$(4) STAGE_TO=$(2) $(5) \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(3) 2>&1 | tee $(ECO_ROOT)/$(1)/logs/$(2).log
endef

define eco_level
# Synthesis of the patched RTL, the equivalence reference and the source of
# the new cells. The top reads the partition's release views as its black
# box, and -o keeps the flow from bringing them up to date.
$(ECO_ROOT)/$(1)/1_synth.v: FORCE $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory LEVEL=$(1) BUILD=$(ECO_ROOT)/$(1) NUM_CORES=$(ECO_CORES) ECO_SYNTH_CALL=1 \
	  RTL_FILES="$$(ECO_RTL)" PARTITION_BUILD=$(ECO_RELEASE)/cdp_channel \
	  -o $(ECO_RELEASE)/cdp_channel/views/cdp_channel.lef -o $(ECO_RELEASE)/cdp_channel/views/cdp_channel.lib synth

$(ECO_ROOT)/$(1)/stamps/cells.sha: FORCE
	@$$(STAMP) $$@ "" $(ECO_SCRIPTS)/netlist.tcl $(PROJECT)/flow/scripts/common.tcl

$(ECO_ROOT)/$(1)/ring_mux_cells.tcl: $(ECO_ROOT)/$(1)/stamps/cells.sha $(ECO_ROOT)/$(1)/1_synth.v
	$$(call eco_run,$(1)) $(OPENROAD) -no_init -no_splash -exit $(ECO_SCRIPTS)/netlist.tcl \
	  2>&1 | tee $(ECO_ROOT)/$(1)/logs/ring_mux_cells.log

# The swap reads the release database, whose content is in its stamp. The
# top waits for the partition's new views.
$(ECO_ROOT)/$(1)/stamps/11_ring_swap.sha: FORCE $(ECO_SRC)/.applied $(ECO_ROOT)/$(1)/ring_mux_cells.tcl $(if $(filter greiz_cdp,$(1)),$(ECO_VIEW_FILES))
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(ECO_SCRIPTS)/swap.tcl $(ECO_SCRIPTS)/resize.tcl $$(call eco_files,$(1)) \
	  $(ECO_ROOT)/$(1)/ring_mux_cells.tcl $(ECO_RELEASE)/$(1)/12_final.odb

$(ECO_ROOT)/$(1)/11_ring_swap.odb: $(ECO_ROOT)/$(1)/stamps/11_ring_swap.sha $(ECO_ROOT)/$(1)/ring_mux_cells.tcl
	mkdir -p $(ECO_ROOT)/$(1)/logs
	$$(call eco_run,$(1)) STAGE_TO=11_ring_swap \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(ECO_SCRIPTS)/swap.tcl 2>&1 | tee $(ECO_ROOT)/$(1)/logs/11_ring_swap.log

# Hold and slew repair of the touched nets, one session a mode
$(call eco_stage,$(1),11_ring_repair_fast,$(ECO_SCRIPTS)/repair.tcl,11_ring_swap,ECO_MODE=fast)
$(call eco_stage,$(1),11_ring_repair_standard,$(ECO_SCRIPTS)/repair.tcl,11_ring_repair_fast,ECO_MODE=standard)
$(call eco_stage,$(1),11_ring_repair_shift,$(ECO_SCRIPTS)/repair.tcl,11_ring_repair_standard,ECO_MODE=shift)
$(call eco_stage,$(1),11_ring_repair_capture,$(ECO_SCRIPTS)/repair.tcl,11_ring_repair_shift,ECO_MODE=capture)

# Routing, then the release's access, detailed route and finish stages
$(call eco_stage,$(1),11_ring_guides,$(ECO_SCRIPTS)/guides.tcl,11_ring_repair_capture,)

$(ECO_ROOT)/$(1)/stamps/11_ring_access.sha: FORCE
	@$$(STAMP) $$@ "ECO_CORES=$(ECO_CORES)" $(PROJECT)/flow/scripts/access.py

$(ECO_ROOT)/$(1)/11_ring_access.odb: $(ECO_ROOT)/$(1)/stamps/11_ring_access.sha $(ECO_ROOT)/$(1)/11_ring_guides.odb
	STAGE_FROM=11_ring_guides STAGE_TO=11_ring_access LEVEL=$(1) BUILD=$(ECO_ROOT)/$(1) \
	  $(OPENROAD) -python -threads $(ECO_CORES) $(PROJECT)/flow/scripts/access.py 2>&1 | tee $(ECO_ROOT)/$(1)/logs/11_ring_access.log

$(call eco_stage,$(1),11_eco,$(PROJECT)/flow/scripts/detail_route.tcl,11_ring_access,)
$(call eco_stage,$(1),12_final,$(PROJECT)/flow/scripts/finish.tcl,11_eco,)

# Tree and port timing before routing: the release database with the
# release constraints, and the swap with the patched ones
$(ECO_ROOT)/$(1)/reports/ring_release_%.rpt: $(ECO_ROOT)/$(1)/stamps/11_ring_swap.sha $(ECO_SCRIPTS)/report.tcl
	$$(call eco_run,$(1)) SDC_DIR=$(PROJECT)/constraints PARTITION_VIEWS=$(ECO_RELEASE)/cdp_channel/views \
	  ECO_MODE=$$* REPORT_LABEL=release REPORT_DB=$(ECO_RELEASE)/$(1)/12_final \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(ECO_SCRIPTS)/report.tcl 2>&1 | tee $(ECO_ROOT)/$(1)/logs/ring_release_$$*.log

$(ECO_ROOT)/$(1)/reports/ring_swap_%.rpt: $(ECO_ROOT)/$(1)/11_ring_swap.odb $(ECO_SCRIPTS)/report.tcl
	$$(call eco_run,$(1)) ECO_MODE=$$* REPORT_LABEL=swap REPORT_DB=11_ring_swap \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(ECO_SCRIPTS)/report.tcl 2>&1 | tee $(ECO_ROOT)/$(1)/logs/ring_swap_$$*.log

ECO_REPORTS_$(1) = $(foreach stage,release swap,$(foreach mode,shift capture,$(ECO_ROOT)/$(1)/reports/ring_$(stage)_$(mode).rpt))

# GDS as the release streams it, with the ECO partition's layout at the top
$(ECO_ROOT)/$(1)/12_final.gds: $(ECO_ROOT)/$(1)/12_final.odb $(if $(filter greiz_cdp,$(1)),$(ECO_PARTITION)/12_final.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_ROOT)/$(1)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(if $(filter greiz_cdp,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ECO_VIEWS)/cdp_channel.lef,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef) \
	  --reference-dir $(ECO_ROOT)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(ECO_ROOT)/$(1)/12_final.def \
	  -rd in_files="$(KIT_GDS) $(if $(filter greiz_cdp,$(1)),$(ECO_PARTITION)/12_final.gds)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(ECO_ROOT)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_ROOT)/$(1)/logs/12_gds.log
endef

$(eval $(call eco_level,cdp_channel))
$(eval $(call eco_level,greiz_cdp))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# LEF and one Liberty a corner, each corner in a session of its own, as the
# release writes them. Pins and outline must match release 1.0's LEF.
$(ECO_VIEW_FILES) &: $(ECO_PARTITION)/12_final.odb $(PROJECT)/flow/scripts/views.tcl
	mkdir -p $(ECO_VIEWS)
	for corner in slow typical fast; do \
	  $(call eco_run,cdp_channel) VIEW_CORNER=$$corner VIEWS_STAGE=12_final \
	    $(OPENROAD) -no_init -no_splash -threads $(ECO_CORES) -exit $(PROJECT)/flow/scripts/views.tcl \
	    2>&1 | tee $(ECO_PARTITION)/logs/views_$$corner.log; \
	done
	cp $(ECO_VIEWS)/cdp_channel_slow.lib $(ECO_VIEWS)/cdp_channel.lib
	BUILD=$(ECO_PARTITION) RELEASE_LEF=$(ECO_RELEASE)/cdp_channel/views/cdp_channel.lef \
	  tclsh $(ECO_SCRIPTS)/compare_lef.tcl 2>&1 | tee $(ECO_PARTITION)/logs/compare_lef.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco-partition eco-top
eco-partition: $(ECO_PARTITION)/12_final.gds $(ECO_VIEW_FILES) $(ECO_REPORTS_cdp_channel)
eco-top: eco-partition $(ECO_TOP)/12_final.gds $(ECO_REPORTS_greiz_cdp)

endif
