# TESTBENCH

BENCH_DIR := build/bench
BENCH_TOP := aegirine_cal_tb
BENCH_FILES := tb/cal_model_pkg.sv tb/aom_model.sv tb/aegirine_cal_tb.sv
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := 6.4516
BENCH_INC ?= rtl
BENCH_JOBS := 2
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v $(KIT_SRAM_MODELS)

.PHONY: bench bench-build bench-4state bench-4state-netlist

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) tb/cell_models.sv design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -j $(BENCH_JOBS) -I$(BENCH_INC) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  tb/cell_models.sv $(KIT_SRAM_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Each run separately, from the project's root, as sign-off runs them
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr '=' '_'); log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^$$' $$log | tail -1); \
	  printf '%-22s %-12s %6.1f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# Four-state reset check; four_state_sim comes from the tools' make include: $(call four_state_sim,FILE_LIST,TOP)
# BENCH_4STATE_RTL may name a copy of the design, such as one with a reset taken out, to see the check fail
BENCH_4STATE_RTL ?= $(BENCH_RTL)

bench-4state:
	$(if $(value four_state_sim),,$(error four_state_sim is not defined))
	mkdir -p $(BENCH_DIR)/four_state
	printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(BENCH_4STATE_RTL) tb/reset_4state_tb.sv > $(BENCH_DIR)/four_state/files.f
	$(call four_state_sim,$(BENCH_DIR)/four_state/files.f,reset_4state_tb) > $(BENCH_DIR)/four_state/run.log 2>&1; \
	  status=$$?; tail -5 $(BENCH_DIR)/four_state/run.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(BENCH_DIR)/four_state/run.log | tail -1)" = "BENCH PASS" ]

# The same check on routed netlists, with the kit's cell models and no timing: by default the top's,
# with the channel's. The bench then leaves scan_out unjudged (+netlist): in functional mode it
# carries each chain's last flop.
BENCH_4STATE_NETLISTS ?= build/aegirine_cal/final.v build/cal_channel/final.v

bench-4state-netlist: $(BENCH_4STATE_NETLISTS)
	$(if $(value four_state_sim),,$(error four_state_sim is not defined))
	mkdir -p $(BENCH_DIR)/four_state_netlist
	printf '%s\n' +nospecify +netlist $(KIT_MODELS) $(abspath $(BENCH_4STATE_NETLISTS)) $(abspath tb/reset_4state_tb.sv) \
	  > $(BENCH_DIR)/four_state_netlist/files.f
	$(call four_state_sim,$(BENCH_DIR)/four_state_netlist/files.f,reset_4state_tb) > $(BENCH_DIR)/four_state_netlist/run.log 2>&1; \
	  status=$$?; tail -5 $(BENCH_DIR)/four_state_netlist/run.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(BENCH_DIR)/four_state_netlist/run.log | tail -1)" = "BENCH PASS" ]
