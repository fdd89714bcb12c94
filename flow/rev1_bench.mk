# METAL REVISION 1: MODEL AND BENCH
# The patched copy's model, cases and bench. Its bench holds a directed case of the SATURATE
# rule in the limits run: carrier 7 stalled until its FIFO is full, saturated outputs dropped
# (OVERFLOW set, SATURATE clear), then the stream released and saturated outputs written.
REV1_LANE_CONFIG ?= signoff/zomba_lane_rev1.toml
REV1_TOP_CONFIG ?= signoff/zomba_fe_rev1.toml
REV1_CASE := $(REV1)/case
REV1_CASE_RUN := +test=limits
REV1_CASE_FAULT := SATURATE set by saturated outputs dropped

.PHONY: rev1-model-test rev1-check-cases rev1-bench rev1-case-rtl test-rev1-case-on-base rev1-case-gates \
	test-rev1-case-gates

rev1-model-test: $(REV1_SRC)/files.sha
	cd $(REV1_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

rev1-check-cases: $(REV1_SRC)/files.sha
	rm -rf $(REV1)/cases && mkdir -p $(REV1)/cases
	python3 $(REV1_SRC)/model/make_cases.py --taps 4 --out $(REV1)/cases > /dev/null
	@for file in $(REV1)/cases/*.hex; do \
		cmp -s $$file $(REV1_SRC)/tests/cases/$$(basename $$file) || { echo "stale case file: $$(basename $$file)"; exit 1; }; \
	done; echo "case files of metal revision 1 match its model"

# SIGN-OFF BENCH
# The design files name the copy under the checkout's own build folder, since the sign-off
# command reads them from the project root. A build elsewhere must have made the same copy.
REV1_NAMED_SRC := $(ROOT)/build/rev1/src

rev1-bench: $(REV1_SRC)/files.sha
	@cmp -s $(REV1_SRC)/files.sha $(REV1_NAMED_SRC)/files.sha || \
		{ echo "FAIL: build/rev1/src is not the patched copy of this build; run make rev1-sources"; exit 1; }
	@mkdir -p $(BUILD)/signoff
	signoff run $(REV1_LANE_CONFIG) --only design,bench -j $(JOBS) --out $(BUILD)/signoff/rev1_lane_bench
	signoff run $(REV1_TOP_CONFIG) --only design,bench -j $(JOBS) --out $(BUILD)/signoff/rev1_top_bench

# DIRECTED CASE UNDER THE SIMULATOR
# The patched bench and cases, on the RTL of $(1) (the patched copy or the checkout), into
# folder $(2).
define rev1_case_rtl_files
mkdir -p $(2) && python3 scripts/bench_runs.py $(REV1_SRC)/design.json files \
	| sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tb/|$(REV1_SRC)/tb/|' > $(2)/files.f && \
	printf '%s\n' $(addprefix $(REV1_SRC)/,$(BENCH_MODELS)) >> $(2)/files.f
endef

# A run passes when the simulator exits cleanly and the last line is BENCH PASS. $(1) folder
define rev1_case
( cd $(1) && $(call SIMULATE_BENCH_CMD,zomba_fe_tb,files.f) $(REV1_CASE_RUN) +period_ns=0.8889 \
	+cases=$(REV1_SRC)/tests/cases > sim.log 2>&1 ); status=$$?; \
grep -h "^saturated outputs\|CHECK FAILED\|checks" $(1)/sim.log; \
[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" ]
endef

rev1-case-rtl: $(REV1_SRC)/files.sha
	@$(call rev1_case_rtl_files,$(REV1_SRC),$(REV1_CASE)/rtl)
	@$(call rev1_case,$(REV1_CASE)/rtl)

# The released RTL sets SATURATE for a dropped output, so the case must fail on it.
test-rev1-case-on-base: $(REV1_SRC)/files.sha
	@$(call rev1_case_rtl_files,$(ROOT),$(REV1_CASE)/base)
	@$(call expect_failure,$(call rev1_case,$(REV1_CASE)/base),$(REV1_CASE)/base.log,directed case on the 1.1 RTL,\
		$(REV1_CASE_FAULT))

# ON NETLISTS
# The same run with every lane as its netlist, under the top's RTL and then under the top's
# netlist, with the kit's cell models. Both runs go ahead, and the target fails if either did.
REV1_GATE_LANE ?= $(REV1)/zomba_lane/final/zomba_lane.v
REV1_GATE_TOP ?= $(REV1)/zomba_fe/final/zomba_fe.v
REV1_TOP_RTL := $(addprefix $(REV1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)))

# $(1) folder, $(2) lane netlist, $(3) --top-rtl FILES or --top-netlist FILE
rev1_case_netlist_files = python3 scripts/netlist_bench.py --lane-netlist $(2) $(3) --bench $(REV1_SRC)/tb/zomba_fe_tb.sv \
	--models $(PLATFORM_DIR)/verilog/stdcell --macros $(REV1_SRC)/tb/models --out $(1) > /dev/null

# $(1) folder, $(2) lane netlist, $(3) top netlist
define rev1_case_netlists
failed=""; \
echo "lane netlist $(2) under the top's RTL"; \
if $(call rev1_case_netlist_files,$(1)/lane_netlist,$(2),--top-rtl $(REV1_TOP_RTL)) && \
	{ $(call rev1_case,$(1)/lane_netlist); }; then :; else failed="$$failed lane_netlist"; fi; \
echo "top netlist $(3)"; \
if $(call rev1_case_netlist_files,$(1)/netlists,$(2),--top-netlist $(3)) && \
	{ $(call rev1_case,$(1)/netlists); }; then :; else failed="$$failed netlists"; fi; \
if [ -n "$$failed" ]; then echo "FAIL directed case on netlists:$$failed"; exit 1; fi; \
echo "PASS directed case on netlists"
endef

rev1-case-gates: $(REV1_SRC)/files.sha
	@$(call rev1_case_netlists,$(REV1_CASE),$(REV1_GATE_LANE),$(REV1_GATE_TOP))

# The released netlists must fail the case in the same way as the released RTL.
REV1_BASE_LANE ?= $(LANE)/final/zomba_lane.v
REV1_BASE_TOP ?= $(TOP)/final/zomba_fe.v

test-rev1-case-gates: $(REV1_SRC)/files.sha
	@$(call expect_failure,$(call rev1_case_netlists,$(REV1_CASE)/base_gates,$(REV1_BASE_LANE),$(REV1_BASE_TOP)),\
		$(REV1_CASE)/base_gates.log,directed case on the 1.1 netlists,$(REV1_CASE_FAULT))
	@for run in lane_netlist netlists; do grep -q "$(REV1_CASE_FAULT)" $(REV1_CASE)/base_gates/$$run/sim.log || \
		{ echo "directed case on the 1.1 netlists: $$run failed, but not on the fault of the case"; exit 1; }; done
