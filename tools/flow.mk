# Tool command lines

SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)

SYNTH_COMMAND = env DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_LIST=$(RTL_LIST) \
	SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_CLK_PIX_PERIOD=$(SYNTH_CLK_PIX_PERIOD) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SDC_FUNC=constraints/dde_func.sdc SDC_SCAN=constraints/dde_scan.sdc \
	gatesyn tools/synth.tcl \
	&& tclsh scripts/area_by_module.tcl $(SYNTH_DIR)/$(TOP).hier.v $(TOP) $(SYNTH_DIR)/area_by_module.rpt $(SYNTH_LIBS)

stage_command = env LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v laypnr -exit flow/$(1).tcl

script_command = env LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) STAGE=$(1) laypnr -exit $(2)

image_command = env LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) IMAGE_DEF=$(1) IMAGE=$(2) \
	openroad -exit -no_init -threads $(THREADS) flow/image.tcl

# Routed parasitics by the open timer's extractor, which sign-off uses; the router's own extraction read the
# base's clock network 84 ps faster and its worst setup slack 34 ps worse than sign-off did
extract_command = env LEVEL=$(LEVEL) EXTRACT_DEF=$(1) SPEF_DIR=$(2) openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl

# $(1): view (all, sdc_shift or lib), $(2): corner, $(3): database, $(4): SPEF folder, $(5): views folder, $(6): period
views_command = env LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) VIEW=$(1) CORNER=$(2) VIEWS_DB=$(3) VIEWS_SPEF_DIR=$(4) VIEWS_DIR=$(5) \
	VIEWS_PERIOD=$(6) laypnr -exit flow/views.tcl

check_command = env LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) START_DEF=$(1) PLACED_DEF=$(2) SETTINGS_OVERRIDE=$(3) laypnr -exit scripts/check_floorplan.tcl

EARLY_COMMAND = signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/4_place.def

# Equivalence of the routed netlist with the RTL. The checker refuses inputs reached through a link or lying
# in its own folder, so it runs in the real folder with its inputs one below. The scan outputs leave both
# sides, and scan_en is held at 0, where the scan muxes pass the functional data.
EQ_DIR = $(shell mkdir -p $(BUILD_DIR)/eqcheck && cd $(BUILD_DIR)/eqcheck && pwd -P)
EQ_WALL_S = 1800
comma := ,
empty :=
space := $(empty) $(empty)

EQUIV_COMMAND = rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in \
	&& gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	&& python3 scripts/remove_port.py $(FLOW_DIR)/7_route.v $(EQ_DIR)/in/net.v scan_out \
	&& cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages \
	&& sed -e "s|@TOP@|$(TOP)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),\"$(lib)\")))|" \
		tools/eqcheck_job.yaml >$(EQ_DIR)/job.yaml \
	&& cd $(EQ_DIR) && eqcheck --config job.yaml
EQUIV_JOB = tools/eqcheck_job.yaml
