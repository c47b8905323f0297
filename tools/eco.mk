# ECO command lines

# $(1): round script, $(2): start database, $(3): its parasitics, $(4): round folder, $(5): clk_pix period
eco_round_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_START=$(2) ECO_START_PARASITICS=$(3) \
	ECO_ROUND_DIR=$(4) ECO_PERIOD=$(5) laypnr -exit $(1)

# $(1): round folder, $(2): 1 for the last round, $(3): clk_pix period
eco_timing_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_ROUND_DIR=$(1) ECO_LAST_ROUND=$(2) \
	ECO_PERIOD=$(3) laypnr -exit eco/timing.tcl

# $(1): database, $(2): its parasitics, $(3): report folder, $(4): clk_pix period
eco_budget_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_START=$(1) ECO_START_PARASITICS=$(2) \
	ECO_ROUND_DIR=$(3) ECO_PERIOD=$(4) laypnr -exit eco/budget.tcl

# Equivalence of a revision's last netlist with the frozen RTL, as for the routed base but in a folder of its own
# $(1): netlist, $(2): folder name under the build folder
eco_eq_dir = $(shell mkdir -p $(BUILD_DIR)/$(1) && cd $(BUILD_DIR)/$(1) && pwd -P)

eco_equiv_command = rm -rf $(call eco_eq_dir,$(2))/in && mkdir -p $(call eco_eq_dir,$(2))/in \
	&& gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(call eco_eq_dir,$(2))/in/findings.txt -o $(call eco_eq_dir,$(2))/in/ref.v $(RTL_FILES) \
	&& python3 scripts/remove_port.py $(1) $(call eco_eq_dir,$(2))/in/net.v scan_out \
	&& cp -r $(SYNTH_DIR)/stages $(call eco_eq_dir,$(2))/in/stages \
	&& sed -e "s|@TOP@|$(TOP)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),\"$(lib)\")))|" \
		tools/eqcheck_job.yaml >$(call eco_eq_dir,$(2))/job.yaml \
	&& cd $(call eco_eq_dir,$(2)) && eqcheck --config job.yaml

# Workload activity of a routed netlist: the bench's workload run in the compiled simulator, which writes the
# toggle counts and time high of every net of the block as SAIF
# $(1): netlist, $(2): output folder, $(3): clk_pix period
lp_activity_command = rm -rf $(2) && mkdir -p $(2) && cd $(2) \
	&& poppy verilate --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
		$(SIM_CELLS) $(SIM_SRAM) $(SIM_DEFINES) $(abspath $(1) model/dde_model.sv tb/dde_tb.sv tests/power/dde_activity.sv) \
		+incdir+$(abspath tb) --top dde_tb -o bench >build.log 2>&1 \
	&& ./obj_dir/bench +test=workload +period_ns=$(3) +seed=1 +saif=activity.saif >run.log 2>&1 \
	&& grep -q "^BENCH PASS" run.log && rm -rf obj_dir

# $(1): round script, $(2): start database, $(3): its parasitics, $(4): round folder, $(5): clk_pix period, $(6): SAIF
lp_round_command = env LP_ACTIVITY=$(abspath $(6)) $(call eco_round_command,$(1),$(2),$(3),$(4),$(5))

# $(1): round folder, $(2): clk_pix period, $(3): SAIF
lp_power_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_ROUND_DIR=$(1) ECO_PERIOD=$(2) LP_ACTIVITY=$(abspath $(3)) \
	laypnr -exit eco/lp_power.tcl

# $(1): routed database, $(2): sign-off's instance power table, $(3): report
lp_breakdown_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_START=$(1) ECO_PERIOD=$(LP_PERIOD) \
	LP_POWER_TABLE=$(2) LP_REPORT=$(3) laypnr -exit eco/lp_breakdown.tcl

# $(1): routed database, $(2): its parasitics, $(3): SAIF
lp_activity_check_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_START=$(1) ECO_START_PARASITICS=$(2) \
	ECO_PERIOD=$(LP_PERIOD) LP_ACTIVITY=$(abspath $(3)) laypnr -exit eco/lp_activity_check.tcl

# $(1): step (routed or base), $(2): trace folder
lp_trace_command = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) ECO_PERIOD=$(LP_PERIOD) LP_TRACE_STEP=$(1) LP_TRACE_DIR=$(2) \
	LP_ROUND_ODB=$(LP_LAST)/$(TOP).odb LP_ROUND_PARASITICS=$(LP_LAST)/parasitics LP_BASE_ODB=$(ECO_BASE)/7_route.odb \
	LP_BASE_PARASITICS=$(ECO_DIR)/base/parasitics laypnr -exit eco/lp_trace.tcl
