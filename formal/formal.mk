# FORMAL PROOFS OF THE LOW-POWER STEPPING
# SymbiYosys proofs on stepping C's patched RTL in $(GLP)/rtl, each in its own folder under
# $(GLP)/formal: each gated memory wrapper against stepping B's ungated one, the line buffer's early
# write clock enable, and the extract's narrowed bank reads. Every bad case damages a copy of one
# stepping-C file and passes only when its proof fails with a counterexample. formal/expected.txt
# holds each verdict, and an undecided proof, a time-out, an error or a missing file fails.
.PHONY: proofs-lp proofs-lp-bad
LP_PROOFS := sram_64x256 sram_64x21 sram_64x28 sram_32x46 sram_128x64 line_buffer extract
LP_PROOFS_BAD := sram_64x256_gate_on_write sram_64x21_gate_on_write sram_64x28_gate_on_write \
  sram_32x46_gate_on_write sram_128x64_read_gate_on_write_enable sram_128x64_write_gate_on_read \
  line_buffer_enable_masked_by_flush line_buffer_enable_unregistered \
  extract_touched_from_narrow_choice extract_touched_without_last_lane
LP_PROOF_JOBS ?= $(THREADS)
LP_PROOF_TIMEOUT ?= 240
LP_PROOF_RUN = python3 -B formal/run_checks.py --build $(GLP) --jobs $(LP_PROOF_JOBS) --timeout $(LP_PROOF_TIMEOUT)

proofs-lp: $(GLP)/rtl/patched
	$(LP_PROOF_RUN) --name proofs-lp $(LP_PROOFS)

proofs-lp-bad: $(GLP)/rtl/patched
	$(LP_PROOF_RUN) --name proofs-lp-bad $(LP_PROOFS_BAD)
