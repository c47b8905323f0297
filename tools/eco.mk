# ECO command lines

eco_round_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_START=$(2) ECO_START_PARASITICS=$(3) \
	ECO_ROUND_DIR=$(4) laypnr -exit eco/round_$(1).tcl

eco_timing_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_ROUND_DIR=$(1) ECO_LAST_ROUND=$(2) \
	laypnr -exit eco/timing.tcl

# Equivalence of the last round's netlist with the frozen RTL, as for the routed base but in a folder of its own
ECO_EQ_DIR = $(shell mkdir -p $(BUILD_DIR)/eqcheck_eco && cd $(BUILD_DIR)/eqcheck_eco && pwd -P)

eco_equiv_command = rm -rf $(ECO_EQ_DIR)/in && mkdir -p $(ECO_EQ_DIR)/in \
	&& gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQ_DIR)/in/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(RTL_FILES) \
	&& python3 scripts/remove_port.py $(1) $(ECO_EQ_DIR)/in/net.v scan_out \
	&& cp -r $(SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages \
	&& sed -e "s|@TOP@|$(TOP)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),\"$(lib)\")))|" \
		tools/eqcheck_job.yaml >$(ECO_EQ_DIR)/job.yaml \
	&& cd $(ECO_EQ_DIR) && eqcheck --config job.yaml
