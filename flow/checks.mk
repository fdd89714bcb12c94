# Targets of the specification that the sign-off command does not measure.

.PHONY: check-hold-area check-slvt-share measure-clocks check-clocks check-flat-timing check-reset-unknowns \
	check-capture own-checks bench-assertions test-bench-assertions test-check-hold-area test-check-slvt-share test-check-clocks test-check-flat-timing \
	test-check-reset-unknowns test-check-capture test-own-checks

CHECKS := $(BUILD)/owncheck

# Settings that the flat timing session needs beyond OpenROAD's.
CHECK_HOOKS := $(ROOT)/tools/check_hooks.tcl

# The stage whose DEF the area checks read: final (routed), or place while no level is routed.
CHECK_STAGE ?= final
CHECK_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))


# HOLD BUFFERS AND THRESHOLD VOLTAGES
check-hold-area:
	python3 scripts/check_hold_area.py --level zomba_lane --input $(LANE)/$(CHECK_STAGE)/zomba_lane.def $(CHECK_LEFS)
	python3 scripts/check_hold_area.py --level zomba_fe --input $(TOP)/$(CHECK_STAGE)/zomba_fe.def $(CHECK_LEFS) \
		--lef $(LANE)/views/zomba_lane.lef

check-slvt-share:
	python3 scripts/check_slvt_share.py --level zomba_lane --input $(LANE)/$(CHECK_STAGE)/zomba_lane.def $(CHECK_LEFS)
	python3 scripts/check_slvt_share.py --level zomba_fe --input $(TOP)/$(CHECK_STAGE)/zomba_fe.def $(CHECK_LEFS) \
		--lef $(LANE)/views/zomba_lane.lef

# FLAT CLOCKS AND TIMING
# Both levels are read flat, each lane copy with the lane's parasitics. Each level's data is
# routed (the final stage's netlist and extracted SPEF), placed (the placed netlist with
# parasitics estimated from the placement) or synth (no parasitics), and routed by default.
CLOCK_DATA ?= routed
LANE_DATA ?= $(CLOCK_DATA)
TOP_DATA ?= $(CLOCK_DATA)
CLOCK_RUN := $(CHECKS)/clocks

flat_netlist = $(if $(filter routed,$(2)),$(BUILD)/$(1)/final/$(1).v,$(if $(filter placed,$(2)),$(CLOCK_RUN)/$(1).v,$(BUILD)/$(1)/synth/$(1).v))
flat_spef = $(if $(filter routed,$(2)),$(BUILD)/$(1)/final/$$rc.spef,$(if $(filter placed,$(2)),$(CLOCK_RUN)/$(1).spef,))

# Parasitics of a placed level, estimated in a session of its own. PLACED_STAGE=cts reads the
# database with the clock tree instead.
PLACED_STAGE ?= place

define estimate_level
if [ "$(2)" = placed ]; then \
	test -f $(BUILD)/$(1)/$(PLACED_STAGE)/$(1).odb || { echo "FAIL: placed database missing: $(BUILD)/$(1)/$(PLACED_STAGE)/$(1).odb"; exit 1; }; \
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(BUILD)/$(1)/$(PLACED_STAGE)/$(1).odb LIB_FILES="$(3)" \
	SPEF_FILE=$(CLOCK_RUN)/$(1).spef NETLIST_FILE=$(CLOCK_RUN)/$(1).v \
	$(LAYOUT_CMD) -log $(CLOCK_RUN)/estimate_$(1).log scripts/estimate_parasitics.tcl > /dev/null \
	|| { tail -5 $(CLOCK_RUN)/estimate_$(1).log; exit 1; }; \
fi
endef

# One flat session a corner. $(1) folder, $(2) top netlist, $(3) top parasitics, $(4) lane netlist,
# $(5) lane parasitics, where $$rc names the corner's extraction (slow or fast), $(6) and $(7) the
# top's and the lane's data (routed, placed or synth).
define flat_clocks
for pair in SS:slow FF:fast; do \
	corner=$${pair%%:*}; rc=$${pair##*:}; \
	if [ $$corner = SS ]; then libs="$(SS_LIBS) $(MACRO_LIBS)"; else libs="$(FF_LIBS) $(MACRO_LIBS)"; fi; \
	echo "flat clocks and timing: $$corner, top $(6), lane $(7)"; \
	CORNER=$$corner OUT_DIR=$(1) LIB_FILES="$$libs" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		SDC_FILE=$(TOP_SDC) TOP_DATA=$(6) LANE_DATA=$(7) CHECK_HOOKS=$(CHECK_HOOKS) \
		TOP_NETLIST=$(2) TOP_SPEF=$(3) LANE_NETLIST=$(4) LANE_SPEF=$(5) \
		$(LAYOUT_CMD) -log $(1)/$$corner.log flow/measure_clocks.tcl > /dev/null \
		|| { grep -h "Error" $(1)/$$corner.log | head -5; echo "FAIL: flat session $$corner"; exit 1; }; \
done
endef

measure-clocks:
	rm -rf $(CLOCK_RUN) && mkdir -p $(CLOCK_RUN)
	@$(call estimate_level,zomba_lane,$(LANE_DATA),$(SS_LIBS))
	@$(call estimate_level,zomba_fe,$(TOP_DATA),$(TOP_LIBS))
	@$(call flat_clocks,$(CLOCK_RUN),$(call flat_netlist,zomba_fe,$(TOP_DATA)),$(call flat_spef,zomba_fe,$(TOP_DATA)),$(strip \
		$(call flat_netlist,zomba_lane,$(LANE_DATA))),$(call flat_spef,zomba_lane,$(LANE_DATA)),$(TOP_DATA),$(LANE_DATA))

check-clocks: measure-clocks
	python3 scripts/check_clocks.py --run $(CLOCK_RUN) --schedule $(CHECKS)/skew_schedule.csv

check-flat-timing: measure-clocks
	python3 scripts/check_flat_timing.py --run $(CLOCK_RUN)

# FOUR-STATE RESET
XCHECK_SOURCES = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	$(sort $(wildcard tb/models/*.v)) tb/zomba_fe_xcheck_tb.sv

# $(1) sources, $(2) folder
define reset_unknowns
mkdir -p $(2) && printf '%s\n' $(addprefix $(ROOT)/,$(1)) > $(2)/files.f && \
cd $(2) && $(call SIMULATE_CMD,zomba_fe_xcheck_tb,files.f) > sim.log 2>&1; \
status=$$?; grep -h "XCHECK\|unknown at" $(2)/sim.log; \
[ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(2)/sim.log
endef

check-reset-unknowns:
	@$(call reset_unknowns,$(XCHECK_SOURCES),$(CHECKS)/xcheck)

# SCAN CAPTURE
# The three clock controllers, wired as in the top, are run through shifts and captures with the
# functional clocks free-running: each must give the scan clock in shift and exactly two pulses of
# its own clock in each capture.
CAPTURE_SOURCES := rtl/common/zomba_clock_gate.sv rtl/common/zomba_sync2.sv tb/models/ICGx1_ASAP7_75t_R.v

# $(1) controller source, $(2) folder
define capture_pulses
python3 scripts/check_capture.py --design design.json --top rtl/top/zomba_fe.sv --controller $(1) \
	$(addprefix --source ,$(CAPTURE_SOURCES)) --out $(2) && \
cd $(2) && $(call SIMULATE_CMD,capture_tb,files.f) > sim.log 2>&1; \
status=$$?; grep -h "^capture\|^CAPTURE" $(2)/sim.log; \
[ $$status -eq 0 ] && grep -q "^CAPTURE PASS" $(2)/sim.log
endef

check-capture:
	@$(call capture_pulses,rtl/top/clock_controller.sv,$(CHECKS)/capture)

own-checks: check-hold-area check-slvt-share check-clocks check-flat-timing check-served-paths check-reset-unknowns \
	check-capture

# BAD INPUTS
# Each own check must fail on its case in tests/cases.
expect_failure = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "$(3): passed a bad input"; exit 1; \
	else grep -h "$(4)" $(2) || { cat $(2); echo "$(3): failed, but not on the fault of the case"; exit 1; }; \
	echo "$(3): failed on the bad input, as it must"; fi

test-check-hold-area:
	@mkdir -p $(CHECKS)/tests
	@$(call expect_failure,python3 scripts/check_hold_area.py --level zomba_lane --input tests/cases/bad_cells.def \
		$(CHECK_LEFS),$(CHECKS)/tests/hold_area.log,check_hold_area,^FAIL hold-buffer area)

test-check-slvt-share:
	@mkdir -p $(CHECKS)/tests
	@$(call expect_failure,python3 scripts/check_slvt_share.py --level zomba_lane --input tests/cases/bad_cells.def \
		$(CHECK_LEFS),$(CHECKS)/tests/slvt_share.log,check_slvt_share,^FAIL SLVT share)

test-check-clocks:
	@mkdir -p $(CHECKS)/tests
	@$(call expect_failure,python3 scripts/check_clocks.py --run tests/cases/clocks_bad \
		--schedule $(CHECKS)/tests/skew_schedule.csv,$(CHECKS)/tests/clocks.log,check_clocks,^FAIL offset MACRO_EARLY SS)

test-check-flat-timing:
	@mkdir -p $(CHECKS)/tests
	@$(call expect_failure,python3 scripts/check_flat_timing.py --run tests/cases/flat_timing_bad,\
		$(CHECKS)/tests/flat_timing.log,check_flat_timing,^FAIL flat timing hold FF)

# The case replaces the RTL top with one whose hresp comes from a register without a reset.
test-check-reset-unknowns:
	@$(call expect_failure,$(call reset_unknowns,tests/cases/xcheck_unreset_top.sv $(sort $(wildcard tb/models/*.v)) \
		tb/zomba_fe_xcheck_tb.sv,$(CHECKS)/tests/xcheck),$(CHECKS)/tests/xcheck.log,xcheck,^XCHECK FAIL)

# The case is a controller that opens its capture for three cycles.
test-check-capture:
	@mkdir -p $(CHECKS)/tests
	@$(call expect_failure,$(call capture_pulses,tests/cases/clock_controller_three_pulses.sv,$(CHECKS)/tests/capture),\
		$(CHECKS)/tests/capture.log,check_capture,^CAPTURE FAIL)

test-own-checks: test-check-hold-area test-check-slvt-share test-check-clocks test-check-flat-timing \
	test-check-reset-unknowns test-check-capture test-skew-schedule-doc

# SKEW SCHEDULE HAND-OFF
# Regenerates the committed document from the clock check's table; SCHEDULE_RUN names the
# commit that built the layout.
SCHEDULE_RUN ?= the current build
skew-schedule: check-clocks
	python3 scripts/skew_schedule_doc.py --schedule $(CHECKS)/skew_schedule.csv --run "$(SCHEDULE_RUN)" \
		--clocks $(CLOCK_RUN) --out doc/skew_schedule.rst

# A flat session that can't time the served paths leaves served_paths.error in place of the
# table and goes on, so that the clock checks still run. The paths are judged here instead.
.PHONY: check-served-paths test-skew-schedule-doc
check-served-paths: measure-clocks
	python3 scripts/skew_schedule_doc.py --check-served --clocks $(CLOCK_RUN)

# Each tests/cases/skew_* case breaks one input of the document, and the generator must stop
# on it. $(1) case, $(2) arguments, $(3) expected message.
skew_doc_case = $(call expect_failure,python3 scripts/skew_schedule_doc.py $(2),$(CHECKS)/tests/$(1).log,$(1),$(3))
skew_schedule_case = $(call skew_doc_case,$(1),--schedule tests/cases/$(1).csv --run "bad input" \
	--clocks tests/cases/skew_served_no_ff --out $(CHECKS)/tests/$(1).rst,$(2))
skew_served_case = $(call skew_doc_case,$(1),--check-served --clocks tests/cases/$(1),$(2))

test-skew-schedule-doc:
	@mkdir -p $(CHECKS)/tests
	@$(call skew_schedule_case,skew_schedule_empty,^FAIL: .*skew_schedule_empty.csv is empty)
	@$(call skew_schedule_case,skew_schedule_missing_column,^FAIL: .*: header is not offset)
	@$(call skew_schedule_case,skew_schedule_missing_group,^FAIL: .*: 0 pins of the register file write clocks)
	@$(call skew_schedule_case,skew_schedule_repeated_pin,^FAIL: .*/rclk listed twice at SS)
	@$(call skew_schedule_case,skew_schedule_unknown_sink,^FAIL: .*: unknown macro clock sink)
	@$(call skew_served_case,skew_served_empty,^FAIL: .*SS/served_paths.csv is empty)
	@$(call skew_served_case,skew_served_malformed,^FAIL: .*line 3: 7 fields)
	@$(call skew_served_case,skew_served_short,^FAIL: .*: 4 hold paths for fakeregfile_32x46/wclk)
	@$(call skew_served_case,skew_served_error,^FAIL: no served paths at SS)
	@$(call skew_served_case,skew_served_no_ff,^FAIL: missing .*/FF/served_paths.csv)

# BENCH UNDER THE SIMULATOR
# The sign-off command runs the bench without the concurrent assertions of the RTL, so every
# bench run is repeated here in the simulator, which checks them. A run passes when it exits
# cleanly and its last line is BENCH PASS.
BENCH_SIM := $(BUILD)/bench_sim
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))

bench-assertions:
	rm -rf $(BENCH_SIM) && mkdir -p $(BENCH_SIM)
	python3 scripts/bench_runs.py design.json files > $(BENCH_SIM)/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_SIM)/files.f; done
	@failed=""; \
	for run in $$(python3 scripts/bench_runs.py design.json runs | tr ' ' ','); do \
		name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
		$(call SIMULATE_CMD,zomba_fe_tb,$(BENCH_SIM)/files.f) $$(echo $$run | tr ',' ' ') +period_ns=0.8889 \
			> $(BENCH_SIM)/$$name.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BENCH_SIM)/$$name.log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "bench run $$run: pass"; \
		else echo "bench run $$run: FAIL (exit $$status, last line: $$last)"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench under the simulator:$$failed"; exit 1; fi; \
	echo "PASS bench under the simulator, assertions on"

# A copy of the path engine whose host reads ignore the write-back: only the assertion on
# same-cycle reads of a written entry sees it, so the simulator run must fail on it.
test-bench-assertions:
	rm -rf $(BENCH_SIM)/bad && mkdir -p $(BENCH_SIM)/bad
	sed 's/^  assign writeback_match = .*/  assign writeback_match = 1'"'"'b0;/' rtl/top/path_engine.sv > $(BENCH_SIM)/bad/path_engine.sv
	cmp -s rtl/top/path_engine.sv $(BENCH_SIM)/bad/path_engine.sv && { echo "the fault was not planted"; exit 1; } || true
	python3 scripts/bench_runs.py design.json files | sed 's|^rtl/top/path_engine.sv$$|$(BENCH_SIM)/bad/path_engine.sv|' \
		> $(BENCH_SIM)/bad/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_SIM)/bad/files.f; done
	@if $(call SIMULATE_CMD,zomba_fe_tb,$(BENCH_SIM)/bad/files.f) +test=host_race +period_ns=0.8889 \
		> $(BENCH_SIM)/bad/run.log 2>&1 && [ "$$(tail -1 $(BENCH_SIM)/bad/run.log)" = "BENCH PASS" ]; then \
		echo "the simulator passed a path engine that reads written entries"; exit 1; \
	else echo "bench under the simulator failed on the planted fault, as it must: $$(grep -m1 -i 'no_read_of_written_entry\|assert' $(BENCH_SIM)/bad/run.log)"; fi
