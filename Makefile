ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE help ci model-test check-cases bench-signoff handoff signoff lane-activity lane-synth lane-floorplan lane-place lane-abstract lane-equivalence lane-early \
	top-synth top-floorplan top-place top-early check-floorplan test-check-floorplan \
	test-flow-checks lane-scan-shift test-scan-shift top-scan-shift test-top-scan-shift ci-flow clean-lane clean-top \
	lane-cts lane-route lane-recovery test-vt-recovery lane-final lane-gds lane-views top-cts top-route top-eco top-trim top-final top-gds top-views top-picture

help:
	@echo "targets: lane-activity lane-synth lane-floorplan lane-place lane-abstract lane-equivalence"
	@echo "         top-synth top-floorplan top-place check-floorplan ci-flow"
	@echo "         lane-scan-shift test-check-floorplan test-flow-checks test-scan-shift"
	@echo "         top-scan-shift test-top-scan-shift"
	@echo "         lane-cts lane-route lane-recovery lane-final lane-gds lane-views"
	@echo "         top-cts top-route top-eco top-trim top-final top-gds top-views"
	@echo "         spare-cells spare-cells-doc top-picture handoff signoff"
	@echo "         top-trim-trial lane-metal-eco-trial test-lane-metal-eco-moved mutant-proofs"
	@echo "         netlist-equivalence test-netlist-equivalence test-bench-saturate"
	@echo "         lane-final-equivalence top-final-equivalence test-final-equivalence"
	@echo "         check-dont-use test-check-dont-use test-floorplan-pending"
	@echo "         rollin-equivalence test-rollin-equivalence power-signoff power-groups test-power-groups"
	@echo "         placement-slack test-bench-rate gls-reset-short test-gls-reset-short"
	@echo "         compare-outlines test-compare-outlines test-strobe-grades mutant-port-proofs"
	@echo "         test-mutant-port-proofs lane-rules-bench test-lane-rules-bench"
	@echo "         output-start-slip test-output-start-slip"
	@echo "         commit-reset-race test-commit-reset-race"
	@echo "         GRADE=1200 builds the 1.2 GHz grade"

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner, LVT first: it gives the flops and the clock buffers.
ss_libs_of = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
SS_LIBS := $(call ss_libs_of,LVT) $(call ss_libs_of,RVT) $(call ss_libs_of,SLVT)
ff_libs_of = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz
FF_LIBS := $(call ff_libs_of,LVT) $(call ff_libs_of,RVT) $(call ff_libs_of,SLVT)
tt_libs_of = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz
TT_LIBS := $(call tt_libs_of,LVT) $(call tt_libs_of,RVT) $(call tt_libs_of,SLVT)
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_NAMES := fakeram7_256x32 fakeregfile_32x46
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

# DONT-USE LIST
# DFFHQx4 has no scan twin, and the flops stay LVT so that each has an LVT SDFH twin.
# Synthesis of both levels and the top's layout keep the small sizes off, and the lane's layout
# stages may size cells down to them (doc/specification.rst, section 'Dont-use list').
# DONT_USE_SIZES= lifts the bar on the small sizes, for a trial in a BUILD folder of its own.
DONT_USE_SIZES ?= *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE_CELLS := SDF* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
DONT_USE := $(DONT_USE_SIZES) $(DONT_USE_CELLS)
LANE_DONT_USE := $(DONT_USE_CELLS)
dont_use_of = $(if $(filter zomba_lane,$(1)),$(LANE_DONT_USE),$(DONT_USE))
export PLATFORM_DIR THREADS

# SOURCES
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_SOURCES ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_SOURCES ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/zomba_lane.sv
LANE_SDC ?= constraints/zomba_lane.func.sdc
TOP_SDC ?= constraints/zomba_fe.func.sdc

# The constraints source the sign-off port budget procedures from here.
SDC_HELPER_DIR := /opt/signoff

LANE := $(BUILD)/zomba_lane
TOP := $(BUILD)/zomba_fe

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade, clk_core at 833.33 ps, and signs it off by its own
# configurations; the default grade is 1.125 GHz. The constraints read the period from
# CLK_CORE_PERIOD_PS, and the stages of another grade rerun, since the period enters their stamps.
GRADE ?=
ifeq ($(GRADE),)
CLK_CORE_PERIOD_PS := 888.9
CLK_CORE_PERIOD_NS := 0.8889
else ifeq ($(GRADE),1200)
CLK_CORE_PERIOD_PS := 833.33
CLK_CORE_PERIOD_NS := 0.83333
else
$(error GRADE must be empty or 1200, not $(GRADE))
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LANE_CONFIG := signoff/zomba_lane$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/zomba_fe$(GRADE_SUFFIX).toml
export CLK_CORE_PERIOD_PS

# CONTENT STAMPS
# A stage's stamp holds a hash of its input files and settings, and is rewritten only when
# that hash changes, so a stage reruns when its inputs differ and not when they are only newer.
# Paths are hashed relative to the checkout, so that a clone elsewhere keeps its stamps.
define update_stamp
@mkdir -p $(dir $@)
@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(filter-out FORCE,$^)); echo '$(patsubst $(ROOT)/%,%,$(1))$(if $(GRADE), $(CLK_CORE_PERIOD_PS))'; } \
	| sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
synth_env = SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(2) SYNTH_LIBS="$(3)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_BLACKBOX="$(4)" SYNTH_SOURCES="$(5)" SYNTH_SDC=$(6) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_PARAMETERS="$(7)"

# LANE_PARAMETERS (such as TAPS=3) sizes the lane for a study in another BUILD folder; the
# delivered lane takes the RTL's defaults.
LANE_PARAMETERS ?=

# WORKLOAD ACTIVITY
# The bench's workload run on the RTL, with lane 0's ports dumped, as the sign-off command's power
# check takes its activity from lane 0 in that run. Synthesis of the lane weighs power by it:
# 1% of the lane's power counts as much as LANE_POWER_WEIGHT % of its area (runs/38).
LANE_ACTIVITY := $(LANE)/activity/lane_ports.vcd
LANE_ACTIVITY_RUN := +test=workload +period_ns=$(CLK_CORE_PERIOD_NS)
LANE_POWER_WEIGHT := 1
ACTIVITY_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv tb/*.sv tb/models/*.v)) \
	$(sort $(wildcard tests/cases/workload_*.hex)) design.json scripts/bench_runs.py flow/activity_dump.sv

$(LANE)/activity/inputs.sha: FORCE $(ACTIVITY_INPUTS) tools/tools.mk
	$(call update_stamp,$(LANE_ACTIVITY_RUN))

$(LANE_ACTIVITY): $(LANE)/activity/inputs.sha
	@echo "workload activity: zomba_lane"
	python3 scripts/bench_runs.py design.json files > $(LANE)/activity/files.f
	for file in $(sort $(wildcard tb/models/*.v)) flow/activity_dump.sv; do echo $$file >> $(LANE)/activity/files.f; done
	@rm -f $@; $(call SIMULATE_DUMP_CMD,zomba_fe_tb activity_dump,$(LANE)/activity/files.f) $(LANE_ACTIVITY_RUN) \
		+activity_vcd=$@ > $(LANE)/activity/sim.log 2>&1 || { tail -5 $(LANE)/activity/sim.log; exit 1; }
	@test "$$(tail -1 $(LANE)/activity/sim.log)" = "BENCH PASS" && test -s $@ \
		|| { echo "FAIL workload activity: no passing run or no dump"; tail -5 $(LANE)/activity/sim.log; exit 1; }

lane-activity: $(LANE_ACTIVITY)

# The 1.2 GHz grade lifts the bar on the small sizes in the lane's synthesis, for area and power
# (specification, 'Synthesis bar on the small sizes').
LANE_SYNTH_DONT_USE := $(if $(GRADE),$(DONT_USE_CELLS),$(DONT_USE))

$(LANE)/synth/inputs.sha: FORCE $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk flow/cell_count.py \
		$(LANE_ACTIVITY)
	$(call update_stamp,$(SS_LIBS) $(LANE_SYNTH_DONT_USE) $(LANE_PARAMETERS) $(LANE_POWER_WEIGHT))

$(LANE)/synth/zomba_lane.v: $(LANE)/synth/inputs.sha
	rm -rf $(LANE)/synth/stages
	@echo "synthesis: zomba_lane"
	@$(call synth_env,zomba_lane,$(LANE)/synth,$(SS_LIBS),,$(LANE_SOURCES),$(LANE_SDC),$(LANE_PARAMETERS)) \
		SYNTH_DONT_USE="$(LANE_SYNTH_DONT_USE)" SYNTH_ACTIVITY=$(LANE_ACTIVITY) SYNTH_ACTIVITY_SCOPE=zomba_fe_tb/dut/u_lane_0 \
		SYNTH_POWER_WEIGHT=$(LANE_POWER_WEIGHT) $(SYNTH_CMD) > $(LANE)/synth/synth.log 2>&1 || { tail -20 $(LANE)/synth/synth.log; exit 1; }
	python3 flow/cell_count.py $(LANE)/synth/cell_usage.rpt > $(LANE)/synth/cells.json
	@cat $(LANE)/synth/cells.json

$(TOP)/synth/inputs.sha: FORCE $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/cell_count.py
	$(call update_stamp,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(TOP)/synth/zomba_fe.v: $(TOP)/synth/inputs.sha
	rm -rf $(TOP)/synth/stages
	@echo "synthesis: zomba_fe"
	@$(call synth_env,zomba_fe,$(TOP)/synth,$(SS_LIBS) $(MACRO_LIBS),zomba_lane,$(TOP_SOURCES),$(TOP_SDC)) \
		$(SYNTH_CMD) > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	python3 flow/cell_count.py $(TOP)/synth/cell_usage.rpt > $(TOP)/synth/cells.json
	@cat $(TOP)/synth/cells.json

lane-synth: $(LANE)/synth/zomba_lane.v
top-synth: $(TOP)/synth/zomba_fe.v

# LAYOUT
# Stage scripts read their inputs from the environment; the checks of flow/checks.tcl stop a
# stage with an error.
layout_env = DESIGN=$(1) STAGE_DIR=$(2) SDC_FILE=$(3) LIB_FILES="$(4)" LEF_FILES="$(5)" \
	NETLIST=$(6) INPUT_DB=$(7) FAULT_TCL=$(FAULT_TCL) DONT_USE="$(call dont_use_of,$(1))"
LANE_LEFS := $(TECH_LEF) $(CELL_LEFS)
LANE_FLOW := flow/load.tcl flow/checks.tcl flow/floorplan.tcl flow/floorplan_zomba_lane.tcl flow/pins_zomba_lane.csv \
	flow/scan_swap.tcl flow/pdn_zomba_lane.tcl tools/tools.mk
TOP_FLOW := flow/load.tcl flow/checks.tcl flow/floorplan.tcl flow/floorplan_zomba_fe.tcl flow/pins_zomba_fe.csv \
	flow/scan_swap.tcl flow/pdn_zomba_fe.tcl tools/tools.mk

$(LANE)/floorplan/inputs.sha: FORCE $(LANE)/synth/zomba_lane.v $(LANE_SDC) $(LANE_FLOW)
	$(call update_stamp,$(THREADS) $(LANE_DONT_USE))

$(LANE)/floorplan/zomba_lane.odb: $(LANE)/floorplan/inputs.sha
	@echo "layout: zomba_lane floorplan"
	@$(call layout_env,zomba_lane,$(LANE)/floorplan,$(LANE_SDC),$(SS_LIBS),$(LANE_LEFS),$(LANE)/synth/zomba_lane.v,) \
		$(LAYOUT_CMD) -log $(LANE)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null

$(LANE)/place/inputs.sha: FORCE $(LANE)/floorplan/zomba_lane.odb $(LANE_SDC) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
		flow/checks.tcl flow/load.tcl
	$(call update_stamp,$(THREADS) $(LANE_DONT_USE))

$(LANE)/place/zomba_lane.odb: $(LANE)/place/inputs.sha
	@echo "layout: zomba_lane place"
	@$(call layout_env,zomba_lane,$(LANE)/place,$(LANE_SDC),$(SS_LIBS),$(LANE_LEFS),,$(LANE)/floorplan/zomba_lane.odb) \
		$(LAYOUT_CMD) -log $(LANE)/place/place.log flow/place.tcl > /dev/null
	@grep -h "^setup" $(LANE)/place/timing.rpt

# Views of the placed lane for the top: abstract LEF, and Liberty at SS from constraints
# without the driving cells, which would otherwise count in every arc of the model. One
# corner a session, so that no other corner's delays leak into the view.
$(LANE)/abstract/inputs.sha: FORCE $(LANE)/place/zomba_lane.odb $(LANE_SDC) flow/abstract.tcl
	$(call update_stamp,$(THREADS))

$(LANE)/abstract/zomba_lane.lef: $(LANE)/abstract/inputs.sha
	@echo "layout: zomba_lane abstract"
	grep -v set_driving_cell $(LANE_SDC) > $(LANE)/abstract/views.sdc
	@$(call layout_env,zomba_lane,$(LANE)/abstract,$(LANE)/abstract/views.sdc,$(SS_LIBS),$(LANE_LEFS),,$(LANE)/place/zomba_lane.odb) \
		$(LAYOUT_CMD) -log $(LANE)/abstract/abstract.log flow/abstract.tcl > /dev/null

lane-floorplan: $(LANE)/floorplan/zomba_lane.odb
lane-place: $(LANE)/place/zomba_lane.odb
lane-abstract: $(LANE)/abstract/zomba_lane.lef

TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/abstract/zomba_lane.lef
TOP_LIBS = $(SS_LIBS) $(MACRO_LIBS) $(LANE)/abstract/zomba_lane_ss.lib

$(TOP)/floorplan/inputs.sha: FORCE $(TOP)/synth/zomba_fe.v $(LANE)/abstract/zomba_lane.lef $(TOP_SDC) $(TOP_FLOW)
	$(call update_stamp,$(THREADS))

$(TOP)/floorplan/zomba_fe.odb: $(TOP)/floorplan/inputs.sha
	@echo "layout: zomba_fe floorplan"
	@$(call layout_env,zomba_fe,$(TOP)/floorplan,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP)/synth/zomba_fe.v,) \
		$(LAYOUT_CMD) -log $(TOP)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null

$(TOP)/place/inputs.sha: FORCE $(TOP)/floorplan/zomba_fe.odb $(LANE)/abstract/zomba_lane.lef $(TOP_SDC) \
		flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl flow/load.tcl flow/macro_clock.tcl
	$(call update_stamp,$(THREADS) $(DONT_USE))

$(TOP)/place/zomba_fe.odb: $(TOP)/place/inputs.sha
	@echo "layout: zomba_fe place"
	@$(call layout_env,zomba_fe,$(TOP)/place,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),,$(TOP)/floorplan/zomba_fe.odb) \
		$(LAYOUT_CMD) -log $(TOP)/place/place.log flow/place.tcl > /dev/null
	@grep -h "^setup" $(TOP)/place/timing.rpt

top-floorplan: $(TOP)/floorplan/zomba_fe.odb
top-place: $(TOP)/place/zomba_fe.odb

# CLOCK TREE, ROUTING AND HAND-OFF
# From the clock tree on, the lane is timed at SS for setup and at FF for hold in one session.
# Shift is added for hold repair, since the functional constraints hold the chains still.
LANE_SHIFT_SDC ?= constraints/zomba_lane.shift.sdc
backend_env = DESIGN=zomba_lane STAGE_DIR=$(1) SDC_FILE=$(2) INPUT_DB=$(3) PARASITICS_DIR=$(4) \
	CORNERS="$(5)" SLOW_LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" TYPICAL_LIB_FILES="$(TT_LIBS)" \
	DONT_USE="$(LANE_DONT_USE)" SHIFT_SDC_FILE=$(6) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS)
BACKEND_FLOW := flow/load_corners.tcl flow/checks.tcl flow/stage_report.tcl tools/tools.mk $(LAYOUT_HOOKS)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LANE)/cts/inputs.sha: FORCE $(LANE)/place/zomba_lane.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/cts.tcl $(BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(LANE_DONT_USE))

$(LANE)/cts/zomba_lane.odb: $(LANE)/cts/inputs.sha
	@echo "layout: zomba_lane clock tree"
	@$(call backend_env,$(LANE)/cts,$(LANE_SDC),$(LANE)/place/zomba_lane.odb,,slow fast,$(LANE_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(LANE)/cts/cts.log flow/cts.tcl > /dev/null
	@cat $(LANE)/cts/cts.figures.rpt

$(LANE)/route/inputs.sha: FORCE $(LANE)/cts/zomba_lane.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/route.tcl $(BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(LANE_DONT_USE))

$(LANE)/route/zomba_lane.odb: $(LANE)/route/inputs.sha
	@echo "layout: zomba_lane route"
	@$(call backend_env,$(LANE)/route,$(LANE_SDC),$(LANE)/cts/zomba_lane.odb,,slow fast,$(LANE_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(LANE)/route/route.log flow/route.tcl > /dev/null
	@cat $(LANE)/route/global_route.figures.rpt $(LANE)/route/detailed_route.figures.rpt

# Cells with setup time to spare move to a higher threshold on the routed database (runs/38).
$(LANE)/recovery/inputs.sha: FORCE $(LANE)/route/zomba_lane.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/vt_recovery.tcl \
		$(BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(LANE_DONT_USE))

$(LANE)/recovery/zomba_lane.odb: $(LANE)/recovery/inputs.sha
	@echo "layout: zomba_lane threshold recovery"
	@$(call backend_env,$(LANE)/recovery,$(LANE_SDC),$(LANE)/route/zomba_lane.odb,$(LANE)/route,slow fast,$(LANE_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(LANE)/recovery/recovery.log flow/vt_recovery.tcl > /dev/null
	@cat $(LANE)/recovery/recovery.figures.rpt

$(LANE)/final/inputs.sha: FORCE $(LANE)/recovery/zomba_lane.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/final.tcl $(BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(LANE_DONT_USE))

$(LANE)/final/zomba_lane.odb: $(LANE)/final/inputs.sha
	@echo "layout: zomba_lane final"
	@$(call backend_env,$(LANE)/final,$(LANE_SDC),$(LANE)/recovery/zomba_lane.odb,,slow fast,$(LANE_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(LANE)/final/final.log flow/final.tcl > /dev/null
	@cat $(LANE)/final/final.figures.rpt

$(LANE)/final/gds_inputs.sha: FORCE $(LANE)/final/zomba_lane.odb flow/gds_merge.py
	$(call update_stamp,$(LANE_LEFS) $(CELL_GDS))

$(LANE)/final/zomba_lane.gds: $(LANE)/final/gds_inputs.sha
	@echo "layout: zomba_lane GDS"
	klayout -zz -r flow/gds_merge.py -rd def=$(LANE)/final/zomba_lane.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(LANE_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@

# Views of the routed lane, from constraints without the driving cells, which would otherwise
# count in every arc of the model. One corner a session, so that no other corner's delays
# leak into its view.
$(LANE)/views/inputs.sha: FORCE $(LANE)/final/zomba_lane.odb $(LANE_SDC) flow/views.tcl $(BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(TT_LIBS) $(LANE_DONT_USE) views slow typical fast)

$(LANE)/views/zomba_lane.lef: $(LANE)/views/inputs.sha
	@echo "layout: zomba_lane views"
	grep -v set_driving_cell $(LANE_SDC) > $(LANE)/views/views.sdc
	@for corner in slow typical fast; do \
		$(call backend_env,$(LANE)/views,$(LANE)/views/views.sdc,$(LANE)/final/zomba_lane.odb,$(LANE)/final,$$corner) \
			$(LAYOUT_CMD) -log $(LANE)/views/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

# The Liberty views come with the LEF, so that make -n knows where they are made.
$(LANE)/views/zomba_lane_ss.lib $(LANE)/views/zomba_lane_tt.lib $(LANE)/views/zomba_lane_ff.lib: $(LANE)/views/zomba_lane.lef ;

lane-cts: $(LANE)/cts/zomba_lane.odb
lane-route: $(LANE)/route/zomba_lane.odb
lane-recovery: $(LANE)/recovery/zomba_lane.odb

# The recovery stage must stop when a swap costs the worst path its slack: the case moves the
# worst setup path's cells to RVT behind the passes' backs.
test-vt-recovery: $(LANE)/route/zomba_lane.odb
	@mkdir -p $(BUILD)/vt_recovery_test
	@$(call expect_failure,$(call backend_env,$(BUILD)/vt_recovery_test,$(LANE_SDC),$(LANE)/route/zomba_lane.odb,$(LANE)/route,slow fast,$(LANE_SHIFT_SDC)) \
		FAULT_TCL=$(ROOT)/tests/cases/fault_recovery_worst_path.tcl $(LAYOUT_CMD) -log $(BUILD)/vt_recovery_test/recovery.log \
		flow/vt_recovery.tcl,$(BUILD)/vt_recovery_test/run.log,vt_recovery,CHECK FAILED: recovery: worst slacks)
lane-final: $(LANE)/final/zomba_lane.odb
lane-gds: $(LANE)/final/zomba_lane.gds
lane-views: $(LANE)/views/zomba_lane.lef

# TOP CLOCK TREE, ROUTING AND HAND-OFF
# The top times the lanes by their routed views, the SS view in the slow corner and the FF view
# in the fast one. The views are read as files, so that a top stage does not rebuild the lane.
TOP_SHIFT_SDC ?= constraints/zomba_fe.shift.sdc
LANE_VIEW_LIBS := $(LANE)/views/zomba_lane_ss.lib $(LANE)/views/zomba_lane_ff.lib
top_backend_env = DESIGN=zomba_fe STAGE_DIR=$(1) SDC_FILE=$(2) INPUT_DB=$(3) PARASITICS_DIR=$(4) \
	CORNERS="$(5)" SLOW_LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(LANE)/views/zomba_lane_ss.lib" \
	FAST_LIB_FILES="$(FF_LIBS) $(MACRO_LIBS) $(LANE)/views/zomba_lane_ff.lib" \
	TYPICAL_LIB_FILES="$(TT_LIBS) $(MACRO_LIBS) $(LANE)/views/zomba_lane_tt.lib" DONT_USE="$(DONT_USE)" \
	SHIFT_SDC_FILE=$(6) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
TOP_BACKEND_FLOW := $(BACKEND_FLOW) $(LANE_VIEW_LIBS)
TOP_GDS := $(CELL_GDS) $(LANE)/final/zomba_lane.gds

$(TOP)/cts/inputs.sha: FORCE $(TOP)/place/zomba_fe.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/cts.tcl flow/macro_clock.tcl \
		$(TOP_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE))

$(TOP)/cts/zomba_fe.odb: $(TOP)/cts/inputs.sha
	@echo "layout: zomba_fe clock tree"
	@$(call top_backend_env,$(TOP)/cts,$(TOP_SDC),$(TOP)/place/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(TOP)/cts/cts.log flow/cts.tcl > /dev/null
	@cat $(TOP)/cts/cts.figures.rpt

$(TOP)/route/inputs.sha: FORCE $(TOP)/cts/zomba_fe.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/route.tcl $(TOP_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE))

$(TOP)/route/zomba_fe.odb: $(TOP)/route/inputs.sha
	@echo "layout: zomba_fe route"
	@$(call top_backend_env,$(TOP)/route,$(TOP_SDC),$(TOP)/cts/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(TOP)/route/route.log flow/route.tcl > /dev/null
	@cat $(TOP)/route/global_route.figures.rpt $(TOP)/route/detailed_route.figures.rpt

# ECO on the routed top: the last electrical and timing misses, with only new and resized
# cells moved and only their nets routed again.
$(TOP)/eco/inputs.sha: FORCE $(TOP)/route/zomba_fe.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/eco.tcl $(TOP_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE))

$(TOP)/eco/zomba_fe.odb: $(TOP)/eco/inputs.sha
	@echo "layout: zomba_fe ECO"
	@$(call top_backend_env,$(TOP)/eco,$(TOP_SDC),$(TOP)/route/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(TOP)/eco/eco.log flow/eco.tcl > /dev/null
	@cat $(TOP)/eco/eco.figures.rpt

top-eco: $(TOP)/eco/zomba_fe.odb

# MACRO CLOCK TRIM
# The 38 macro clock pins are measured flat at SS and FF on the routed top, the branch is
# trimmed towards the planned offsets, and the trimmed layout is measured again. The clock
# check's verdict on the layout before the trim is only read for its table. Rerouting moves
# the pins by a few ps from the trim's estimate, so the layout nearer to the plan, before or
# after the trim, goes on.
TRIM := $(TOP)/trim
TRIM_INPUTS := $(TOP)/eco/zomba_fe.odb $(LANE)/final/zomba_lane.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/trim.tcl \
	flow/eco_common.tcl flow/macro_clock.tcl flow/measure_clocks.tcl scripts/check_clocks.py scripts/trim_pick.py \
	$(TOP_BACKEND_FLOW)

$(TRIM)/inputs.sha: FORCE $(TRIM_INPUTS)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE))

$(TRIM)/zomba_fe.odb: $(TRIM)/inputs.sha
	@echo "layout: zomba_fe macro clock trim"
	rm -rf $(TRIM)/before $(TRIM)/after && mkdir -p $(TRIM)/before $(TRIM)/after
	@$(call flat_clocks,$(TRIM)/before,$(TOP)/eco/zomba_fe.v,$(TOP)/eco/zomba_fe.spef,$(LANE)/final/zomba_lane.v,$(strip \
		$(LANE)/final/$$rc.spef),routed,routed)
	@python3 scripts/check_clocks.py --run $(TRIM)/before --schedule $(TRIM)/before.csv > $(TRIM)/before.txt || true
	@test "$$(grep -c '^MACRO_EARLY' $(TRIM)/before.csv)" = 76 || { cat $(TRIM)/before.txt; echo "FAIL: no table of 76 pin errors"; exit 1; }
	@$(call top_backend_env,$(TRIM),$(TOP_SDC),$(TOP)/eco/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		TRIM_TABLE=$(TRIM)/before.csv $(LAYOUT_CMD) -log $(TRIM)/trim.log flow/trim.tcl > /dev/null
	@$(call flat_clocks,$(TRIM)/after,$(TRIM)/zomba_fe.v,$(TRIM)/zomba_fe.spef,$(LANE)/final/zomba_lane.v,$(strip \
		$(LANE)/final/$$rc.spef),routed,routed)
	@python3 scripts/check_clocks.py --run $(TRIM)/after --schedule $(TRIM)/after.csv > $(TRIM)/after.txt || true
	@python3 scripts/trim_pick.py --before $(TRIM)/before.csv --after $(TRIM)/after.csv; status=$$?; \
	if [ $$status -eq 3 ]; then \
		for file in odb def v spef; do cp $(TOP)/eco/zomba_fe.$$file $(TRIM)/zomba_fe.$$file; done; \
		cp $(TRIM)/before.csv $(TRIM)/after.csv; cp $(TRIM)/before.txt $(TRIM)/after.txt; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	@echo "before the trim:"; grep -h "offset" $(TRIM)/before.txt
	@echo "after the trim:"; grep -h "offset" $(TRIM)/after.txt
	@cat $(TRIM)/trim.figures.rpt

top-trim: $(TRIM)/zomba_fe.odb

$(TOP)/final/inputs.sha: FORCE $(TRIM)/zomba_fe.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/final.tcl $(TOP_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE))

$(TOP)/final/zomba_fe.odb: $(TOP)/final/inputs.sha
	@echo "layout: zomba_fe final"
	@$(call top_backend_env,$(TOP)/final,$(TOP_SDC),$(TRIM)/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(TOP)/final/final.log flow/final.tcl > /dev/null
	@cat $(TOP)/final/final.figures.rpt

# The memories have no layout of their own.
$(TOP)/final/gds_inputs.sha: FORCE $(TOP)/final/zomba_fe.odb flow/gds_merge.py
	$(call update_stamp,$(TOP_LEFS) $(TOP_GDS))

$(TOP)/final/zomba_fe.gds: $(TOP)/final/gds_inputs.sha
	@echo "layout: zomba_fe GDS"
	klayout -zz -r flow/gds_merge.py -rd def=$(TOP)/final/zomba_fe.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS)" -rd allow_empty='fake.*' -rd out=$@

$(TOP)/views/inputs.sha: FORCE $(TOP)/final/zomba_fe.odb $(TOP_SDC) flow/views.tcl $(TOP_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(TT_LIBS) $(DONT_USE) views slow typical fast)

$(TOP)/views/zomba_fe.lef: $(TOP)/views/inputs.sha
	@echo "layout: zomba_fe views"
	grep -v set_driving_cell $(TOP_SDC) > $(TOP)/views/views.sdc
	@for corner in slow typical fast; do \
		$(call top_backend_env,$(TOP)/views,$(TOP)/views/views.sdc,$(TOP)/final/zomba_fe.odb,$(TOP)/final,$$corner) \
			$(LAYOUT_CMD) -log $(TOP)/views/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

top-cts: $(TOP)/cts/zomba_fe.odb
top-route: $(TOP)/route/zomba_fe.odb
top-final: $(TOP)/final/zomba_fe.odb
top-gds: $(TOP)/final/zomba_fe.gds
top-views: $(TOP)/views/zomba_fe.lef


# PICTURE
# The README's picture of the routed top, drawn from its final DEF and committed with it.
top-picture: $(TOP)/final/zomba_fe.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(TOP)/final/zomba_fe.def \
		-rd lefs="$(TOP_LEFS)" -rd out=$(ROOT)/doc/images/zomba_fe$(GRADE_SUFFIX)_routed.png -rd width=900

# SPARE CELLS
# The inventory of both routed levels, which fails where a level's spares leave 1% to 2% of
# its standard-cell area. make spare-cells-doc SPARE_RUN="..." writes it to doc/ for a
# recorded run.
SPARE_RUN ?= this build
$(BUILD)/spare_cells.rst: $(LANE)/final/zomba_lane.odb $(TOP)/final/zomba_fe.odb scripts/spare_inventory.py
	python3 scripts/spare_inventory.py --level zomba_lane $(LANE)/final/zomba_lane.def \
		--level zomba_fe $(TOP)/final/zomba_fe.def --lef $(TOP_LEFS) --run "$(SPARE_RUN)" --out $@

.PHONY: spare-cells spare-cells-doc test-spare-inventory
spare-cells: $(BUILD)/spare_cells.rst

spare-cells-doc: $(BUILD)/spare_cells.rst
	cp $(BUILD)/spare_cells.rst doc/spare_cells.rst

# One case holds too few spares, one a spare whose name gives no cluster and kind, and one a
# spare NAND2 that drives a register while one input is still on its cluster's tie net.
test-spare-inventory:
	@mkdir -p $(BUILD)/spare_test
	@$(call expect_failure,python3 scripts/spare_inventory.py --level zomba_lane tests/cases/spare_share_low.def \
		--lef $(CELL_LEFS) --run test --out $(BUILD)/spare_test/low.rst,$(BUILD)/spare_test/low.log,spare_share_low,^FAIL spare share zomba_lane: 0.25%)
	@$(call expect_failure,python3 scripts/spare_inventory.py --level zomba_lane tests/cases/spare_bad_name.def \
		--lef $(CELL_LEFS) --run test --out $(BUILD)/spare_test/name.rst,$(BUILD)/spare_test/name.log,spare_bad_name,does not follow spare_CLUSTER_KIND_INDEX)
	@$(call expect_failure,python3 scripts/spare_inventory.py --level zomba_lane tests/cases/spare_half_wired.def \
		--lef $(CELL_LEFS) --run test --out $(BUILD)/spare_test/half.rst,$(BUILD)/spare_test/half.log,spare_half_wired,^FAIL .*spare_g00_nand2_0 half wired: input B left on tie net spare_g00_lo_1)

# HAND-OFF
# Every view that chip integration takes, for both levels, in one folder.
HANDOFF := $(BUILD)/handoff

# The hand-off SDCs are generated at the grade's clk_core period, because integration reads
# them without the CLK_CORE_PERIOD_PS that the sign-off configurations set.
# $(1) level, $(2) folder to write, $(3) clk_core period in ps
handoff_sdcs = python3 scripts/handoff_sdc.py constraints/$(1).func.sdc --period $(3) --out $(2)/$(1).func.sdc && \
	python3 scripts/handoff_sdc.py constraints/$(1).shift.sdc --period $(3) --out $(2)/$(1).shift.sdc

# $(1) level, $(2) build folder that holds the level
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
	cp $(2)/$(1)/final/$(1).odb $(2)/$(1)/final/$(1).gds $(2)/$(1)/final/$(1).v \
		$(2)/$(1)/views/$(1).lef $(2)/$(1)/views/$(1)_ss.lib $(2)/$(1)/views/$(1)_tt.lib \
		$(2)/$(1)/views/$(1)_ff.lib $(HANDOFF)/$(1)/ && \
	cp $(2)/$(1)/final/slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef && \
	cp $(2)/$(1)/final/fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef && \
	$(call handoff_sdcs,$(1),$(HANDOFF)/$(1),$(CLK_CORE_PERIOD_PS))

handoff: lane-gds lane-views top-gds top-views spare-cells
	rm -rf $(HANDOFF)
	$(call handoff_level,zomba_lane,$(BUILD))
	$(call handoff_level,zomba_fe,$(BUILD))
	cp doc/skew_schedule$(GRADE_SUFFIX).rst $(HANDOFF)/skew_schedule.rst
	cp $(BUILD)/spare_cells.rst $(HANDOFF)/
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --period $(CLK_CORE_PERIOD_PS) --out $(HANDOFF)/manifest.txt
	@ls $(HANDOFF)/*

# The cases are folders of one-line stand-ins with hand-off SDCs generated at 833.33 ps. Case good
# is whole and must pass. Case bad holds only the files in tests/cases/handoff_bad.txt, which
# lacks the lane's TT Liberty. Case slow_sdc holds the top's func SDC generated at 888.9 ps, and
# case env_sdc the lane's as it stands in constraints/. Each SDC generated at either period must
# also call the commands of its source read at that period, and one at 888.9 must not at 833.33.
# The generator must refuse tests/cases/handoff_sdc_two_overrides.sdc.
HANDOFF_TEST := $(BUILD)/handoff_test
handoff_test_folder = while read -r file; do mkdir -p $$(dirname $(1)/$$file); echo "stand-in" > $(1)/$$file; \
	done < tests/cases/handoff_bad.txt && \
	$(call handoff_sdcs,zomba_lane,$(1)/zomba_lane,833.33) && $(call handoff_sdcs,zomba_fe,$(1)/zomba_fe,833.33)

.PHONY: test-handoff-manifest
test-handoff-manifest:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@$(call handoff_test_folder,$(HANDOFF_TEST)/bad)
	@$(call expect_failure,python3 scripts/handoff_manifest.py --folder $(HANDOFF_TEST)/bad --period 833.33 \
		--out $(HANDOFF_TEST)/bad_manifest.txt,$(HANDOFF_TEST)/bad.log,handoff_manifest,^FAIL missing zomba_lane/zomba_lane_tt.lib)
	@$(call handoff_test_folder,$(HANDOFF_TEST)/good) && echo "stand-in" > $(HANDOFF_TEST)/good/zomba_lane/zomba_lane_tt.lib
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_TEST)/good --period 833.33 --out $(HANDOFF_TEST)/good_manifest.txt
	@grep -A4 "^clk_core period" $(HANDOFF_TEST)/good_manifest.txt
	@cp -r $(HANDOFF_TEST)/good $(HANDOFF_TEST)/slow_sdc && \
		python3 scripts/handoff_sdc.py constraints/zomba_fe.func.sdc --period 888.9 --out $(HANDOFF_TEST)/slow_sdc/zomba_fe/zomba_fe.func.sdc
	@$(call expect_failure,python3 scripts/handoff_manifest.py --folder $(HANDOFF_TEST)/slow_sdc --period 833.33 \
		--out $(HANDOFF_TEST)/slow_sdc_manifest.txt,$(HANDOFF_TEST)/slow_sdc.log,handoff_manifest,$(strip \
		)^FAIL zomba_fe/zomba_fe.func.sdc times clk_core at 888.9 ps)
	@cp -r $(HANDOFF_TEST)/good $(HANDOFF_TEST)/env_sdc && cp constraints/zomba_lane.func.sdc $(HANDOFF_TEST)/env_sdc/zomba_lane/
	@$(call expect_failure,python3 scripts/handoff_manifest.py --folder $(HANDOFF_TEST)/env_sdc --period 833.33 \
		--out $(HANDOFF_TEST)/env_sdc_manifest.txt,$(HANDOFF_TEST)/env_sdc.log,handoff_manifest,$(strip \
		)^FAIL zomba_lane/zomba_lane.func.sdc reads ::env at line 4)
	@for period in 833.33 888.9; do for sdc in zomba_lane.func zomba_lane.shift zomba_fe.func zomba_fe.shift; do \
		python3 scripts/handoff_sdc.py constraints/$$sdc.sdc --period $$period --out $(HANDOFF_TEST)/same/$$period/$$sdc.sdc && \
		python3 scripts/handoff_sdc.py constraints/$$sdc.sdc --period $$period --compare $(HANDOFF_TEST)/same/$$period/$$sdc.sdc \
		|| exit 1; done; done
	@$(call expect_failure,python3 scripts/handoff_sdc.py constraints/zomba_fe.func.sdc --period 833.33 \
		--compare $(HANDOFF_TEST)/same/888.9/zomba_fe.func.sdc,$(HANDOFF_TEST)/same.log,handoff_sdc,$(strip \
		)^FAIL .* differs from constraints/zomba_fe.func.sdc at 833.33 ps in command 2)
	@$(call expect_failure,python3 scripts/handoff_sdc.py tests/cases/handoff_sdc_two_overrides.sdc --period 833.33 \
		--out $(HANDOFF_TEST)/two_overrides.sdc,$(HANDOFF_TEST)/two_overrides.log,handoff_sdc,$(strip \
		)^FAIL .* has 2 CLK_CORE_PERIOD_PS override blocks)
	@test ! -e $(HANDOFF_TEST)/two_overrides.sdc || { echo "handoff_sdc: wrote a copy of a case it refused"; exit 1; }

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on each, lane first, then the
# project's own checks. Every step runs; the target fails if any of them failed. RECORD=1
# rewrites the levels' rows of runs/signoff.csv from the run; otherwise the run is compared
# with them. RELEASE=1 applies the release bars, under which no item may be open. A grade's run
# also compares both levels' LEF views with those of the 1.125 GHz build in OUTLINE_REFERENCE_BUILD.
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_FAILED = $(BUILD)/signoff_failed.txt

# The own checks run in a make of their own with -k, so that each of them runs and a failure
# leaves the other steps standing. Make runs every recipe line that names $(MAKE) even under
# -n, so the sub-make is called as OWN_CHECKS_MAKE, and make -n signoff only lists the steps.
OWN_CHECKS_MAKE = $(MAKE) -k

signoff: handoff
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	signoff run $(LANE_CONFIG) -j $(JOBS) $(SIGNOFF_RECORD) || echo zomba_lane >> $(SIGNOFF_FAILED)
	signoff run $(TOP_CONFIG) -j $(JOBS) $(SIGNOFF_RECORD) || echo zomba_fe >> $(SIGNOFF_FAILED)
	$(OWN_CHECKS_MAKE) own-checks check-floorplan lane-scan-shift top-scan-shift lane-final-equivalence \
		top-final-equivalence $(if $(GRADE),compare-outlines) || echo own-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "sign-off passed: zomba_lane, zomba_fe and the own checks"

# EQUIVALENCE
# The proof runs in the real build folder, with its inputs one folder below it.
EQ_DIR = $(realpath $(BUILD))/zomba_lane/equivalence
EQ_BUDGET ?= 900

$(LANE)/equivalence/inputs.sha: FORCE $(LANE)/place/zomba_lane.odb $(LANE_SOURCES) $(EQUIVALENCE_JOB_TEMPLATE) \
		flow/strip_ports.py
	$(call update_stamp,$(EQ_BUDGET))

$(LANE)/equivalence/report.json: $(LANE)/equivalence/inputs.sha
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	$(call REFERENCE_CMD,zomba_lane,$(EQ_DIR)/in/reference.v,$(LANE_SOURCES)) > $(EQ_DIR)/reference.log 2>&1
	python3 flow/strip_ports.py scan_out < $(LANE)/place/zomba_lane.v > $(EQ_DIR)/in/netlist.v
	cp -r $(LANE)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|zomba_lane|g' -e "s|@LIBS@|$(foreach lib,$(SS_LIBS),'$(lib)',)|" -e 's|,]|]|' \
		-e "s|@CLOCKS@|'clk_core', 'smp_clk'|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
		$(EQUIVALENCE_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE_CMD) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(EQ_DIR)/run.log

lane-equivalence: $(LANE)/equivalence/report.json

# SIGN-OFF, EARLY
# Each into a folder of its own, so that an early run never replaces the lane's full report,
# which the top's sign-off reads.
lane-early: $(LANE)/place/zomba_lane.odb
	signoff run $(LANE_CONFIG) --early $(LANE)/place/zomba_lane.def -j $(JOBS) --out $(BUILD)/signoff/lane_early

top-early: $(TOP)/synth/zomba_fe.v
	signoff run $(TOP_CONFIG) --early $(TOP)/synth/zomba_fe.v -j $(JOBS) --out $(BUILD)/signoff/top_early

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(LANE)/place/zomba_lane.odb
	python3 scripts/check_floorplan.py --level zomba_lane --def $(LANE)/place/zomba_lane.def \
		--settings $(LANE)/place/settings.json
	@if [ -f $(TOP)/place/zomba_fe.def ]; then \
		python3 scripts/check_floorplan.py --level zomba_fe --def $(TOP)/place/zomba_fe.def \
			--settings $(TOP)/place/settings.json; fi

test-check-floorplan:
	@if python3 scripts/check_floorplan.py --level zomba_lane --def tests/cases/bad_lane.def \
		--settings tests/cases/bad_lane_settings.json; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on the bad floorplan, as it must"; fi
	@python3 scripts/check_floorplan.py --level zomba_fe --def tests/cases/bad_top_channel.def \
		--settings tests/cases/bad_top_channel_settings.json > $(BUILD)/bad_top_channel.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check_floorplan passed a top with a 12.05 um channel"; exit 1; fi; \
	grep -h "12.050 um apart" $(BUILD)/bad_top_channel.log || { cat $(BUILD)/bad_top_channel.log; \
		echo "check_floorplan failed, but not on the channel"; exit 1; }; \
	echo "check_floorplan failed on the 12.05 um channel, as it must"

# A pending row must give the miss measured now. The case's 59.9% lies inside the band, so on
# the placed lane it fails as a stale figure while the lane misses, and as a row under a met
# target while it does not.
.PHONY: test-floorplan-pending
test-floorplan-pending: $(LANE)/place/zomba_lane.odb
	@$(call expect_failure,python3 scripts/check_floorplan.py --level zomba_lane --def $(LANE)/place/zomba_lane.def \
		--settings $(LANE)/place/settings.json --pending tests/cases/floorplan_pending_stale,$(strip \
		$(BUILD)/floorplan_pending.log),check_floorplan,^FAIL: .*signoff/pending lists zomba_lane_utilization)

# BARRED CELLS
# No placed cell may be on the dont-use list. The scan swap puts in the LVT SDFH twins of the
# synthesized flops on purpose, and the lane's threshold recovery their RVT twins, while the
# list's SDF* keeps synthesis and the repairs off them. The top has no recovery stage.
.PHONY: check-dont-use test-check-dont-use
SCAN_TWINS := SDFH*_ASAP7_75t_L
LANE_SCAN_TWINS := $(SCAN_TWINS) SDFH*_ASAP7_75t_R
dont_use_check = python3 scripts/check_dont_use.py --level $(1) --input $(2) --dont-use "$(call dont_use_of,$(1))" \
	$(foreach twin,$(if $(filter zomba_lane,$(1)),$(LANE_SCAN_TWINS),$(SCAN_TWINS)),--allow '$(twin)')

check-dont-use: $(LANE)/place/zomba_lane.odb
	$(call dont_use_check,zomba_lane,$(LANE)/place/zomba_lane.def)
	@if [ -f $(LANE)/final/zomba_lane.def ]; then $(call dont_use_check,zomba_lane,$(LANE)/final/zomba_lane.def); fi
	@if [ -f $(TOP)/place/zomba_fe.def ]; then $(call dont_use_check,zomba_fe,$(TOP)/place/zomba_fe.def); fi

# The case holds an RVT plain flop, which both lists bar, and an RVT scan flop and an xp delay
# cell, which only the top's list bars.
test-check-dont-use:
	@mkdir -p $(BUILD)/dont_use_test
	@$(call expect_failure,$(call dont_use_check,zomba_lane,tests/cases/dont_use_barred.def),$(strip \
		$(BUILD)/dont_use_test/barred_lane.log),check_dont_use,^FAIL dont-use zomba_lane: 1 barred cells)
	@$(call expect_failure,$(call dont_use_check,zomba_fe,tests/cases/dont_use_barred.def),$(strip \
		$(BUILD)/dont_use_test/barred_top.log),check_dont_use,^FAIL dont-use zomba_fe: 3 barred cells)

# Each case breaks the placed lane in one way; the stage checks must stop every one.
FLOW_FAULTS := unconstrained_endpoint unmatched_constraint illegal_macro unconnected_supply
test-flow-checks: $(LANE)/floorplan/zomba_lane.odb
	@for fault in $(FLOW_FAULTS); do \
		dir=$(LANE)/fault_$$fault; mkdir -p $$dir; \
		if $(call layout_env,zomba_lane,$$dir,$(LANE_SDC),$(SS_LIBS),$(LANE_LEFS),,$(LANE)/floorplan/zomba_lane.odb) \
			FAULT_TCL=$(ROOT)/tests/cases/fault_$$fault.tcl CHECK_ONLY=1 \
			$(LAYOUT_CMD) -log $$dir/place.log flow/place.tcl > /dev/null 2>&1; then \
			echo "$$fault: not caught"; exit 1; \
		else echo "$$fault: caught: $$(grep -h 'CHECK FAILED' $$dir/place.log | head -1)"; fi; \
	done

# SCAN SHIFT
# A random pattern is shifted through every chain of the placed lane, with the kit's cell models.
LANE_SCAN_NETLIST ?= $(LANE)/place/zomba_lane.v
scan_shift_files = python3 scripts/scan_shift.py --netlist $(LANE_SCAN_NETLIST) \
	--chains $(LANE)/place/scan_chains.rpt --models $(PLATFORM_DIR)/verilog/stdcell --module zomba_lane --out $(1) $(2)

lane-scan-shift: $(LANE)/place/zomba_lane.odb
	@$(call scan_shift_files,$(LANE)/scan_shift) > /dev/null
	@cd $(LANE)/scan_shift && $(call SIMULATE_CMD,scan_shift_tb,files.f) > sim.log 2>&1 || { tail -5 sim.log; exit 1; }
	@grep -h "^chain\|^scan shift" $(LANE)/scan_shift/sim.log

test-scan-shift: $(LANE)/place/zomba_lane.odb
	@$(call scan_shift_files,$(LANE)/scan_shift_broken,--break-chain)
	@cd $(LANE)/scan_shift_broken && $(call SIMULATE_CMD,scan_shift_tb,files.f) > sim.log 2>&1; \
	if grep -q "scan shift failed" sim.log; then echo "scan shift failed on the broken chain, as it must"; \
	else echo "scan shift did not fail on the broken chain"; tail -5 sim.log; exit 1; fi

# The same through the routed top and its eight routed lanes, all 18 chains at once, with the
# functional clocks held for the first half of the shift and running for the second.
TOP_SCAN_SHIFT ?= $(TOP)/scan_shift
top_scan_shift_files = python3 scripts/top_scan_shift.py --top-netlist $(TOP)/final/zomba_fe.v \
	--lane-netlist $(LANE)/final/zomba_lane.v --top-chains $(TOP)/place/scan_chains.rpt \
	--lane-chains $(LANE)/place/scan_chains.rpt --models $(PLATFORM_DIR)/verilog/stdcell --macros tb/models \
	--out $(1) $(2)

top-scan-shift: $(TOP)/final/zomba_fe.odb $(LANE)/final/zomba_lane.odb
	@$(call top_scan_shift_files,$(TOP_SCAN_SHIFT)/pass) > /dev/null
	@cd $(TOP_SCAN_SHIFT)/pass && $(call SIMULATE_CMD,top_scan_shift_tb,files.f) > sim.log 2>&1 || { tail -5 sim.log; exit 1; }
	@grep -h "^chain\|^clock\|^functional\|^scan shift" $(TOP_SCAN_SHIFT)/pass/sim.log
	@grep -q "^scan shift passed" $(TOP_SCAN_SHIFT)/pass/sim.log

test-top-scan-shift: $(TOP)/final/zomba_fe.odb $(LANE)/final/zomba_lane.odb
	@$(call top_scan_shift_files,$(TOP_SCAN_SHIFT)/broken,--break-chain) > /dev/null
	@cd $(TOP_SCAN_SHIFT)/broken && $(call SIMULATE_CMD,top_scan_shift_tb,files.f) > sim.log 2>&1; \
	if grep -q "scan shift failed" sim.log; then grep "errors [1-9]" sim.log; echo "top scan shift failed on the broken chain, as it must"; \
	else echo "top scan shift did not fail on the broken chain"; tail -5 sim.log; exit 1; fi

# MODEL AND BENCH
JOBS ?= 4

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# The bench's case files are generated: they must equal what the model writes now.
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --taps 4 --out $(BUILD)/cases > /dev/null
	@for file in $(BUILD)/cases/*.hex; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "stale case file: $$(basename $$file)"; exit 1; }; \
	done; echo "case files match the model"

# Lock, design, bench, mutants and coverage at both levels, each run into a folder of its own.
.PHONY: bench-signoff-lane bench-signoff-top ci-steps
bench-signoff: bench-signoff-lane bench-signoff-top

bench-signoff-lane:
	signoff run signoff/zomba_lane.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/ci_lane

bench-signoff-top:
	signoff run signoff/zomba_fe.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/ci_top

# The 1.2 GHz grade's configurations: the lock, the design at its period and the bench run at it.
.PHONY: bench-signoff-lane-1200 bench-signoff-top-1200
bench-signoff-lane-1200:
	signoff run signoff/zomba_lane_1200.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/ci_lane_1200

bench-signoff-top-1200:
	signoff run signoff/zomba_fe_1200.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/ci_top_1200

# CI
# Three steps run at a time, each at its own pinned count: while the two runs of the sign-off
# command hold JOBS cores each, the rest take the third place one after another, each at
# THREADS threads or JOBS cores at most (12 cores at the defaults). A step that fails stops
# the others and fails the target.
CI_PARALLEL := 3
CI_STEPS := bench-signoff-lane bench-signoff-top bench-signoff-lane-1200 bench-signoff-top-1200 model-test check-cases bench-assertions test-bench-assertions \
	test-bench-saturate test-handoff-manifest test-skew-schedule-doc test-spare-inventory test-netlist-equivalence \
	test-power-groups test-bench-rate test-compare-outlines test-strobe-grades \
	mutant-proof-top_010_in_top test-mutant-proofs mutant-port-proofs test-mutant-port-proofs lane-rules-bench \
	test-lane-rules-bench output-start-slip test-output-start-slip test-lane-sum-monitor commit-reset-race \
	test-commit-reset-race ci-flow

ci:
	$(MAKE) -j $(CI_PARALLEL) --output-sync=target ci-steps

ci-steps: $(CI_STEPS)

ci-flow: lane-place test-flow-checks lane-equivalence check-floorplan test-check-floorplan test-floorplan-pending \
	check-dont-use test-check-dont-use lane-scan-shift test-scan-shift lane-early top-early

versions:
	@$(TOOL_VERSIONS)

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

include flow/checks.mk
include flow/netlist_equivalence.mk
include flow/final_equivalence.mk
include flow/power.mk
include flow/rollin.mk
include flow/placement_slack.mk
include flow/bench_rate.mk
include flow/gls.mk
include flow/outlines.mk
include flow/strobe_grades.mk
include flow/mutant_attempts.mk
include flow/output_start.mk
include flow/commit_race.mk
