# Mandolino-DDE build

TOP := dde
RTL_LIST ?= rtl/dde.f
BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
FLOW_DIR ?= $(BUILD_DIR)/flow
THREADS := 8
SYNTH_CLK_PIX_PERIOD ?= 6.176
SYNTH_EFFORT ?= medium
IMAGE ?= doc/img/placed.png
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/flow.mk

STAMP := scripts/stamp.sh
CONSTRAINTS := constraints/dde_func.sdc constraints/dde_shift.sdc constraints/dde_scan.sdc
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl

# RTL sources named by the file list, relative to the checkout or to the list
RTL_FILES = $(shell test -f $(RTL_LIST) && sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) | \
	while read -r name; do test -z "$$name" || { test -e "$$name" && echo "$$name" || echo "$(dir $(RTL_LIST))$$name"; }; done)

.PHONY: all synth floorplan pdn scan place place-report image flow-ci ci check-floorplan \
	check-floorplan-selftest early clean FORCE

all: flow-ci

synth: $(SYNTH_DIR)/synth.stamp
floorplan: $(FLOW_DIR)/floorplan.stamp
pdn: $(FLOW_DIR)/pdn.stamp
scan: $(FLOW_DIR)/scan_swap.stamp
place: $(FLOW_DIR)/place_report.stamp
place-report: $(FLOW_DIR)/place_report.stamp
image: $(FLOW_DIR)/image.stamp
flow-ci: place check-floorplan
ci: flow-ci check-floorplan-selftest early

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
	@$(STAMP) $@ $(FLOW_DIR)/place.log $(FLOW_DIR)/3_scan.odb flow/place.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		-- '$(call stage_command,place)'

$(FLOW_DIR)/place_report.stamp: $(FLOW_DIR)/place.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place_report.log $(FLOW_DIR)/4_place.odb flow/place_report.tcl $(LAYOUT_SCRIPTS) \
		$(CONSTRAINTS) -- '$(call stage_command,place_report)'
	@cat $(FLOW_DIR)/reports/place_summary.rpt

$(FLOW_DIR)/image.stamp: $(FLOW_DIR)/place.stamp FORCE
	@$(STAMP) $@ $(FLOW_DIR)/image.log $(FLOW_DIR)/4_place.def flow/image.tcl flow/settings.tcl \
		-- '$(IMAGE_COMMAND)'

check-floorplan: $(FLOW_DIR)/place.stamp
	$(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,)

# The check must pass on the placed design and fail on each bad case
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
	$(call check_command,$(FLOW_DIR)/3_scan.def,$(FLOW_DIR)/4_place.def,)
	@echo "check-floorplan-selftest: 2 bad cases failed, the placed design passed"

early: $(FLOW_DIR)/place.stamp
	@test -f signoff/$(TOP).toml || { echo "early: signoff/$(TOP).toml is missing" >&2; exit 1; }
	$(EARLY_COMMAND)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
