# METAL REVISION 1, EQUIVALENCE
# Each changed layout netlist is proved equal to the synthesis netlist of the patched copy at its
# own level. The top takes the lane as a box and the memories as cells of their views, and
# compares both at their pins. The layout netlists are read as they are, and no rule here rebuilds
# them.
REV1_LANE_REFERENCE ?= $(REV1_LANE)/synth/zomba_lane.v
REV1_TOP_REFERENCE ?= $(REV1_TOP)/synth/zomba_fe.v
REV1_LANE_NETLIST ?= $(REV1_LANE)/final/zomba_lane.v
REV1_TOP_NETLIST ?= $(REV1_TOP)/final/zomba_fe.v
LANE_CLOCKS := clk_core smp_clk
TOP_CLOCKS := clk_core smp_clk hclk scan_clk

.PHONY: rev1-equivalence rev1-lane-equivalence rev1-top-equivalence test-rev1-equivalence

# The scan outputs are taken off both netlists, and the job holds scan_en at 0. The proof runs in
# the real folder, with its inputs one folder below it.
# $(1) top, $(2) run folder, $(3) reference netlist, $(4) layout netlist, $(5) libraries,
# $(6) clocks, $(7) netlists of the boxes
define rev1_equivalence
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

rev1-lane-equivalence: $(REV1_LANE_REFERENCE)
	@echo "equivalence: zomba_lane, metal revision 1"
	@$(call rev1_equivalence,zomba_lane,$(REV1_LANE)/equivalence,$(REV1_LANE_REFERENCE),$(REV1_LANE_NETLIST),$(SS_LIBS),$(strip \
		$(LANE_CLOCKS)),)

rev1-top-equivalence: $(REV1_TOP_REFERENCE) $(REV1_LANE_REFERENCE)
	@echo "equivalence: zomba_fe, metal revision 1"
	@$(call rev1_equivalence,zomba_fe,$(REV1_TOP)/equivalence,$(REV1_TOP_REFERENCE),$(REV1_TOP_NETLIST),$(strip \
		$(SS_LIBS) $(MACRO_LIBS)),$(TOP_CLOCKS),$(REV1_LANE_REFERENCE))

rev1-equivalence: rev1-lane-equivalence rev1-top-equivalence

# The routed 1.1 netlists lack the change, so the lane must differ at stat_clamp and the top at
# bit 0 of the ID register (hrdata[0]).
REV1_BASE_LANE_NETLIST ?= $(LANE)/final/zomba_lane.v
REV1_BASE_TOP_NETLIST ?= $(TOP)/final/zomba_fe.v

test-rev1-equivalence: $(REV1_LANE_REFERENCE) $(REV1_TOP_REFERENCE)
	@mkdir -p $(REV1)/tests
	@$(call expect_failure,$(call rev1_equivalence,zomba_lane,$(REV1)/tests/zomba_lane,$(REV1_LANE_REFERENCE),$(strip \
		$(REV1_BASE_LANE_NETLIST)),$(SS_LIBS),$(LANE_CLOCKS),),$(REV1)/tests/zomba_lane.log,lane equivalence,$(strip \
		$(call EQUIVALENCE_DIFFERENCE,stat_clamp)))
	@$(call expect_failure,$(call rev1_equivalence,zomba_fe,$(REV1)/tests/zomba_fe,$(REV1_TOP_REFERENCE),$(strip \
		$(REV1_BASE_TOP_NETLIST)),$(SS_LIBS) $(MACRO_LIBS),$(TOP_CLOCKS),$(REV1_LANE_REFERENCE)),$(strip \
		$(REV1)/tests/zomba_fe.log),top equivalence,$(call EQUIVALENCE_DIFFERENCE,hrdata\[0\]))
