# TIMED GATE-LEVEL SIMULATION
# Short core resets on the routed top with its extracted delays at SS and FF (review finding R4,
# runs/43). The configuration registers and their late reset copy sit in the top's core_regs, so
# the top is simulated with the lanes as stand-ins. The layout and the sign-off extraction are read
# from GLS_LAYOUT and GLS_SIGNOFF, which may be another build's folders, and every output goes to
# GLS_OUT.
GLS_LAYOUT ?= $(BUILD)
GLS_SIGNOFF ?= $(BUILD)/signoff/zomba_fe
GLS_OUT ?= $(BUILD)/gls
GLS_NETLIST := $(GLS_LAYOUT)/zomba_fe/final/zomba_fe.v
GLS_SDC := $(GLS_LAYOUT)/zomba_fe/final/zomba_fe.sdc
GLS_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
GLS_CORNERS := SS FF
GLS_STEP_PS ?= 25

# SS is run on the late delays of its SDF and FF on the early ones.
GLS_DELAY_SS := max
GLS_DELAY_FF := min
GLS_LANE_LIB_SS := $(GLS_LAYOUT)/zomba_lane/views/zomba_lane_ss.lib
GLS_LANE_LIB_FF := $(GLS_LAYOUT)/zomba_lane/views/zomba_lane_ff.lib

# The bad input cuts the late reset copy from its loads and holds them at the inactive level.
GLS_CUT_INSTANCE := u_core_regs.config_reset_n$$_DFF_P_
GLS_CUT_TIE := TIELOx1_ASAP7_75t_L L

GLS_BENCH := tests/cases/reset_short_gls_tb.sv
GLS_BENCH_FILES := tb/models/fakeram7_256x32.v tb/models/fakeregfile_32x46.v tests/cases/reset_short_gls_lane.v

.PHONY: gls-reset-short test-gls-reset-short

# CELL MODELS
# The kit has RVT models only, so each is copied under the LVT and SLVT names. The copies take a
# 1 ps precision, because the kit's 10 ps would round every delay of the SDF.
$(GLS_OUT)/models/cells.v: $(wildcard $(GLS_CELL_MODELS)/asap7sc7p5t_*.v) flow/gls.mk
	@mkdir -p $(dir $@)
	@for vt in R L SL; do for group in AO INVBUF OA SEQ SIMPLE; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' \
			$(GLS_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_*.v; \
	done; done > $@

# Fill and tap cells connect nothing and have no model.
$(GLS_OUT)/models/fill.v: flow/gls.mk
	@mkdir -p $(dir $@)
	@for cell in FILLER FILLERxp5 TAPCELL; do for vt in R L SL; do \
		echo "module $${cell}_ASAP7_75t_$$vt (); endmodule"; \
	done; done > $@

# SDF
$(GLS_OUT)/sdf/zomba_fe_%.sdf: $(GLS_NETLIST) $(GLS_SDC) $(GLS_SIGNOFF)/parasitics/%.spef flow/gls_sdf.tcl
	@mkdir -p $(dir $@)
	@echo "sdf: zomba_fe at $*"
	@GLS_CORNER=$* GLS_LIBS="$($*_LIBS) $(MACRO_LIBS) $(GLS_LANE_LIB_$*)" GLS_NETLIST=$(GLS_NETLIST) GLS_TOP=zomba_fe \
		GLS_SDC=$(GLS_SDC) GLS_CORNER_SDC=$(basename $@).sdc GLS_SPEF=$(GLS_SIGNOFF)/parasitics/$*.spef GLS_SDF=$@ \
		sta -no_splash -threads $(THREADS) -exit flow/gls_sdf.tcl > $(GLS_OUT)/sdf/$*.log 2>&1 \
		|| { tail -20 $(GLS_OUT)/sdf/$*.log; exit 1; }
	@grep "unannotated drivers" $(GLS_OUT)/sdf/$*.log

GLS_MODELS := $(GLS_OUT)/models/cells.v $(GLS_OUT)/models/fill.v
GLS_SDFS := $(foreach corner,$(GLS_CORNERS),$(GLS_OUT)/sdf/zomba_fe_$(corner).sdf)

# $(1) corner, $(2) netlist, $(3) run folder
define gls_run
mkdir -p $(3) && printf '%s\n' $(GLS_MODELS) $(GLS_BENCH_FILES) $(2) $(GLS_BENCH) > $(3)/files.f && \
$(call SIMULATE_TIMED_CMD,reset_short_gls_tb,$(3)/files.f,$(GLS_DELAY_$(1)),reset_short_gls_tb.dut,$(GLS_OUT)/sdf/zomba_fe_$(1).sdf,$(3)/violations.tsv) \
	+period_ns=$(CLK_CORE_PERIOD_NS) +step_ps=$(GLS_STEP_PS) > $(3)/run.log 2>&1; \
grep -h "^cases \|^CHECK FAILED\|^BENCH" $(3)/run.log | cut -c1-200; \
grep -q "^BENCH PASS" $(3)/run.log
endef

define gls_need_simulator
$(if $(SIMULATE_TIMED_CMD),true,echo "FAIL: SIMULATE_TIMED_CMD is not defined in tools/tools.mk"; exit 1)
endef

gls-reset-short: $(GLS_MODELS) $(GLS_SDFS)
	@$(gls_need_simulator)
	@$(foreach corner,$(GLS_CORNERS),echo "short core reset: zomba_fe at $(corner)" && \
		{ $(call gls_run,$(corner),$(GLS_NETLIST),$(GLS_OUT)/$(corner)) || { echo "FAIL: short core reset at $(corner)"; exit 1; }; } && ) true

# BAD INPUT
test-gls-reset-short: $(GLS_MODELS) $(GLS_SDFS)
	@$(gls_need_simulator)
	@mkdir -p $(GLS_OUT)/cut
	@python3 flow/tie_output.py '$(GLS_CUT_INSTANCE)' QN $(GLS_CUT_TIE) < $(GLS_NETLIST) > $(GLS_OUT)/cut/zomba_fe.v
	@$(foreach corner,$(GLS_CORNERS),$(call expect_failure,$(call gls_run,$(corner),$(GLS_OUT)/cut/zomba_fe.v,$(strip \
		$(GLS_OUT)/cut/$(corner))),$(GLS_OUT)/cut/$(corner).log,short core reset without the late copy at $(corner),$(strip \
		configuration kept)) && ) true
