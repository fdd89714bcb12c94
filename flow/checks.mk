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
mkdir -p $(2) && printf '%s\n' $(abspath $(1)) > $(2)/files.f && \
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
# Regenerates the committed document of the grade from the clock check's table; SCHEDULE_RUN
# names the commit that built the layout.
SCHEDULE_RUN ?= the current build
skew-schedule: check-clocks
	python3 scripts/skew_schedule_doc.py --schedule $(CHECKS)/skew_schedule.csv --run "$(SCHEDULE_RUN)" \
		--clocks $(CLOCK_RUN) --out doc/skew_schedule$(GRADE_SUFFIX).rst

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
# bench run, the extra runs of the top's configuration included, is repeated here in the
# simulator, which checks them, with tb/lane_sum_monitor.sv beside the bench. A run passes when it
# exits cleanly, prints BENCH PASS and the monitor has checked path sums and found none refused.
BENCH_SIM := $(BUILD)/bench_sim
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_TOPS := zomba_fe_tb lane_sum_monitor

# $(1) file list, $(2) run's plusargs, $(3) log. Exits 0 on a passing run only.
bench_monitored_run = $(call SIMULATE_DUMP_CMD,$(BENCH_TOPS),$(1)) $(2) +period_ns=$(CLK_CORE_PERIOD_NS) > $(3) 2>&1 \
	&& grep -qx "BENCH PASS" $(3) && grep -q "^LANE SUM MONITOR: [1-9][0-9]* path sums checked in 8 lanes, 0 refused" $(3)

bench-assertions:
	rm -rf $(BENCH_SIM) && mkdir -p $(BENCH_SIM)
	python3 scripts/bench_runs.py design.json files > $(BENCH_SIM)/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_SIM)/files.f; done
	echo tb/lane_sum_monitor.sv >> $(BENCH_SIM)/files.f
	@failed=""; \
	for run in $$(python3 scripts/bench_runs.py design.json runs $(TOP_CONFIG) | tr ' ' ','); do \
		name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
		if $(call bench_monitored_run,$(BENCH_SIM)/files.f,$$(echo $$run | tr ',' ' '),$(BENCH_SIM)/$$name.log); then \
			echo "bench run $$run: pass, $$(grep -o '[0-9]* path sums checked' $(BENCH_SIM)/$$name.log)"; \
		else echo "bench run $$run: FAIL (last lines: $$(tail -2 $(BENCH_SIM)/$$name.log | tr '\n' ' '))"; \
			failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench under the simulator:$$failed"; exit 1; fi; \
	echo "PASS bench under the simulator, assertions on"

# A copy of the path engine whose host reads ignore the write-back: only the assertion on
# same-cycle reads of a written entry sees it, so the simulator run must fail on it. The bad
# inputs run in folders of their own, since bench-assertions empties its folder first.
BENCH_SIM_BAD := $(BUILD)/bench_sim_bad

test-bench-assertions:
	rm -rf $(BENCH_SIM_BAD)/path_engine && mkdir -p $(BENCH_SIM_BAD)/path_engine
	sed 's/^  assign writeback_match = .*/  assign writeback_match = 1'"'"'b0;/' rtl/top/path_engine.sv \
		> $(BENCH_SIM_BAD)/path_engine/path_engine.sv
	cmp -s rtl/top/path_engine.sv $(BENCH_SIM_BAD)/path_engine/path_engine.sv && { echo "the fault was not planted"; exit 1; } || true
	python3 scripts/bench_runs.py design.json files | sed 's|^rtl/top/path_engine.sv$$|$(BENCH_SIM_BAD)/path_engine/path_engine.sv|' \
		> $(BENCH_SIM_BAD)/path_engine/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_SIM_BAD)/path_engine/files.f; done
	@if $(call SIMULATE_CMD,zomba_fe_tb,$(BENCH_SIM_BAD)/path_engine/files.f) +test=host_race +period_ns=$(CLK_CORE_PERIOD_NS) \
		> $(BENCH_SIM_BAD)/path_engine/run.log 2>&1 && [ "$$(tail -1 $(BENCH_SIM_BAD)/path_engine/run.log)" = "BENCH PASS" ]; then \
		echo "the simulator passed a path engine that reads written entries"; exit 1; \
	else echo "bench under the simulator failed on the planted fault, as it must: $$(grep -m1 -i 'no_read_of_written_entry\|assert' \
		$(BENCH_SIM_BAD)/path_engine/run.log)"; fi

# A copy of the top whose lanes leave reset without the hold until the start: the lanes' path sums
# of the periods under way meet FIFOs still in reset, which the monitor must report.
test-lane-sum-monitor:
	@rm -rf $(BENCH_SIM_BAD)/no_hold && mkdir -p $(BENCH_SIM_BAD)/no_hold
	@sed 's/^  assign lane_rst_core_n = .*/  assign lane_rst_core_n = lane_rst_sync_n;/' rtl/top/zomba_fe.sv > $(BENCH_SIM_BAD)/no_hold/zomba_fe.sv
	@cmp -s rtl/top/zomba_fe.sv $(BENCH_SIM_BAD)/no_hold/zomba_fe.sv && { echo "the fault was not planted"; exit 1; } || true
	@python3 scripts/bench_runs.py design.json files | sed 's|^rtl/top/zomba_fe.sv$$|$(BENCH_SIM_BAD)/no_hold/zomba_fe.sv|' \
		> $(BENCH_SIM_BAD)/no_hold/files.f
	@grep -qx "$(BENCH_SIM_BAD)/no_hold/zomba_fe.sv" $(BENCH_SIM_BAD)/no_hold/files.f || { echo "the bench's files hold no top to replace"; exit 1; }
	@for model in $(BENCH_MODELS) tb/lane_sum_monitor.sv; do echo $$model >> $(BENCH_SIM_BAD)/no_hold/files.f; done
	@$(call expect_failure,$(call bench_monitored_run,$(BENCH_SIM_BAD)/no_hold/files.f,+test=output_start_pulse,$(strip \
		)$(BENCH_SIM_BAD)/no_hold/sim.log) || { grep -m2 "finds its FIFO refusing it" $(BENCH_SIM_BAD)/no_hold/sim.log; exit 1; },$(strip \
		)$(BENCH_SIM_BAD)/no_hold/run.log,lane sum monitor,finds its FIFO refusing it)

# The output FIFO of release 1.1 also sets SATURATE for a saturated sample dropped on a full
# FIFO, so the limits run, which drops saturated samples on carrier 7, must fail on it.
SATURATE_CASE := tests/cases/output_fifo_saturate_dropped.sv

.PHONY: test-bench-saturate test-lane-sum-monitor
test-bench-saturate:
	@rm -rf $(BENCH_SIM_BAD)/saturate && mkdir -p $(BENCH_SIM_BAD)/saturate
	@python3 scripts/bench_runs.py design.json files | sed 's|^rtl/lane/output_fifo.sv$$|$(SATURATE_CASE)|' \
		> $(BENCH_SIM_BAD)/saturate/files.f
	@grep -qx "$(SATURATE_CASE)" $(BENCH_SIM_BAD)/saturate/files.f || { echo "the bench's files hold no output FIFO to replace"; exit 1; }
	@for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_SIM_BAD)/saturate/files.f; done
	@$(call expect_failure,$(call SIMULATE_CMD,zomba_fe_tb,$(BENCH_SIM_BAD)/saturate/files.f) +test=limits +period_ns=$(CLK_CORE_PERIOD_NS) \
		> $(BENCH_SIM_BAD)/saturate/sim.log 2>&1 && [ "$$(tail -1 $(BENCH_SIM_BAD)/saturate/sim.log)" = "BENCH PASS" ]; \
		status=$$?; grep -h "^saturated outputs\|CHECK FAILED" $(BENCH_SIM_BAD)/saturate/sim.log; exit $$status,$(strip \
		$(BENCH_SIM_BAD)/saturate/run.log),limits run on the output FIFO of release 1.1,SATURATE set by saturated outputs dropped)

# MACRO CLOCK TRIM TRIAL
# A scratch copy of the ECO stage's top gets one cell of the macro clock branch resized, so that
# the pins behind it leave the plan, and the trim stage runs on it. The trial reads the ECO
# stage's and the lane's files as they are and has no rule that could rebuild them.
.PHONY: top-trim-trial
TRIM_TRIAL := $(TOP)/trim_trial
TRIM_TRIAL_INPUTS = $(TOP)/eco/zomba_fe.odb $(TOP)/eco/zomba_fe.v $(TOP)/eco/zomba_fe.spef $(LANE)/final/zomba_lane.v \
	$(LANE)/final/slow.spef $(LANE)/final/fast.spef $(LANE_VIEW_LIBS)

# Errors against plan (ps) of the pushed pins, then the worst of each pin at SS or FF, before the
# push, after it and after the trim. $(1) trial folder.
define trim_trial_table
awk -F, -v limit=10 -v push=15 -v minimum=4 -v rows=76 ' \
	function size(value) { return value < 0 ? -value : value } \
	FILENAME ~ /pushed_pins/ { order[++count] = $$1; next } \
	FNR == 1 { stage++; next } \
	{ error[$$2, $$3, stage] = $$6; pins[$$2] = 1; read[stage]++ } \
	END { \
		for (s = 1; s <= 3; s++) if (read[s] != rows) { printf "FAIL trim trial: table %d has %d rows, not %d\n", s, read[s], rows; exit 1 } \
		printf "%-58s %7s %7s %7s %7s %7s %7s\n", "pushed pin", "SS eco", "pushed", "trimmed", "FF eco", "pushed", "trimmed"; \
		for (i = 1; i <= count; i++) { \
			p = order[i]; \
			printf "%-58s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f\n", p, error[p, "SS", 1], error[p, "SS", 2], error[p, "SS", 3], \
				error[p, "FF", 1], error[p, "FF", 2], error[p, "FF", 3]; \
			if (size(error[p, "SS", 2]) >= push) far++; \
		} \
		printf "\n%-58s %7s %7s %7s\n", "pin, worst error at SS or FF", "eco", "pushed", "trimmed"; \
		for (p in pins) { \
			line = sprintf("%-58s", p); \
			for (s = 1; s <= 3; s++) { \
				w = size(error[p, "SS", s]) > size(error[p, "FF", s]) ? size(error[p, "SS", s]) : size(error[p, "FF", s]); \
				line = line sprintf(" %7.1f", w); \
				if (w > worst[s]) { worst[s] = w; where[s] = p } \
			} \
			print line | "sort"; \
		} \
		close("sort"); \
		printf "\npins pushed %d ps or more at SS: %d of %d\n", push, far, count; \
		printf "worst error: %.1f ps before the push, %.1f ps after it, %.1f ps after the trim (%s)\n", worst[1], worst[2], worst[3], where[3]; \
		if (far < minimum) { printf "FAIL trim trial: fewer than %d pins pushed %d ps off plan at SS\n", minimum, push; exit 1 } \
		if (worst[3] > limit) { printf "FAIL trim trial: a pin is %.1f ps off plan after the trim (limit %d ps)\n", worst[3], limit; exit 1 } \
		printf "PASS trim trial: every pin within %d ps of plan after the trim\n", limit \
	}' $(1)/push/pushed_pins.txt $(1)/eco.csv $(1)/pushed.csv $(1)/trimmed.csv
endef

top-trim-trial:
	@for file in $(TRIM_TRIAL_INPUTS); do test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; done
	rm -rf $(TRIM_TRIAL) && mkdir -p $(TRIM_TRIAL)/eco $(TRIM_TRIAL)/push $(TRIM_TRIAL)/pushed $(TRIM_TRIAL)/trim \
		$(TRIM_TRIAL)/trimmed
	@$(call flat_clocks,$(TRIM_TRIAL)/eco,$(TOP)/eco/zomba_fe.v,$(TOP)/eco/zomba_fe.spef,$(LANE)/final/zomba_lane.v,$(strip \
		$(LANE)/final/$$rc.spef),routed,routed)
	@python3 scripts/check_clocks.py --run $(TRIM_TRIAL)/eco --schedule $(TRIM_TRIAL)/eco.csv > $(TRIM_TRIAL)/eco.txt || true
	@echo "layout: zomba_fe trim trial, branch cell resized"
	@$(call top_backend_env,$(TRIM_TRIAL)/push,$(TOP_SDC),$(TOP)/eco/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		$(LAYOUT_CMD) -log $(TRIM_TRIAL)/push/push.log flow/trim_trial.tcl > /dev/null
	@cat $(TRIM_TRIAL)/push/push.figures.rpt
	@$(call flat_clocks,$(TRIM_TRIAL)/pushed,$(TRIM_TRIAL)/push/zomba_fe.v,$(TRIM_TRIAL)/push/zomba_fe.spef,$(strip \
		$(LANE)/final/zomba_lane.v),$(LANE)/final/$$rc.spef,routed,routed)
	@python3 scripts/check_clocks.py --run $(TRIM_TRIAL)/pushed --schedule $(TRIM_TRIAL)/pushed.csv \
		> $(TRIM_TRIAL)/pushed.txt || true
	@echo "layout: zomba_fe trim trial, trim"
	@$(call top_backend_env,$(TRIM_TRIAL)/trim,$(TOP_SDC),$(TRIM_TRIAL)/push/zomba_fe.odb,,slow fast,$(TOP_SHIFT_SDC)) \
		TRIM_TABLE=$(TRIM_TRIAL)/pushed.csv $(LAYOUT_CMD) -log $(TRIM_TRIAL)/trim/trim.log flow/trim.tcl > /dev/null
	@cat $(TRIM_TRIAL)/trim/trim.figures.rpt
	@$(call flat_clocks,$(TRIM_TRIAL)/trimmed,$(TRIM_TRIAL)/trim/zomba_fe.v,$(TRIM_TRIAL)/trim/zomba_fe.spef,$(strip \
		$(LANE)/final/zomba_lane.v),$(LANE)/final/$$rc.spef,routed,routed)
	@python3 scripts/check_clocks.py --run $(TRIM_TRIAL)/trimmed --schedule $(TRIM_TRIAL)/trimmed.csv \
		> $(TRIM_TRIAL)/trimmed.txt || true
	@for stage in eco pushed trimmed; do echo "$$stage:"; grep -h "offset" $(TRIM_TRIAL)/$$stage.txt; done
	@$(call trim_trial_table,$(TRIM_TRIAL)) > $(TRIM_TRIAL)/table.txt; status=$$?; cat $(TRIM_TRIAL)/table.txt; exit $$status

# METAL-ONLY ECO
# A change of wiring alone, from a list in eco/, on a copy of the routed lane: spare cells are
# wired in, only the changed nets are routed again, and the frozen check compares the result
# with the copied start. The targets read the final stage's files as they are and have no
# rule that could rebuild them.
.PHONY: lane-metal-eco-trial test-lane-metal-eco-moved
METAL_ECO := $(LANE)/metal_eco
METAL_ECO_CHANGES ?= eco/zomba_lane_trial.tcl
METAL_ECO_MOVED_CHANGES ?= eco/zomba_lane_trial_moved.tcl
METAL_ECO_START_FILES = $(LANE)/final/zomba_lane.odb $(LANE)/final/zomba_lane.def $(LANE)/final/zomba_lane.v \
	$(LANE)/final/slow.spef $(LANE)/final/fast.spef

# $(1) stage folder, $(2) change list
define metal_eco_change
@for file in $(METAL_ECO_START_FILES); do test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; done
mkdir -p $(METAL_ECO)/start && cp $(METAL_ECO_START_FILES) $(METAL_ECO)/start/
rm -rf $(METAL_ECO)/$(1) && mkdir -p $(METAL_ECO)/$(1)
@echo "layout: zomba_lane metal-only change, $(1)"
@$(call backend_env,$(METAL_ECO)/$(1),$(LANE_SDC),$(METAL_ECO)/start/zomba_lane.odb,$(METAL_ECO)/start,slow fast,$(LANE_SHIFT_SDC)) \
	ECO_CHANGES=$(2) $(LAYOUT_CMD) -log $(METAL_ECO)/$(1)/metal_eco.log flow/metal_eco.tcl > /dev/null \
	|| { grep -h "CHECK FAILED\|ERROR\|^Error" $(METAL_ECO)/$(1)/metal_eco.log | head -5; exit 1; }
@cat $(METAL_ECO)/$(1)/metal_eco.figures.rpt
endef

# $(1) stage folder, $(2) suffix of the report folder
metal_eco_signoff = signoff run signoff/zomba_lane_metal_eco.toml --only frozen -v -j $(JOBS) -D build=$(BUILD) \
	-D stage=$(1) --out $(BUILD)/signoff/metal_eco$(2)

lane-metal-eco-trial:
	$(call metal_eco_change,trial,$(METAL_ECO_CHANGES))
	@mkdir -p $(BUILD)/signoff
	@$(call metal_eco_signoff,trial,) > $(BUILD)/signoff/metal_eco.log 2>&1; status=$$?; \
	cat $(BUILD)/signoff/metal_eco.log; \
	[ $$status -eq 0 ] && grep -q "^PASS  *frozen" $(BUILD)/signoff/metal_eco.log

# The variant also moves one cell by a site: the frozen check must fail on base_layers.
test-lane-metal-eco-moved:
	$(call metal_eco_change,moved,$(METAL_ECO_MOVED_CHANGES))
	@mkdir -p $(BUILD)/signoff
	@$(call expect_failure,$(call metal_eco_signoff,moved,_moved),$(BUILD)/signoff/metal_eco_moved.log,\
		frozen check,fail base_layers)

# MUTANT PROOFS
# Every survivor of the mutant draws is compared with its RTL by an unbounded proof, one config
# in formal/ each. The config records the verdict that the proof must reach, so an undecided
# proof passes only where the config records it as undecided. Each proof runs on one core and
# stops at its own budget: run with -j 4.
MUTANT_PROOF_RUN := $(BUILD)/formal
MUTANT_PROOFS := $(patsubst formal/%.toml,mutant-proof-%,$(sort $(wildcard formal/*.toml)))

.PHONY: mutant-proofs test-mutant-proofs $(MUTANT_PROOFS)

mutant-proofs: $(MUTANT_PROOFS)
	@echo "PASS mutant proofs: every verdict as recorded"

$(MUTANT_PROOFS): mutant-proof-%:
	@mkdir -p $(MUTANT_PROOF_RUN)
	@python3 formal/prove.py formal/$*.toml --work $(MUTANT_PROOF_RUN) > $(MUTANT_PROOF_RUN)/$*.log 2>&1; \
		status=$$?; cat $(MUTANT_PROOF_RUN)/$*.log; exit $$status

# The cases in formal/bad are mutants that the bench catches, recorded as equivalent: each
# proof must find the difference and fail.
MUTANT_PROOF_CASES := $(sort $(wildcard formal/bad/*.toml))

test-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_RUN)/bad
	@for case in $(MUTANT_PROOF_CASES); do \
		name=$$(basename $$case .toml); \
		$(call expect_failure,python3 formal/prove.py $$case --work $(MUTANT_PROOF_RUN)/bad,\
			$(MUTANT_PROOF_RUN)/bad/$$name.log,mutant proof $$name,^FAIL $$name: differs); \
	done
