# Synthesis at another lane count

LANES_SYNTH_DIR = $(BUILD_DIR)/synth_lanes/$(LANES)

.PHONY: synth-lanes

# Same libraries, constraints and period as synth, into a folder of its own
synth-lanes: SYNTH_DIR = $(LANES_SYNTH_DIR)
synth-lanes: FORCE
	@case "$(LANES)" in 5|6|7|8) ;; *) echo "synth-lanes: give LANES=5, 6, 7 or 8" >&2; exit 1 ;; esac
	@$(STAMP) $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/synth.log $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/flow.mk \
		tools/lanes.mk scripts/area_by_module.tcl $(CONSTRAINTS) -- 'env SYNTH_LANES=$(LANES) $(SYNTH_COMMAND)'
