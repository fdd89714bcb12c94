# ROLL-IN OF METAL REVISION 1
# The sources now hold the change that release 1.1.1 made in metal. The lane synthesized from
# them must equal the lane of release 1.1.1, synthesized from the patched copy that its tag
# builds. The two name the SATURATE registers differently (stat_clamp and sample_clamp here,
# clamp_written and stat_clamp there), so the proof matches registers by behaviour, not by name.
ROLLIN := $(BUILD)/rollin
ROLLIN_TAG ?= v1.1.1
ROLLIN_BASE_TAG ?= v1.1
ROLLIN_CLOCKS := clk_core smp_clk

.PHONY: rollin-sources rollin-equivalence test-rollin-equivalence FORCE

# RELEASED TREES
# A tag is unpacked into the build folder and builds there with its own make rules, since these
# sources no longer carry the patch. The tree is unpacked again only when the tag moves.
# $(1) tag
define rollin_tree
$(ROLLIN)/$(1)/commit: FORCE
	@mkdir -p $(ROLLIN)/$(1)
	@git -C $(ROOT) rev-parse -q --verify "$(1)^{commit}" > $$@.new || \
		{ rm -f $$@.new; echo "FAIL: tag $(1) is missing from this clone; fetch the release tags"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(ROLLIN)/$(1)/tree/Makefile: $(ROLLIN)/$(1)/commit
	rm -rf $(ROLLIN)/$(1)/tree && mkdir -p $(ROLLIN)/$(1)/tree
	git -C $(ROOT) archive --format=tar $$$$(cat $$<) | tar -x -m -C $(ROLLIN)/$(1)/tree
	@echo "$(1) unpacked in $(ROLLIN)/$(1)/tree"
endef
$(foreach tag,$(ROLLIN_TAG) $(ROLLIN_BASE_TAG),$(eval $(call rollin_tree,$(tag))))

ROLLIN_TREE := $(ROLLIN)/$(ROLLIN_TAG)/tree
ROLLIN_BASE_TREE := $(ROLLIN)/$(ROLLIN_BASE_TAG)/tree

# $(1) tree, $(2) targets
rollin_make = $(MAKE) -C $(1) BUILD=$(1)/build THREADS=$(THREADS) $(2)

# SOURCES
# The patched copy of release 1.1.1 against these sources: the top differs in the ID alone, and
# the lane in the names of the SATURATE registers.
rollin-sources: $(ROLLIN_TREE)/Makefile
	@$(call rollin_make,$(ROLLIN_TREE),rev1-sources) > $(ROLLIN)/sources.log 2>&1 || { tail -5 $(ROLLIN)/sources.log; exit 1; }
	@diff -r -u $(ROLLIN_TREE)/build/rev1/src/rtl $(ROOT)/rtl > $(ROLLIN)/sources.diff.new; [ $$? -le 1 ] || exit 1
	@sed -e 's|$(ROLLIN_TREE)/build/rev1/src/|$(ROLLIN_TAG)/|g' -e 's|$(ROOT)/|head/|g' -e '/^\(---\|+++\) /s/\t.*//' $(ROLLIN)/sources.diff.new \
		> $(ROLLIN)/sources.diff && rm $(ROLLIN)/sources.diff.new
	@cat $(ROLLIN)/sources.diff
	@echo "files that differ from the patched copy of $(ROLLIN_TAG):"; grep -h "^diff " $(ROLLIN)/sources.diff

# PROOF
# Synthesis netlists of both sides, with the same libraries and constraints. The proof runs in the
# real folder, with its inputs one folder below it.
ROLLIN_REFERENCE := $(ROLLIN_TREE)/build/rev1/zomba_lane/synth/zomba_lane.v
ROLLIN_BASE_LANE := $(ROLLIN_BASE_TREE)/build/zomba_lane/synth/zomba_lane.v

# $(1) run folder, $(2) reference netlist, $(3) netlist under proof
define rollin_proof
for file in $(2) $(3); do test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; done && \
rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/reference.v && cp $(3) $(1)/in/netlist.v && \
sed -e 's|@TOP@|zomba_lane|g' -e "s|@LIBS@|$(foreach lib,$(SS_LIBS),'$(lib)',)|" \
	-e "s|@CLOCKS@|$(foreach clock,$(ROLLIN_CLOCKS),'$(clock)',)|" -e 's|,]|]|g' -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@BUDGET@|$(EQ_BUDGET)|' $(EQUIVALENCE_SETTLED_JOB_TEMPLATE) > $(1)/job.yaml && \
cd -P $(1) && { $(EQUIVALENCE_CMD) job.yaml > run.log 2>&1 || \
	{ status=$$?; tail -12 run.log; echo "FAIL: $(3) not proved equal to $(2) (exit $$status)"; exit 1; }; } && \
tail -3 run.log && echo "PASS: $(3) proved equal to $(2)"
endef

rollin-equivalence: $(ROLLIN_TREE)/Makefile $(LANE)/synth/zomba_lane.v
	@echo "synthesis: zomba_lane of $(ROLLIN_TAG), patched copy"
	@$(call rollin_make,$(ROLLIN_TREE),rev1-synth) > $(ROLLIN)/reference.log 2>&1 || { tail -20 $(ROLLIN)/reference.log; exit 1; }
	@echo "equivalence: zomba_lane against the lane of $(ROLLIN_TAG)"
	@$(call rollin_proof,$(ROLLIN)/equivalence,$(ROLLIN_REFERENCE),$(LANE)/synth/zomba_lane.v)

# The lane of release 1.1 sets SATURATE for a dropped sample, so the proof must fail on its
# SATURATE flag.
ROLLIN_FAULT = $(call EQUIVALENCE_DIFFERENCE,stat_clamp)

test-rollin-equivalence: $(ROLLIN_TREE)/Makefile $(ROLLIN_BASE_TREE)/Makefile
	@test -n "$(strip $(ROLLIN_FAULT))" || { echo "FAIL: no pattern for a differing output"; exit 1; }
	@$(call rollin_make,$(ROLLIN_TREE),rev1-synth) > $(ROLLIN)/reference.log 2>&1 || { tail -20 $(ROLLIN)/reference.log; exit 1; }
	@echo "synthesis: zomba_lane of $(ROLLIN_BASE_TAG)"
	@$(call rollin_make,$(ROLLIN_BASE_TREE),lane-synth) > $(ROLLIN)/base.log 2>&1 || { tail -20 $(ROLLIN)/base.log; exit 1; }
	@$(call expect_failure,$(call rollin_proof,$(ROLLIN)/base_equivalence,$(ROLLIN_REFERENCE),$(ROLLIN_BASE_LANE)),\
		$(ROLLIN)/base_equivalence.log,roll-in proof on the lane of $(ROLLIN_BASE_TAG),$(ROLLIN_FAULT))
