# Mandolino-DDE build

# The level: dde, the released block, or dde6, its derivative at six lanes
LEVEL ?= dde
include flow/levels/$(LEVEL).mk

SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_DIR ?= $(BUILD_DIR)/flow
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
SYNTH_CLK_PIX_PERIOD ?= 6.176
SYNTH_EFFORT ?= medium
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/flow.mk
include tools/checks.mk
include tools/eco.mk
include tools/lanes.mk
include eco/eco.mk

STAMP := scripts/stamp.sh
CONSTRAINTS := constraints/dde_func.sdc constraints/dde_shift.sdc constraints/dde_scan.sdc
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl
ROUTE_SUMMARIES := $(FLOW_DIR)/reports/route_summary.rpt $(FLOW_DIR)/reports/route_summary_shift.rpt

# Views of the level's macros, from the platform where it has them and else from the kit
macro_view = $(or $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(SRAM_VIEWS)/$(1)/$(2))),$(error no view $(1)/$(2)))
MACRO_LEFS = $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro).lef))
MACRO_GDS = $(foreach macro,$(MACROS),$(call macro_view,gds,$(macro).gds))
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(call macro_view,lib,$(macro)_slow_1p08V_125C.lib))
MACRO_MODELS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/verilog/$(macro).v)

GDS_COMMAND = $(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix --gds ,$(MACRO_GDS)) \
	--top $(TOP) $(FLOW_DIR)/7_route.def $(FLOW_DIR)/$(TOP).gds

# RTL sources named by the file list, relative to the checkout or to the list
RTL_FILES = $(shell test -f $(RTL_LIST) && sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) | \
	while read -r name; do test -z "$$name" || { test -e "$$name" && echo "$$name" || echo "$(dir $(RTL_LIST))$$name"; }; done)

.PHONY: ci-dde ci-dde-checks ci-dde-checks-in-order ci-dde6 check-released check-released-selftest signoff-dde signoff-dde6 check-views-base check-views-eco \
	check-views-dde_173 check-views-dde6 check-views-dde_lp
.PHONY: all synth floorplan pdn scan place place-report cts global-route route extract route-report image image-routed \
	gds views flow-ci ci check-floorplan check-floorplan-selftest check-route check-route-selftest check-clock-selftest early equivalence \
	signoff clean FORCE

all: flow-ci

synth: $(SYNTH_DIR)/synth.stamp
floorplan: $(FLOW_DIR)/floorplan.stamp
pdn: $(FLOW_DIR)/pdn.stamp
scan: $(FLOW_DIR)/scan_swap.stamp
place: $(FLOW_DIR)/place_report.stamp
place-report: $(FLOW_DIR)/place_report.stamp
cts: $(FLOW_DIR)/cts.stamp
global-route: $(FLOW_DIR)/global_route.stamp
route: $(FLOW_DIR)/route.stamp
extract: $(FLOW_DIR)/extract.stamp
route-report: $(FLOW_DIR)/route_report.stamp
equivalence: $(BUILD_DIR)/equivalence.stamp
image: $(FLOW_DIR)/image.stamp
image-routed: $(FLOW_DIR)/image_routed.stamp
gds: $(FLOW_DIR)/gds.stamp
views: $(addprefix $(HANDOFF_DIR)/,$(addsuffix .stamp,$(VIEWS)))
flow-ci: route-report check-floorplan check-route

# CI builds and checks both levels side by side, each at its own pinned thread count
ci:
	$(MAKE) -j2 --output-sync=line ci-level-dde ci-level-dde6

ci-level-%:
	$(MAKE) -j1 LEVEL=$* ci-$*

# The workload's activity for the power round runs on one core beside the checks of the routed base
ci-dde: bench-signoff bench-runs-selftest flow-ci ci-dde-checks lp-activity-selftest lp-report lp-report-selftest lp-equivalence

ci-dde-checks: flow-ci
	$(MAKE) -j2 --output-sync=line lp-activity ci-dde-checks-in-order

ci-dde-checks-in-order:
	$(MAKE) -j1 check-floorplan-selftest check-route-selftest check-clock-selftest early equivalence xcheck-selftest \
		scan-check-selftest eco-report eco-report-selftest eco-equivalence grade-report grade-equivalence \
		check-released-selftest

ci-dde6: bench-signoff bench-runs-selftest flow-ci check-floorplan-selftest check-route-selftest check-clock-selftest early \
	equivalence xcheck-selftest scan-check-selftest

$(SYNTH_DIR)/synth.stamp: FORCE
	@test -f $(RTL_LIST) || { echo "synth: file list $(RTL_LIST) is missing" >&2; exit 1; }
	@$(STAMP) $@ $(SYNTH_DIR)/synth.log $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk \
		scripts/area_by_module.tcl $(CONSTRAINTS) -- '$(SYNTH_COMMAND)'

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_DIR)/synth.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.log $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(LAYOUT_SCRIPTS) \
		-- '$(call stage_command,floorplan)'

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn.log $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_SCRIPTS) \
		-- '$(call stage_command,pdn)'

$(FLOW_DIR)/scan_swap.stamp: $(FLOW_DIR)/pdn.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/scan_swap.log $(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS) \
		-- '$(call stage_command,scan_swap)'

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan_swap.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place.log $(FLOW_DIR)/3_scan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call stage_command,place)'

$(FLOW_DIR)/place_report.stamp: $(FLOW_DIR)/place.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place_report.log $(FLOW_DIR)/4_place.odb flow/place_report.tcl $(LAYOUT_SCRIPTS) \
		$(CONSTRAINTS) -- '$(call stage_command,place_report)'
	@cat $(FLOW_DIR)/reports/place_summary.rpt

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/cts.log $(FLOW_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call stage_command,cts)'

$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/cts.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_route.log $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(LAYOUT_SCRIPTS) \
		$(CONSTRAINTS) -- '$(call stage_command,global_route)'

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/global_route.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/route.log $(FLOW_DIR)/6_grt.odb flow/route.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call stage_command,route)'

# Parasitics of the routed layout at each corner, extracted as sign-off extracts them
$(FLOW_DIR)/extract.stamp: $(FLOW_DIR)/route.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/extract.log $(FLOW_DIR)/7_route.def flow/extract.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
		-- '$(call extract_command,$(FLOW_DIR)/7_route.def,$(FLOW_DIR)/parasitics)'

$(FLOW_DIR)/route_report.stamp: $(FLOW_DIR)/extract.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/route_report.log $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/parasitics/slow.spef \
		$(FLOW_DIR)/parasitics/fast.spef flow/route_report.tcl flow/unconstrained.tcl $(LAYOUT_SCRIPTS) \
		$(CONSTRAINTS) scripts/clock_report.tcl scripts/scan_chains.tcl doc/plan.rst \
		-- '$(call stage_command,route_report) && env MODE=shift $(call stage_command,route_report) \
		&& $(call script_command,7_route,scripts/scan_chains.tcl) && $(call script_command,7_route,scripts/clock_report.tcl)'
	@cat $(FLOW_DIR)/reports/route_summary.rpt $(FLOW_DIR)/reports/route_summary_shift.rpt $(FLOW_DIR)/reports/clock.rpt

$(BUILD_DIR)/equivalence.stamp: $(FLOW_DIR)/route_report.stamp FORCE
	@$(STAMP) $@ $(BUILD_DIR)/equivalence.log $(FLOW_DIR)/7_route.v $(RTL_LIST) $(RTL_FILES) tools/flow.mk \
		$(EQUIV_JOB) scripts/remove_port.py -- '$(EQUIV_COMMAND)'
	@tail -1 $(BUILD_DIR)/equivalence.log

$(FLOW_DIR)/image.stamp: $(FLOW_DIR)/place.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/image.log $(FLOW_DIR)/4_place.def flow/image.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
		-- '$(call image_command,$(FLOW_DIR)/4_place.def,$(IMAGE))'

$(FLOW_DIR)/image_routed.stamp: $(FLOW_DIR)/route.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/image_routed.log $(FLOW_DIR)/7_route.def flow/image.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
		scripts/shrink_png.py -- '$(call image_command,$(FLOW_DIR)/7_route.def,$(FLOW_DIR)/routed.png) \
		&& python3 scripts/shrink_png.py $(FLOW_DIR)/routed.png $(ROUTED_IMAGE)'

# GDS of the routed design with the kit's cell and SRAM layouts
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/route.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/gds.log $(FLOW_DIR)/7_route.def scripts/merge_gds.py -- '$(GDS_COMMAND)'

# Hand-off views of one revision, the timing view of each corner written in a session of its own.
# $(1): database, $(2): SPEF folder, $(3): views folder, $(4): clk_pix period, $(5): GDS
views_all = $(call views_command,all,,$(1),$(2),$(3),$(4)) && $(call views_command,sdc_shift,,$(1),$(2),$(3),$(4)) \
	$(foreach corner,slow typ fast,&& $(call views_command,lib,$(corner),$(1),$(2),$(3),$(4))) && cp $(5) $(3)/$(TOP).gds

$(HANDOFF_DIR)/$(BASE_VIEW).stamp: $(FLOW_DIR)/extract.stamp $(FLOW_DIR)/gds.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_DIR)/$(BASE_VIEW).log $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/parasitics/slow.spef $(FLOW_DIR)/$(TOP).gds \
		flow/views.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call views_all,$(FLOW_DIR)/7_route.odb,$(FLOW_DIR)/parasitics,$(HANDOFF_DIR)/$(BASE_VIEW),6.430,$(FLOW_DIR)/$(TOP).gds)'
	@ls -l $(HANDOFF_DIR)/$(BASE_VIEW)

$(HANDOFF_DIR)/eco.stamp: $(ECO_LAST).stamp $(ECO_LAST)_gds.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_DIR)/eco.log $(ECO_LAST)/$(TOP).odb $(ECO_LAST)/parasitics/slow.spef $(ECO_LAST)/$(TOP).gds \
		flow/views.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call views_all,$(ECO_LAST)/$(TOP).odb,$(ECO_LAST)/parasitics,$(HANDOFF_DIR)/eco,6.176,$(ECO_LAST)/$(TOP).gds)'
	@ls -l $(HANDOFF_DIR)/eco

$(HANDOFF_DIR)/dde_173.stamp: $(GRADE_LAST).stamp $(GRADE_LAST)_gds.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_DIR)/dde_173.log $(GRADE_LAST)/$(TOP).odb $(GRADE_LAST)/parasitics/slow.spef $(GRADE_LAST)/$(TOP).gds \
		flow/views.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call views_all,$(GRADE_LAST)/$(TOP).odb,$(GRADE_LAST)/parasitics,$(HANDOFF_DIR)/dde_173,$(GRADE_PERIOD),$(GRADE_LAST)/$(TOP).gds)'
	@ls -l $(HANDOFF_DIR)/dde_173

$(HANDOFF_DIR)/dde_lp.stamp: $(LP_LAST).stamp $(LP_LAST)_gds.stamp FORCE
	@$(STAMP) $@ $(HANDOFF_DIR)/dde_lp.log $(LP_LAST)/$(TOP).odb $(LP_LAST)/parasitics/slow.spef $(LP_LAST)/$(TOP).gds \
		flow/views.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call views_all,$(LP_LAST)/$(TOP).odb,$(LP_LAST)/parasitics,$(HANDOFF_DIR)/dde_lp,$(LP_PERIOD),$(LP_LAST)/$(TOP).gds)'
	@ls -l $(HANDOFF_DIR)/dde_lp

# Each revision's abstract against its routed DEF, and its timing views against the sign-off run's port slacks.
# $(1): view, $(2): routed DEF, $(3): sign-off configuration
SIGNOFF_OUT ?= build/signoff
SIGNOFF_STA = $(SIGNOFF_OUT)/$(1)/timing/func/$(2)/sta.tsv
views_check = python3 scripts/check_views.py --top $(TOP) --def $(2) --lef $(HANDOFF_DIR)/$(1)/$(TOP).lef \
	--slow-lib $(HANDOFF_DIR)/$(1)/$(TOP)_slow.lib --slow-sta $(or $(VIEWS_SLOW_STA),$(call SIGNOFF_STA,$(3),slow_1p08V_125C)) \
	--fast-lib $(HANDOFF_DIR)/$(1)/$(TOP)_fast.lib --fast-sta $(call SIGNOFF_STA,$(3),fast_1p32V_m40C)

check-views-base:
	$(call views_check,base,$(FLOW_DIR)/7_route.def,$(TOP))

check-views-eco:
	$(call views_check,eco,$(ECO_LAST)/$(TOP).def,$(TOP)_eco)

check-views-dde_173:
	$(call views_check,dde_173,$(GRADE_LAST)/$(TOP).def,$(TOP)_173)

check-views-dde6:
	$(call views_check,dde6,$(FLOW_DIR)/7_route.def,$(TOP))

check-views-dde_lp:
	$(call views_check,dde_lp,$(LP_LAST)/$(TOP).def,$(TOP)_lp)

# A moved pin and a slow-corner period that the view cannot meet must fail
check-views-selftest-%: check-views-%
	@rm -rf $(BUILD_DIR)/selftest/views && mkdir -p $(BUILD_DIR)/selftest/views/$*
	cp $(HANDOFF_DIR)/$*/$(TOP)_slow.lib $(HANDOFF_DIR)/$*/$(TOP)_fast.lib $(BUILD_DIR)/selftest/views/$*/
	sed -e '0,/^ *LAYER Metal3 ;/s//      LAYER Metal4 ;/' $(HANDOFF_DIR)/$*/$(TOP).lef >$(BUILD_DIR)/selftest/views/$*/$(TOP).lef
	@if $(MAKE) --no-print-directory check-views-$* HANDOFF_DIR=$(BUILD_DIR)/selftest/views \
		>$(BUILD_DIR)/selftest/views/moved_pin.log 2>&1; then \
		echo "check-views-selftest: a pin on another layer passed" >&2; exit 1; fi
	@grep -q 'check_views: FAIL pin' $(BUILD_DIR)/selftest/views/moved_pin.log
	sed -E 's/^(clock\tclk_pix\t)[0-9.]+/\11.000000/' $(call SIGNOFF_STA,$(SIGNOFF_NAME_$*),slow_1p08V_125C) \
		>$(BUILD_DIR)/selftest/views/short_period.tsv
	@if $(MAKE) --no-print-directory check-views-$* VIEWS_SLOW_STA=$(BUILD_DIR)/selftest/views/short_period.tsv \
		>$(BUILD_DIR)/selftest/views/short_period.log 2>&1; then \
		echo "check-views-selftest: a period of 1 ns passed" >&2; exit 1; fi
	@grep -q 'check_views: FAIL setup .* misses the port budget' $(BUILD_DIR)/selftest/views/short_period.log
	@echo "check-views-selftest: the moved pin and the short period failed, the $* views passed"

SIGNOFF_NAME_base = $(TOP)
SIGNOFF_NAME_eco = $(TOP)_eco
SIGNOFF_NAME_dde_173 = $(TOP)_173
SIGNOFF_NAME_dde6 = $(TOP)
SIGNOFF_NAME_dde_lp = $(TOP)_lp

# The released 8-lane netlist and layouts, rebuilt from this checkout, against their released checksums
RELEASED_SUMS := tests/cases/released/dde.sha256

check-released: $(SYNTH_DIR)/synth.stamp $(FLOW_DIR)/route.stamp eco grade
	scripts/check_released.sh $(RELEASED_SUMS) $(BUILD_DIR)

# A netlist with one changed line must fail the comparison
check-released-selftest: check-released
	@rm -rf $(BUILD_DIR)/selftest/released && mkdir -p $(BUILD_DIR)/selftest/released/synth
	sed -e '0,/^  input clk_pix;/s//  input  clk_pix;/' $(SYNTH_DIR)/$(TOP).v >$(BUILD_DIR)/selftest/released/synth/$(TOP).v
	@if scripts/check_released.sh $(RELEASED_SUMS) $(BUILD_DIR)/selftest/released \
		>$(BUILD_DIR)/selftest/released/check.log 2>&1; then \
		echo "check-released-selftest: a changed netlist passed" >&2; exit 1; fi
	@grep -q 'check_released: FAIL synth/$(TOP).v' $(BUILD_DIR)/selftest/released/check.log
	@echo "check-released-selftest: the changed netlist failed, the rebuilt files match"

check-floorplan: $(FLOW_DIR)/place.stamp
	$(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,)

# The check must pass on the placed design and fail on each bad case
# The clock report must fail against limits that the tree cannot meet and a figure that it does not measure
check-clock-selftest: $(FLOW_DIR)/route_report.stamp
	@mkdir -p $(FLOW_DIR)/selftest/clock
	@if env SPEC=tests/cases/clock_report/tight_spec.rst REPORT_DIR=$(FLOW_DIR)/selftest/clock \
		$(call script_command,7_route,scripts/clock_report.tcl) >$(FLOW_DIR)/selftest/clock/clock.log 2>&1; then \
		echo "check-clock-selftest: limits that the tree cannot meet passed" >&2; exit 1; fi
	@grep -q 'clock_report: FAIL advance clk_pix slow' $(FLOW_DIR)/selftest/clock/clock.log
	@grep -q 'clock_report: FAIL missing advance clk_reg slow' $(FLOW_DIR)/selftest/clock/clock.log
	@grep -q 'pass' $(FLOW_DIR)/reports/clock.rpt
	@if grep -q FAIL $(FLOW_DIR)/reports/clock.rpt; then echo "check-clock-selftest: the routed tree fails" >&2; exit 1; fi
	@echo "check-clock-selftest: the tight limits and the unmeasured figure failed, the routed tree passed"

check-floorplan-selftest: $(FLOW_DIR)/place.stamp
	@mkdir -p $(FLOW_DIR)/selftest
	sed -f tests/cases/check_floorplan/flipped_macro.sed $(FLOW_DIR)/4_place.def >$(FLOW_DIR)/selftest/flipped_macro.def
	@if $(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/selftest/flipped_macro.def,) \
		>$(FLOW_DIR)/selftest/flipped_macro.log 2>&1; then \
		echo "check-floorplan-selftest: a flipped macro passed" >&2; exit 1; fi
	@grep 'check_floorplan: FAIL' $(FLOW_DIR)/selftest/flipped_macro.log
	@if $(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,tests/cases/check_floorplan/wrong_layers.tcl) \
		>$(FLOW_DIR)/selftest/wrong_layers.log 2>&1; then \
		echo "check-floorplan-selftest: signal layers above Metal5 passed" >&2; exit 1; fi
	@grep 'check_floorplan: FAIL' $(FLOW_DIR)/selftest/wrong_layers.log
	sed -f tests/cases/check_floorplan/crossed_chains.sed $(FLOW_DIR)/4_place.def >$(FLOW_DIR)/selftest/crossed_chains.def
	@if $(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/selftest/crossed_chains.def,) \
		>$(FLOW_DIR)/selftest/crossed_chains.log 2>&1; then \
		echo "check-floorplan-selftest: crossed scan chains passed" >&2; exit 1; fi
	@grep 'check_floorplan: FAIL' $(FLOW_DIR)/selftest/crossed_chains.log
	@if $(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,tests/cases/check_floorplan/short_chain_limit.tcl) \
		>$(FLOW_DIR)/selftest/short_chain_limit.log 2>&1; then \
		echo "check-floorplan-selftest: chains over the length limit passed" >&2; exit 1; fi
	@grep 'check_floorplan: FAIL longest pixel chain' $(FLOW_DIR)/selftest/short_chain_limit.log
	$(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,)
	@echo "check-floorplan-selftest: 4 bad cases failed, the placed design passed"

# The routed design against the CI rules, less what signoff/pending lists
check-route: $(FLOW_DIR)/route_report.stamp
	python3 scripts/check_route.py --pending signoff/pending $(ROUTE_SUMMARIES)

# The check must fail on a summary with misses that the pending list does not cover
check-route-selftest: $(FLOW_DIR)/route_report.stamp
	@mkdir -p $(FLOW_DIR)/selftest
	@if python3 scripts/check_route.py --pending tests/cases/check_route/pending tests/cases/check_route/bad_summary.rpt \
		$(FLOW_DIR)/reports/route_summary_shift.rpt >$(FLOW_DIR)/selftest/check_route.log 2>&1; then \
		cat $(FLOW_DIR)/selftest/check_route.log; echo "check-route-selftest: a summary with misses passed" >&2; exit 1; fi
	@grep -q 'FAIL unrouted nets: 2' $(FLOW_DIR)/selftest/check_route.log
	@grep -q 'FAIL setup WNS' $(FLOW_DIR)/selftest/check_route.log
	@grep -q 'pending router DRC violations: 3' $(FLOW_DIR)/selftest/check_route.log
	@grep -q 'FAIL share of instances on paths failing at 6.176 ns (%): 2.55' $(FLOW_DIR)/selftest/check_route.log
	@if python3 scripts/check_route.py --pending tests/cases/check_route/pending $(FLOW_DIR)/reports/route_summary.rpt \
		>$(FLOW_DIR)/selftest/check_route_missing.log 2>&1; then \
		echo "check-route-selftest: a summary without the shift figures passed" >&2; exit 1; fi
	@grep -q 'is missing from the reports' $(FLOW_DIR)/selftest/check_route_missing.log
	tclsh tests/cases/check_route/unconstrained_words.tcl
	env ROUTE_REPORT_DIR=$(FLOW_DIR)/selftest/unconstrained ROUTE_REPORT_SDC=tests/cases/check_route/one_unconstrained.sdc \
		$(call stage_command,route_report) >$(FLOW_DIR)/selftest/unconstrained.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/selftest/unconstrained.log; exit 1; }
	@if python3 scripts/check_route.py --pending signoff/pending $(FLOW_DIR)/selftest/unconstrained/route_summary.rpt \
		$(FLOW_DIR)/reports/route_summary_shift.rpt >$(FLOW_DIR)/selftest/check_route_unconstrained.log 2>&1; then \
		echo "check-route-selftest: one unconstrained endpoint passed" >&2; exit 1; fi
	@grep 'FAIL unconstrained endpoints in func: 1' $(FLOW_DIR)/selftest/check_route_unconstrained.log
	python3 scripts/check_route.py --pending signoff/pending $(ROUTE_SUMMARIES)
	@echo "check-route-selftest: 3 bad cases and 2 unreadable texts failed, the routed design passed"

# Full sign-off of every revision with the project's own checks. The routed reports hold the clock report and
# the count of instances on paths failing at the ECO period. Only SIGNOFF PASS passes: an open item fails too.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(BUILD_DIR)/signoff_$(1).log 2>&1; status=$$?; \
	tail -45 $(BUILD_DIR)/signoff_$(1).log; test $$status -eq 0 && grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff_$(1).log

# The runs go one after the other: run side by side, 20 minutes apart, the machine ran out of memory
# while two ran their decks, and the ECO run was killed. The derivative follows the three released revisions,
# and the power revision comes last. Its views are checked whatever its verdict, since its power goal is open.
signoff: signoff-$(LEVEL)

signoff-dde6: $(FLOW_DIR)/route_report.stamp $(FLOW_DIR)/gds.stamp
	$(MAKE) LEVEL=dde6 check-floorplan check-route xcheck scan-check bench-runs-selftest views
	@$(call signoff_run,$(TOP))
	$(MAKE) LEVEL=dde6 check-views-selftest-dde6

signoff-dde: $(FLOW_DIR)/route_report.stamp $(FLOW_DIR)/gds.stamp
	$(MAKE) check-floorplan check-route xcheck scan-check bench-runs-selftest
	@$(call signoff_run,$(TOP))
	$(MAKE) eco eco-report eco-report-selftest eco-equivalence eco-gds grade-budget grade grade-report \
		grade-equivalence grade-gds lp-activity-selftest lp lp-report lp-report-selftest lp-equivalence lp-gds views
	@$(call signoff_run,$(TOP)_eco)
	@$(call signoff_run,$(TOP)_173)
	$(MAKE) check-views-selftest-base check-views-eco check-views-dde_173
	$(MAKE) LEVEL=dde6 signoff-dde6
	@$(call signoff_run,$(TOP)_lp); status=$$?; $(MAKE) check-views-dde_lp && exit $$status

early: $(FLOW_DIR)/place.stamp
	@test -f signoff/$(TOP).toml || { echo "early: signoff/$(TOP).toml is missing" >&2; exit 1; }
	$(EARLY_COMMAND)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:

include formal/prove.mk
