# WORKLOAD RATE AT BOTH GRADES
# The workload run at each grade's own clk_core period must pass and print the sample rate. Two
# more runs space the strobes for the other grade's clock, so that the figure is seen to follow
# the strobes and not the clock: 1.2 GHz with the 1.125 GHz pattern must print 65.536, and
# 1.125 GHz with the 1.2 GHz pattern 57.600, under the goal of 61.44. Those two are judged by
# their figure alone.
.PHONY: test-bench-rate

BENCH_RATE := $(BUILD)/bench_rate

# A run: name, clk_core period in ns, clock of the strobe pattern in MHz (own for the run's own),
# figure it must print.
BENCH_RATE_RUNS ?= grade_1125:0.8889:own:61.440 grade_1200:0.83333:own:61.440 \
	pattern_1125_at_1200:0.83333:1125:65.536 pattern_1200_at_1125:0.8889:1200:57.600

test-bench-rate:
	rm -rf $(BENCH_RATE) && mkdir -p $(BENCH_RATE)
	python3 scripts/bench_runs.py design.json files > $(BENCH_RATE)/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(BENCH_RATE)/files.f; done
	@failed=""; \
	for run in $(BENCH_RATE_RUNS); do \
		set -- $$(echo $$run | tr ':' ' '); name=$$1; period=$$2; pattern=$$3; figure=$$4; \
		plusargs="+test=workload"; \
		if [ "$$pattern" != own ]; then plusargs="$$plusargs +pattern_mhz=$$pattern"; fi; \
		$(call SIMULATE_BENCH_CMD,zomba_fe_tb,$(BENCH_RATE)/files.f) $$plusargs +period_ns=$$period \
			> $(BENCH_RATE)/$$name.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BENCH_RATE)/$$name.log); \
		printed=$$(sed -n 's/^FIGURE msps //p' $(BENCH_RATE)/$$name.log); \
		if [ "$$printed" != "$$figure" ]; then \
			echo "bench rate $$name: FAIL, FIGURE msps $${printed:-not printed}, expected $$figure ($$last)"; \
			failed="$$failed $$name"; \
		elif [ "$$pattern" = own ] && { [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; }; then \
			echo "bench rate $$name: FAIL, exit $$status, last line: $$last"; failed="$$failed $$name"; \
		else \
			echo "bench rate $$name: FIGURE msps $$printed as expected, period $$period ns, pattern $$pattern ($$last)"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench rate:$$failed"; exit 1; fi; \
	echo "PASS bench rate: 61.440 at both grades, and the figure follows the strobes"
