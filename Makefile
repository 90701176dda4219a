SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

THREADS ?= 4
export THREADS

include tools/tools.mk

# DESIGN
design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
TOP := $(call design,design["top"])
RTL_FILES := $(call design," ".join(design["files"]))
PERIOD_NS := $(call design,design["clocks"][0]["period_ns"])
BENCH_TOP := $(call design,design["bench"]["top"])
BENCH_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"] or [""]))'

# LIBRARIES
# Slow corner only. LVT is read first and gives the flops, and the memories come last because their
# views are in ns and pF, while the first library sets the units.
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_64x256 fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64 fakeram_32x46
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(MACROS:%=$(KIT_LIBS)/%.lib)
export SLOW_LIBS

# CONTENT STAMPS
# $(call stamp,FILES,TEXT) rewrites the stamp only when the files' content or the text changed, so a
# stage is redone after a real change and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_logged,COMMAND,LOG) keeps the tool's output in the log and shows its end on a failure.
run_logged = $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

.PHONY: all synth equiv equiv-place model bench floorplan place layout signoff-function signoff-early \
  check-floorplan check-floorplan-bad ci signoff clean FORCE

all: synth equiv layout equiv-place

# SYNTHESIS
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/vlu_func.sdc /opt/signoff/sdc.tcl tools/synth.tcl \
  $(SLOW_LIBS)

synth: build/synth/$(TOP).v

build/synth/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

build/synth/$(TOP).v: build/synth/inputs.sha256
	rm -rf build/synth/stages
	$(call run_logged,$(call SYNTH,$(TOP),build/synth,$(RTL_FILES)),build/synth/synth.log)
	cat build/synth/summary.txt

# EQUIVALENCE
REFERENCE := build/equiv/reference/$(TOP).v

equiv: build/equiv/synth/passed

build/equiv/reference/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SLOW_LIBS),$(SYNTH_VERSION))

$(REFERENCE): build/equiv/reference/inputs.sha256
	$(call run_logged,$(call SYNTH_REFERENCE,$(TOP),$@,$(RTL_FILES)),$(@D)/reference.log)

build/equiv/synth/inputs.sha256: build/synth/$(TOP).v $(REFERENCE) FORCE
	$(call stamp,build/synth/$(TOP).v $(REFERENCE) tools/eqcheck_job.tcl,$(EQUIV_VERSION))

build/equiv/synth/passed: build/equiv/synth/inputs.sha256
	$(call EQUIV,$(@D),$(REFERENCE),build/synth/$(TOP).v,build/synth/stages) || \
	  { tail -n 5 $(@D)/eqcheck.out; exit 1; }
	tail -n 1 $(@D)/eqcheck.out
	touch $@

equiv-place: build/equiv/place/passed

build/equiv/place/inputs.sha256: build/layout/3_place.v $(REFERENCE) FORCE
	$(call stamp,build/layout/3_place.v $(REFERENCE) tools/eqcheck_job.tcl,$(EQUIV_VERSION))

build/equiv/place/passed: build/equiv/place/inputs.sha256
	$(call EQUIV,$(@D),$(REFERENCE),build/layout/3_place.v,build/synth/stages) || \
	  { tail -n 5 $(@D)/eqcheck.out; exit 1; }
	tail -n 1 $(@D)/eqcheck.out
	touch $@

# LAYOUT
# Each stage is one run of the router on its script under flow/, from the repository root.
export VLU_NETLIST := build/synth/$(TOP).v
export VLU_SDC := constraints/vlu_func.sdc
export VLU_LAYOUT_DIR := build/layout
LAYOUT_STAGES := floorplan pdn place cts route finish
LAYOUT_INPUTS = $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl)) constraints/vlu_func.sdc \
  /opt/signoff/sdc.tcl

# $(call layout_stage,NAME,RESULT,UPSTREAM)
define layout_stage
build/layout/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl $$(LAYOUT_INPUTS),$$(PNR_VERSION))

build/layout/$(2).odb: build/layout/$(1).sha256
	$$(call run_logged,$$(call PNR,flow/$(1).tcl),build/layout/$(1).log)
endef

$(eval $(call layout_stage,floorplan,1_floorplan,build/synth/$(TOP).v))
$(eval $(call layout_stage,pdn,2_pdn,build/layout/1_floorplan.odb))
$(eval $(call layout_stage,place,3_place,build/layout/2_pdn.odb))
$(eval $(call layout_stage,cts,4_cts,build/layout/3_place.odb))
$(eval $(call layout_stage,route,5_route,build/layout/4_cts.odb))
$(eval $(call layout_stage,finish,6_final,build/layout/5_route.odb))

build/layout/3_place.def build/layout/3_place.v: build/layout/3_place.odb
build/layout/6_final.def build/layout/6_final.gds: build/layout/6_final.odb

floorplan: build/layout/2_pdn.odb
place: build/layout/3_place.odb
layout: build/layout/6_final.def build/layout/6_final.gds

check-floorplan: build/layout/3_place.odb
	$(call run_logged,$(call PNR,scripts/check_floorplan.tcl),build/layout/check_floorplan.log)
	tail -n 5 build/layout/check_floorplan.log

# The check must fail on a placed design damaged in five ways, each named in expected.txt.
check-floorplan-bad: build/layout/3_place.odb
	mkdir -p build/layout/bad
	$(call run_logged,$(call PNR,tests/cases/floorplan_bad/damage.tcl),build/layout/bad/damage.log)
	if VLU_CHECK_LAYOUT=build/layout/bad/3_place.odb $(call PNR,scripts/check_floorplan.tcl) \
	  > build/layout/bad/check.log 2>&1; then echo "the check passed a damaged design"; exit 1; fi
	while read -r line; do grep -q "^$$line" build/layout/bad/check.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	echo "floorplan check fails the damaged design as expected"

# MODEL AND BENCH
model:
	model/run.sh

bench: build/bench/passed

build/bench/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) tb/vlu_tb.f $(wildcard tb/*.sv sim/*.sv),$(SIM_VERSION))

build/bench/passed: build/bench/inputs.sha256
	$(BENCH_RUNS) | while read -r plusargs; do \
	  name=$$(echo "$${plusargs:-plain}" | tr -d '+' | tr ' ' ','); \
	  log=build/bench/$$name.log; \
	  if $(call SIM,tb/vlu_tb.f,$(BENCH_TOP),$$plusargs +period_ns=$(PERIOD_NS)) > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name ($$log)"; tail -n 5 $$log; touch build/bench/failed; fi; \
	done
	if [ -e build/bench/failed ]; then rm build/bench/failed; exit 1; fi
	touch $@

# SIGN-OFF
signoff-function:
	signoff run signoff/vlu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

signoff-early: build/layout/3_place.def
	signoff run signoff/vlu.toml --early $< -j $(THREADS)

ci: signoff-function place equiv-place signoff-early check-floorplan check-floorplan-bad

signoff: all
	signoff run signoff/vlu.toml -j $(THREADS)

clean:
	rm -rf build/synth build/equiv build/layout build/bench build/signoff

FORCE:
