# dde level

TOP := dde
SCAN_CHAINS := 17
RTL_LIST ?= rtl/dde.f
RTL_DEFINES :=
BUILD_ROOT ?= build
BUILD_DIR ?= $(BUILD_ROOT)
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
IMAGE ?= doc/img/placed.png
ROUTED_IMAGE ?= doc/img/routed.png
BENCH_RUNS_LIST := tb/bench_runs.txt
BENCH_RUNS_BAD_LIST := tb/bench_runs_bad.txt
THREADS := 8
BASE_VIEW := base
VIEWS := base eco dde_173 dde_lp
