# LANE PORT PROOFS
# The survivors in the lane's clock gate are compared at the lane's ports, with the datapath's
# products shared and the checks of each config proved beside the outputs, under the rules of
# formal/lane_port_rules.vh. Each proof stops at its own budget, under five minutes: run with
# -j 4. Top 30's proof in the same harness (formal/top_030_sum.toml) needs about ten minutes,
# so it runs only with the other mutant proofs.
LANE_PORT_PROOFS := $(patsubst formal/%.toml,mutant-proof-%,$(sort $(wildcard formal/*_checked.toml)))

.PHONY: mutant-port-proofs test-mutant-port-proofs lane-rules-bench test-lane-rules-bench

mutant-port-proofs: $(LANE_PORT_PROOFS)
	@echo "PASS lane port proofs: every verdict as recorded"

# Caught mutants recorded as equivalent under the same checks and rules must make their proofs
# fail: lane 21 (period_active set at every record, caught by test=reset_host) and lane 6 (bit 8
# of the path sum stuck at 0, caught by test=capture), whose difference needs a record to reach
# the path sum, so the rules admit one.
LANE_PORT_CASES := $(sort $(wildcard formal/bad/*_checked.toml))

test-mutant-port-proofs:
	@mkdir -p $(MUTANT_PROOF_RUN)/bad
	@for case in $(LANE_PORT_CASES); do \
		name=$$(basename $$case .toml); \
		$(call expect_failure,python3 formal/prove.py $$case --work $(MUTANT_PROOF_RUN)/bad,\
			$(MUTANT_PROOF_RUN)/bad/$$name.log,mutant proof $$name,^FAIL $$name: differs); \
	done

# LANE PORT RULES IN THE BENCH
# Every bench run, the extra runs of the top's configuration included, is repeated in the
# simulator with formal/lane_rule_monitor.sv as a second top, which checks the rules that the
# lane's proofs assume at each lane's ports. A run passes when it exits cleanly, prints BENCH PASS
# and ends with the monitor's count of no violations.
LANE_RULES_SIM := $(BUILD)/lane_rules
LANE_RULES_TOPS := zomba_fe_tb lane_rule_monitor

lane_rules_files = python3 scripts/bench_runs.py design.json files > $(1); \
	for model in $(BENCH_MODELS); do echo $$model >> $(1); done; echo formal/lane_rule_monitor.sv >> $(1)

lane-rules-bench:
	rm -rf $(LANE_RULES_SIM) && mkdir -p $(LANE_RULES_SIM)
	$(call lane_rules_files,$(LANE_RULES_SIM)/files.f)
	@failed=""; records=0; \
	for run in $$(python3 scripts/bench_runs.py design.json runs signoff/zomba_fe$(GRADE_SUFFIX).toml | tr ' ' ','); do \
		name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
		$(call SIMULATE_DUMP_CMD,$(LANE_RULES_TOPS),$(LANE_RULES_SIM)/files.f) $$(echo $$run | tr ',' ' ') \
			+period_ns=$(CLK_CORE_PERIOD_NS) > $(LANE_RULES_SIM)/$$name.log 2>&1; status=$$?; \
		count=$$(grep -h "^LANE RULES checked:" $(LANE_RULES_SIM)/$$name.log); \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(LANE_RULES_SIM)/$$name.log \
			&& ! grep -q "LANE RULE FAILED" $(LANE_RULES_SIM)/$$name.log && echo "$$count" | grep -q ", 0 violations$$"; then \
			echo "bench run $$run: pass ($${count#LANE RULES checked: })"; \
			records=$$((records + $$(echo "$$count" | sed 's/^LANE RULES checked: \([0-9]*\) first.*/\1/'))); \
		else echo "bench run $$run: FAIL (exit $$status, $${count:-no count from the monitor})"; \
			grep -m3 "LANE RULE FAILED" $(LANE_RULES_SIM)/$$name.log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL lane port rules in the bench:$$failed"; exit 1; fi; \
	if [ $$records -eq 0 ]; then echo "FAIL lane port rules in the bench: no first record was checked"; exit 1; fi; \
	echo "PASS lane port rules in the bench, $$records first records checked"

# A copy of the lane whose enable register never clears breaks the rule on cfg_enable at a first
# record once a carrier is disabled, so the monitor must fail the commit_edges run on it. A copy
# of the top that drives lane 0's scan_en from scan_mode opens its gates' test pins at the
# capture pulses, so the monitor must fail the capture run on it, which the bench alone passes.
test-lane-rules-bench:
	@rm -rf $(LANE_RULES_SIM)_bad && mkdir -p $(LANE_RULES_SIM)_bad
	@sed 's/^      enable_q <= cfg_enable;/      enable_q <= enable_q | cfg_enable;/' rtl/lane/zomba_lane.sv \
		> $(LANE_RULES_SIM)_bad/zomba_lane.sv
	@cmp -s rtl/lane/zomba_lane.sv $(LANE_RULES_SIM)_bad/zomba_lane.sv && { echo "the fault was not planted"; exit 1; } || true
	@$(call lane_rules_files,$(LANE_RULES_SIM)_bad/files.f)
	@sed -i 's|^rtl/lane/zomba_lane.sv$$|$(LANE_RULES_SIM)_bad/zomba_lane.sv|' $(LANE_RULES_SIM)_bad/files.f
	@grep -qx "$(LANE_RULES_SIM)_bad/zomba_lane.sv" $(LANE_RULES_SIM)_bad/files.f || { echo "the bench's files hold no lane to replace"; exit 1; }
	@$(call expect_failure,$(call SIMULATE_DUMP_CMD,$(LANE_RULES_TOPS),$(LANE_RULES_SIM)_bad/files.f) +test=commit_edges \
		+period_ns=$(CLK_CORE_PERIOD_NS) > $(LANE_RULES_SIM)_bad/sim.log 2>&1 && ! grep -q "LANE RULE FAILED" $(LANE_RULES_SIM)_bad/sim.log; \
		status=$$?; grep -h -m2 "LANE RULE FAILED\|^LANE RULES checked" $(LANE_RULES_SIM)_bad/sim.log; exit $$status,$(strip \
		$(LANE_RULES_SIM)_bad/run.log),lane port rules on a lane whose enable never clears,LANE RULE FAILED: cfg_enable)

	@rm -rf $(LANE_RULES_SIM)_bad_scan && mkdir -p $(LANE_RULES_SIM)_bad_scan
	@sed '/zomba_lane u_lane_0 (/,/);/ s/(scan_en)/(scan_mode)/' rtl/top/zomba_fe.sv > $(LANE_RULES_SIM)_bad_scan/zomba_fe.sv
	@cmp -s rtl/top/zomba_fe.sv $(LANE_RULES_SIM)_bad_scan/zomba_fe.sv && { echo "the fault was not planted"; exit 1; } || true
	@$(call lane_rules_files,$(LANE_RULES_SIM)_bad_scan/files.f)
	@sed -i 's|^rtl/top/zomba_fe.sv$$|$(LANE_RULES_SIM)_bad_scan/zomba_fe.sv|' $(LANE_RULES_SIM)_bad_scan/files.f
	@grep -qx "$(LANE_RULES_SIM)_bad_scan/zomba_fe.sv" $(LANE_RULES_SIM)_bad_scan/files.f || { echo "the bench's files hold no top to replace"; exit 1; }
	@$(call expect_failure,$(call SIMULATE_DUMP_CMD,$(LANE_RULES_TOPS),$(LANE_RULES_SIM)_bad_scan/files.f) +test=capture \
		+period_ns=$(CLK_CORE_PERIOD_NS) > $(LANE_RULES_SIM)_bad_scan/sim.log 2>&1 && ! grep -q "LANE RULE FAILED" $(LANE_RULES_SIM)_bad_scan/sim.log; \
		status=$$?; grep -h -m2 "LANE RULE FAILED\|^LANE RULES checked" $(LANE_RULES_SIM)_bad_scan/sim.log; exit $$status,$(strip \
		$(LANE_RULES_SIM)_bad_scan/run.log),lane port rules on a top whose lane 0 takes scan_mode as scan_en,LANE RULE FAILED: scan_en)
