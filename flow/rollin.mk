# ROLL-IN OF METAL REVISION 1
# Commit 89a9837 put the change that release 1.1.1 made in metal into the sources. The lane
# synthesized from that commit must equal the lane of release 1.1.1, synthesized from the patched
# copy that its commit builds. The two name the SATURATE registers differently (stat_clamp and
# sample_clamp in the sources, clamp_written and stat_clamp in the copy), so the proof matches
# registers by behaviour, not by name. Release 1.2 then changed the lane's cycle timing (clock
# gates, and an output FIFO word written one edge after its pointer), so later sources are not
# held to the lane of 1.1.1.
ROLLIN := $(BUILD)/rollin
ROLLIN_CLOCKS := clk_core smp_clk

# Clones carry no tags, so the releases are named by their full commit hashes.
# release 1.1.1
ROLLIN_COMMIT ?= 3de1206786323666b8533c31e482829f2ee3f274
# release 1.1
ROLLIN_BASE_COMMIT ?= fc5bf229ab096c39bd60b9ebd50b07eefef75a7c
# the roll-in on the base of release 1.2
ROLLIN_SOURCES_COMMIT ?= 89a9837d5957d0d82482402d9f626b7547ce23f5

.PHONY: rollin-sources rollin-equivalence test-rollin-equivalence FORCE

# RELEASED TREES
# A release's commit is unpacked into the build folder and builds there with its own make rules,
# since these sources no longer carry the patch. The tree is unpacked again only when the commit
# changes. The hash is peeled to a commit, because rev-parse accepts any full hash as it stands,
# even one that the clone lacks.
# $(1) release, $(2) commit
define rollin_tree
$(ROLLIN)/$(1)/commit: FORCE
	@mkdir -p $(ROLLIN)/$(1)
	@git -C $(ROOT) rev-parse -q --verify "$(2)^{commit}" > $$@.new || \
		{ rm -f $$@.new; echo "FAIL: commit $(2) of release $(1) is missing from this clone; fetch the full history of main (git fetch --unshallow)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(ROLLIN)/$(1)/tree/Makefile: $(ROLLIN)/$(1)/commit
	rm -rf $(ROLLIN)/$(1)/tree && mkdir -p $(ROLLIN)/$(1)/tree
	git -C $(ROOT) archive --format=tar $$$$(cat $$<) | tar -x -m -C $(ROLLIN)/$(1)/tree
	@echo "release $(1), commit $$$$(cat $$<), unpacked in $(ROLLIN)/$(1)/tree"
endef
$(eval $(call rollin_tree,1.1.1,$(ROLLIN_COMMIT)))
$(eval $(call rollin_tree,1.1,$(ROLLIN_BASE_COMMIT)))
$(eval $(call rollin_tree,roll-in,$(ROLLIN_SOURCES_COMMIT)))

ROLLIN_TREE := $(ROLLIN)/1.1.1/tree
ROLLIN_BASE_TREE := $(ROLLIN)/1.1/tree
ROLLIN_SOURCES_TREE := $(ROLLIN)/roll-in/tree

# $(1) tree, $(2) targets
rollin_make = $(MAKE) -C $(1) BUILD=$(1)/build THREADS=$(THREADS) $(2)

# SOURCES
# The patched copy of release 1.1.1 against the roll-in commit: the top differs in the ID alone,
# and the lane in the names of the SATURATE registers.
rollin-sources: $(ROLLIN_TREE)/Makefile $(ROLLIN_SOURCES_TREE)/Makefile
	@$(call rollin_make,$(ROLLIN_TREE),rev1-sources) > $(ROLLIN)/sources.log 2>&1 || { tail -5 $(ROLLIN)/sources.log; exit 1; }
	@diff -r -u $(ROLLIN_TREE)/build/rev1/src/rtl $(ROLLIN_SOURCES_TREE)/rtl > $(ROLLIN)/sources.diff.new; [ $$? -le 1 ] || exit 1
	@sed -e 's|$(ROLLIN_TREE)/build/rev1/src/|1.1.1/|g' -e 's|$(ROLLIN_SOURCES_TREE)/|roll-in/|g' -e '/^\(---\|+++\) /s/\t.*//' $(ROLLIN)/sources.diff.new \
		> $(ROLLIN)/sources.diff && rm $(ROLLIN)/sources.diff.new
	@cat $(ROLLIN)/sources.diff
	@echo "files that differ from the patched copy of release 1.1.1:"; grep -h "^diff " $(ROLLIN)/sources.diff

# PROOF
# Synthesis netlists of both sides, with the same libraries and constraints. The proof runs in the
# real folder, with its inputs one folder below it.
ROLLIN_REFERENCE := $(ROLLIN_TREE)/build/rev1/zomba_lane/synth/zomba_lane.v
ROLLIN_BASE_LANE := $(ROLLIN_BASE_TREE)/build/zomba_lane/synth/zomba_lane.v
ROLLIN_SOURCES_LANE := $(ROLLIN_SOURCES_TREE)/build/zomba_lane/synth/zomba_lane.v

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

rollin-equivalence: $(ROLLIN_TREE)/Makefile $(ROLLIN_SOURCES_TREE)/Makefile
	@echo "synthesis: zomba_lane of release 1.1.1, patched copy"
	@$(call rollin_make,$(ROLLIN_TREE),rev1-synth) > $(ROLLIN)/reference.log 2>&1 || { tail -20 $(ROLLIN)/reference.log; exit 1; }
	@echo "synthesis: zomba_lane of the roll-in commit"
	@$(call rollin_make,$(ROLLIN_SOURCES_TREE),lane-synth) > $(ROLLIN)/sources_synth.log 2>&1 || { tail -20 $(ROLLIN)/sources_synth.log; exit 1; }
	@echo "equivalence: zomba_lane of the roll-in commit against the lane of release 1.1.1"
	@$(call rollin_proof,$(ROLLIN)/equivalence,$(ROLLIN_REFERENCE),$(ROLLIN_SOURCES_LANE))

# The lane of release 1.1 sets SATURATE for a dropped sample, so the proof must fail on its
# SATURATE flag.
ROLLIN_FAULT = $(call EQUIVALENCE_DIFFERENCE,stat_clamp)

test-rollin-equivalence: $(ROLLIN_TREE)/Makefile $(ROLLIN_BASE_TREE)/Makefile
	@test -n "$(strip $(ROLLIN_FAULT))" || { echo "FAIL: no pattern for a differing output"; exit 1; }
	@$(call rollin_make,$(ROLLIN_TREE),rev1-synth) > $(ROLLIN)/reference.log 2>&1 || { tail -20 $(ROLLIN)/reference.log; exit 1; }
	@echo "synthesis: zomba_lane of release 1.1"
	@$(call rollin_make,$(ROLLIN_BASE_TREE),lane-synth) > $(ROLLIN)/base.log 2>&1 || { tail -20 $(ROLLIN)/base.log; exit 1; }
	@$(call expect_failure,$(call rollin_proof,$(ROLLIN)/base_equivalence,$(ROLLIN_REFERENCE),$(ROLLIN_BASE_LANE)),\
		$(ROLLIN)/base_equivalence.log,roll-in proof on the lane of release 1.1,$(ROLLIN_FAULT))
