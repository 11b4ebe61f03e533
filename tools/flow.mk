# Tool commands of the physical flow, included by flow/flow.mk

# Synthesis: gatesyn with the project's script
SYNTHESIS = gatesyn $(LRX_ROOT)/tools/synth.tcl

# Place and route: the ORFS make flow on laypnr
PNR_EXE = /usr/local/bin/laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Pictures and DEF export for other tools: OpenROAD, which cannot read laypnr's databases
PNR_DEF = $(PNR_EXE) -exit -no_init -threads $(THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# Equivalence: eqcheck on a job written from tools/eqcheck_job.yaml
EQCHECK = eqcheck
