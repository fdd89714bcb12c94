# POWER BY GROUP
# The sign-off command's power check on each level, then the tables by group, by unit and of the
# workload from its folders. With --only power the top's run leaves the lanes out, because it takes
# a lane's power only from a whole passing run of the lane, so the tables add the lane run's figure
# for each copy.
POWER := $(BUILD)/power
POWER_LANE := $(BUILD)/signoff/power_lane
POWER_TOP := $(BUILD)/signoff/power_top
POWER_RUN ?= runs/23

.PHONY: power-signoff power-groups test-power-groups

power-signoff:
	signoff run $(LANE_CONFIG) --only power -j $(JOBS) --out $(POWER_LANE)
	signoff run $(TOP_CONFIG) --only power -j $(JOBS) --out $(POWER_TOP)

# $(1) level, $(2) its sign-off power folder
power_session = mkdir -p $(POWER)/$(1) && POWER_RUN=$(2) POWER_OUT=$(POWER)/$(1) \
	openroad -no_splash -no_init -threads 1 -exit scripts/power_registers.tcl > $(POWER)/$(1)/registers.log 2>&1 \
	&& grep -q "^registers [0-9]" $(POWER)/$(1)/registers.log || { tail -5 $(POWER)/$(1)/registers.log; exit 1; }

power-groups:
	$(call power_session,lane,$(POWER_LANE))
	$(call power_session,top,$(POWER_TOP))
	python3 scripts/power_groups.py --lane $(POWER_LANE) --lane-derived $(POWER)/lane --top $(POWER_TOP) \
		--top-derived $(POWER)/top --settings signoff/zomba_fe$(GRADE_SUFFIX).limits.toml --run $(POWER_RUN) \
		--period-ns $(CLK_CORE_PERIOD_NS) \
		--out $(POWER)/tables.rst

# The case is a power folder whose instance table lacks its total column.
test-power-groups:
	@mkdir -p $(POWER)/tests
	@$(call expect_failure,python3 scripts/power_groups.py --lane tests/cases/power_missing_column \
		--lane-derived tests/cases/power_missing_column --run test --out $(POWER)/tests/tables.rst,$(POWER)/tests/missing_column.log,power_groups,^FAIL power groups: .*instances.tsv has no column total_w)
