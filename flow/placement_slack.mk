# SLACK BY UNIT AT PLACEMENT
# Every endpoint's setup slack at SS on the placed lane and top, with estimated wires, sorted
# into classes and units. The placed databases must exist: this target does not build them.
PLACEMENT_SLACK := $(BUILD)/placement_slack

.PHONY: placement-slack

placement-slack:
	@for db in $(LANE)/place/zomba_lane.odb $(TOP)/place/zomba_fe.odb; do \
		test -f $$db || { echo "FAIL placement slack: $$db is missing; run make top-place first"; exit 1; }; done
	@mkdir -p $(PLACEMENT_SLACK)/lane $(PLACEMENT_SLACK)/top
	@$(call layout_env,zomba_lane,$(PLACEMENT_SLACK)/lane,$(LANE_SDC),$(SS_LIBS),$(LANE_LEFS),,$(LANE)/place/zomba_lane.odb) \
		$(LAYOUT_CMD) -log $(PLACEMENT_SLACK)/lane/slack.log scripts/endpoint_slack.tcl > /dev/null
	@$(call layout_env,zomba_fe,$(PLACEMENT_SLACK)/top,$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),,$(TOP)/place/zomba_fe.odb) \
		$(LAYOUT_CMD) -log $(PLACEMENT_SLACK)/top/slack.log scripts/endpoint_slack.tcl > /dev/null
	python3 scripts/slack_by_unit.py --level lane --endpoints $(PLACEMENT_SLACK)/lane/endpoints.tsv \
		--title "Lane at $(CLK_CORE_PERIOD_PS) ps" --out $(PLACEMENT_SLACK)/lane/slack.rst
	python3 scripts/slack_by_unit.py --level top --endpoints $(PLACEMENT_SLACK)/top/endpoints.tsv \
		--title "Top at $(CLK_CORE_PERIOD_PS) ps" --out $(PLACEMENT_SLACK)/top/slack.rst
