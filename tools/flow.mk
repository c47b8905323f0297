# Tool command lines

SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_COMMAND = env DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_LIST=$(RTL_LIST) \
	SYNTH_CLK_PIX_PERIOD=$(SYNTH_CLK_PIX_PERIOD) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SDC_FUNC=constraints/dde_func.sdc SDC_SCAN=constraints/dde_scan.sdc \
	gatesyn tools/synth.tcl \
	&& tclsh scripts/area_by_module.tcl $(SYNTH_DIR)/$(TOP).hier.v $(TOP) $(SYNTH_DIR)/area_by_module.rpt $(SYNTH_LIBS)

stage_command = env FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v laypnr -exit flow/$(1).tcl

IMAGE_COMMAND = env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) IMAGE=$(IMAGE) \
	openroad -exit -no_init -threads $(THREADS) flow/image.tcl

check_command = env FLOW_DIR=$(FLOW_DIR) START_DEF=$(1) PLACED_DEF=$(2) SETTINGS_OVERRIDE=$(3) laypnr -exit scripts/check_floorplan.tcl

EARLY_COMMAND = signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/4_place.def
