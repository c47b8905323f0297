# dde6 level, the derivative at six lanes

TOP := dde6
SCAN_CHAINS := 14
RTL_LIST ?= rtl/dde6.f
RTL_DEFINES := DDE6=1 DDE_LANES=6 DDE_SCAN_CHAINS=$(SCAN_CHAINS) DDE_SRAM_HI=dde_sram_narrow
BUILD_ROOT ?= build
BUILD_DIR ?= $(BUILD_ROOT)/dde6
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
IMAGE ?= doc/img/dde6_placed.png
ROUTED_IMAGE ?= doc/img/dde6_routed.png
BENCH_RUNS_LIST := tb/bench_runs_dde6.txt
BENCH_RUNS_BAD_LIST := tb/bench_runs_dde6_bad.txt
THREADS := 6
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
BASE_VIEW := dde6
VIEWS := dde6
