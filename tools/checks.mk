# Simulation and sign-off command lines

SIM_CELLS = -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM = +define+FUNCTIONAL $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MACRO_MODELS)
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))
XCHECK_DIR = $(BUILD_DIR)/xcheck

XCHECK_COMMAND = mkdir -p $(XCHECK_DIR) && \
	poppy sim $(SIM_CELLS) $(SIM_SRAM) $(SIM_DEFINES) $(RTL_FILES) tests/xcheck/dde_xcheck_tb.sv \
	--top dde_xcheck_tb --seed 1

BENCH_SIGNOFF_COMMAND = signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	--out $(BUILD_DIR)/signoff_bench

.PHONY: xcheck xcheck-selftest bench-signoff

# No control output may be unknown after reset
xcheck:
	$(XCHECK_COMMAND) >$(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@tail -2 $(XCHECK_DIR)/xcheck.log

# The same run without reset must fail
xcheck-selftest: xcheck
	@if $(XCHECK_COMMAND) +skip_reset >$(XCHECK_DIR)/skip_reset.log 2>&1; then \
		echo "xcheck-selftest: a run without reset passed" >&2; exit 1; fi
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/skip_reset.log
	@echo "xcheck-selftest: the run without reset failed, the run with reset passed"

bench-signoff:
	$(BENCH_SIGNOFF_COMMAND)

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(FLOW_DIR)/7_route.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt

# $(1): netlist, $(2): folder of the include
scan_trace_command = mkdir -p $(2) && python3 scripts/scan_trace.py $(1) $(SCAN_REPORT) $(2)/chains.svh $(SCAN_CHAINS)
scan_sim_command = poppy sim $(SIM_CELLS) $(SIM_SRAM) $(SIM_DEFINES) $(1) +incdir+$(2) tests/scan/dde_scan_tb.sv \
	-nospecify --top dde_scan_tb --seed 1

.PHONY: scan-check scan-check-selftest

# Trace every chain and shift through it on the routed netlist
scan-check:
	$(call scan_trace_command,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call scan_sim_command,$(SCAN_NETLIST),$(SCAN_DIR)) >$(SCAN_DIR)/shift.log 2>&1 || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@tail -3 $(SCAN_DIR)/shift.log

# A cut scan enable must fail the shift, a shortened chain the trace
scan-check-selftest: scan-check
	@mkdir -p $(SCAN_DIR)/cut_enable $(SCAN_DIR)/short_chain
	sed -f tests/cases/scan/cut_enable.sed $(SCAN_NETLIST) >$(SCAN_DIR)/cut_enable/netlist.v
	cp $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cut_enable/chains.svh
	@if $(call scan_sim_command,$(SCAN_DIR)/cut_enable/netlist.v,$(SCAN_DIR)/cut_enable) \
		>$(SCAN_DIR)/cut_enable/shift.log 2>&1; then \
		echo "scan-check-selftest: a cut scan enable passed" >&2; exit 1; fi
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/cut_enable/shift.log
	sed -f tests/cases/scan/short_chain.sed $(SCAN_NETLIST) >$(SCAN_DIR)/short_chain/netlist.v
	@if $(call scan_trace_command,$(SCAN_DIR)/short_chain/netlist.v,$(SCAN_DIR)/short_chain) \
		>$(SCAN_DIR)/short_chain/trace.log 2>&1; then \
		echo "scan-check-selftest: a shortened chain passed" >&2; exit 1; fi
	@grep -q 'scan_trace: FAIL' $(SCAN_DIR)/short_chain/trace.log
	@echo "scan-check-selftest: the cut enable and the shortened chain failed, the routed netlist passed"

# Bench runs at the three pixel periods and at 5 to 7 lanes, beside sign-off's twelve at 8 lanes
BENCH_RUNS_DIR = $(BUILD_DIR)/bench_runs
BENCH_RUNS_JOBS = 8
BENCH_SIM_ARGS = $(SIM_CELLS) $(SIM_SRAM) $(SIM_DEFINES) $(RTL_FILES) model/dde_model.sv tb/dde_tb.sv tb/dde_tb_lanes.sv \
	+incdir+tb --top dde_tb --top dde_tb_lanes --timescale 1ns/1ps --threads 1

.PHONY: bench-runs bench-runs-selftest

bench-runs:
	env BENCH_TOP=$(TOP) tools/bench_runs.sh $(BENCH_RUNS_LIST) $(BENCH_RUNS_DIR) $(BENCH_RUNS_JOBS) $(BENCH_SIM_ARGS)

# Resets one cycle short must fail on the reset monitor
bench-runs-selftest: bench-runs
	env BENCH_TOP=$(TOP) tools/bench_runs.sh $(BENCH_RUNS_BAD_LIST) $(BENCH_RUNS_DIR)/bad $(BENCH_RUNS_JOBS) $(BENCH_SIM_ARGS)
	@for log in $(BENCH_RUNS_DIR)/bad/*.log; do \
		grep -q 'rst_pix_n held for' $$log && grep -q 'rst_reg_n held for' $$log || \
			{ echo "bench-runs-selftest: $$log shows no reset monitor failure" >&2; exit 1; }; done
	@echo "bench-runs-selftest: the short resets failed on the reset monitor, every listed run passed"
