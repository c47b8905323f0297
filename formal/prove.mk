# Formal proofs of the surviving mutants

FORMAL_DIR  ?= $(abspath $(or $(BUILD_DIR),build))/formal
FORMAL_JOBS ?= 4
SBY         ?= sby

FORMAL_CHECKS := weight_drive slot_order mutant_9_lane mutant_96_input mutant_104_linebuf beat_window mutant_104_lane arbiter_select load_order slot_gap mutant_109_lane
FORMAL_RUNS   := $(addprefix prove-,$(FORMAL_CHECKS))

.PHONY: prove $(FORMAL_RUNS)

prove: $(FORMAL_RUNS)
	@echo "prove: all $(words $(FORMAL_CHECKS)) checks gave their expected results"

# Run every task of one file; sby exits non-zero unless each task gives its expected result
$(FORMAL_RUNS): prove-%: formal/%.sby
	@mkdir -p $(FORMAL_DIR)
	@echo "prove: $* (log in $(FORMAL_DIR)/$*.log)"
	@cd formal && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/$* $*.sby >$(FORMAL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'summary: (engine_0 .* returned|  failed|successful)|DONE' $(FORMAL_DIR)/$*.log | sed 's/^SBY [0-9:]* \[[^]]*\/\([^]/]*\)\]/  \1/'; \
	test $$status -eq 0
