# METAL REVISION 1
# Release 1.1.1 changes the SATURATE rule in metal only, on the base layers of release 1.1.
# rtl/, the model and the bench stay as released, so that make rebuilds the 1.1 databases.
# Their changes are a patch, applied here to a copy in the build folder.
REV1 := $(BUILD)/rev1
REV1_SRC := $(REV1)/src
REV1_PATCH := eco/metal_rev1.patch
REV1_BASE_FILES := $(sort $(wildcard rtl/*/*.sv model/*.py tb/*.sv tb/models/*.v tests/cases/*.hex) \
	design.json designs/zomba_lane.json)

.PHONY: rev1-sources rev1-synth

$(REV1)/sources.sha: FORCE $(REV1_PATCH) $(REV1_BASE_FILES)
	$(call update_stamp,)

# The copy's list holds every file with its hash, so that the stages below rerun only when a
# patched file changes.
$(REV1_SRC)/files.sha: $(REV1)/sources.sha
	rm -rf $(REV1_SRC) && mkdir -p $(REV1_SRC)
	cp --parents $(REV1_BASE_FILES) $(REV1_SRC)/
	patch -p1 -s -N -d $(REV1_SRC) < $(REV1_PATCH)
	@if find $(REV1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "FAIL: the patch left rejects"; exit 1; fi
	cd $(REV1_SRC) && find . -type f ! -name files.sha | LC_ALL=C sort | xargs sha256sum > files.sha.new && mv files.sha.new files.sha

rev1-sources: $(REV1_SRC)/files.sha

# SYNTHESIS OF THE PATCHED COPY
# Its netlist is the reference of the changed layouts. It is never placed.
REV1_LANE := $(REV1)/zomba_lane
REV1_TOP := $(REV1)/zomba_fe
REV1_LANE_SOURCES := $(addprefix $(REV1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)))
REV1_TOP_SOURCES := $(addprefix $(REV1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/zomba_lane.sv)

$(REV1_LANE)/synth/inputs.sha: FORCE $(REV1_SRC)/files.sha $(LANE_SDC) tools/synth.tcl tools/tools.mk flow/cell_count.py
	$(call update_stamp,$(SS_LIBS) $(DONT_USE) $(REV1_LANE_SOURCES))

$(REV1_LANE)/synth/zomba_lane.v: $(REV1_LANE)/synth/inputs.sha
	rm -rf $(REV1_LANE)/synth/stages
	@echo "synthesis: zomba_lane, metal revision 1"
	@$(call synth_env,zomba_lane,$(REV1_LANE)/synth,$(SS_LIBS),,$(REV1_LANE_SOURCES),$(LANE_SDC),) \
		$(SYNTH_CMD) > $(REV1_LANE)/synth/synth.log 2>&1 || { tail -20 $(REV1_LANE)/synth/synth.log; exit 1; }
	python3 flow/cell_count.py $(REV1_LANE)/synth/cell_usage.rpt > $(REV1_LANE)/synth/cells.json
	@cat $(REV1_LANE)/synth/cells.json

$(REV1_TOP)/synth/inputs.sha: FORCE $(REV1_SRC)/files.sha $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/cell_count.py
	$(call update_stamp,$(SS_LIBS) $(MACRO_LIBS) $(DONT_USE) $(REV1_TOP_SOURCES))

$(REV1_TOP)/synth/zomba_fe.v: $(REV1_TOP)/synth/inputs.sha
	rm -rf $(REV1_TOP)/synth/stages
	@echo "synthesis: zomba_fe, metal revision 1"
	@$(call synth_env,zomba_fe,$(REV1_TOP)/synth,$(SS_LIBS) $(MACRO_LIBS),zomba_lane,$(REV1_TOP_SOURCES),$(TOP_SDC)) \
		$(SYNTH_CMD) > $(REV1_TOP)/synth/synth.log 2>&1 || { tail -20 $(REV1_TOP)/synth/synth.log; exit 1; }
	python3 flow/cell_count.py $(REV1_TOP)/synth/cell_usage.rpt > $(REV1_TOP)/synth/cells.json
	@cat $(REV1_TOP)/synth/cells.json

rev1-synth: $(REV1_LANE)/synth/zomba_lane.v $(REV1_TOP)/synth/zomba_fe.v

# BASE OF THE CHANGE
# A metal-only change must land on the base layers already released, so the rebuilt routed DEFs
# must equal release 1.1's. The sums are those of the record run's DEFs (runs/17), taken with
# sha256sum.
REV1_BASE_SUMS := zomba_lane:57ccf5036408ff8a74d53c5a81fe23bed92d8e70847e5338b57910fa9bfd4266 \
	zomba_fe:d51c1d2a05e9b4e03eae76c40e2b3ff60550e0bff53fc40eac202834d3c55422

# $(1) level
define rev1_base_check
@expected=$(patsubst $(1):%,%,$(filter $(1):%,$(REV1_BASE_SUMS))); \
actual=$$(sha256sum $(BUILD)/$(1)/final/$(1).def | cut -d' ' -f1); \
if [ "$$actual" != "$$expected" ]; then \
	echo "FAIL: the rebuilt $(1) differs from release 1.1 (DEF sha256 $$actual, released $$expected)."; \
	echo "A metal-only change must start from the released base layers: rebuild it from a clone of tag v1.1."; exit 1; \
fi; echo "base $(1): routed DEF equals release 1.1's"
endef

# METAL-ONLY CHANGES
# Each level's change list in eco/ wires spares into a copy of its routed 1.1 database. The
# stage writes the changed level's final folder, from which its GDS and views are made as for
# the base.
REV1_START_FILES = odb def v
REV1_BACKEND_FLOW := flow/metal_eco.tcl flow/eco_common.tcl $(BACKEND_FLOW)

# $(1) level, $(2) environment of the level's back end, $(3) change list
define rev1_change
$(call rev1_base_check,$(1))
rm -rf $(REV1)/$(1)/start $(REV1)/$(1)/final.new && mkdir -p $(REV1)/$(1)/start $(REV1)/$(1)/final.new
for file in $(1).odb $(1).def $(1).v slow.spef fast.spef; do cp $(BUILD)/$(1)/final/$$file $(REV1)/$(1)/start/ || exit 1; done
@echo "layout: $(1) metal-only change, metal revision 1"
@$(2) ECO_CHANGES=$(3) $(LAYOUT_CMD) -log $(REV1)/$(1)/final.new/metal_eco.log flow/metal_eco.tcl > /dev/null \
	|| { grep -h "CHECK FAILED\|ERROR\|^Error" $(REV1)/$(1)/final.new/metal_eco.log | head -5; exit 1; }
rm -rf $(REV1)/$(1)/final && mv $(REV1)/$(1)/final.new $(REV1)/$(1)/final
@cat $(REV1)/$(1)/final/metal_eco.figures.rpt
endef

$(REV1_LANE)/change.sha: FORCE $(LANE)/final/zomba_lane.odb eco/zomba_lane_rev1.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) \
		$(REV1_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE) $(REV1_BASE_SUMS))

$(REV1_LANE)/final/zomba_lane.odb: $(REV1_LANE)/change.sha
	$(call rev1_change,zomba_lane,$(call backend_env,$(REV1_LANE)/final.new,$(LANE_SDC),$(REV1_LANE)/start/zomba_lane.odb,$(strip \
		$(REV1_LANE)/start),slow fast,$(LANE_SHIFT_SDC)),eco/zomba_lane_rev1.tcl)

$(REV1_LANE)/final/zomba_lane.gds: $(REV1_LANE)/final/zomba_lane.odb flow/gds_merge.py
	@echo "layout: zomba_lane GDS, metal revision 1"
	klayout -zz -r flow/gds_merge.py -rd def=$(REV1_LANE)/final/zomba_lane.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(LANE_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@

# One corner a session, from constraints without the driving cells, as for the base.
$(REV1_LANE)/views/zomba_lane.lef: $(REV1_LANE)/final/zomba_lane.odb flow/views.tcl
	@echo "layout: zomba_lane views, metal revision 1"
	rm -rf $(REV1_LANE)/views && mkdir -p $(REV1_LANE)/views
	grep -v set_driving_cell $(LANE_SDC) > $(REV1_LANE)/views/views.sdc
	@for corner in slow typical fast; do \
		$(call backend_env,$(REV1_LANE)/views,$(REV1_LANE)/views/views.sdc,$(REV1_LANE)/final/zomba_lane.odb,$(REV1_LANE)/final,$$corner) \
			$(LAYOUT_CMD) -log $(REV1_LANE)/views/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

# A level's abstract must not move with a metal-only change: its LEF is compared with the
# base's, line by line.
define rev1_lef_diff
$(REV1)/$(1)/views/lef.diff: $(REV1)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).lef
	diff $(BUILD)/$(1)/views/$(1).lef $(REV1)/$(1)/views/$(1).lef > $$@.new; status=$$$$?; \
	if [ $$$$status -gt 1 ]; then exit 1; fi; mv $$@.new $$@
	@if [ -s $$@ ]; then echo "$(1) LEF differs from the base:"; cat $$@; exit 1; else echo "$(1) LEF equals the base's"; fi
endef
$(foreach level,zomba_lane zomba_fe,$(eval $(call rev1_lef_diff,$(level))))

# The changed top reads the changed lane's views; its own layout is the base's with the ID's
# revision bit rewired.
rev1_top_env = DESIGN=zomba_fe STAGE_DIR=$(1) SDC_FILE=$(2) INPUT_DB=$(3) PARASITICS_DIR=$(4) \
	CORNERS="$(5)" SLOW_LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(REV1_LANE)/views/zomba_lane_ss.lib" \
	FAST_LIB_FILES="$(FF_LIBS) $(MACRO_LIBS) $(REV1_LANE)/views/zomba_lane_ff.lib" \
	TYPICAL_LIB_FILES="$(TT_LIBS) $(MACRO_LIBS) $(REV1_LANE)/views/zomba_lane_tt.lib" DONT_USE="$(DONT_USE)" \
	SHIFT_SDC_FILE=$(6) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(REV1_TOP)/change.sha: FORCE $(TOP)/final/zomba_fe.odb $(REV1_LANE)/views/zomba_lane.lef eco/zomba_fe_rev1.tcl \
		$(TOP_SDC) $(TOP_SHIFT_SDC) $(REV1_BACKEND_FLOW)
	$(call update_stamp,$(THREADS) $(FF_LIBS) $(DONT_USE) $(REV1_BASE_SUMS))

$(REV1_TOP)/final/zomba_fe.odb: $(REV1_TOP)/change.sha
	$(call rev1_change,zomba_fe,$(call rev1_top_env,$(REV1_TOP)/final.new,$(TOP_SDC),$(REV1_TOP)/start/zomba_fe.odb,$(strip \
		$(REV1_TOP)/start),slow fast,$(TOP_SHIFT_SDC)),eco/zomba_fe_rev1.tcl)

REV1_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(REV1_LANE)/views/zomba_lane.lef

$(REV1_TOP)/final/zomba_fe.gds: $(REV1_TOP)/final/zomba_fe.odb $(REV1_LANE)/final/zomba_lane.gds flow/gds_merge.py
	@echo "layout: zomba_fe GDS, metal revision 1"
	klayout -zz -r flow/gds_merge.py -rd def=$(REV1_TOP)/final/zomba_fe.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(REV1_TOP_LEFS)" -rd cells="$(CELL_GDS) $(REV1_LANE)/final/zomba_lane.gds" -rd allow_empty='fake.*' -rd out=$@

$(REV1_TOP)/views/zomba_fe.lef: $(REV1_TOP)/final/zomba_fe.odb flow/views.tcl
	@echo "layout: zomba_fe views, metal revision 1"
	rm -rf $(REV1_TOP)/views && mkdir -p $(REV1_TOP)/views
	grep -v set_driving_cell $(TOP_SDC) > $(REV1_TOP)/views/views.sdc
	@for corner in slow typical fast; do \
		$(call rev1_top_env,$(REV1_TOP)/views,$(REV1_TOP)/views/views.sdc,$(REV1_TOP)/final/zomba_fe.odb,$(REV1_TOP)/final,$$corner) \
			$(LAYOUT_CMD) -log $(REV1_TOP)/views/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

.PHONY: rev1-lane rev1-top rev1-layout
rev1-lane: $(REV1_LANE)/final/zomba_lane.gds $(REV1_LANE)/views/lef.diff
rev1-top: $(REV1_TOP)/final/zomba_fe.gds $(REV1_TOP)/views/lef.diff
rev1-layout: rev1-lane rev1-top

# PICTURE
# The README's picture of the delivered top, drawn from its final DEF and committed with it.
top-picture: $(REV1_TOP)/final/zomba_fe.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(REV1_TOP)/final/zomba_fe.def \
		-rd lefs="$(REV1_TOP_LEFS)" -rd out=$(ROOT)/doc/images/zomba_fe_routed.png -rd width=900

# SPARE CELLS
.PHONY: spare-cells-doc
spare-cells-doc: $(REV1)/spare_cells.rst
	cp $(REV1)/spare_cells.rst doc/spare_cells.rst

$(REV1)/spare_cells.rst: $(REV1_LANE)/final/zomba_lane.odb $(REV1_TOP)/final/zomba_fe.odb scripts/spare_inventory.py
	python3 scripts/spare_inventory.py --level zomba_lane $(REV1_LANE)/final/zomba_lane.def \
		--level zomba_fe $(REV1_TOP)/final/zomba_fe.def --lef $(REV1_TOP_LEFS) --run "$(SPARE_RUN)" --out $@

# OWN CHECKS
# The base's targets, run on the changed levels: a sub-make takes the release's folder as its
# build folder, with links to the base's placement, which the change keeps, and the patched RTL
# for the four-state check. The lane's scan shift runs through the changed netlist. The stages'
# databases are named old, so that the sub-make never rebuilds them.
REV1_PLACE_FILES = $(1).odb $(1).def $(1).v scan_chains.rpt settings.json
REV1_XCHECK_SOURCES = $(addprefix $(REV1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	$(sort $(wildcard tb/models/*.v)) tb/zomba_fe_xcheck_tb.sv)
REV1_OLD = $(foreach level,zomba_lane zomba_fe,-o $(REV1)/$(level)/place/$(level).odb -o $(REV1)/$(level)/final/$(level).odb)

.PHONY: rev1-own-checks
rev1-own-checks: rev1-layout $(REV1_SRC)/files.sha
	@for level in zomba_lane zomba_fe; do \
		mkdir -p $(REV1)/$$level/place; \
		for file in $(call REV1_PLACE_FILES,$$level); do \
			test -f $(BUILD)/$$level/place/$$file || { echo "FAIL: missing $(BUILD)/$$level/place/$$file"; exit 1; }; \
			ln -sfn $(BUILD)/$$level/place/$$file $(REV1)/$$level/place/$$file; \
		done; \
	done
	$(OWN_CHECKS_MAKE) BUILD=$(REV1) $(REV1_OLD) XCHECK_SOURCES="$(REV1_XCHECK_SOURCES)" \
		LANE_SCAN_NETLIST=$(REV1_LANE)/final/zomba_lane.v own-checks check-floorplan lane-scan-shift top-scan-shift

# HAND-OFF AND SIGN-OFF
# The delivered design: the changed levels, with the base rebuilt underneath them. Beside the
# base's own checks, the changed netlists are proved equal to the patched synthesis and run the
# directed SATURATE case, and the 1.1 netlists must fail both.
handoff: rev1-layout $(REV1)/spare_cells.rst
	rm -rf $(HANDOFF)
	$(call handoff_level,zomba_lane,$(REV1))
	$(call handoff_level,zomba_fe,$(REV1))
	cp doc/skew_schedule.rst $(HANDOFF)/
	cp $(REV1)/spare_cells.rst $(HANDOFF)/
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF)/manifest.txt
	@ls $(HANDOFF)/*

signoff: handoff rev1-synth
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	signoff run signoff/zomba_lane_rev1.toml -j $(JOBS) $(SIGNOFF_RECORD) || echo zomba_lane_rev1 >> $(SIGNOFF_FAILED)
	signoff run signoff/zomba_fe_rev1.toml -j $(JOBS) $(SIGNOFF_RECORD) || echo zomba_fe_rev1 >> $(SIGNOFF_FAILED)
	$(OWN_CHECKS_MAKE) rev1-own-checks rev1-equivalence test-rev1-equivalence rev1-case-gates test-rev1-case-gates \
		|| echo own-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "sign-off passed: zomba_lane_rev1, zomba_fe_rev1 and the own checks on them"
