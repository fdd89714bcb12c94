# OVERRUN WINDOW AT BOTH GRADES
# Each grade's case with strobes 14.5 ns after the last accepted one must pass at its own clk_core
# period. At the other grade's period its first failed check must be the OVERRUN read after the
# first late strobe, and the run must end with BENCH FAIL: the 1.125 GHz case then sees the strobe
# taken and the 1.2 GHz case sees it counted. Any other first failure, or a run that stops without
# the bench's verdict, fails the target.
.PHONY: test-strobe-grades

STROBE_GRADES := $(BUILD)/strobe_grades

# A run: case, clk_core period in ns, OVERRUN read and expected in the first failed check, or pass.
STROBE_GRADES_RUNS ?= overrun_window_1125:0.8889:pass overrun_window_1200:0.83333:pass \
	overrun_window_1125:0.83333:0x00000000,0x00000001 overrun_window_1200:0.8889:0x00000001,0x00000000

test-strobe-grades:
	rm -rf $(STROBE_GRADES) && mkdir -p $(STROBE_GRADES)
	python3 scripts/bench_runs.py design.json files > $(STROBE_GRADES)/files.f
	for model in $(BENCH_MODELS); do echo $$model >> $(STROBE_GRADES)/files.f; done
	@failed=""; \
	for run in $(STROBE_GRADES_RUNS); do \
		set -- $$(echo $$run | tr ':,' '  '); name=$$1; period=$$2; read=$$3; expected=$$4; \
		log=$(STROBE_GRADES)/$${name}_at_$$period.log; \
		$(call SIMULATE_BENCH_CMD,zomba_fe_tb,$(STROBE_GRADES)/files.f) +test=$$name +period_ns=$$period \
			> $$log 2>&1; status=$$?; \
		last=$$(tail -1 $$log); \
		first=$$(sed -n 's/^CHECK FAILED at [0-9]* ps: //p' $$log | head -1); \
		if [ "$$read" = pass ]; then \
			if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
				echo "strobe grades $$name at $$period ns: pass, $$(grep -h 'compared bit-exact' $$log)"; \
			else \
				echo "strobe grades $$name at $$period ns: FAIL, exit $$status, last line: $$last, $${first:-no failed check}"; \
				failed="$$failed $$name@$$period"; \
			fi; \
		elif [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] && \
			[ "$$first" = "AHB read 0x01c: $$read, expected $$expected under mask 0x0000ffff" ]; then \
			echo "strobe grades $$name at $$period ns: failed as it must, $$first"; \
		else \
			echo "strobe grades $$name at $$period ns: FAIL, expected the OVERRUN read $$read against $$expected first," \
				"got exit $$status, $${first:-no failed check} ($$last)"; \
			failed="$$failed $$name@$$period"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL strobe grades:$$failed"; exit 1; fi; \
	echo "PASS strobe grades: each case passes at its own period and fails on OVERRUN at the other"
