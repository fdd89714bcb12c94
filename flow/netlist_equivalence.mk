# EQUIVALENCE OF TWO GATE NETLISTS
# A metal-only change of function is proved at its level against the synthesis netlist of the
# changed sources. The top takes the lane as a box and the memories as cells of their views, and
# compares both at their pins. The netlists are read as they are, and no rule here rebuilds them.
#   make netlist-equivalence NETLIST_LEVEL=zomba_lane NETLIST_REFERENCE=... NETLIST_CHANGED=...
NETLIST_LEVEL ?= zomba_lane
NETLIST_REFERENCE ?=
NETLIST_CHANGED ?=
NETLIST_LANE_REFERENCE ?= $(LANE)/synth/zomba_lane.v
NETLIST_EQ := $(BUILD)/netlist_equivalence
LANE_CLOCKS := clk_core smp_clk
TOP_CLOCKS := clk_core smp_clk hclk scan_clk

.PHONY: netlist-equivalence test-netlist-equivalence

# The scan outputs are taken off both netlists, and the job holds scan_en at 0. The proof runs in
# the real folder, with its inputs one folder below it.
# $(1) top, $(2) run folder, $(3) reference netlist, $(4) changed netlist, $(5) libraries,
# $(6) clocks, $(7) netlists of the boxes
define netlist_equivalence
for file in $(3) $(4) $(7); do test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; done && \
rm -rf $(2) && mkdir -p $(2)/in && \
python3 flow/strip_ports.py scan_out < $(3) > $(2)/in/reference.v && \
python3 flow/strip_ports.py scan_out < $(4) > $(2)/in/netlist.v && \
python3 flow/blackbox.py $(7) > $(2)/in/boxes.v && \
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(foreach lib,$(5),'$(lib)',)|" -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|" \
	-e 's|,]|]|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	$(EQUIVALENCE_NETLIST_JOB_TEMPLATE) > $(2)/job.yaml && \
cd -P $(2) && { $(EQUIVALENCE_CMD) job.yaml > run.log 2>&1 || { cat run.log; echo "FAIL: $(1) not proved equal to its reference"; exit 1; }; } && \
tail -3 run.log
endef

netlist_libs = $(if $(filter zomba_fe,$(1)),$(SS_LIBS) $(MACRO_LIBS),$(SS_LIBS))
netlist_clocks = $(if $(filter zomba_fe,$(1)),$(TOP_CLOCKS),$(LANE_CLOCKS))
netlist_boxes = $(if $(filter zomba_fe,$(1)),$(NETLIST_LANE_REFERENCE))

netlist-equivalence:
	@test -n "$(NETLIST_REFERENCE)" && test -n "$(NETLIST_CHANGED)" || \
		{ echo "FAIL: name both netlists, NETLIST_REFERENCE and NETLIST_CHANGED"; exit 1; }
	@echo "equivalence: $(NETLIST_LEVEL), $(NETLIST_CHANGED) against $(NETLIST_REFERENCE)"
	@$(call netlist_equivalence,$(NETLIST_LEVEL),$(NETLIST_EQ)/$(NETLIST_LEVEL),$(NETLIST_REFERENCE),$(strip \
		$(NETLIST_CHANGED)),$(call netlist_libs,$(NETLIST_LEVEL)),$(call netlist_clocks,$(NETLIST_LEVEL)),$(strip \
		$(call netlist_boxes,$(NETLIST_LEVEL))))

# The cases hold the output FIFO's flags as gates. The flag rebuilt from spares, with other
# cells and register names, must prove equal to the reference, and the rule of release 1.1,
# which also flags a saturated sample dropped on a full FIFO, must not.
test-netlist-equivalence:
	@mkdir -p $(NETLIST_EQ)/tests
	@$(call netlist_equivalence,output_flags,$(NETLIST_EQ)/tests/spare,tests/cases/output_flags_reference.v,$(strip \
		tests/cases/output_flags_spare.v),$(SS_LIBS),clk_core,)
	@echo "netlist equivalence: the flag rebuilt from spares proved equal"
	@$(call expect_failure,$(call netlist_equivalence,output_flags,$(NETLIST_EQ)/tests/dropped,$(strip \
		tests/cases/output_flags_reference.v),tests/cases/output_flags_dropped.v,$(SS_LIBS),clk_core,),$(strip \
		$(NETLIST_EQ)/tests/dropped.log),netlist equivalence,$(call EQUIVALENCE_DIFFERENCE,stat_clamp))
