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

.PHONY: all synth equiv equiv-place equiv-final equiv-final-bad model bench floorplan place layout \
  signoff-function signoff-early views views-respin \
  check-floorplan check-floorplan-bad check-scan check-scan-final check-scan-bad check-scan-load-bad \
  check-scan-gate-bad \
  check-known check-known-bad check-cells check-cells-bad check-clock check-clock-bad checks ci signoff \
  check-base-layers check-base-layers-bad clean FORCE

all: synth equiv layout equiv-place equiv-final views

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
	$(call stamp,build/synth/$(TOP).v $(REFERENCE) tools/equiv_job.tcl,$(EQUIV_VERSION))

build/equiv/synth/passed: build/equiv/synth/inputs.sha256
	$(call EQUIV,$(@D),$(REFERENCE),build/synth/$(TOP).v,build/synth/stages) || \
	  { tail -n 5 $(@D)/equiv.out; exit 1; }
	tail -n 1 $(@D)/equiv.out
	touch $@

equiv-place: build/equiv/place/passed

build/equiv/place/inputs.sha256: build/layout/3_place.v $(REFERENCE) FORCE
	$(call stamp,build/layout/3_place.v $(REFERENCE) tools/equiv_job.tcl,$(EQUIV_VERSION))

build/equiv/place/passed: build/equiv/place/inputs.sha256
	$(call EQUIV,$(@D),$(REFERENCE),build/layout/3_place.v,build/synth/stages) || \
	  { tail -n 5 $(@D)/equiv.out; exit 1; }
	tail -n 1 $(@D)/equiv.out
	touch $@

equiv-final: build/equiv/final/passed

build/equiv/final/inputs.sha256: build/layout/6_final.v $(REFERENCE) FORCE
	$(call stamp,build/layout/6_final.v $(REFERENCE) tools/equiv_job.tcl,$(EQUIV_VERSION))

build/equiv/final/passed: build/equiv/final/inputs.sha256
	$(call EQUIV,$(@D),$(REFERENCE),build/layout/6_final.v,build/synth/stages) || \
	  { tail -n 5 $(@D)/equiv.out; exit 1; }
	tail -n 1 $(@D)/equiv.out
	touch $@

# The proof must fail on a routed netlist with one AND of the logic turned into a NAND, with the
# refuting verdict that tools/tools.mk names, and not for want of an answer.
equiv-final-bad: build/layout/6_final.v $(REFERENCE)
	mkdir -p build/equiv/final_bad
	rm -f build/equiv/final_bad/equiv.out
	python3 tests/cases/equiv_final_bad/damage.py build/layout/6_final.v build/equiv/final_bad/$(TOP).v
	status=0; $(call EQUIV,build/equiv/final_bad,$(REFERENCE),build/equiv/final_bad/$(TOP).v,\
	  build/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F "$(EQUIV_REFUTED)" build/equiv/final_bad/equiv.out; \
	then tail -n 5 build/equiv/final_bad/equiv.out; echo "the proof did not fail the damaged routed netlist"; exit 1; fi
	grep -F "$(EQUIV_REFUTED)" build/equiv/final_bad/equiv.out | tail -n 1
	echo "the proof fails the damaged routed netlist as expected"

# LAYOUT
# Each stage is one run of the router on its script under flow/, from the repository root.
export VLU_NETLIST := build/synth/$(TOP).v
export VLU_SDC := constraints/vlu_func.sdc
export VLU_LAYOUT_DIR := build/layout
LAYOUT_STAGES := floorplan pdn place cts route finish
LAYOUT_INPUTS = $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl) flow/views.tcl flow/eco_respin.tcl,$(wildcard flow/*.tcl)) \
  constraints/vlu_func.sdc \
  /opt/signoff/sdc.tcl

# $(call layout_stage,NAME,RESULT,UPSTREAM,LAYOUT_DIR,INPUTS,ENVIRONMENT)
define layout_stage
$(4)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl $(5),$$(PNR_VERSION))

$(4)/$(2).odb: $(4)/$(1).sha256
	$$(call run_logged,$(6) $$(call PNR,flow/$(1).tcl),$(4)/$(1).log)
endef

# $(call layout_stages,LAYOUT_DIR,NETLIST,INPUTS,ENVIRONMENT)
define layout_stages
$(call layout_stage,floorplan,1_floorplan,$(2),$(1),$(3),$(4))
$(call layout_stage,pdn,2_pdn,$(1)/1_floorplan.odb,$(1),$(3),$(4))
$(call layout_stage,place,3_place,$(1)/2_pdn.odb,$(1),$(3),$(4))
$(call layout_stage,cts,4_cts,$(1)/3_place.odb,$(1),$(3),$(4))
$(call layout_stage,route,5_route,$(1)/4_cts.odb,$(1),$(3),$(4))
$(call layout_stage,finish,6_final,$(1)/5_route.odb,$(1),$(3),$(4))
endef

$(eval $(call layout_stages,build/layout,build/synth/$(TOP).v,$$(LAYOUT_INPUTS),))

build/layout/3_place.def build/layout/3_place.v: build/layout/3_place.odb
build/layout/6_final.def build/layout/6_final.gds build/layout/6_final.v: build/layout/6_final.odb

floorplan: build/layout/2_pdn.odb
place: build/layout/3_place.odb
layout: build/layout/6_final.def build/layout/6_final.gds

# VIEWS
# A stepping's hand-off set goes to build/views/STEPPING, and its stamps and logs to
# build/views/work/STEPPING. The timing views take one session of the router a corner, because with
# both corners loaded the fast model takes the slow clock-to-output. The slow session also writes the
# LEF abstract, the SPEF and the constraints. The layout's own files are copied as they are.
VIEWS_SCRIPTS = flow/views.tcl flow/settings.tcl constraints/vlu_views.sdc constraints/vlu_func.sdc \
  /opt/signoff/sdc.tcl
VIEWS_COPIED := gds v odb def
VIEWS_FILES := $(VIEWS_COPIED:%=$(TOP).%) $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).spef $(TOP).sdc

# $(call handoff_views,STEPPING,LAYOUT_DIR,ENVIRONMENT,CONSTRAINTS)
define handoff_views
build/views/work/$(1)/timing.sha256: $(2)/6_final.odb FORCE
	$$(call stamp,$(2)/6_final.odb $$(VIEWS_SCRIPTS) $(4),$$(PNR_VERSION))

build/views/work/$(1)/layout.sha256: $(VIEWS_COPIED:%=$(2)/6_final.%) FORCE
	$$(call stamp,$(VIEWS_COPIED:%=$(2)/6_final.%),)

build/views/$(1)/$(TOP)_ss.lib: build/views/work/$(1)/timing.sha256
	$$(call run_logged,$(3) VLU_VIEWS_DB=$(2)/6_final.odb VLU_VIEWS_DIR=$$(@D) VLU_VIEWS_CORNER=slow \
	  $$(call PNR,flow/views.tcl),build/views/work/$(1)/slow.log)

build/views/$(1)/$(TOP)_ff.lib: build/views/work/$(1)/timing.sha256
	$$(call run_logged,$(3) VLU_VIEWS_DB=$(2)/6_final.odb VLU_VIEWS_DIR=$$(@D) VLU_VIEWS_CORNER=fast \
	  $$(call PNR,flow/views.tcl),build/views/work/$(1)/fast.log)

build/views/$(1)/$(TOP).lef build/views/$(1)/$(TOP).spef build/views/$(1)/$(TOP).sdc: build/views/$(1)/$(TOP)_ss.lib

$(VIEWS_COPIED:%=build/views/$(1)/$(TOP).%): build/views/$(1)/$(TOP).%: build/views/work/$(1)/layout.sha256
	@mkdir -p $$(@D)
	cp $(2)/6_final.$$* $$@
endef

views: $(VIEWS_FILES:%=build/views/base/%)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

$(eval $(call handoff_views,base,build/layout))

FLOORPLAN_FIGURES := build/layout/reports/floorplan_placed.txt

check-floorplan: build/layout/3_place.odb
	$(call run_logged,VLU_CHECK_WRITE=$(FLOORPLAN_FIGURES) $(call PNR,scripts/check_floorplan.tcl),\
	  build/layout/check_floorplan.log)
	tail -n 5 build/layout/check_floorplan.log

# The final database keeps the outline, the chains and the spares' reach of the placed one, and its
# figures file passes the placed utilization and the final cell area on to the respin's check.
check-floorplan-final: build/layout/6_final.odb check-floorplan
	$(call run_logged,VLU_CHECK_LAYOUT=$< VLU_CHECK_STAGE=final VLU_CHECK_FIGURES=$(FLOORPLAN_FIGURES) \
	  VLU_CHECK_WRITE=build/layout/reports/floorplan_final.txt $(call PNR,scripts/check_floorplan.tcl),\
	  build/layout/check_floorplan_final.log)
	grep -v '^\[' build/layout/check_floorplan_final.log | tail -n 9

# The check must fail on a placed design damaged in five ways, each named in expected.txt.
check-floorplan-bad: build/layout/3_place.odb
	mkdir -p build/layout/bad
	$(call run_logged,$(call PNR,tests/cases/floorplan_bad/damage.tcl),build/layout/bad/damage.log)
	if VLU_CHECK_LAYOUT=build/layout/bad/3_place.odb $(call PNR,scripts/check_floorplan.tcl) \
	  > build/layout/bad/check.log 2>&1; then echo "the check passed a damaged design"; exit 1; fi
	while read -r line; do grep -q "^$$line" build/layout/bad/check.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	echo "floorplan check fails the damaged design as expected"

# CHECKS
# Each check prints its verdicts and one closing line, and fails on any failed verdict or on a run
# that did not finish. A bad-input target passes only when its check fails with the lines that the
# case's expected.txt begins.
CHECK_TIMEOUT := 900
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_REPORT := build/layout/reports/scan_chains.rpt
CELL_NETLIST ?= build/layout/3_place.v

# $(call expect_failure,CHECK,CASE_DIR,LOG)
define expect_failure
if ( $(1) ) > $(3) 2>&1; then cat $(3); echo "the check passed the bad input $(strip $(2))"; exit 1; fi; \
while read -r line; do grep -q "^$$line" $(3) || { cat $(3); echo "missing: $$line"; exit 1; }; \
done < $(strip $(2))/expected.txt; \
grep '^FAIL' $(3) | sed 's/^/  /'; echo "the check fails the bad input $(strip $(2)) as expected"
endef

# $(call scan_shift,NETLIST,DIR,REPORT)
# The kit models RVT cells only, so the LVT and SLVT models are renamed copies made at run time. The
# empty models are renamed too, because the routed netlist has fillers of every threshold.
scan_shift = mkdir -p $(2)/cells && status=0 && ( \
  for vt in L SL; do for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(2)/cells/$${vt}_$$(basename $$model) || exit 1; \
  done; done && \
  python3 scripts/scan_chains.py $(1) $(2)/scan_chain_pkg.sv $$(test -e $(3) && echo --report $(3)) && \
  printf '%s\n' $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(2)/cells/*.v $(MACROS:%=sim/%.sv) \
    $(2)/scan_chain_pkg.sv $(1) scripts/scan_shift_tb.sv > $(2)/files.f && \
  timeout $(CHECK_TIMEOUT) $(call SIM_NETLIST,$(2)/files.f,scan_shift_tb) ) > $(2)/run.log 2>&1 || status=$$?; \
  python3 scripts/check_result.py scan_shift $(2)/run.log $$status

check-scan: build/layout/3_place.v
	@$(call scan_shift,build/layout/3_place.v,build/checks/scan,$(SCAN_REPORT))

# The routed netlist adds the clock tree and the hold and repair buffers to the chains.
check-scan-final: build/layout/6_final.v
	@$(call scan_shift,build/layout/6_final.v,build/checks/scan_final,$(SCAN_REPORT))

check-scan-bad: build/layout/3_place.v
	mkdir -p build/checks/scan_bad
	python3 tests/cases/scan_chain_bad/damage.py build/layout/3_place.v build/checks/scan_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,build/checks/scan_bad/vlu.v,build/checks/scan_bad,$(SCAN_REPORT)),\
	  tests/cases/scan_chain_bad,build/checks/scan_bad/check.log)

check-scan-load-bad: build/layout/3_place.v
	mkdir -p build/checks/scan_load_bad
	python3 tests/cases/scan_load_bad/damage.py build/layout/3_place.v build/checks/scan_load_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,build/checks/scan_load_bad/vlu.v,build/checks/scan_load_bad,$(SCAN_REPORT)),\
	  tests/cases/scan_load_bad,build/checks/scan_load_bad/check.log)

# The v0 gate's enable is tied low, so the gate opens only while the chains shift.
check-scan-gate-bad: build/layout/3_place.v
	mkdir -p build/checks/scan_gate_bad
	python3 tests/cases/scan_gate_bad/damage.py build/layout/3_place.v build/checks/scan_gate_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,build/checks/scan_gate_bad/vlu.v,build/checks/scan_gate_bad,$(SCAN_REPORT)),\
	  tests/cases/scan_gate_bad,build/checks/scan_gate_bad/check.log)

# $(call known_outputs,DIR,RTL_FILES)
known_outputs = mkdir -p $(1) && status=0 && ( \
  printf '%s\n' $(2) $(wildcard sim/*.sv) scripts/known_outputs_tb.sv > $(1)/files.f && \
  timeout $(CHECK_TIMEOUT) $(call SIM,$(1)/files.f,known_outputs_tb) ) > $(1)/run.log 2>&1 || status=$$?; \
  python3 scripts/check_result.py known_outputs $(1)/run.log $$status

check-known:
	@$(call known_outputs,build/checks/known,$(RTL_FILES))

# The case holds a copy of one RTL file, which stands in for the original.
KNOWN_BAD_FILES = $(foreach file,$(RTL_FILES),\
  $(firstword $(wildcard tests/cases/known_outputs_bad/$(notdir $(file))) $(file)))

check-known-bad:
	mkdir -p build/checks/known_bad
	@$(call expect_failure,$(call known_outputs,build/checks/known_bad,$(KNOWN_BAD_FILES)),\
	  tests/cases/known_outputs_bad,build/checks/known_bad/check.log)

check-cells: $(CELL_NETLIST)
	@python3 scripts/cell_mix.py $(CELL_NETLIST) --lib $(SLOW_LIBS) --lef $(KIT_LEFS)

check-cells-bad:
	mkdir -p build/checks/cells_bad
	@$(call expect_failure,python3 scripts/cell_mix.py tests/cases/cell_mix_bad/vlu.v --lib $(SLOW_LIBS) \
	  --lef $(KIT_LEFS),tests/cases/cell_mix_bad,build/checks/cells_bad/check.log)

checks: check-scan check-scan-bad check-scan-load-bad check-scan-gate-bad check-known check-known-bad check-cells check-cells-bad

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
# SIGNOFF_FLAGS passes options such as --record to the whole run of make signoff.
SIGNOFF_FLAGS ?=
signoff-function:
	signoff run signoff/vlu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

signoff-early: build/layout/3_place.def
	signoff run signoff/vlu.toml --early $< -j $(THREADS)

# CI runs these side by side (make -j CI_JOBS), each tool on THREADS threads.
CI_JOBS ?= 3
CI_TARGETS = signoff-function place equiv-place signoff-early check-floorplan check-floorplan-bad checks \
  grade-950-place signoff-early-950 check-floorplan-950 check-floorplan-950-bad \
  compact-place signoff-early-compact check-floorplan-compact check-floorplan-compact-bad \
  lp-place $(GLP)/equiv/place/passed signoff-early-lp check-floorplan-lp check-floorplan-lp-bad \
  proofs-lp proofs-lp-bad memory-clocks-bad
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_TARGETS)

# CLOCK TREE
# Insertion delay and skew of clk over every sink, the memories' clock pins included, on the routed
# design; the bad case moves one memory off the tree and delays one leaf.
check-clock: build/layout/6_final.odb
	$(call run_logged,VLU_CLOCK_LAYOUT=build/layout/6_final.odb $(call PNR,scripts/clock_tree.tcl),build/layout/clock_tree.log)
	tail -n 1 build/layout/clock_tree.log

check-clock-bad: build/layout/4_cts.odb
	$(call run_logged,$(call PNR,tests/cases/clock_tree_bad/damage.tcl),build/layout/bad/clock_damage.log)
	if VLU_CLOCK_LAYOUT=build/layout/bad/4_cts.odb $(call PNR,scripts/clock_tree.tcl) \
	  > build/layout/bad/clock_tree.log 2>&1; then echo "the check passed a damaged tree"; exit 1; fi
	while read -r line; do grep -q "^$$line" build/layout/bad/clock_tree.log || \
	  { echo "missing: $$line"; exit 1; }; done < tests/cases/clock_tree_bad/expected.txt
	echo "clock-tree check fails the damaged tree as expected"

# RESPIN
# The respin's RTL is the committed RTL with eco/respin.patch applied to a copy. Its layout is a
# metal-only change of the routed base that rewires spare cells alone, and the proof holds the
# respin's routed netlist to the patched RTL.
.PHONY: respin respin-bad respin-checks check-floorplan-final check-floorplan-respin check-floorplan-respin-bad \
  check-clock-respin check-cells-respin check-cells-respin-bad check-scan-respin scan-enable-report pictures
RESPIN_DIR := build/respin
RESPIN_RTL_FILES := $(RTL_FILES:rtl/%=$(RESPIN_DIR)/rtl/%)
RESPIN_REFERENCE := $(RESPIN_DIR)/equiv/reference/$(TOP).v
RESPIN_PROOF := $(RESPIN_DIR)/equiv/eco

respin: $(RESPIN_PROOF)/passed

$(RESPIN_DIR)/rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) eco/respin.patch,)

$(RESPIN_DIR)/rtl/patched: $(RESPIN_DIR)/rtl/inputs.sha256
	rm -f $(RESPIN_DIR)/rtl/*.sv
	cp $(RTL_FILES) $(RESPIN_DIR)/rtl/
	patch -p2 -d $(RESPIN_DIR)/rtl --no-backup-if-mismatch --quiet < eco/respin.patch
	touch $@

$(RESPIN_DIR)/synth/inputs.sha256: $(RESPIN_DIR)/rtl/patched FORCE
	$(call stamp,$(RESPIN_RTL_FILES) constraints/vlu_func.sdc /opt/signoff/sdc.tcl tools/synth.tcl $(SLOW_LIBS),$(SYNTH_VERSION))

$(RESPIN_DIR)/synth/$(TOP).v: $(RESPIN_DIR)/synth/inputs.sha256
	rm -rf $(RESPIN_DIR)/synth/stages
	$(call run_logged,$(call SYNTH,$(TOP),$(RESPIN_DIR)/synth,$(RESPIN_RTL_FILES)),$(RESPIN_DIR)/synth/synth.log)
	cat $(RESPIN_DIR)/synth/summary.txt

$(RESPIN_DIR)/equiv/reference/inputs.sha256: $(RESPIN_DIR)/rtl/patched FORCE
	$(call stamp,$(RESPIN_RTL_FILES) $(SLOW_LIBS),$(SYNTH_VERSION))

$(RESPIN_REFERENCE): $(RESPIN_DIR)/equiv/reference/inputs.sha256
	$(call run_logged,$(call SYNTH_REFERENCE,$(TOP),$@,$(RESPIN_RTL_FILES)),$(@D)/reference.log)

# The change script reads the routed base and writes only under the respin folder. The patched RTL
# names the spare flop that holds the FQ_FULL flag.
RESPIN_LAYOUT_INPUTS = build/layout/6_final.odb $(RESPIN_DIR)/rtl/$(TOP).sv flow/eco_respin.tcl flow/settings.tcl \
  constraints/vlu_func.sdc /opt/signoff/sdc.tcl

$(RESPIN_DIR)/eco.sha256: build/layout/6_final.odb $(RESPIN_DIR)/rtl/patched FORCE
	$(call stamp,$(RESPIN_LAYOUT_INPUTS),$(PNR_VERSION))

$(RESPIN_DIR)/6_final.odb: $(RESPIN_DIR)/eco.sha256
	$(call run_logged,VLU_RESPIN_DIR=$(RESPIN_DIR) $(call PNR,flow/eco_respin.tcl),$(RESPIN_DIR)/eco.log)
	cat $(RESPIN_DIR)/reports/respin_summary.rpt

$(RESPIN_DIR)/6_final.def $(RESPIN_DIR)/6_final.gds $(RESPIN_DIR)/6_final.v: $(RESPIN_DIR)/6_final.odb

views-respin: $(VIEWS_FILES:%=build/views/respin/%)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

$(eval $(call handoff_views,respin,$(RESPIN_DIR)))

$(RESPIN_PROOF)/inputs.sha256: $(RESPIN_DIR)/6_final.v $(RESPIN_REFERENCE) $(RESPIN_DIR)/synth/$(TOP).v FORCE
	$(call stamp,$(RESPIN_DIR)/6_final.v $(RESPIN_REFERENCE) $(RESPIN_DIR)/synth/$(TOP).v \
	  tools/equiv_job.tcl,$(EQUIV_VERSION))

$(RESPIN_PROOF)/passed: $(RESPIN_PROOF)/inputs.sha256
	$(call EQUIV,$(@D),$(RESPIN_REFERENCE),$(RESPIN_DIR)/6_final.v,$(RESPIN_DIR)/synth/stages) || \
	  { tail -n 5 $(@D)/equiv.out; exit 1; }
	tail -n 1 $(@D)/equiv.out
	touch $@

# The proof must fail on a respin whose slot-0 hold has a NAND where the AND belongs, with the
# refuting verdict that tools/tools.mk names, and not for want of an answer.
respin-bad: $(RESPIN_DIR)/6_final.v $(RESPIN_REFERENCE) $(RESPIN_DIR)/synth/$(TOP).v
	mkdir -p $(RESPIN_DIR)/equiv/bad
	python3 tests/cases/respin_bad/damage.py $(RESPIN_DIR)/6_final.v $(RESPIN_DIR)/equiv/bad/$(TOP).v
	status=0; $(call EQUIV,$(RESPIN_DIR)/equiv/bad,$(RESPIN_REFERENCE),$(RESPIN_DIR)/equiv/bad/$(TOP).v,\
	  $(RESPIN_DIR)/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F "$(EQUIV_REFUTED)" $(RESPIN_DIR)/equiv/bad/equiv.out; \
	then tail -n 5 $(RESPIN_DIR)/equiv/bad/equiv.out; echo "the proof did not fail the damaged respin"; exit 1; fi
	grep -F "$(EQUIV_REFUTED)" $(RESPIN_DIR)/equiv/bad/equiv.out | tail -n 1
	echo "the proof fails the damaged respin as expected"

# SCAN ENABLE
# The worst shift-mode paths from scan_en on the base, at both corners, on the parasitics of the last
# whole sign-off run. The sign-off command judges them; this only prints them for the run record.
scan-enable-report: build/layout/6_final.odb
	mkdir -p build/checks/scan_enable
	for corner in SS:slow FF:fast; do \
	  VLU_REPORT_SPEF=build/signoff/vlu/parasitics/$${corner%:*}.spef VLU_REPORT_CORNER=$${corner#*:} \
	  VLU_REPORT_FILE=build/checks/scan_enable/$${corner%:*}.rpt \
	  $(call PNR,scripts/report_scan_enable.tcl) > build/checks/scan_enable/$${corner%:*}.log 2>&1 || \
	  { tail -n 5 build/checks/scan_enable/$${corner%:*}.log; exit 1; }; \
	  grep -B1 -A4 'Slack$$' build/checks/scan_enable/$${corner%:*}.rpt | grep -v '^--' ; \
	done

# PICTURES
# The routed base, and the respin's used spare cells with the wires of their nets alone, one picture
# for each cluster of them. The pictures are drawn by OpenROAD, because the router draws none.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) scripts/picture.tcl

pictures: build/layout/6_final.def $(RESPIN_DIR)/6_final.odb
	mkdir -p build/pictures
	VLU_PICTURE_DEF=build/layout/6_final.def VLU_PICTURE=build/pictures/vlu_routed.png $(PICTURE) \
	  > build/pictures/vlu_routed.log 2>&1 || { tail -n 5 build/pictures/vlu_routed.log; exit 1; }
	$(call run_logged,VLU_MARK_DIR=build/pictures/respin $(call PNR,scripts/mark_spares.tcl),build/pictures/mark.log)
	area=0; while read -r box; do area=$$((area + 1)); \
	  VLU_PICTURE_DEF=build/pictures/respin/marked.def VLU_PICTURE=build/pictures/respin_$$area.png \
	  VLU_PICTURE_AREA="$$box" $(PICTURE) > build/pictures/respin_$$area.log 2>&1 || \
	  { tail -n 5 build/pictures/respin_$$area.log; exit 1; }; \
	done < build/pictures/respin/areas.txt
	ls build/pictures/*.png

# RESPIN CHECKS
# The project's own checks run on the respin's final database as on the base's. A spare cell that
# the respin wired counts neither towards the spare area nor towards their reach.
check-floorplan-respin: $(RESPIN_DIR)/6_final.odb check-floorplan-final
	$(call run_logged,VLU_CHECK_LAYOUT=$< VLU_CHECK_STAGE=final \
	  VLU_CHECK_FIGURES=build/layout/reports/floorplan_final.txt $(call PNR,scripts/check_floorplan.tcl),\
	  $(RESPIN_DIR)/check_floorplan.log)
	grep -v '^\[' $(RESPIN_DIR)/check_floorplan.log | tail -n 16

# Spare flops of the groups around group 22 get their D input from the flag's, so they count as
# used and the reach near the flag fails.
check-floorplan-respin-bad: $(RESPIN_DIR)/6_final.odb
	mkdir -p $(RESPIN_DIR)/bad
	$(call run_logged,VLU_RESPIN_DIR=$(RESPIN_DIR) $(call PNR,tests/cases/spare_reach_bad/damage.tcl),\
	  $(RESPIN_DIR)/bad/damage.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(RESPIN_DIR)/bad/6_final.odb VLU_CHECK_STAGE=final \
	  VLU_CHECK_FIGURES=build/layout/reports/floorplan_final.txt $(call PNR,scripts/check_floorplan.tcl),\
	  tests/cases/spare_reach_bad,$(RESPIN_DIR)/bad/check_floorplan.log)

check-clock-respin: $(RESPIN_DIR)/6_final.odb
	$(call run_logged,VLU_CLOCK_LAYOUT=$< $(call PNR,scripts/clock_tree.tcl),$(RESPIN_DIR)/clock_tree.log)
	tail -n 1 $(RESPIN_DIR)/clock_tree.log

check-cells-respin: $(RESPIN_DIR)/6_final.v
	@python3 scripts/cell_mix.py $< --lib $(SLOW_LIBS) --lef $(KIT_LEFS)

# Every spare flop's D input is wired to scan_en, so the flops count as used and the spare area
# falls below its share.
check-cells-respin-bad: $(RESPIN_DIR)/6_final.v
	mkdir -p $(RESPIN_DIR)/bad
	python3 tests/cases/cell_mix_used_bad/damage.py $< $(RESPIN_DIR)/bad/cells.v
	@$(call expect_failure,python3 scripts/cell_mix.py $(RESPIN_DIR)/bad/cells.v --lib $(SLOW_LIBS) \
	  --lef $(KIT_LEFS),tests/cases/cell_mix_used_bad,$(RESPIN_DIR)/bad/check_cells.log)

check-scan-respin: $(RESPIN_DIR)/6_final.v
	@$(call scan_shift,$<,build/checks/scan_respin,$(SCAN_REPORT))

respin-checks: check-floorplan-respin check-floorplan-respin-bad check-clock-respin check-cells-respin \
  check-cells-respin-bad check-scan-respin

# BASE LAYERS
# The respin may change M1 and above only, so every layer below M1 must XOR clean against the base's
# stream. The bad case moves one logic cell of the respin by one site.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
compare_base_layers = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/compare_base_layers.py $(1) $(2) \
  --threads $(THREADS) --report $(3)

check-base-layers: build/layout/6_final.gds $(RESPIN_DIR)/6_final.gds
	mkdir -p build/checks/base_layers
	$(call compare_base_layers,build/layout/6_final.gds,$(RESPIN_DIR)/6_final.gds,build/checks/base_layers/report.txt)

check-base-layers-bad: build/layout/6_final.gds $(RESPIN_DIR)/6_final.gds
	mkdir -p build/checks/base_layers_bad
	$(KLAYOUT_PYTHON) tests/cases/base_layers_bad/damage.py $(RESPIN_DIR)/6_final.gds \
	  build/checks/base_layers_bad/6_final.gds
	@$(call expect_failure,$(call compare_base_layers,build/layout/6_final.gds,build/checks/base_layers_bad/6_final.gds,\
	  build/checks/base_layers_bad/report.txt),tests/cases/base_layers_bad,build/checks/base_layers_bad/check.log)

# SPEED GRADE VLU_950
# Stepping B at 950 MHz in the same outline: the committed RTL with eco/respin.patch applied to a copy,
# synthesized afresh for 1.052 ns, laid out by the same stage scripts with the grade's constraints and
# its own settings file, and built in its own folder.
.PHONY: grade-950 grade-950-place grade-950-synth grade-950-equiv grade-950-checks grade-950-first-run \
  views-950 signoff-early-950 crossing-report-950
G950 := build/vlu_950
G950_SDC := constraints/vlu_950_func.sdc
G950_SETTINGS := flow/vlu_950/settings.tcl
G950_RTL_FILES := $(RTL_FILES:rtl/%=$(G950)/rtl/%)
G950_REFERENCE := $(G950)/equiv/reference/$(TOP).v
G950_ENV := VLU_NETLIST=$(G950)/synth/$(TOP).v VLU_SDC=$(G950_SDC) VLU_LAYOUT_DIR=$(G950)/layout \
  VLU_GRADE_SETTINGS=$(G950_SETTINGS)
G950_LAYOUT_INPUTS = $(LAYOUT_INPUTS) $(G950_SDC) $(G950_SETTINGS) build/layout/1_floorplan.def

grade-950: $(G950)/layout/6_final.def $(G950)/layout/6_final.gds
grade-950-place: $(G950)/layout/3_place.def $(G950)/layout/3_place.v
grade-950-synth: $(G950)/synth/$(TOP).v

$(G950)/rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) eco/respin.patch,)

$(G950)/rtl/patched: $(G950)/rtl/inputs.sha256
	rm -f $(G950)/rtl/*.sv
	cp $(RTL_FILES) $(G950)/rtl/
	patch -p2 -d $(G950)/rtl --no-backup-if-mismatch --quiet < eco/respin.patch
	touch $@

$(G950)/synth/inputs.sha256: $(G950)/rtl/patched FORCE
	$(call stamp,$(G950_RTL_FILES) $(G950_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SLOW_LIBS),$(SYNTH_VERSION))

$(G950)/synth/$(TOP).v: $(G950)/synth/inputs.sha256
	rm -rf $(G950)/synth/stages
	$(call run_logged,VLU_SDC=$(G950_SDC) $(call SYNTH,$(TOP),$(G950)/synth,$(G950_RTL_FILES)),$(G950)/synth/synth.log)
	cat $(G950)/synth/summary.txt

$(eval $(call layout_stages,$(G950)/layout,$(G950)/synth/$(TOP).v,$$(G950_LAYOUT_INPUTS),$$(G950_ENV)))

# The grade's pins are copied from the 850 MHz floorplan.
build/layout/1_floorplan.def: build/layout/1_floorplan.odb
$(G950)/layout/floorplan.sha256: build/layout/1_floorplan.def

$(G950)/layout/3_place.def $(G950)/layout/3_place.v: $(G950)/layout/3_place.odb
$(G950)/layout/6_final.def $(G950)/layout/6_final.gds $(G950)/layout/6_final.v: $(G950)/layout/6_final.odb

# The proofs hold the grade's synthesized, placed and routed netlists to the patched RTL.
$(G950)/equiv/reference/inputs.sha256: $(G950)/rtl/patched FORCE
	$(call stamp,$(G950_RTL_FILES) $(SLOW_LIBS),$(SYNTH_VERSION))

$(G950_REFERENCE): $(G950)/equiv/reference/inputs.sha256
	$(call run_logged,$(call SYNTH_REFERENCE,$(TOP),$@,$(G950_RTL_FILES)),$(@D)/reference.log)

# $(call grade_proof,NAME,NETLIST)
define grade_proof
$(G950)/equiv/$(1)/inputs.sha256: $(2) $(G950_REFERENCE) FORCE
	$$(call stamp,$(2) $(G950_REFERENCE) tools/equiv_job.tcl,$$(EQUIV_VERSION))

$(G950)/equiv/$(1)/passed: $(G950)/equiv/$(1)/inputs.sha256
	$$(call EQUIV,$$(@D),$(G950_REFERENCE),$(2),$(G950)/synth/stages) || \
	  { tail -n 5 $$(@D)/equiv.out; exit 1; }
	tail -n 1 $$(@D)/equiv.out
	touch $$@
endef

$(eval $(call grade_proof,synth,$(G950)/synth/$(TOP).v))
$(eval $(call grade_proof,place,$(G950)/layout/3_place.v))
$(eval $(call grade_proof,final,$(G950)/layout/6_final.v))

grade-950-equiv: $(G950)/equiv/synth/passed $(G950)/equiv/place/passed $(G950)/equiv/final/passed

# The grade's hand-off set goes to build/views/vlu_950, timed with the grade's constraints.
views-950: $(VIEWS_FILES:%=build/views/vlu_950/%)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

$(eval $(call handoff_views,vlu_950,$(G950)/layout,$(G950_ENV) VLU_VIEWS_SDC=constraints/vlu_950_views.sdc,\
  $(G950_SDC) constraints/vlu_950_views.sdc $(G950_SETTINGS)))

# GRADE CHECKS
# The project's own checks run on the grade's placed and final databases as on the 850 MHz grade's,
# with the grade's constraints and settings, and each fails on its bad input. The floorplan check
# holds the grade's utilization bars, placed at most 56% and final at most 60%.
.PHONY: check-floorplan-950 check-floorplan-950-final check-floorplan-950-bad check-clock-950 \
  check-clock-950-bad check-cells-950 check-scan-950 check-scan-950-final check-scan-950-bad \
  check-known-950 check-known-950-bad equiv-950-final-bad check-abstract-950 check-abstract-950-bad
G950_PNR = $(G950_ENV) $(call PNR,$(1))
G950_FIGURES := $(G950)/layout/reports/floorplan_placed.txt
G950_SCAN_REPORT := $(G950)/layout/reports/scan_chains.rpt

check-floorplan-950: $(G950)/layout/3_place.odb
	$(call run_logged,VLU_CHECK_WRITE=$(G950_FIGURES) $(call G950_PNR,scripts/check_floorplan.tcl),\
	  $(G950)/layout/check_floorplan.log)
	grep -v '^\[' $(G950)/layout/check_floorplan.log | tail -n 9

check-floorplan-950-final: $(G950)/layout/6_final.odb check-floorplan-950
	$(call run_logged,VLU_CHECK_LAYOUT=$< VLU_CHECK_STAGE=final VLU_CHECK_FIGURES=$(G950_FIGURES) \
	  VLU_CHECK_WRITE=$(G950)/layout/reports/floorplan_final.txt $(call G950_PNR,scripts/check_floorplan.tcl),\
	  $(G950)/layout/check_floorplan_final.log)
	grep -v '^\[' $(G950)/layout/check_floorplan_final.log | tail -n 9

# The 850 MHz grade's five damages, and a placed database 4.5% of the core over its bar.
check-floorplan-950-bad: $(G950)/layout/3_place.odb
	mkdir -p $(G950)/layout/bad
	$(call run_logged,$(call G950_PNR,tests/cases/floorplan_bad/damage.tcl),$(G950)/layout/bad/damage.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(G950)/layout/bad/3_place.odb $(call G950_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/floorplan_bad,$(G950)/layout/bad/check.log)
	$(call run_logged,$(call G950_PNR,tests/cases/utilization_bad/damage.tcl),$(G950)/layout/bad/damage_area.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(G950)/layout/bad/3_place_area.odb $(call G950_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/utilization_bad,$(G950)/layout/bad/check_area.log)

check-clock-950: $(G950)/layout/6_final.odb
	$(call run_logged,VLU_CLOCK_LAYOUT=$< $(call G950_PNR,scripts/clock_tree.tcl),$(G950)/layout/clock_tree.log)
	tail -n 1 $(G950)/layout/clock_tree.log

check-clock-950-bad: $(G950)/layout/4_cts.odb
	mkdir -p $(G950)/layout/bad
	$(call run_logged,$(call G950_PNR,tests/cases/clock_tree_bad/damage.tcl),$(G950)/layout/bad/clock_damage.log)
	@$(call expect_failure,VLU_CLOCK_LAYOUT=$(G950)/layout/bad/4_cts.odb $(call G950_PNR,scripts/clock_tree.tcl),\
	  tests/cases/clock_tree_bad,$(G950)/layout/bad/clock_tree.log)

check-cells-950: $(G950)/layout/6_final.v
	@python3 scripts/cell_mix.py $< --lib $(SLOW_LIBS) --lef $(KIT_LEFS)

check-scan-950: $(G950)/layout/3_place.v
	@$(call scan_shift,$<,$(G950)/checks/scan,$(G950_SCAN_REPORT))

check-scan-950-final: $(G950)/layout/6_final.v
	@$(call scan_shift,$<,$(G950)/checks/scan_final,$(G950_SCAN_REPORT))

check-scan-950-bad: $(G950)/layout/3_place.v
	mkdir -p $(G950)/checks/scan_bad
	python3 tests/cases/scan_chain_bad/damage.py $< $(G950)/checks/scan_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,$(G950)/checks/scan_bad/vlu.v,$(G950)/checks/scan_bad,$(G950_SCAN_REPORT)),\
	  tests/cases/scan_chain_bad,$(G950)/checks/scan_bad/check.log)

check-known-950: $(G950)/rtl/patched
	@$(call known_outputs,$(G950)/checks/known,$(G950_RTL_FILES))

G950_KNOWN_BAD_FILES = $(foreach file,$(G950_RTL_FILES),\
  $(firstword $(wildcard tests/cases/known_outputs_bad/$(notdir $(file))) $(file)))

check-known-950-bad: $(G950)/rtl/patched
	mkdir -p $(G950)/checks/known_bad
	@$(call expect_failure,$(call known_outputs,$(G950)/checks/known_bad,$(G950_KNOWN_BAD_FILES)),\
	  tests/cases/known_outputs_bad,$(G950)/checks/known_bad/check.log)

# The proof must fail on the grade's routed netlist with one AND turned into a NAND.
equiv-950-final-bad: $(G950)/layout/6_final.v $(G950_REFERENCE)
	mkdir -p $(G950)/equiv/final_bad
	rm -f $(G950)/equiv/final_bad/equiv.out
	python3 tests/cases/equiv_final_bad/damage.py $< $(G950)/equiv/final_bad/$(TOP).v
	status=0; $(call EQUIV,$(G950)/equiv/final_bad,$(G950_REFERENCE),$(G950)/equiv/final_bad/$(TOP).v,\
	  $(G950)/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F "$(EQUIV_REFUTED)" $(G950)/equiv/final_bad/equiv.out; \
	then tail -n 5 $(G950)/equiv/final_bad/equiv.out; echo "the proof did not fail the damaged routed netlist"; exit 1; fi
	grep -F "$(EQUIV_REFUTED)" $(G950)/equiv/final_bad/equiv.out | tail -n 1
	echo "the proof fails the grade's damaged routed netlist as expected"

# The grade replaces the 850 MHz block in its slot, so its LEF abstract must have the same outline
# and the same signal pins, shape for shape; the supply pins may differ in width only. The bad case
# moves one signal pin by one pin pitch.
check-abstract-950: build/views/base/$(TOP).lef build/views/vlu_950/$(TOP).lef
	@python3 scripts/compare_abstracts.py $^

check-abstract-950-bad: build/views/base/$(TOP).lef build/views/vlu_950/$(TOP).lef
	mkdir -p $(G950)/checks/abstract_bad
	python3 tests/cases/abstract_bad/damage.py build/views/vlu_950/$(TOP).lef $(G950)/checks/abstract_bad/$(TOP).lef
	@$(call expect_failure,python3 scripts/compare_abstracts.py build/views/base/$(TOP).lef \
	  $(G950)/checks/abstract_bad/$(TOP).lef,tests/cases/abstract_bad,$(G950)/checks/abstract_bad/check.log)

G950_CHECKS := check-floorplan-950 check-floorplan-950-final check-floorplan-950-bad check-clock-950 \
  check-clock-950-bad check-cells-950 check-cells-bad check-scan-950 check-scan-950-final check-scan-950-bad \
  check-known-950 check-known-950-bad grade-950-equiv equiv-950-final-bad check-abstract-950 check-abstract-950-bad

grade-950-checks: $(G950_CHECKS)

# The grade's early sign-off of its placed database, and the figures of its first run record: the
# 850 MHz placed database timed and its drop estimated under the grade's constraints and settings.
signoff-early-950: $(G950)/layout/3_place.def
	signoff run signoff/vlu_950.toml --early $< -j $(THREADS) --out build/signoff/early_950

# The worst crossing paths of the grade at SS, with the bound that the constraints give them, on the
# parasitics of the grade's last whole sign-off run (design review V1). The sign-off command judges
# them; this only prints them for the run record.
crossing-report-950: $(G950)/layout/6_final.odb
	mkdir -p $(G950)/checks/crossings
	$(call run_logged,VLU_REPORT_SPEF=build/signoff/vlu_950/parasitics/SS.spef \
	  VLU_REPORT_FILE=$(G950)/checks/crossings/SS.rpt $(call G950_PNR,scripts/report_crossings.tcl),\
	  $(G950)/checks/crossings/SS.log)
	grep -E 'max_delay|slack|^Startpoint|^Endpoint' $(G950)/checks/crossings/SS.rpt | head -n 12

# The routed 950 MHz grade, drawn as the base is.
.PHONY: pictures-950
pictures-950: $(G950)/layout/6_final.def
	mkdir -p build/pictures
	VLU_PICTURE_DEF=$< VLU_PICTURE=build/pictures/vlu_950_routed.png $(PICTURE) \
	  > build/pictures/vlu_950_routed.log 2>&1 || { tail -n 5 build/pictures/vlu_950_routed.log; exit 1; }
	ls build/pictures/vlu_950_routed.png

grade-950-first-run: build/layout/3_place.odb
	mkdir -p $(G950)/first_run
	$(call run_logged,VLU_CLASSES_LAYOUT=$< VLU_CLASSES_DIR=$(G950)/first_run \
	  $(call G950_PNR,scripts/path_classes.tcl),$(G950)/first_run/run.log)
	grep -A2 'setup (SS)\|hold (FF)' $(G950)/first_run/run.log
	grep 'Percentage drop' $(G950)/first_run/run.log
	python3 scripts/path_classes.py $(G950)/first_run/setup_summary.rpt --title setup --limit 30
	python3 scripts/path_classes.py $(G950)/first_run/hold_summary.rpt --title hold --limit 10

# COMPACT DERIVATIVE VLU_COMPACT
# Stepping B at 850 MHz in a slot a quarter smaller: the committed RTL with eco/respin.patch applied to
# a copy, synthesized afresh with the 850 MHz constraints, laid out in its own outline by the same
# stage scripts with its own settings file, and built in its own folder. Its west and east pins keep
# the order of the 850 MHz floorplan.
.PHONY: compact compact-place compact-synth compact-equiv compact-checks compact-gate views-compact \
  signoff-early-compact pictures-compact
GCMP := build/vlu_compact
GCMP_SDC := constraints/vlu_func.sdc
GCMP_SETTINGS := flow/vlu_compact/settings.tcl
GCMP_RTL_FILES := $(RTL_FILES:rtl/%=$(GCMP)/rtl/%)
GCMP_REFERENCE := $(GCMP)/equiv/reference/$(TOP).v
GCMP_ENV := VLU_NETLIST=$(GCMP)/synth/$(TOP).v VLU_SDC=$(GCMP_SDC) VLU_LAYOUT_DIR=$(GCMP)/layout \
  VLU_GRADE_SETTINGS=$(GCMP_SETTINGS)
GCMP_LAYOUT_INPUTS = $(LAYOUT_INPUTS) $(GCMP_SETTINGS) build/layout/1_floorplan.def

compact: $(GCMP)/layout/6_final.def $(GCMP)/layout/6_final.gds
compact-place: $(GCMP)/layout/3_place.def $(GCMP)/layout/3_place.v
compact-synth: $(GCMP)/synth/$(TOP).v

$(GCMP)/rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) eco/respin.patch,)

$(GCMP)/rtl/patched: $(GCMP)/rtl/inputs.sha256
	rm -f $(GCMP)/rtl/*.sv
	cp $(RTL_FILES) $(GCMP)/rtl/
	patch -p2 -d $(GCMP)/rtl --no-backup-if-mismatch --quiet < eco/respin.patch
	touch $@

$(GCMP)/synth/inputs.sha256: $(GCMP)/rtl/patched FORCE
	$(call stamp,$(GCMP_RTL_FILES) $(GCMP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SLOW_LIBS),$(SYNTH_VERSION))

$(GCMP)/synth/$(TOP).v: $(GCMP)/synth/inputs.sha256
	rm -rf $(GCMP)/synth/stages
	$(call run_logged,VLU_SDC=$(GCMP_SDC) $(call SYNTH,$(TOP),$(GCMP)/synth,$(GCMP_RTL_FILES)),$(GCMP)/synth/synth.log)
	cat $(GCMP)/synth/summary.txt

$(eval $(call layout_stages,$(GCMP)/layout,$(GCMP)/synth/$(TOP).v,$$(GCMP_LAYOUT_INPUTS),$$(GCMP_ENV)))

# The derivative's west and east pin order is read from the 850 MHz floorplan.
$(GCMP)/layout/floorplan.sha256: build/layout/1_floorplan.def

$(GCMP)/layout/3_place.def $(GCMP)/layout/3_place.v: $(GCMP)/layout/3_place.odb
$(GCMP)/layout/6_final.def $(GCMP)/layout/6_final.gds $(GCMP)/layout/6_final.v: $(GCMP)/layout/6_final.odb

# GATE RUN
# A placed database routed globally with the routing stage's layers, adjustment and pin-edge
# blockages, before the clock tree: per-layer usage, overflow and a congestion map, with setup at SS
# and hold at FF on the global routes (design review C2). The 850 MHz block's placed database is
# routed the same way, for its per-layer usage beside the derivative's.
.PHONY: gate-base
# $(call gate_run,DIR,LAYOUT,ENVIRONMENT)
define gate_run
$(1)/congestion.png: $(2) scripts/gate_route.tcl scripts/congestion_map.py
	mkdir -p $(1)
	$$(call run_logged,VLU_GATE_LAYOUT=$(2) VLU_GATE_DIR=$(1) $(3) $$(call PNR,scripts/gate_route.tcl),$(1)/route.log)
	python3 scripts/congestion_map.py $(1)/grid.txt $$@ --summary $(1)/usage.txt
	grep -A12 'Final congestion report' $(1)/route.log
	grep -A2 'gate setup\|gate hold' $(1)/route.log
endef

compact-gate: $(GCMP)/gate/congestion.png
gate-base: build/layout/gate/congestion.png

$(eval $(call gate_run,$(GCMP)/gate,$(GCMP)/layout/3_place.odb,$(GCMP_ENV)))
$(eval $(call gate_run,build/layout/gate,build/layout/3_place.odb,))

# The proofs hold the derivative's synthesized, placed and routed netlists to the patched RTL.
$(GCMP)/equiv/reference/inputs.sha256: $(GCMP)/rtl/patched FORCE
	$(call stamp,$(GCMP_RTL_FILES) $(SLOW_LIBS),$(SYNTH_VERSION))

$(GCMP_REFERENCE): $(GCMP)/equiv/reference/inputs.sha256
	$(call run_logged,$(call SYNTH_REFERENCE,$(TOP),$@,$(GCMP_RTL_FILES)),$(@D)/reference.log)

# $(call compact_proof,NAME,NETLIST)
define compact_proof
$(GCMP)/equiv/$(1)/inputs.sha256: $(2) $(GCMP_REFERENCE) FORCE
	$$(call stamp,$(2) $(GCMP_REFERENCE) tools/equiv_job.tcl,$$(EQUIV_VERSION))

$(GCMP)/equiv/$(1)/passed: $(GCMP)/equiv/$(1)/inputs.sha256
	$$(call EQUIV,$$(@D),$(GCMP_REFERENCE),$(2),$(GCMP)/synth/stages) || \
	  { tail -n 5 $$(@D)/equiv.out; exit 1; }
	tail -n 1 $$(@D)/equiv.out
	touch $$@
endef

$(eval $(call compact_proof,synth,$(GCMP)/synth/$(TOP).v))
$(eval $(call compact_proof,place,$(GCMP)/layout/3_place.v))
$(eval $(call compact_proof,final,$(GCMP)/layout/6_final.v))

compact-equiv: $(GCMP)/equiv/synth/passed $(GCMP)/equiv/place/passed $(GCMP)/equiv/final/passed

# The derivative's hand-off set goes to build/views/vlu_compact, timed with the 850 MHz constraints.
views-compact: $(VIEWS_FILES:%=build/views/vlu_compact/%)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

$(eval $(call handoff_views,vlu_compact,$(GCMP)/layout,$(GCMP_ENV),$(GCMP_SETTINGS)))

# DERIVATIVE CHECKS
# The project's own checks run on the derivative's placed and final databases as on the 850 MHz
# block's, with its settings, and each fails on its bad input. The floorplan check holds the
# derivative's slot, its aspect and its utilization bars, placed at most 72% and final at most 76%.
.PHONY: check-floorplan-compact check-floorplan-compact-final check-floorplan-compact-bad check-clock-compact \
  check-clock-compact-bad check-cells-compact check-scan-compact check-scan-compact-final check-scan-compact-bad \
  check-known-compact check-known-compact-bad equiv-compact-final-bad
GCMP_PNR = $(GCMP_ENV) $(call PNR,$(1))
GCMP_FIGURES := $(GCMP)/layout/reports/floorplan_placed.txt
GCMP_SCAN_REPORT := $(GCMP)/layout/reports/scan_chains.rpt

check-floorplan-compact: $(GCMP)/layout/3_place.odb
	$(call run_logged,VLU_CHECK_WRITE=$(GCMP_FIGURES) $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  $(GCMP)/layout/check_floorplan.log)
	grep -v '^\[' $(GCMP)/layout/check_floorplan.log | tail -n 12

check-floorplan-compact-final: $(GCMP)/layout/6_final.odb check-floorplan-compact
	$(call run_logged,VLU_CHECK_LAYOUT=$< VLU_CHECK_STAGE=final VLU_CHECK_FIGURES=$(GCMP_FIGURES) \
	  VLU_CHECK_WRITE=$(GCMP)/layout/reports/floorplan_final.txt $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  $(GCMP)/layout/check_floorplan_final.log)
	grep -v '^\[' $(GCMP)/layout/check_floorplan_final.log | tail -n 12

# The 850 MHz block's six damages, a placed database over its bar, a die one site wider than the slot,
# and two west pins that trade places.
check-floorplan-compact-bad: $(GCMP)/layout/3_place.odb
	mkdir -p $(GCMP)/layout/bad
	$(call run_logged,$(call GCMP_PNR,tests/cases/floorplan_bad/damage.tcl),$(GCMP)/layout/bad/damage.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(GCMP)/layout/bad/3_place.odb $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/floorplan_bad,$(GCMP)/layout/bad/check.log)
	$(call run_logged,$(call GCMP_PNR,tests/cases/utilization_bad/damage.tcl),$(GCMP)/layout/bad/damage_area.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(GCMP)/layout/bad/3_place_area.odb $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/utilization_bad,$(GCMP)/layout/bad/check_area.log)
	$(call run_logged,$(call GCMP_PNR,tests/cases/slot_bad/damage.tcl),$(GCMP)/layout/bad/damage_slot.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(GCMP)/layout/bad/3_place_slot.odb $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/slot_bad,$(GCMP)/layout/bad/check_slot.log)
	$(call run_logged,$(call GCMP_PNR,tests/cases/pin_order_bad/damage.tcl),$(GCMP)/layout/bad/damage_order.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(GCMP)/layout/bad/3_place_order.odb $(call GCMP_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/pin_order_bad,$(GCMP)/layout/bad/check_order.log)

check-clock-compact: $(GCMP)/layout/6_final.odb
	$(call run_logged,VLU_CLOCK_LAYOUT=$< $(call GCMP_PNR,scripts/clock_tree.tcl),$(GCMP)/layout/clock_tree.log)
	tail -n 1 $(GCMP)/layout/clock_tree.log

check-clock-compact-bad: $(GCMP)/layout/4_cts.odb
	mkdir -p $(GCMP)/layout/bad
	$(call run_logged,$(call GCMP_PNR,tests/cases/clock_tree_bad/damage.tcl),$(GCMP)/layout/bad/clock_damage.log)
	@$(call expect_failure,VLU_CLOCK_LAYOUT=$(GCMP)/layout/bad/4_cts.odb $(call GCMP_PNR,scripts/clock_tree.tcl),\
	  tests/cases/clock_tree_bad,$(GCMP)/layout/bad/clock_tree.log)

check-cells-compact: $(GCMP)/layout/6_final.v
	@python3 scripts/cell_mix.py $< --lib $(SLOW_LIBS) --lef $(KIT_LEFS)

check-scan-compact: $(GCMP)/layout/3_place.v
	@$(call scan_shift,$<,$(GCMP)/checks/scan,$(GCMP_SCAN_REPORT))

check-scan-compact-final: $(GCMP)/layout/6_final.v
	@$(call scan_shift,$<,$(GCMP)/checks/scan_final,$(GCMP_SCAN_REPORT))

check-scan-compact-bad: $(GCMP)/layout/3_place.v
	mkdir -p $(GCMP)/checks/scan_bad
	python3 tests/cases/scan_chain_bad/damage.py $< $(GCMP)/checks/scan_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,$(GCMP)/checks/scan_bad/vlu.v,$(GCMP)/checks/scan_bad,$(GCMP_SCAN_REPORT)),\
	  tests/cases/scan_chain_bad,$(GCMP)/checks/scan_bad/check.log)

check-known-compact: $(GCMP)/rtl/patched
	@$(call known_outputs,$(GCMP)/checks/known,$(GCMP_RTL_FILES))

GCMP_KNOWN_BAD_FILES = $(foreach file,$(GCMP_RTL_FILES),\
  $(firstword $(wildcard tests/cases/known_outputs_bad/$(notdir $(file))) $(file)))

check-known-compact-bad: $(GCMP)/rtl/patched
	mkdir -p $(GCMP)/checks/known_bad
	@$(call expect_failure,$(call known_outputs,$(GCMP)/checks/known_bad,$(GCMP_KNOWN_BAD_FILES)),\
	  tests/cases/known_outputs_bad,$(GCMP)/checks/known_bad/check.log)

# The proof must fail on the derivative's routed netlist with one AND turned into a NAND.
equiv-compact-final-bad: $(GCMP)/layout/6_final.v $(GCMP_REFERENCE)
	mkdir -p $(GCMP)/equiv/final_bad
	rm -f $(GCMP)/equiv/final_bad/equiv.out
	python3 tests/cases/equiv_final_bad/damage.py $< $(GCMP)/equiv/final_bad/$(TOP).v
	status=0; $(call EQUIV,$(GCMP)/equiv/final_bad,$(GCMP_REFERENCE),$(GCMP)/equiv/final_bad/$(TOP).v,\
	  $(GCMP)/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F "$(EQUIV_REFUTED)" $(GCMP)/equiv/final_bad/equiv.out; \
	then tail -n 5 $(GCMP)/equiv/final_bad/equiv.out; echo "the proof did not fail the damaged routed netlist"; exit 1; fi
	grep -F "$(EQUIV_REFUTED)" $(GCMP)/equiv/final_bad/equiv.out | tail -n 1
	echo "the proof fails the derivative's damaged routed netlist as expected"

GCMP_CHECKS := check-floorplan-compact check-floorplan-compact-final check-floorplan-compact-bad check-clock-compact \
  check-clock-compact-bad check-cells-compact check-cells-bad check-scan-compact check-scan-compact-final \
  check-scan-compact-bad check-known-compact check-known-compact-bad compact-equiv equiv-compact-final-bad

compact-checks: $(GCMP_CHECKS)

signoff-early-compact: $(GCMP)/layout/3_place.def
	signoff run signoff/vlu_compact.toml --early $< -j $(THREADS) --out build/signoff/early_compact

# The derivative's routed slack in the flow on its own extraction and on the parasitics of its last
# whole sign-off run, so that the gap between the flow's figures and sign-off's can be split. The
# same for the 950 MHz grade.
.PHONY: slack-gap-compact slack-gap-950
slack-gap-compact: $(GCMP)/layout/6_final.odb
	mkdir -p $(GCMP)/checks/slack_gap
	$(call run_logged,VLU_GAP_SPEF_SS=build/signoff/vlu_compact/parasitics/SS.spef \
	  VLU_GAP_SPEF_FF=build/signoff/vlu_compact/parasitics/FF.spef $(call GCMP_PNR,scripts/slack_gap.tcl),\
	  $(GCMP)/checks/slack_gap/run.log)
	grep -A1 'setup (SS):\|hold (FF):' $(GCMP)/checks/slack_gap/run.log | grep -v '^--'

slack-gap-950: $(G950)/layout/6_final.odb
	mkdir -p $(G950)/checks/slack_gap
	$(call run_logged,VLU_GAP_SPEF_SS=build/signoff/vlu_950/parasitics/SS.spef \
	  VLU_GAP_SPEF_FF=build/signoff/vlu_950/parasitics/FF.spef $(call G950_PNR,scripts/slack_gap.tcl),\
	  $(G950)/checks/slack_gap/run.log)
	grep -A1 'setup (SS):\|hold (FF):' $(G950)/checks/slack_gap/run.log | grep -v '^--'

# The routed derivative, drawn as the base is.
pictures-compact: $(GCMP)/layout/6_final.def
	mkdir -p build/pictures
	VLU_PICTURE_DEF=$< VLU_PICTURE=build/pictures/vlu_compact_routed.png $(PICTURE) \
	  > build/pictures/vlu_compact_routed.log 2>&1 || { tail -n 5 build/pictures/vlu_compact_routed.log; exit 1; }
	ls build/pictures/vlu_compact_routed.png

# LOW-POWER STEPPING VLU_LP
# Stepping C: stepping B's function at 850 MHz with its memory clocks gated. The committed RTL with
# eco/respin.patch and then eco/lp.patch applied to a copy, synthesized afresh with the 850 MHz
# constraints, laid out in the 850 MHz outline with the 850 MHz pins by the same stage scripts with
# its own settings file, and built in its own folder.
.PHONY: lp lp-place lp-synth lp-equiv lp-checks views-lp signoff-early-lp pictures-lp
GLP := build/vlu_lp
GLP_SDC := constraints/vlu_func.sdc
GLP_SETTINGS := flow/vlu_lp/settings.tcl
GLP_RTL_FILES := $(RTL_FILES:rtl/%=$(GLP)/rtl/%)
GLP_REFERENCE := $(GLP)/equiv/reference/$(TOP).v
GLP_ENV := VLU_NETLIST=$(GLP)/synth/$(TOP).v VLU_SDC=$(GLP_SDC) VLU_LAYOUT_DIR=$(GLP)/layout \
  VLU_GRADE_SETTINGS=$(GLP_SETTINGS)
GLP_LAYOUT_INPUTS = $(LAYOUT_INPUTS) $(GLP_SETTINGS) build/layout/1_floorplan.def

lp: $(GLP)/layout/6_final.def $(GLP)/layout/6_final.gds
lp-place: $(GLP)/layout/3_place.def $(GLP)/layout/3_place.v
lp-synth: $(GLP)/synth/$(TOP).v

$(GLP)/rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) eco/respin.patch eco/lp.patch,)

$(GLP)/rtl/patched: $(GLP)/rtl/inputs.sha256
	rm -f $(GLP)/rtl/*.sv
	cp $(RTL_FILES) $(GLP)/rtl/
	patch -p2 -d $(GLP)/rtl --no-backup-if-mismatch --quiet < eco/respin.patch
	patch -p2 -d $(GLP)/rtl --no-backup-if-mismatch --quiet < eco/lp.patch
	touch $@

$(GLP)/synth/inputs.sha256: $(GLP)/rtl/patched FORCE
	$(call stamp,$(GLP_RTL_FILES) $(GLP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SLOW_LIBS),$(SYNTH_VERSION))

$(GLP)/synth/$(TOP).v: $(GLP)/synth/inputs.sha256
	rm -rf $(GLP)/synth/stages
	$(call run_logged,VLU_SDC=$(GLP_SDC) $(call SYNTH,$(TOP),$(GLP)/synth,$(GLP_RTL_FILES)),$(GLP)/synth/synth.log)
	cat $(GLP)/synth/summary.txt

$(eval $(call layout_stages,$(GLP)/layout,$(GLP)/synth/$(TOP).v,$$(GLP_LAYOUT_INPUTS),$$(GLP_ENV)))

# The stepping's pins are copied from the 850 MHz floorplan.
$(GLP)/layout/floorplan.sha256: build/layout/1_floorplan.def

$(GLP)/layout/3_place.def $(GLP)/layout/3_place.v: $(GLP)/layout/3_place.odb
$(GLP)/layout/6_final.def $(GLP)/layout/6_final.gds $(GLP)/layout/6_final.v: $(GLP)/layout/6_final.odb

# The proofs hold the stepping's synthesized, placed and routed netlists to its own RTL, because its
# gated memory clocks and narrowed bank reads differ from stepping B's at the memory pins. That its
# RTL does what stepping B's does rests on the bench and on the formal proofs below.
$(GLP)/equiv/reference/inputs.sha256: $(GLP)/rtl/patched FORCE
	$(call stamp,$(GLP_RTL_FILES) $(SLOW_LIBS),$(SYNTH_VERSION))

$(GLP_REFERENCE): $(GLP)/equiv/reference/inputs.sha256
	$(call run_logged,$(call SYNTH_REFERENCE,$(TOP),$@,$(GLP_RTL_FILES)),$(@D)/reference.log)

# $(call lp_proof,NAME,NETLIST)
define lp_proof
$(GLP)/equiv/$(1)/inputs.sha256: $(2) $(GLP_REFERENCE) FORCE
	$$(call stamp,$(2) $(GLP_REFERENCE) tools/equiv_job.tcl,$$(EQUIV_VERSION))

$(GLP)/equiv/$(1)/passed: $(GLP)/equiv/$(1)/inputs.sha256
	$$(call EQUIV,$$(@D),$(GLP_REFERENCE),$(2),$(GLP)/synth/stages) || \
	  { tail -n 5 $$(@D)/equiv.out; exit 1; }
	tail -n 1 $$(@D)/equiv.out
	touch $$@
endef

$(eval $(call lp_proof,synth,$(GLP)/synth/$(TOP).v))
$(eval $(call lp_proof,place,$(GLP)/layout/3_place.v))
$(eval $(call lp_proof,final,$(GLP)/layout/6_final.v))

lp-equiv: $(GLP)/equiv/synth/passed $(GLP)/equiv/place/passed $(GLP)/equiv/final/passed

# The stepping's hand-off set goes to build/views/vlu_lp, timed with the 850 MHz constraints.
views-lp: $(VIEWS_FILES:%=build/views/vlu_lp/%)
	@for file in $^; do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

$(eval $(call handoff_views,vlu_lp,$(GLP)/layout,$(GLP_ENV),$(GLP_SETTINGS)))

# STEPPING C CHECKS
# The project's own checks run on the stepping's placed and final databases as on the 850 MHz
# block's, with its settings, and each fails on its bad input. The clock-tree check counts the memory
# clock pins behind their gates among the sinks of clk.
.PHONY: check-floorplan-lp check-floorplan-lp-final check-floorplan-lp-bad check-clock-lp check-clock-lp-bad \
  check-cells-lp check-scan-lp check-scan-lp-final check-scan-lp-bad check-known-lp check-known-lp-bad \
  equiv-lp-final-bad check-abstract-lp check-abstract-lp-bad
GLP_PNR = $(GLP_ENV) $(call PNR,$(1))
GLP_FIGURES := $(GLP)/layout/reports/floorplan_placed.txt
GLP_SCAN_REPORT := $(GLP)/layout/reports/scan_chains.rpt

check-floorplan-lp: $(GLP)/layout/3_place.odb
	$(call run_logged,VLU_CHECK_WRITE=$(GLP_FIGURES) $(call GLP_PNR,scripts/check_floorplan.tcl),\
	  $(GLP)/layout/check_floorplan.log)
	grep -v '^\[' $(GLP)/layout/check_floorplan.log | tail -n 9

check-floorplan-lp-final: $(GLP)/layout/6_final.odb check-floorplan-lp
	$(call run_logged,VLU_CHECK_LAYOUT=$< VLU_CHECK_STAGE=final VLU_CHECK_FIGURES=$(GLP_FIGURES) \
	  VLU_CHECK_WRITE=$(GLP)/layout/reports/floorplan_final.txt $(call GLP_PNR,scripts/check_floorplan.tcl),\
	  $(GLP)/layout/check_floorplan_final.log)
	grep -v '^\[' $(GLP)/layout/check_floorplan_final.log | tail -n 9

# The 850 MHz block's damages, on the stepping's placed database.
check-floorplan-lp-bad: $(GLP)/layout/3_place.odb
	mkdir -p $(GLP)/layout/bad
	$(call run_logged,$(call GLP_PNR,tests/cases/floorplan_bad/damage.tcl),$(GLP)/layout/bad/damage.log)
	@$(call expect_failure,VLU_CHECK_LAYOUT=$(GLP)/layout/bad/3_place.odb $(call GLP_PNR,scripts/check_floorplan.tcl),\
	  tests/cases/floorplan_bad,$(GLP)/layout/bad/check.log)

check-clock-lp: $(GLP)/layout/6_final.odb
	$(call run_logged,VLU_CLOCK_LAYOUT=$< $(call GLP_PNR,scripts/clock_tree.tcl),$(GLP)/layout/clock_tree.log)
	grep -v '^\[' $(GLP)/layout/clock_tree.log | tail -n 5

check-clock-lp-bad: $(GLP)/layout/4_cts.odb
	mkdir -p $(GLP)/layout/bad
	$(call run_logged,$(call GLP_PNR,tests/cases/clock_tree_bad/damage.tcl),$(GLP)/layout/bad/clock_damage.log)
	@$(call expect_failure,VLU_CLOCK_LAYOUT=$(GLP)/layout/bad/4_cts.odb $(call GLP_PNR,scripts/clock_tree.tcl),\
	  tests/cases/clock_tree_bad,$(GLP)/layout/bad/clock_tree.log)

check-cells-lp: $(GLP)/layout/6_final.v
	@python3 scripts/cell_mix.py $< --lib $(SLOW_LIBS) --lef $(KIT_LEFS)

check-scan-lp: $(GLP)/layout/3_place.v
	@$(call scan_shift,$<,$(GLP)/checks/scan,$(GLP_SCAN_REPORT))

check-scan-lp-final: $(GLP)/layout/6_final.v
	@$(call scan_shift,$<,$(GLP)/checks/scan_final,$(GLP_SCAN_REPORT))

check-scan-lp-bad: $(GLP)/layout/3_place.v
	mkdir -p $(GLP)/checks/scan_bad
	python3 tests/cases/scan_chain_bad/damage.py $< $(GLP)/checks/scan_bad/vlu.v
	@$(call expect_failure,$(call scan_shift,$(GLP)/checks/scan_bad/vlu.v,$(GLP)/checks/scan_bad,$(GLP_SCAN_REPORT)),\
	  tests/cases/scan_chain_bad,$(GLP)/checks/scan_bad/check.log)

check-known-lp: $(GLP)/rtl/patched
	@$(call known_outputs,$(GLP)/checks/known,$(GLP_RTL_FILES))

GLP_KNOWN_BAD_FILES = $(foreach file,$(GLP_RTL_FILES),\
  $(firstword $(wildcard tests/cases/known_outputs_bad/$(notdir $(file))) $(file)))

check-known-lp-bad: $(GLP)/rtl/patched
	mkdir -p $(GLP)/checks/known_bad
	@$(call expect_failure,$(call known_outputs,$(GLP)/checks/known_bad,$(GLP_KNOWN_BAD_FILES)),\
	  tests/cases/known_outputs_bad,$(GLP)/checks/known_bad/check.log)

# The proof must fail on the stepping's routed netlist with one AND turned into a NAND.
equiv-lp-final-bad: $(GLP)/layout/6_final.v $(GLP_REFERENCE)
	mkdir -p $(GLP)/equiv/final_bad
	rm -f $(GLP)/equiv/final_bad/equiv.out
	python3 tests/cases/equiv_final_bad/damage.py $< $(GLP)/equiv/final_bad/$(TOP).v
	status=0; $(call EQUIV,$(GLP)/equiv/final_bad,$(GLP_REFERENCE),$(GLP)/equiv/final_bad/$(TOP).v,\
	  $(GLP)/synth/stages) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -F "$(EQUIV_REFUTED)" $(GLP)/equiv/final_bad/equiv.out; \
	then tail -n 5 $(GLP)/equiv/final_bad/equiv.out; echo "the proof did not fail the damaged routed netlist"; exit 1; fi
	grep -F "$(EQUIV_REFUTED)" $(GLP)/equiv/final_bad/equiv.out | tail -n 1
	echo "the proof fails the stepping's damaged routed netlist as expected"

# The stepping replaces the 850 MHz block in its slot, so its LEF abstract must have the same outline
# and the same signal pins, shape for shape, as the 950 MHz grade's must.
check-abstract-lp: build/views/base/$(TOP).lef build/views/vlu_lp/$(TOP).lef
	@python3 scripts/compare_abstracts.py $^

check-abstract-lp-bad: build/views/base/$(TOP).lef build/views/vlu_lp/$(TOP).lef
	mkdir -p $(GLP)/checks/abstract_bad
	python3 tests/cases/abstract_bad/damage.py build/views/vlu_lp/$(TOP).lef $(GLP)/checks/abstract_bad/$(TOP).lef
	@$(call expect_failure,python3 scripts/compare_abstracts.py build/views/base/$(TOP).lef \
	  $(GLP)/checks/abstract_bad/$(TOP).lef,tests/cases/abstract_bad,$(GLP)/checks/abstract_bad/check.log)

GLP_CHECKS := check-floorplan-lp check-floorplan-lp-final check-floorplan-lp-bad check-clock-lp \
  check-clock-lp-bad check-cells-lp check-cells-bad check-scan-lp check-scan-lp-final check-scan-lp-bad \
  check-known-lp check-known-lp-bad lp-equiv equiv-lp-final-bad check-abstract-lp check-abstract-lp-bad \
  proofs-lp proofs-lp-bad memory-clocks-bad

lp-checks: $(GLP_CHECKS)

signoff-early-lp: $(GLP)/layout/3_place.def
	signoff run signoff/vlu_lp.toml --early $< -j $(THREADS) --out build/signoff/early_lp

# The routed stepping, drawn as the base is.
pictures-lp: $(GLP)/layout/6_final.def
	mkdir -p build/pictures
	VLU_PICTURE_DEF=$< VLU_PICTURE=build/pictures/vlu_lp_routed.png $(PICTURE) \
	  > build/pictures/vlu_lp_routed.log 2>&1 || { tail -n 5 build/pictures/vlu_lp_routed.log; exit 1; }
	ls build/pictures/vlu_lp_routed.png

# MEMORY CLOCK COUNTS
# Open cycles of each memory clock pin on the workload, with stepping B's enables and stepping C's
# gates, and the stepping's power predicted pin by pin from the 850 MHz block's power run
# (build/signoff/vlu_power, made by signoff-power-base).
.PHONY: memory-clocks memory-clocks-bad signoff-power-base
MEMORY_CLOCKS := build/memory_clocks
MEMORY_CLOCKS_RUN := +test=workload +seed=1 +period_ns=$(PERIOD_NS)
MEMORY_CLOCKS_POWER := build/signoff/vlu_power
MEMORY_CLOCKS_LIBS = $(MACROS:%=$(KIT_LIBS)/%.lib)
MEMORY_CLOCKS_INPUTS := scripts/memory_clocks_tb.sv scripts/memory_clocks.py tb/vlu_tb.f $(wildcard tb/*.sv sim/*.sv)

# $(call memory_clocks,DIR,RTL_DIR,DEFINES)
# The bench's own file list is used with its RTL paths moved to the stepping's patched copy.
memory_clocks = mkdir -p $(1) && status=0 && ( \
  { printf '%s\n' +define+VLU_RESPIN $(3); sed 's|^rtl/|$(2)/|' tb/vlu_tb.f; \
    echo scripts/memory_clocks_tb.sv; } > $(1)/files.f && \
  timeout $(CHECK_TIMEOUT) $(call SIM,$(1)/files.f,memory_clocks_tb,$(MEMORY_CLOCKS_RUN)) ) \
  > $(1)/run.log 2>&1 || status=$$?; \
  python3 scripts/memory_clocks.py counts $(1)/run.log $$status --write $(1)/counts.txt

$(MEMORY_CLOCKS)/respin/counts.txt: $(RESPIN_DIR)/rtl/patched $(MEMORY_CLOCKS_INPUTS)
	@$(call memory_clocks,$(@D),$(RESPIN_DIR)/rtl,)

$(MEMORY_CLOCKS)/lp/counts.txt: $(GLP)/rtl/patched $(MEMORY_CLOCKS_INPUTS)
	@$(call memory_clocks,$(@D),$(GLP)/rtl,+define+MEMORY_CLOCKS_GATED)

$(MEMORY_CLOCKS)/prediction.txt: $(MEMORY_CLOCKS)/respin/counts.txt $(MEMORY_CLOCKS)/lp/counts.txt \
  $(MEMORY_CLOCKS_POWER)/report.json
	python3 scripts/memory_clocks.py predict --ungated $(MEMORY_CLOCKS)/respin/counts.txt \
	  --gated $(MEMORY_CLOCKS)/lp/counts.txt --report $(MEMORY_CLOCKS_POWER)/report.json \
	  --instances $(MEMORY_CLOCKS_POWER)/power/instances.tsv \
	  --activity $(MEMORY_CLOCKS_POWER)/activity/activity.tcl --period-ns $(PERIOD_NS) \
	  --lib $(MEMORY_CLOCKS_LIBS) > $@.new
	mv $@.new $@
	cat $@

memory-clocks: $(MEMORY_CLOCKS)/prediction.txt

# The counts must be refused twice: for the gated stepping's paths on stepping B, which has no gates,
# and for the gated stepping with every line bank's write gate held shut, where the workload fails.
MEMORY_CLOCKS_BAD := $(MEMORY_CLOCKS)/bad

memory-clocks-bad: $(RESPIN_DIR)/rtl/patched $(GLP)/rtl/patched $(MEMORY_CLOCKS_INPUTS)
	@mkdir -p $(MEMORY_CLOCKS_BAD)/shut/rtl
	@if $(call memory_clocks,$(MEMORY_CLOCKS_BAD)/path,$(RESPIN_DIR)/rtl,+define+MEMORY_CLOCKS_GATED) \
	  > $(MEMORY_CLOCKS_BAD)/path.log; then cat $(MEMORY_CLOCKS_BAD)/path.log; \
	  echo "the counts passed gate paths that stepping B lacks"; exit 1; fi
	@grep -q '^FAIL simulation' $(MEMORY_CLOCKS_BAD)/path.log || \
	  { cat $(MEMORY_CLOCKS_BAD)/path.log; echo "missing: FAIL simulation"; exit 1; }
	@head -n 3 $(MEMORY_CLOCKS_BAD)/path.log
	@cp $(GLP_RTL_FILES) $(MEMORY_CLOCKS_BAD)/shut/rtl/
	@sed -i "s/(write_clock_enable),/(1'b0),/" $(MEMORY_CLOCKS_BAD)/shut/rtl/vlu_sram_128x64.sv
	@grep -q "(1'b0)," $(MEMORY_CLOCKS_BAD)/shut/rtl/vlu_sram_128x64.sv
	@if $(call memory_clocks,$(MEMORY_CLOCKS_BAD)/shut,$(MEMORY_CLOCKS_BAD)/shut/rtl,+define+MEMORY_CLOCKS_GATED) \
	  > $(MEMORY_CLOCKS_BAD)/shut.log; then cat $(MEMORY_CLOCKS_BAD)/shut.log; \
	  echo "the counts passed a failing workload"; exit 1; fi
	@grep -q '^FAIL workload' $(MEMORY_CLOCKS_BAD)/shut.log || \
	  { cat $(MEMORY_CLOCKS_BAD)/shut.log; echo "missing: FAIL workload"; exit 1; }
	@head -n 3 $(MEMORY_CLOCKS_BAD)/shut.log
	@echo "the counts refuse both bad inputs as expected"

signoff-power-base: build/layout/6_final.def
	signoff run signoff/vlu.toml --only power,ir -j $(THREADS) --out build/signoff/vlu_power

include formal/formal.mk

# SIGN-OFF OF ALL CONFIGURATIONS
# The base, the respin, the 950 MHz grade, the compact derivative and the low-power stepping run side by side,
# SIGNOFF_PARALLEL at a time and each on SIGNOFF_JOBS cores, and any failure fails the target. At 4
# cores one sign-off peaked at 18.5 to 24.5 GB over its whole process tree, and two side by side at
# 36.1 GB of the machine (release 1.2); three at a time took more than the 48 GB of the release
# machine of 1.1, which killed one of them, so two run at a time by default. SIGNOFF_CONFIGS names
# fewer of them, such as SIGNOFF_CONFIGS=vlu_950 for the grade alone. A recording run takes them one
# after the other, because each writes runs/signoff.csv.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CONFIGS ?= vlu vlu_respin vlu_950 vlu_compact vlu_lp
OWN_CHECKS := check-floorplan check-floorplan-bad check-floorplan-final checks check-scan-final check-clock \
  check-clock-bad equiv-final-bad respin respin-bad respin-checks check-base-layers check-base-layers-bad

signoff: all views-respin $(OWN_CHECKS) grade-950 views-950 $(G950_CHECKS) compact views-compact $(GCMP_CHECKS) \
  lp views-lp $(GLP_CHECKS)
	$(MAKE) check-cells CELL_NETLIST=build/layout/6_final.v
	mkdir -p build/signoff
	status=0; \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then \
	  for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  done; \
	else \
	  running=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$$config.out 2>&1 & \
	    running=$$((running + 1)); \
	  done; \
	  while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	  for config in $(SIGNOFF_CONFIGS); do cat build/signoff/$$config.out; done; \
	fi; \
	exit $$status

clean:
	rm -rf build/synth build/equiv build/layout build/bench build/signoff build/checks build/respin build/views build/vlu_950 \
	  build/vlu_compact

FORCE:
