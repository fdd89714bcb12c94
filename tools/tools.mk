# Synthesis, layout and equivalence programs. Everything else in the build reads only these variables.

SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

SYNTH_CMD = $(SYNTHESIS) $(ROOT)/tools/synth.tcl
LAYOUT_CMD = $(LAYOUT) -exit -no_splash -threads $(THREADS)
EQUIVALENCE_CMD = $(EQUIVALENCE) --config

# Job file of a proof between two gate netlists whose registers differ in name: template, with
# registers matched by behaviour.
EQUIVALENCE_SETTLED_JOB_TEMPLATE = $(ROOT)/tools/eqcheck_job_settled.yaml

# Reference netlist for the equivalence proof, with the scan outputs taken off: top, output,
# sources, libraries after the SS cells (macro views), black boxes.
define REFERENCE_CMD
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SS_LIBS) $(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out -o $(2) $(3)
endef

# Job file of the equivalence proof: template, stages folder of synthesis.
EQUIVALENCE_JOB_TEMPLATE = $(ROOT)/tools/eqcheck_job.yaml

# Job file of the proof of a final netlist, from which the fill and tap cells are taken off
# beforehand: template, in which nothing else may be dropped or guessed.
EQUIVALENCE_FINAL_JOB_TEMPLATE = $(ROOT)/tools/eqcheck_job_final.yaml

# Job file of a proof between two gate netlists: template, with the boxes in in/boxes.v.
EQUIVALENCE_NETLIST_JOB_TEMPLATE = $(ROOT)/tools/eqcheck_job_netlists.yaml

# Pattern of the proof's log for a differing output: port name.
EQUIVALENCE_DIFFERENCE = Found difference for PO: $(1) (index

# Pattern of the proof's log for a difference found at any output or box pin.
EQUIVALENCE_NOT_EQUAL = Verdict: NOT-EQUIVALENT (exit 1)

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version

# Layout options and checks beyond OpenROAD's, which the stages from the clock tree on source.
LAYOUT_HOOKS = $(ROOT)/tools/layout_hooks.tcl

# Simulator of the scan shift tests and the checks under the simulator, on THREADS threads at
# most: top module, file list.
SIMULATION = poppy
define SIMULATE_CMD
$(SIMULATION) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)
endef

# Simulator run with a second top beside the bench, the one that dumps the workload's activity:
# tops, file list.
define SIMULATE_DUMP_CMD
$(SIMULATION) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) $(foreach top,$(1),--top $(top)) -f $(2)
endef

# Timed simulator run of a gate netlist with its SDF, on THREADS threads at most: top module, file
# list, SDF value (min or max), instance the SDF is annotated on, SDF file, file of timing-check
# violations. Violations go to that file and leave the flops' values as sampled.
define SIMULATE_TIMED_CMD
$(SIMULATION) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2) -sdf $(3):$(4)=$(5) -tchk_report $(6)
endef

# Simulator of a bench run on RTL or netlists, on THREADS threads at most: top module, file list.
define SIMULATE_BENCH_CMD
$(SIMULATION) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) -f $(2)
endef
