# SYNTHESIS
# $(call SYNTH,TOP,OUT_DIR,SOURCES) and $(call SYNTH_REFERENCE,TOP,OUT_FILE,SOURCES)
SYNTH_VERSION := $(shell gatesyn --version)
SYNTH = gatesyn tools/synth.tcl $(1) $(2) $(3)
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS) --top $(1) $(SLOW_LIBS:%=--lib %) \
  --remove-port scan_out --findings $(2).findings -o $(2) $(3)

# PLACE AND ROUTE
# $(call PNR,SCRIPT)
PNR_VERSION := $(shell laypnr --version)
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS) $(1)

# SIMULATION
# $(call SIM,FILE_LIST,TOP,PLUSARGS)
SIM_VERSION := $(shell poppy --version)
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -f $(1) --top $(2) $(3)
# $(call SIM_NETLIST,FILE_LIST,TOP,PLUSARGS) runs a netlist from X on the kit's cell models, without
# their timing.
SIM_NETLIST = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2) $(3)

# EQUIVALENCE
# $(call EQUIV,JOB_DIR,REFERENCE,NETLIST,STAGES)
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
EQUIV_VERSION := $(shell eqcheck --version)
# The verdict of a proof that found a difference, which a bad-input target must see
EQUIV_REFUTED := Verdict: NOT-EQUIVALENT (exit 1)
EQUIV = tclsh tools/equiv_job.tcl $(1) $(2) $(3) $(4) && \
  (cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > equiv.out 2>&1)
