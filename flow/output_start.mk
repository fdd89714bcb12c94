# OUTPUT START WITH A LATE SYNCHRONIZER
# The run output_start_slip sweeps sample resets against the end of a period's path sum and
# compares every carrier's outputs with carrier 0's, in order, and the run output_start_pulse
# sweeps short sample reset pulses across the periods under way and holds every carrier to no
# output before the start. Both run in the simulator with tb/lane_sync_late.sv as a second top,
# which makes lane 5's first synchronizer stage for its output FIFO's run flag take every rise one
# clk_core edge late, and with tb/lane_sum_monitor.sv as a third. Plain RTL simulation resolves
# every synchronizer alike, so only this shows a lane that decides a period apart from the others. A run passes when it exits cleanly, prints
# BENCH PASS and reports at least the late rises given with it, one for the power-up release and
# one for each sample reset.
.PHONY: output-start-slip test-output-start-slip

OUTPUT_START_SIM := $(BUILD)/output_start
OUTPUT_START_TOPS := zomba_fe_tb lane_sync_late lane_sum_monitor
OUTPUT_START_RUNS := output_start_slip:21 output_start_pulse:71

output_start_files = python3 scripts/bench_runs.py design.json files > $(1); \
	for model in $(BENCH_MODELS); do echo $$model >> $(1); done; echo tb/lane_sync_late.sv >> $(1); echo tb/lane_sum_monitor.sv >> $(1)

# $(1) folder of the run, which holds files.f, $(2) the run's name, $(3) its least count of late
# rises. Exits 0 on a passing run only.
output_start_run = $(call SIMULATE_DUMP_CMD,$(OUTPUT_START_TOPS),$(1)/files.f) +test=$(2) \
		+period_ns=$(CLK_CORE_PERIOD_NS) > $(1)/$(2).log 2>&1; status=$$?; \
	rises=$$(sed -n 's/^LATE SYNCHRONIZER: lane 5 run flag \([0-9]*\) rises.*/\1/p' $(1)/$(2).log); \
	grep -h "^CHECK FAILED" $(1)/$(2).log | head -8; grep -h "^ERROR\|^LATE SYNCHRONIZER" $(1)/$(2).log | head -4; \
	[ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1)/$(2).log && [ "$${rises:-0}" -ge $(3) ]

output-start-slip:
	rm -rf $(OUTPUT_START_SIM) && mkdir -p $(OUTPUT_START_SIM)
	$(call output_start_files,$(OUTPUT_START_SIM)/files.f)
	@failed=""; for entry in $(OUTPUT_START_RUNS); do \
		run=$${entry%%:*}; least=$${entry##*:}; \
		if $(call output_start_run,$(OUTPUT_START_SIM),$$run,$$least); then \
			echo "pass: $$run with lane 5's run flag late ($$rises late rises)"; \
		else echo "FAIL: $$run with lane 5's run flag late (exit $$status, $${rises:-no} late rises, last line:" \
			"$$(tail -1 $(OUTPUT_START_SIM)/$$run.log))"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL output start with lane 5's run flag late:$$failed"; exit 1; fi; \
	echo "PASS output start with lane 5's run flag late: $$(grep -c '^outputs in order.*0xff alike' \
		$(OUTPUT_START_SIM)/output_start_slip.log) sample resets with every carrier alike"

# A copy of the top whose lanes leave reset without the hold until the start leaves each lane to
# write from the first path sum after its own run flag rises. Lane 5 must then lose a period against
# carrier 0 at some sample reset of the sweep.
test-output-start-slip:
	@rm -rf $(OUTPUT_START_SIM)_bad && mkdir -p $(OUTPUT_START_SIM)_bad
	@sed 's/^  assign lane_rst_core_n = .*/  assign lane_rst_core_n = lane_rst_sync_n;/' rtl/top/zomba_fe.sv > $(OUTPUT_START_SIM)_bad/zomba_fe.sv
	@cmp -s rtl/top/zomba_fe.sv $(OUTPUT_START_SIM)_bad/zomba_fe.sv && { echo "the fault was not planted"; exit 1; } || true
	@$(call output_start_files,$(OUTPUT_START_SIM)_bad/files.f)
	@sed -i 's|^rtl/top/zomba_fe.sv$$|$(OUTPUT_START_SIM)_bad/zomba_fe.sv|' $(OUTPUT_START_SIM)_bad/files.f
	@grep -qx "$(OUTPUT_START_SIM)_bad/zomba_fe.sv" $(OUTPUT_START_SIM)_bad/files.f || { echo "the bench's files hold no top to replace"; exit 1; }
	@$(call expect_failure,$(call output_start_run,$(OUTPUT_START_SIM)_bad,output_start_slip,21),$(OUTPUT_START_SIM)_bad/run.log,$(strip \
		)output start on a top whose lanes start at their own run flags,^CHECK FAILED .*carrier 5: [0-9]* outputs since the order mark)
