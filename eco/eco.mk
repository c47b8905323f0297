# Timing ECO rounds on the routed base

ECO_DIR ?= $(BUILD_DIR)/eco
ECO_BASE ?= $(FLOW_DIR)
ECO_BASE_STAMP ?= $(FLOW_DIR)/route.stamp
ECO_ROUNDS := 1
ECO_LAST := $(ECO_DIR)/round_$(lastword $(ECO_ROUNDS))
ECO_PERIOD := 6.176
ECO_MAX_TOUCHED_PCT := 4
ECO_MAX_AREA_PCT := 2
ECO_SCRIPTS = eco/common.tcl eco/timing.tcl eco/repair.tcl flow/extract.tcl tools/eco.mk tools/eco_options.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS)
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Round 1 starts from the routed base, and every later round from the result of the one before it
eco_previous = $(word $(1),0 1 2 3 4 5 6 7 8)
eco_input = $(if $(filter 1,$(1)),$(ECO_DIR)/base,$(ECO_DIR)/round_$(call eco_previous,$(1)))
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE)/7_route.odb,$(call eco_input,$(1))/$(TOP).odb)
eco_last_flag = $(if $(filter $(1),$(lastword $(ECO_ROUNDS))),1,0)

# The flow's GDS merge, on a round's DEF
eco_gds_command = $(patsubst $(FLOW_DIR)/$(TOP).gds,$(2),$(patsubst $(FLOW_DIR)/7_route.def,$(1),$(GDS_COMMAND)))

eco_report_command = python3 scripts/eco_report.py $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(SYNTH_LIBS)) \
	--base $(ECO_BASE)/7_route.def $(foreach round,$(1),--round $(round)) \
	--max-touched-pct $(ECO_MAX_TOUCHED_PCT) --max-area-pct $(ECO_MAX_AREA_PCT) --report $(2)

ECO_ROUND_DEFS = $(foreach round,$(ECO_ROUNDS),round_$(round)=$(ECO_DIR)/round_$(round)/$(TOP).def)

.PHONY: eco eco-report eco-report-selftest eco-equivalence eco-gds

eco: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round_$(round).stamp)
eco-report: $(ECO_DIR)/report.stamp
eco-equivalence: $(BUILD_DIR)/eco_equivalence.stamp
eco-gds: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round_$(round)_gds.stamp)

# Parasitics of the routed base, extracted as sign-off extracts them
$(ECO_DIR)/base.stamp: $(ECO_BASE_STAMP) FORCE
	@$(STAMP) $@ $(ECO_DIR)/base/extract.log $(ECO_BASE)/7_route.def flow/extract.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
		-- '$(call extract_command,$(ECO_BASE)/7_route.def,$(ECO_DIR)/base/parasitics)'

$(foreach round,$(ECO_ROUNDS),$(eval $(ECO_DIR)/round_$(round).stamp: $(call eco_input,$(round)).stamp))

# A round: the repair on the routed database, the extraction of its DEF and its timing on those parasitics
$(ECO_DIR)/round_%.stamp: FORCE
	@$(STAMP) $@ $(ECO_DIR)/round_$*/round.log $(call eco_start,$*) $(call eco_input,$*)/parasitics/slow.spef \
		$(call eco_input,$*)/parasitics/fast.spef eco/round_$*.tcl $(ECO_SCRIPTS) \
		-- '$(call eco_round_command,eco/round_$*.tcl,$(call eco_start,$*),$(call eco_input,$*)/parasitics,$(ECO_DIR)/round_$*,$(ECO_PERIOD)) \
		&& $(call extract_command,$(ECO_DIR)/round_$*/$(TOP).def,$(ECO_DIR)/round_$*/parasitics) \
		&& $(call eco_timing_command,$(ECO_DIR)/round_$*,$(call eco_last_flag,$*),$(ECO_PERIOD))'
	@cat $(ECO_DIR)/round_$*/reports/round.rpt

$(ECO_DIR)/round_%_gds.stamp: $(ECO_DIR)/round_%.stamp FORCE
	@$(STAMP) $@ $(ECO_DIR)/round_$*/gds.log $(ECO_DIR)/round_$*/$(TOP).def scripts/merge_gds.py \
		-- '$(call eco_gds_command,$(ECO_DIR)/round_$*/$(TOP).def,$(ECO_DIR)/round_$*/$(TOP).gds)'

# Cells touched in each round and in all, against the limits, and the frozen set against the base
$(ECO_DIR)/report.stamp: eco FORCE
	@$(STAMP) $@ $(ECO_DIR)/report.log $(ECO_BASE)/7_route.def $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round_$(round)/$(TOP).def) \
		scripts/eco_report.py eco/eco.mk -- '$(call eco_report_command,$(ECO_ROUND_DEFS),$(ECO_DIR)/eco_report.rpt)'
	@cat $(ECO_DIR)/eco_report.rpt

# The report must fail on each bad case made from the last round, and pass on the rounds
# $(1): case, $(2): message that it must give, $(3): last round's folder, $(4): revision's folder
eco_selftest_case = echo "eco-report-selftest: case $(1)" \
	&& sed -f tests/cases/eco/$(1).sed $(3)/$(TOP).def >$(4)/selftest/$(1).def \
	&& if $(call eco_report_command,$(1)=$(4)/selftest/$(1).def,$(4)/selftest/$(1).rpt) \
		>$(4)/selftest/$(1).log 2>&1; then echo "eco-report-selftest: $(1) passed" >&2; exit 1; fi \
	&& grep -m 1 '$(2)' $(4)/selftest/$(1).log && rm $(4)/selftest/$(1).def

eco-report-selftest: eco
	@mkdir -p $(ECO_DIR)/selftest
	@$(call eco_selftest_case,moved_flop,FAIL moved_flop: flip-flop .* changed,$(ECO_LAST),$(ECO_DIR))
	@$(call eco_selftest_case,resized_clock_buffer,FAIL resized_clock_buffer: clock tree cell .* changed,$(ECO_LAST),$(ECO_DIR))
	@$(call eco_selftest_case,shifted_pin,FAIL shifted_pin: pin .* differs,$(ECO_LAST),$(ECO_DIR))
	@$(call eco_selftest_case,narrowed_strap,FAIL narrowed_strap: power grid of .* differs,$(ECO_LAST),$(ECO_DIR))
	@$(call eco_selftest_case,resized_inverters,FAIL resized_inverters touches .* over,$(ECO_LAST),$(ECO_DIR))
	@$(call eco_report_command,$(ECO_ROUND_DEFS),$(ECO_DIR)/selftest/rounds.rpt) >$(ECO_DIR)/selftest/rounds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/selftest/rounds.log; echo "eco-report-selftest: the rounds failed" >&2; exit 1; }
	@echo "eco-report-selftest: 5 bad cases failed, the rounds passed"

$(BUILD_DIR)/eco_equivalence.stamp: $(ECO_LAST).stamp FORCE
	@$(STAMP) $@ $(BUILD_DIR)/eco_equivalence.log $(ECO_LAST)/$(TOP).v $(RTL_LIST) $(RTL_FILES) tools/eco.mk \
		$(EQUIV_JOB) scripts/remove_port.py -- '$(call eco_equiv_command,$(ECO_LAST)/$(TOP).v,equivalence_eco)'
	@tail -1 $(BUILD_DIR)/eco_equivalence.log

# The 172.8 MHz grade: its rounds continue from the ECO revision's last round, and its report counts round 1
# of the ECO revision too
GRADE_DIR ?= $(BUILD_DIR)/eco_173
GRADE_ROUNDS := 1
GRADE_LAST := $(GRADE_DIR)/round_$(lastword $(GRADE_ROUNDS))
GRADE_PERIOD := 5.787
grade_input = $(if $(filter 1,$(1)),$(ECO_LAST),$(GRADE_DIR)/round_$(call eco_previous,$(1)))
grade_last_flag = $(if $(filter $(1),$(lastword $(GRADE_ROUNDS))),1,0)
GRADE_ROUND_DEFS = $(ECO_ROUND_DEFS) $(foreach round,$(GRADE_ROUNDS),dde_173_round_$(round)=$(GRADE_DIR)/round_$(round)/$(TOP).def)

.PHONY: grade grade-budget grade-report grade-equivalence grade-gds

grade: $(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/round_$(round).stamp)
grade-budget: $(GRADE_DIR)/budget.stamp
grade-report: $(GRADE_DIR)/report.stamp
grade-equivalence: $(BUILD_DIR)/grade_equivalence.stamp
grade-gds: $(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/round_$(round)_gds.stamp)

# The routed base timed at the grade's period, before any round
$(GRADE_DIR)/budget.stamp: $(ECO_DIR)/base.stamp FORCE
	@$(STAMP) $@ $(GRADE_DIR)/budget/budget.log $(ECO_BASE)/7_route.odb $(ECO_DIR)/base/parasitics/slow.spef \
		$(ECO_DIR)/base/parasitics/fast.spef eco/budget.tcl $(ECO_SCRIPTS) \
		-- '$(call eco_budget_command,$(ECO_BASE)/7_route.odb,$(ECO_DIR)/base/parasitics,$(GRADE_DIR)/budget,$(GRADE_PERIOD))'
	@sed -n '1,/^Worst/p' $(GRADE_DIR)/budget/timing_budget.rpt
	@sed -n '/^Setup by path class/,/^$$/p;/^class/,/^other/p' $(GRADE_DIR)/budget/timing_budget.rpt

$(GRADE_DIR)/round_1.stamp: $(ECO_LAST).stamp
$(foreach round,$(filter-out 1,$(GRADE_ROUNDS)),$(eval $(GRADE_DIR)/round_$(round).stamp: $(call grade_input,$(round)).stamp))

$(GRADE_DIR)/round_%.stamp: FORCE
	@$(STAMP) $@ $(GRADE_DIR)/round_$*/round.log $(call grade_input,$*)/$(TOP).odb $(call grade_input,$*)/parasitics/slow.spef \
		$(call grade_input,$*)/parasitics/fast.spef eco/dde_173_round_$*.tcl eco/repair.tcl $(ECO_SCRIPTS) \
		-- '$(call eco_round_command,eco/dde_173_round_$*.tcl,$(call grade_input,$*)/$(TOP).odb,$(call grade_input,$*)/parasitics,$(GRADE_DIR)/round_$*,$(GRADE_PERIOD)) \
		&& $(call extract_command,$(GRADE_DIR)/round_$*/$(TOP).def,$(GRADE_DIR)/round_$*/parasitics) \
		&& $(call eco_timing_command,$(GRADE_DIR)/round_$*,$(call grade_last_flag,$*),$(GRADE_PERIOD))'
	@cat $(GRADE_DIR)/round_$*/reports/round.rpt

$(GRADE_DIR)/round_%_gds.stamp: $(GRADE_DIR)/round_%.stamp FORCE
	@$(STAMP) $@ $(GRADE_DIR)/round_$*/gds.log $(GRADE_DIR)/round_$*/$(TOP).def scripts/merge_gds.py \
		-- '$(call eco_gds_command,$(GRADE_DIR)/round_$*/$(TOP).def,$(GRADE_DIR)/round_$*/$(TOP).gds)'

$(GRADE_DIR)/report.stamp: eco grade FORCE
	@$(STAMP) $@ $(GRADE_DIR)/report.log $(ECO_BASE)/7_route.def $(ECO_LAST)/$(TOP).def \
		$(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/round_$(round)/$(TOP).def) scripts/eco_report.py eco/eco.mk \
		-- '$(call eco_report_command,$(GRADE_ROUND_DEFS),$(GRADE_DIR)/eco_report.rpt)'
	@cat $(GRADE_DIR)/eco_report.rpt

$(BUILD_DIR)/grade_equivalence.stamp: $(GRADE_LAST).stamp FORCE
	@$(STAMP) $@ $(BUILD_DIR)/grade_equivalence.log $(GRADE_LAST)/$(TOP).v $(RTL_LIST) $(RTL_FILES) tools/eco.mk \
		$(EQUIV_JOB) scripts/remove_port.py -- '$(call eco_equiv_command,$(GRADE_LAST)/$(TOP).v,equivalence_173)'
	@tail -1 $(BUILD_DIR)/grade_equivalence.log

# The power-recovery revision dde_lp: one round on the routed base at the base's period, its cells chosen by
# the power that they save on the workload of sign-off's power check
LP_DIR ?= $(BUILD_DIR)/eco_lp
LP_ROUNDS := 1
LP_LAST := $(LP_DIR)/round_$(lastword $(LP_ROUNDS))
LP_PERIOD := 6.430
LP_ACTIVITY := $(LP_DIR)/activity/activity.saif
LP_ROUND_DEFS = $(foreach round,$(LP_ROUNDS),dde_lp_round_$(round)=$(LP_DIR)/round_$(round)/$(TOP).def)

.PHONY: lp lp-activity lp-activity-selftest lp-report lp-report-selftest lp-equivalence lp-gds

lp: $(LP_LAST).stamp
lp-activity: $(LP_DIR)/activity.stamp
lp-report: $(LP_DIR)/report.stamp
lp-equivalence: $(BUILD_DIR)/lp_equivalence.stamp
lp-gds: $(LP_LAST)_gds.stamp

# The workload on the routed base's netlist, as sign-off's power check runs it
$(LP_DIR)/activity.stamp: $(FLOW_DIR)/route.stamp FORCE
	@$(STAMP) $@ $(LP_DIR)/activity.log $(FLOW_DIR)/7_route.v model/dde_model.sv tb/dde_tb.sv tb/dde_tb_tests.svh \
		tests/power/dde_activity.sv tools/eco.mk -- '$(call lp_activity_command,$(FLOW_DIR)/7_route.v,$(LP_DIR)/activity,$(LP_PERIOD))'
	@tail -4 $(LP_DIR)/activity/run.log

# Activity whose unit nets have other names must fail the annotation, and the workload's must pass it
lp-activity-selftest: lp-activity $(ECO_DIR)/base.stamp
	@mkdir -p $(LP_DIR)/selftest
	sed -e 's/^    (u_/    (other_u_/' -e 's/(INSTANCE u_/(INSTANCE other_u_/' $(LP_ACTIVITY) >$(LP_DIR)/selftest/other_names.saif
	@if $(call lp_activity_check_command,$(ECO_BASE)/7_route.odb,$(ECO_DIR)/base/parasitics,$(LP_DIR)/selftest/other_names.saif) \
		>$(LP_DIR)/selftest/other_names.log 2>&1; then \
		echo "lp-activity-selftest: activity with other net names passed" >&2; exit 1; fi
	@grep 'lp: FAIL the activity file names too few' $(LP_DIR)/selftest/other_names.log
	@rm $(LP_DIR)/selftest/other_names.saif
	$(call lp_activity_check_command,$(ECO_BASE)/7_route.odb,$(ECO_DIR)/base/parasitics,$(LP_ACTIVITY)) \
		>$(LP_DIR)/selftest/workload.log 2>&1 || { tail -5 $(LP_DIR)/selftest/workload.log; exit 1; }
	@grep '^lp: activity of' $(LP_DIR)/selftest/workload.log
	@echo "lp-activity-selftest: activity with other net names failed, the workload's passed"

# The round, the extraction of its DEF, its timing and its power on those parasitics
$(LP_DIR)/round_1.stamp: $(ECO_DIR)/base.stamp $(LP_DIR)/activity.stamp FORCE
	@$(STAMP) $@ $(LP_DIR)/round_1/round.log $(ECO_BASE)/7_route.odb $(ECO_DIR)/base/parasitics/slow.spef \
		$(ECO_DIR)/base/parasitics/fast.spef $(ECO_DIR)/base/parasitics/nominal.spef $(LP_ACTIVITY) \
		eco/dde_lp_round_1.tcl eco/lp.tcl eco/lp_power.tcl $(ECO_SCRIPTS) \
		-- '$(call lp_round_command,eco/dde_lp_round_1.tcl,$(ECO_BASE)/7_route.odb,$(ECO_DIR)/base/parasitics,$(LP_DIR)/round_1,$(LP_PERIOD),$(LP_ACTIVITY)) \
		&& $(call extract_command,$(LP_DIR)/round_1/$(TOP).def,$(LP_DIR)/round_1/parasitics) \
		&& $(call eco_timing_command,$(LP_DIR)/round_1,1,$(LP_PERIOD)) \
		&& $(call lp_power_command,$(LP_DIR)/round_1,$(LP_PERIOD),$(LP_ACTIVITY))'
	@cat $(LP_DIR)/round_1/reports/round.rpt

$(LP_DIR)/round_%_gds.stamp: $(LP_DIR)/round_%.stamp FORCE
	@$(STAMP) $@ $(LP_DIR)/round_$*/gds.log $(LP_DIR)/round_$*/$(TOP).def scripts/merge_gds.py \
		-- '$(call eco_gds_command,$(LP_DIR)/round_$*/$(TOP).def,$(LP_DIR)/round_$*/$(TOP).gds)'

$(LP_DIR)/report.stamp: lp FORCE
	@$(STAMP) $@ $(LP_DIR)/report.log $(ECO_BASE)/7_route.def $(foreach round,$(LP_ROUNDS),$(LP_DIR)/round_$(round)/$(TOP).def) \
		scripts/eco_report.py eco/eco.mk -- '$(call eco_report_command,$(LP_ROUND_DEFS),$(LP_DIR)/eco_report.rpt)'
	@cat $(LP_DIR)/eco_report.rpt

# The report must fail on each bad case made from the round, and pass on the round
lp-report-selftest: lp
	@mkdir -p $(LP_DIR)/selftest
	@$(call eco_selftest_case,moved_flop,FAIL moved_flop: flip-flop .* changed,$(LP_LAST),$(LP_DIR))
	@$(call eco_selftest_case,resized_clock_buffer,FAIL resized_clock_buffer: clock tree cell .* changed,$(LP_LAST),$(LP_DIR))
	@$(call eco_selftest_case,shifted_pin,FAIL shifted_pin: pin .* differs,$(LP_LAST),$(LP_DIR))
	@$(call eco_selftest_case,narrowed_strap,FAIL narrowed_strap: power grid of .* differs,$(LP_LAST),$(LP_DIR))
	@$(call eco_selftest_case,resized_inverters,FAIL resized_inverters touches .* over,$(LP_LAST),$(LP_DIR))
	@$(call eco_report_command,$(LP_ROUND_DEFS),$(LP_DIR)/selftest/rounds.rpt) >$(LP_DIR)/selftest/rounds.log 2>&1 \
		|| { tail -20 $(LP_DIR)/selftest/rounds.log; echo "lp-report-selftest: the round failed" >&2; exit 1; }
	@echo "lp-report-selftest: 5 bad cases failed, the round passed"

$(BUILD_DIR)/lp_equivalence.stamp: $(LP_LAST).stamp FORCE
	@$(STAMP) $@ $(BUILD_DIR)/lp_equivalence.log $(LP_LAST)/$(TOP).v $(RTL_LIST) $(RTL_FILES) tools/eco.mk \
		$(EQUIV_JOB) scripts/remove_port.py -- '$(call eco_equiv_command,$(LP_LAST)/$(TOP).v,equivalence_lp)'
	@tail -1 $(BUILD_DIR)/lp_equivalence.log

# Where the base's power goes by sign-off's own power figures, after its sign-off run
LP_POWER_TABLE ?= $(SIGNOFF_OUT)/$(TOP)/power/instances.tsv

.PHONY: lp-breakdown
lp-breakdown:
	$(call lp_breakdown_command,$(ECO_BASE)/7_route.odb,$(LP_POWER_TABLE),$(LP_DIR)/power_breakdown.rpt)
	@cat $(LP_DIR)/power_breakdown.rpt

# Where the routed round lost setup margin: its worst paths on its own wires against the base's wires with
# the round's cells, stage by stage, and the change of every net's wire capacitance
.PHONY: lp-trace
lp-trace: lp
	@rm -rf $(LP_DIR)/trace && mkdir -p $(LP_DIR)/trace
	$(call lp_trace_command,routed,$(LP_DIR)/trace) >$(LP_DIR)/trace/routed.log 2>&1 || { tail -5 $(LP_DIR)/trace/routed.log; exit 1; }
	$(call lp_trace_command,base,$(LP_DIR)/trace) >$(LP_DIR)/trace/base.log 2>&1 || { tail -5 $(LP_DIR)/trace/base.log; exit 1; }
	@cat $(LP_DIR)/trace/trace.rpt
