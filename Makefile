# ============================================================================
# Makefile : both levels from synthesis to GDS and hand-off views
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c

LEVEL     ?= cdp_channel
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
# The simulation scripts read the platform's cell models from FLOW_HOME.
export FLOW_HOME
OPENROAD  ?= openroad

PROJECT := $(CURDIR)
BUILD   ?= build/$(LEVEL)
B       := $(abspath $(BUILD))
H       := $(B)/stamps

RTL_FILES ?= $(abspath rtl/cdp_pkg.sv $(filter-out rtl/cdp_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_DIR   ?= $(PROJECT)/constraints

PARTITION_BUILD ?= $(abspath build/cdp_channel)
PARTITION_VIEWS ?= $(PARTITION_BUILD)/views

# Placement and timing read the constraints of each mode, LEVEL_MODE.sdc.
SDC_FILES = $(wildcard $(SDC_DIR)/$(LEVEL)_*.sdc $(SDC_DIR)/*.tcl)

STAMP = $(PROJECT)/flow/scripts/stamp.sh
LEVEL_FILES = $(PROJECT)/flow/scripts/common.tcl $(filter-out %/backend.tcl,$(wildcard $(PROJECT)/flow/$(LEVEL)/*.tcl))

# The stages after placement also read both corners and their own settings.
BACKEND_FILES = $(PROJECT)/flow/scripts/corners.tcl $(PROJECT)/flow/$(LEVEL)/backend.tcl $(SDC_FILES)
ifeq ($(LEVEL),greiz_cdp)
TRUNK_FILES = $(PROJECT)/flow/scripts/cts_trunks.tcl $(PROJECT)/flow/scripts/trunk.tcl $(PARTITION_VIEWS)/cdp_channel_slow.lib $(PARTITION_VIEWS)/cdp_channel_fast.lib
endif

.PHONY: all synth floorplan place cts route eco final gds views reports ci-place check-floorplan clean FORCE
all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DONT_USE_CELLS goes on the command line, because the platform overwrites it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The top reads the partition's views, so the partition is brought up to
# date first. Its own stamps decide whether anything reruns there.
ifeq ($(LEVEL),greiz_cdp)
SYNTH_VIEWS = $(PARTITION_VIEWS)/cdp_channel.lef $(PARTITION_VIEWS)/cdp_channel.lib

$(SYNTH_VIEWS) &: FORCE
	$(MAKE) --no-print-directory LEVEL=cdp_channel BUILD=$(PARTITION_BUILD) \
	  NUM_CORES=$(NUM_CORES) SDC_DIR=$(SDC_DIR) views
endif

# Yosys calls ABC from TMPDIR, which hangs on a long path without a terminal.
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(B)/orfs \
  PROJECT=$(PROJECT) \
  NUM_CORES=$(NUM_CORES) \
  RTL_FILES="$(RTL_FILES)" \
  PARTITION_VIEWS=$(PARTITION_VIEWS) \
  DONT_USE_CELLS="$(DONT_USE)"

ORFS_RESULTS = $(B)/orfs/results/asap7/$(LEVEL)/base

$(H)/synth.sha: FORCE $(SYNTH_VIEWS)
	@$(STAMP) $@ "DONT_USE=$(DONT_USE)" $(RTL_FILES) \
	  $(PROJECT)/flow/$(LEVEL)/config.mk $(PROJECT)/flow/scripts/synth.tcl \
	  $(PROJECT)/flow/scripts/synth.sdc $(SYNTH_VIEWS)

$(B)/1_synth.v: $(H)/synth.sha
	mkdir -p $(B)/logs $(B)/reports
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(B)/logs/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(B)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(B)/reports/synth_stat.txt

synth: $(B)/1_synth.v

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

# Every stage reads the database before it and writes its own. A stage is
# redone when the content of its scripts, settings or constraints changes,
# or when the stage before it was redone.
RUN = LEVEL=$(LEVEL) BUILD=$(B) FLOW_HOME=$(FLOW_HOME) SDC_DIR=$(SDC_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

define stage
$(H)/$(2).sha: FORCE
	@$$(STAMP) $$@ "NUM_CORES=$(NUM_CORES)$(if $(6), $(6))" \
	  $(PROJECT)/flow/scripts/$(3).tcl $(LEVEL_FILES) $(4)

$(B)/$(1).odb: $(H)/$(2).sha $(B)/$(5)
	mkdir -p $(B)/logs
	STAGE_FROM=$(basename $(5)) STAGE_TO=$(1) $(6) $$(RUN) $(PROJECT)/flow/scripts/$(3).tcl 2>&1 | tee $(B)/logs/$(1).log
endef

# The access step stores every pin's access points in a session of its own,
# and the detailed router reads them in the next.
define python_stage
$(H)/$(2).sha: FORCE
	@$$(STAMP) $$@ "NUM_CORES=$(NUM_CORES)" $(PROJECT)/flow/scripts/$(3).py

$(B)/$(1).odb: $(H)/$(2).sha $(B)/$(4)
	mkdir -p $(B)/logs
	STAGE_FROM=$(basename $(4)) STAGE_TO=$(1) LEVEL=$(LEVEL) BUILD=$(B) \
	  $(OPENROAD) -python -threads $(NUM_CORES) $(PROJECT)/flow/scripts/$(3).py 2>&1 | tee $(B)/logs/$(1).log
endef

$(eval $(call stage,2_floorplan,floorplan,floorplan,,1_synth.v))
$(eval $(call stage,3_macros,macros,macros,,2_floorplan.odb))
$(eval $(call stage,4_pins,pins,pins,,3_macros.odb))
$(eval $(call stage,5_pdn,pdn,pdn,,4_pins.odb))
$(eval $(call stage,6_scan,scan,scan,,5_pdn.odb))
$(eval $(call stage,7_global_place,global_place,global_place,$(SDC_FILES),6_scan.odb))
$(eval $(call stage,8_chains,chains,chains,,7_global_place.odb))
$(eval $(call stage,9_place,place,place,$(SDC_FILES),8_chains.odb))

$(eval $(call stage,10_cts,cts,cts,$(BACKEND_FILES) $(TRUNK_FILES),9_place.odb))
$(eval $(call stage,11_global_route,route,route,$(BACKEND_FILES),10_cts.odb))
$(eval $(call python_stage,11_access,access,access,11_global_route.odb))
$(eval $(call stage,11_route,detail,detail_route,,11_access.odb))

# Timing ECO on the routed block: one repair session for each sign-off mode
# on extracted parasitics, then global and detailed routing again.
$(eval $(call stage,11_eco_shift,eco_shift,eco_mode,$(BACKEND_FILES),11_route.odb,ECO_MODE=shift))
$(eval $(call stage,11_eco_standard,eco_standard,eco_mode,$(BACKEND_FILES),11_eco_shift.odb,ECO_MODE=standard))
$(eval $(call stage,11_eco_fast,eco_fast,eco_mode,$(BACKEND_FILES),11_eco_standard.odb,ECO_MODE=fast))
$(eval $(call stage,11_eco_guides,eco_guides,eco_guides,$(BACKEND_FILES),11_eco_fast.odb))
$(eval $(call python_stage,11_eco_access,eco_access,access,11_eco_guides.odb))
$(eval $(call stage,11_eco,eco,detail_route,,11_eco_access.odb))
$(eval $(call stage,12_final,final,finish,$(BACKEND_FILES),11_eco.odb))

floorplan: $(B)/5_pdn.odb
place: $(B)/9_place.odb
cts: $(B)/10_cts.odb
route: $(B)/11_route.odb
eco: $(B)/11_eco.odb
final: $(B)/12_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the final DEF with the LEFs named in a technology file whose
# paths count from the DEF's folder, then puts in the cells' layouts. The
# SRAMs are abstracts without a layout, and the top takes the partition's
# own GDS.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

ifeq ($(LEVEL),greiz_cdp)
LEVEL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_VIEWS)/cdp_channel.lef
LEVEL_GDS  = $(PARTITION_BUILD)/12_final.gds
else
LEVEL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LEVEL_GDS  =
endif

$(B)/12_final.gds: $(B)/12_final.odb $(LEVEL_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(B)/klayout.lyt \
	  --lef-files $(KIT_LEFS) $(LEVEL_LEFS) --reference-dir $(B)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(LEVEL) -rd in_def=$(B)/12_final.def \
	  -rd in_files="$(KIT_GDS) $(LEVEL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/12_gds.log

gds: $(B)/12_final.gds

# ----------------------------------------------------------------------------
# Reports at placement
# ----------------------------------------------------------------------------

# One session per mode, so the two mode files never meet in one timer.
$(B)/reports/place_fast.rpt $(B)/reports/place_standard.rpt: $(B)/reports/place_%.rpt: $(B)/9_place.odb $(SDC_FILES) $(PROJECT)/flow/scripts/report.tcl
	mkdir -p $(B)/reports
	MODE=$* $(RUN) $(PROJECT)/flow/scripts/report.tcl 2>&1 | tee $(B)/logs/report_$*.log

reports: $(B)/reports/place_fast.rpt $(B)/reports/place_standard.rpt

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The views come from the routed block. CI takes them from placement
# (VIEWS_STAGE=9_place) to reach the top's placement in its time. Each
# corner's Liberty is written in a session of its own, since with several
# corners loaded every view gets the slow clock-to-output.
VIEWS_STAGE ?= 12_final
VIEW_FILES = $(addprefix $(B)/views/cdp_channel,.lef .lib _slow.lib _typical.lib _fast.lib)

$(H)/views.sha: FORCE
	@$(STAMP) $@ "VIEWS_STAGE=$(VIEWS_STAGE)" $(PROJECT)/flow/scripts/views.tcl \
	  $(PROJECT)/flow/scripts/common.tcl $(PROJECT)/flow/$(LEVEL)/backend.tcl $(SDC_FILES)

$(VIEW_FILES) &: $(H)/views.sha $(B)/$(VIEWS_STAGE).odb
	mkdir -p $(B)/views
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_STAGE=$(VIEWS_STAGE) $(RUN) $(PROJECT)/flow/scripts/views.tcl 2>&1 | tee $(B)/logs/views_$$corner.log; \
	done
	cp $(B)/views/cdp_channel_slow.lib $(B)/views/cdp_channel.lib

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI runs the partition through stitched global placement and stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
ci-place: $(B)/8_chains.odb
	$(RUN) $(PROJECT)/flow/scripts/ci_checks.tcl 2>&1 | tee $(B)/logs/ci_checks.log

check-floorplan: $(B)/9_place.odb
	$(RUN) $(PROJECT)/scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

clean:
	rm -rf $(B)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef) $(PARTITION_VIEWS)/cdp_channel.lef

# The picture of a level at a stage, by default the placed one
PICTURE_STAGE ?= 9_place
PICTURE_NAME  ?= $(if $(filter 9_place,$(PICTURE_STAGE)),place,routed)

picture: $(B)/$(PICTURE_STAGE).odb
	echo "read_db $(B)/$(PICTURE_STAGE).odb; write_def $(B)/picture.def" > $(B)/picture.tcl
	$(OPENROAD) -no_init -no_splash -exit $(B)/picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(B)/picture.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=runs/$(LEVEL)_$(PICTURE_NAME).png -rd width=1600

# The routed top with its cells coloured by unit, from the ECO layouts. The
# targets name no database as a prerequisite, so they never start a build.
PYTHON_EXE ?= python3
UNIT_TOP       ?= build/eco_ring_mux/greiz_cdp
UNIT_PARTITION ?= build/eco_ring_mux/cdp_channel
UNIT_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeram7_256x32.lef) $(UNIT_PARTITION)/views/cdp_channel.lef

.PHONY: unit-picture clock-stages
unit-picture:
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNIT_TOP)/12_final.def \
	  --partition-def $(UNIT_PARTITION)/12_final.def $(addprefix --lef ,$(UNIT_PICTURE_LEFS)) \
	  --out runs/greiz_cdp_units.png --width 1600

# Rise and fall delay of each stage from clk_fast to the five core muxes
clock-stages:
	mkdir -p $(UNIT_TOP)/clock_stages
	for corner in SS FF; do \
	  STAGE_CORNER=$$corner STAGE_OUT=$(UNIT_TOP)/clock_stages FLOW_HOME=$(FLOW_HOME) SDC_DIR=$(abspath $(ECO_SRC))/constraints \
	  TOP_NETLIST=$(UNIT_TOP)/12_final.v TOP_SPEF=$(UNIT_TOP)/12_final.spef \
	  PARTITION_NETLIST=$(UNIT_PARTITION)/12_final.v PARTITION_SPEF=$(UNIT_PARTITION)/12_final.spef \
	    sta -no_init -no_splash -exit scripts/clock_stages.tcl > $(UNIT_TOP)/clock_stages/$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

.PHONY: picture sweep xcheck switch-sim bench-lanes4 function early ci signoff signoff-1.0 signoff-1.1 signoff-1.2
sweep:
	python3 model/sweep_r4.py

xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/run_xcheck.sh

# Release 1.0's scripts read release 1.0's own list of the switch sequences
# outside the specification's conditions; signoff/pending holds the open
# items of the current release.
PENDING_1_0 = $(PROJECT)/tests/switch/listed_1_0.txt

switch-sim:
	scripts/run_switch_sim.sh --bench all --pending $(PENDING_1_0)

.PHONY: scan-shift
scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/run_scan_shift.sh

# The same shift through every chain of the routed netlists of both levels
.PHONY: scan-shift-final
scan-shift-final:
	FLOW_HOME=$(FLOW_HOME) scripts/run_scan_shift.sh \
	  --db $(PARTITION_BUILD)/12_final.odb --db $(TOP_BUILD)/12_final.odb

# The bench at the planned LANES = 4, beside the chosen LANES = 6
bench-lanes4:
	scripts/run_bench_lanes.sh 4

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

# Function checks of both levels, each in its own sign-off folder, beside the
# partition's flow through placement, and the bench on each ECO's patched RTL.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ECO_FUNCTION_CHECKS = lock,design,bench

function:
	signoff run signoff/greiz_cdp.toml --only $(FUNCTION_CHECKS)
	signoff run signoff/cdp_channel.toml --only $(FUNCTION_CHECKS)
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/greiz_cdp_ring_mux.toml --only $(ECO_FUNCTION_CHECKS)
	signoff run signoff/cdp_channel_ring_mux.toml --only $(ECO_FUNCTION_CHECKS)
	$(MAKE) --no-print-directory power-src
	signoff run signoff/greiz_cdp_power.toml --only $(ECO_FUNCTION_CHECKS)
	signoff run signoff/cdp_channel_power.toml --only $(ECO_FUNCTION_CHECKS)
	$(MAKE) --no-print-directory handshake-src
	signoff run signoff/greiz_cdp_handshake.toml --only $(ECO_FUNCTION_CHECKS)
	signoff run signoff/cdp_channel_handshake.toml --only $(ECO_FUNCTION_CHECKS)

early:
	signoff run signoff/cdp_channel.toml --early build/cdp_channel/9_place.odb
	signoff run signoff/greiz_cdp.toml --early build/greiz_cdp/9_place.odb

ci:
	mkdir -p build
	$(MAKE) --no-print-directory sweep xcheck bench-lanes4
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory LEVEL=cdp_channel VIEWS_STAGE=9_place ci-place place views check-floorplan; \
	$(MAKE) --no-print-directory LEVEL=greiz_cdp VIEWS_STAGE=9_place place check-floorplan; \
	$(MAKE) --no-print-directory early scan-shift; \
	wait $$function_job || { cat build/ci_function.log; exit 1; }; \
	cat build/ci_function.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.3: both levels of release 1.0 to GDS, the ring scan mux ECO,
# the power ECO and the handshake ECO on each, the sign-off command on the
# handshake configurations (the frame's window, and the whole run), the
# project's own checks on the handshake layouts and the hand-off views,
# with independent steps side by side. Every step runs, and the target
# fails if any of them failed; build/release/ holds each step's log and
# times. signoff-1.2 is release 1.2's target, which ends with the sign-off
# of the power ECO's layouts.
signoff:
	eco/handshake/release.sh

signoff-1.2:
	eco/power/release.sh

# Release 1.1: both levels of release 1.0 to GDS, the ring scan mux ECO on
# each, the sign-off command on the ECO configurations and the project's
# own checks on the ECO layouts. Every step runs, and the target fails if
# any of them failed.
signoff-1.1:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=cdp_channel gds views || status=1; \
	$(MAKE) --no-print-directory LEVEL=greiz_cdp gds || status=1; \
	$(MAKE) --no-print-directory eco-partition || status=1; \
	signoff run signoff/cdp_channel_ring_mux.toml || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	signoff run signoff/greiz_cdp_ring_mux.toml || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) || status=1; \
	exit $$status

# Release 1.0: every level to GDS, the partition's views from its routed
# block, then the sign-off command on each level and the project's own
# simulations.
signoff-1.0:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=cdp_channel gds views || status=1; \
	signoff run signoff/cdp_channel.toml || status=1; \
	$(MAKE) --no-print-directory LEVEL=greiz_cdp gds || status=1; \
	signoff run signoff/greiz_cdp.toml || status=1; \
	$(MAKE) --no-print-directory -k xcheck xcheck-final switch-sim switch-sim-layout switch-sim-top scan-shift-final flat-timing capture-timing ir-total slvt-share || status=1; \
	$(MAKE) --no-print-directory LEVEL=cdp_channel check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory LEVEL=greiz_cdp check-floorplan-final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------

# Flat timing of the top with its four partitions, every mode at SS and FF,
# with insertion delay and skew of every clock.
.PHONY: flat-timing capture-timing ir-total
flat-timing:
	scripts/run_flat_timing.sh --level greiz_cdp --out build/flat/greiz_cdp

# SLVT share of the routed partition, the top's own cells and the whole
# design, counted after the tree and hold repair
TOP_BUILD ?= $(abspath build/greiz_cdp)

.PHONY: slvt-share check-floorplan-final
slvt-share:
	PARTITION_BUILD=$(PARTITION_BUILD) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/slvt_share.tcl

# The floorplan check on the routed layout. Utilization is read from the
# macro stage, the rest from the final database.
check-floorplan-final:
	CHECK_STAGE=12_final $(RUN) $(PROJECT)/scripts/check_floorplan.tcl

# Stuck-at capture is no sign-off mode, so its timing is checked here, on
# the partition alone and flat.
capture-timing:
	status=0; \
	scripts/run_flat_timing.sh --level cdp_channel --modes capture --out build/flat/cdp_channel_capture || status=1; \
	scripts/run_flat_timing.sh --level greiz_cdp --modes capture --out build/flat/greiz_cdp_capture || status=1; \
	exit $$status

# The clock switch on the routed partition with delays at SS and FF, in the
# partition's own bench and in the top's with RTL around the partitions.
SWITCH_BUILD = $(abspath build/switchsdf)

.PHONY: switch-sim-layout
switch-sim-layout: $(PARTITION_BUILD)/12_final.v $(PARTITION_BUILD)/12_final.spef
	mkdir -p $(SWITCH_BUILD)/logs
	cp $^ $(SWITCH_BUILD)/
	status=0; \
	for pair in slow:ss fast:ff; do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  LEVEL=cdp_channel BUILD=$(SWITCH_BUILD) FLOW_HOME=$(FLOW_HOME) SDF_CORNER=$$corner \
	    SDF_NETLIST=$(SWITCH_BUILD)/12_final.v SDF_SPEF=$(SWITCH_BUILD)/12_final.spef \
	    SDF_FILE=$(SWITCH_BUILD)/cdp_channel_$$corner.sdf \
	    $(OPENROAD) -no_init -no_splash -exit scripts/write_sdf.tcl > $(SWITCH_BUILD)/logs/write_sdf_$$corner.log 2>&1 || status=1; \
	  for bench in channel cdp; do \
	    FLOW_HOME=$(FLOW_HOME) scripts/run_switch_sim.sh --bench $$bench \
	      --channel-netlist $(SWITCH_BUILD)/12_final.v --channel-sdf $(SWITCH_BUILD)/cdp_channel_$$corner.sdf \
	      --probes tests/switch/cdp_probes_channel_netlist.svh --window 400 --tolerance 5 \
	      --corner $$name --build $(SWITCH_BUILD) --time-limit 5400 --pending $(PENDING_1_0) || status=1; \
	  done; \
	done; \
	exit $$status

# The four-state check on the routed netlists of both levels
.PHONY: xcheck-final
xcheck-final: $(PARTITION_BUILD)/12_final.v $(TOP_BUILD)/12_final.v
	FLOW_HOME=$(FLOW_HOME) scripts/run_xcheck.sh --name final \
	  --netlist $(TOP_BUILD)/12_final.v --netlist $(PARTITION_BUILD)/12_final.v

# The clock switch on the routed top with its four routed partitions, with
# delays at SS and FF. A miss fails unless its key stands in signoff/pending.
.PHONY: switch-sim-top
switch-sim-top:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) scripts/run_switch_top.sh \
	  --top-build $(TOP_BUILD) --partition-build $(PARTITION_BUILD) --out build/switchtop --pending $(PENDING_1_0)

# The static drops of both levels, each from its own sign-off run
ir-total:
	scripts/ir_total.tcl

FORCE:

include flow/handoff.mk
include eco/ring_mux/eco.mk
include eco/power/eco.mk
include eco/handshake/eco.mk
