# COMMIT WRITE AGAINST THE CORE RESET
# The run commit_reset_race sweeps the assertion of rst_core_n across the address and data phases
# of a write of 1 to CTRL, and checks after each release that an ERROR left nothing pending and
# page 0 live, and that an OKAY left the commit pending and page 1 live from the first accepted
# strobe. It runs in the simulator with tb/host_reset_late.sv as a second top, which makes the
# slave's request flops take every fall of the core reset that comes between two hclk edges one
# edge after its response flops, as flops that capture one asynchronous fall apart would. Plain RTL
# simulation loads every flop alike, so only this shows a slave that decides one transfer from two
# views of the reset. A run passes when it exits cleanly, prints BENCH PASS and reports at least
# the falls given with it, one for each core reset of the run.
.PHONY: commit-reset-race test-commit-reset-race

COMMIT_RACE_SIM := $(BUILD)/commit_race
COMMIT_RACE_TOPS := zomba_fe_tb host_reset_late
COMMIT_RACE_FALLS := 49

commit_race_files = python3 scripts/bench_runs.py design.json files > $(1); \
	for model in $(BENCH_MODELS); do echo $$model >> $(1); done; echo tb/host_reset_late.sv >> $(1)

# $(1) folder of the run, which holds files.f. Exits 0 on a passing run only.
commit_race_run = $(call SIMULATE_DUMP_CMD,$(COMMIT_RACE_TOPS),$(1)/files.f) +test=commit_reset_race \
		+period_ns=$(CLK_CORE_PERIOD_NS) > $(1)/run.log 2>&1; status=$$?; \
	falls=$$(sed -n 's/^LATE RESET VIEW: \([0-9]*\) falls.*/\1/p' $(1)/run.log); \
	grep -h "^CHECK FAILED" $(1)/run.log | head -8; grep -h "^ERROR\|^LATE RESET VIEW\|^commit races" $(1)/run.log | head -4; \
	[ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1)/run.log && [ "$${falls:-0}" -ge $(COMMIT_RACE_FALLS) ]

commit-reset-race:
	rm -rf $(COMMIT_RACE_SIM) && mkdir -p $(COMMIT_RACE_SIM)
	$(call commit_race_files,$(COMMIT_RACE_SIM)/files.f)
	@if $(call commit_race_run,$(COMMIT_RACE_SIM)); then \
		echo "PASS commit write against the core reset, the request's flops one edge late: $$falls falls"; \
	else echo "FAIL commit write against the core reset, the request's flops one edge late (exit $$status," \
		"$${falls:-no} falls, last line: $$(tail -1 $(COMMIT_RACE_SIM)/run.log))"; exit 1; fi

# A copy of the top whose slave reads the core reset straight from its synchronizer, as the
# synchronizer asserts it at once, must give an ERROR that leaves a commit behind.
test-commit-reset-race:
	@rm -rf $(COMMIT_RACE_SIM)_bad && mkdir -p $(COMMIT_RACE_SIM)_bad
	@perl -0pe 's/  always_ff \@\(posedge hclk_tree\) begin\n    core_rst_hclk_n <= core_rst_hclk_async_n;\n  end/  assign core_rst_hclk_n = core_rst_hclk_async_n;/' \
		rtl/top/zomba_fe.sv > $(COMMIT_RACE_SIM)_bad/zomba_fe.sv
	@cmp -s rtl/top/zomba_fe.sv $(COMMIT_RACE_SIM)_bad/zomba_fe.sv && { echo "the fault was not planted"; exit 1; } || true
	@$(call commit_race_files,$(COMMIT_RACE_SIM)_bad/files.f)
	@sed -i 's|^rtl/top/zomba_fe.sv$$|$(COMMIT_RACE_SIM)_bad/zomba_fe.sv|' $(COMMIT_RACE_SIM)_bad/files.f
	@grep -qx "$(COMMIT_RACE_SIM)_bad/zomba_fe.sv" $(COMMIT_RACE_SIM)_bad/files.f || { echo "the bench's files hold no top to replace"; exit 1; }
	@$(call expect_failure,$(call commit_race_run,$(COMMIT_RACE_SIM)_bad),$(COMMIT_RACE_SIM)_bad/check.log,$(strip \
		)commit write against the core reset on a top whose slave reads the reset unregistered,^CHECK FAILED .*after the commit race's ERROR)
