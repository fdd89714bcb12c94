# OUTLINES OF THE TWO GRADES
# The 1.2 GHz grade takes release 1.2's place in the chip, so its LEF views must equal the
# 1.125 GHz grade's in outline, pins and obstruction layers. OUTLINE_REFERENCE_BUILD names the
# other grade's build folder. This target reads the views and does not build them.
.PHONY: compare-outlines test-compare-outlines

OUTLINE_REFERENCE_BUILD ?=
OUTLINE_LEVELS := zomba_lane zomba_fe
OUTLINES := $(BUILD)/outlines

compare-outlines:
	@if [ -z "$(strip $(OUTLINE_REFERENCE_BUILD))" ]; then \
		echo "FAIL outlines: OUTLINE_REFERENCE_BUILD is not set; name the other grade's build folder"; exit 1; fi
	@if [ "$$(realpath -m $(OUTLINE_REFERENCE_BUILD))" = "$$(realpath -m $(BUILD))" ]; then \
		echo "FAIL outlines: OUTLINE_REFERENCE_BUILD is this build folder ($(BUILD))"; exit 1; fi
	@mkdir -p $(OUTLINES)
	@failed=""; \
	for level in $(OUTLINE_LEVELS); do \
		reference=$(OUTLINE_REFERENCE_BUILD)/$$level/views/$$level.lef; \
		candidate=$(BUILD)/$$level/views/$$level.lef; \
		missing=""; \
		for view in $$reference $$candidate; do test -f $$view || missing="$$missing $$view"; done; \
		if [ -n "$$missing" ]; then \
			echo "FAIL $$level: missing$$missing"; failed="$$failed $$level"; continue; fi; \
		python3 scripts/compare_outlines.py --level $$level $$reference $$candidate > $(OUTLINES)/$$level.log 2>&1; \
		status=$$?; cat $(OUTLINES)/$$level.log; \
		if [ $$status -ne 0 ]; then failed="$$failed $$level"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL outlines:$$failed differ from $(OUTLINE_REFERENCE_BUILD) or cannot be compared"; exit 1; fi; \
	echo "PASS outlines: both levels equal those of $(OUTLINE_REFERENCE_BUILD)"

# The moved case differs from the base case in cfg_freq[1] alone.
OUTLINE_TEST := $(BUILD)/outlines_test
OUTLINE_CASE := tests/cases/outline_case.lef

test-compare-outlines:
	@rm -rf $(OUTLINE_TEST) && mkdir -p $(OUTLINE_TEST)
	@python3 scripts/compare_outlines.py --level outline_case $(OUTLINE_CASE) $(OUTLINE_CASE) > $(OUTLINE_TEST)/same.log 2>&1 \
		&& grep -q "^PASS outline_case: 8 pins" $(OUTLINE_TEST)/same.log \
		|| { cat $(OUTLINE_TEST)/same.log; echo "compare_outlines: did not pass a view compared with itself"; exit 1; }
	@cat $(OUTLINE_TEST)/same.log
	@$(call expect_failure,python3 scripts/compare_outlines.py --level outline_case $(OUTLINE_CASE) \
		tests/cases/outline_case_pin_moved.lef,$(OUTLINE_TEST)/pin_moved.log,compare_outlines,^FAIL pin cfg_freq\[1\]: M5 rect (3.552 8.556 3.576 8.64) vs (3.744 8.556 3.768 8.64))
	@test "$$(grep -c '^FAIL pin' $(OUTLINE_TEST)/pin_moved.log)" -eq 1 \
		|| { cat $(OUTLINE_TEST)/pin_moved.log; echo "compare_outlines: reported more than the moved pin"; exit 1; }
