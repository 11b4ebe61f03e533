# Tool commands of the physical flow, included by flow/flow.mk

# Synthesis: gatesyn with the project's script
SYNTHESIS = gatesyn $(LRX_ROOT)/tools/synth.tcl

# Place and route: the ORFS make flow on laypnr
PNR_EXE = /usr/local/bin/laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Clock tree hooks that use the router's own skew bound and tree repair; the flow's hooks source them
export PNR_CLOCK_TREE_BOUND = $(LRX_ROOT)/tools/clock_tree_bound.tcl
export PNR_CLOCK_TREE_EVEN = $(LRX_ROOT)/tools/clock_tree_even.tcl

# Layer range of the buffer trees' wide nets, by the router's own command; flow/tree_cells.tcl sources it
export PNR_NET_LAYERS = $(LRX_ROOT)/tools/net_layers.tcl

# Pictures and DEF export for other tools: OpenROAD, which cannot read laypnr's databases
PNR_DEF = $(PNR_EXE) -exit -no_init -threads $(THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# Extraction of the final chip for the flow's timing report: OpenROAD on the final DEF. The router's own
# extraction gave about 16% more capacitance than the kit's rules give in OpenROAD, which sign-off uses.
EXTRACTION = openroad -exit -no_init -no_splash -threads $(THREADS)

# Equivalence check: the RTL's reference, then the job filled from tools/eqcheck_job.yaml and its run
EQUIVALENCE_JOB = $(LRX_ROOT)/tools/eqcheck_job.yaml

# $(call equivalence_reference,FOLDER,TOP,LIBS,BLACKBOXES,RTL)
equivalence_reference = \
  gatesyn ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1

# $(call equivalence_check,FOLDER,TOP,LIBS,CLOCKS)
equivalence_check = \
  sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|" \
    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(4)))|' -e 's|@THREADS@|$(THREADS)|' \
    $(EQUIVALENCE_JOB) > $(1)/job.yaml && \
  cd $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep Verdict $(1)/eqcheck.out; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,

# Messages that the hand-off check lets stand, with their reasons
HANDOFF_MESSAGES = $(LRX_ROOT)/tools/handoff_messages.tsv

# Four-state netlist simulation: the simulator with the kit's cell models, their timing paths off
NETLIST_SIM = poppy sim -nospecify --threads $(THREADS) --timescale 1ns/1ps

# Workload activity of a netlist for the power report: the simulator from a zero start, with the SAIF of
# every net under the chip; the cell models are read as libraries
# $(call activity_sim,SAIF,MODELS)
activity_sim = poppy sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --x-initial 0 --top lrx_chip_tb \
  --activity $(1) --activity-scope lrx_chip_tb.dut $(addprefix -v ,$(2))
