# BANK LOADS OF THE SUSTAINED WORKLOAD
# The bench is built as tb/bench.mk builds it, with the monitors of scripts/bank_loads.sv bound into
# the design, and runs the workload test alone.

ifndef BENCH_TOP
include tb/bench.mk
endif

POWER_DIR := build/power
POWER_MONITOR := scripts/bank_loads.sv
POWER_LOADS := $(POWER_DIR)/bank_loads.tsv
POWER_RUN := $(shell python3 -c 'import json; print(" ".join(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run == "+test=workload"))')

# With POWER_COMMIT set, the RTL comes from that commit instead of the working tree
POWER_COMMIT ?=
POWER_COMMIT_ID := $(if $(POWER_COMMIT),$(shell git rev-parse --short=7 $(POWER_COMMIT)^{commit}))
POWER_SOURCE := $(if $(POWER_COMMIT),$(POWER_DIR)/$(POWER_COMMIT_ID),$(POWER_DIR)/worktree)
POWER_RTL := $(if $(POWER_COMMIT),$(addprefix $(POWER_SOURCE)/,$(BENCH_RTL)),$(BENCH_RTL))

.PHONY: power-loads $(POWER_LOADS)

power-loads: $(POWER_LOADS)

# RTL OF A COMMIT
ifneq ($(POWER_COMMIT),)
$(POWER_SOURCE)/rtl/%.v:
	$(if $(POWER_COMMIT_ID),,$(error POWER_COMMIT=$(POWER_COMMIT) names no commit))
	@mkdir -p $(@D)
	git show $(POWER_COMMIT_ID):rtl/$*.v > $@.new && mv $@.new $@
	git show $(POWER_COMMIT_ID):rtl/cal_tones.vh > $(@D)/cal_tones.vh 2>/dev/null || true
endif

# BUILD
$(POWER_SOURCE)/obj/bench: $(POWER_RTL) $(BENCH_FILES) $(POWER_MONITOR) tb/cell_models.sv design.json
	@mkdir -p $(POWER_SOURCE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -j $(BENCH_JOBS) \
	  -I$(if $(POWER_COMMIT),$(POWER_SOURCE)/rtl,rtl) --top-module $(BENCH_TOP) --Mdir $(POWER_SOURCE)/obj -o bench \
	  tb/cell_models.sv $(KIT_SRAM_MODELS) $(POWER_RTL) $(POWER_MONITOR) $(BENCH_FILES) \
	  > $(POWER_SOURCE)/build.log 2>&1 || (tail -20 $(POWER_SOURCE)/build.log; exit 1)

# RUN
# The run takes seconds, so it is repeated each time, whichever RTL the bench was last built from.
# A run that does not pass gives no table.
$(POWER_LOADS): $(POWER_SOURCE)/obj/bench
	$(if $(POWER_RUN),,$(error design.json lists no +test=workload run))
	$(POWER_SOURCE)/obj/bench +verilator+seed+1 $(POWER_RUN) +period_ns=$(BENCH_PERIOD) > $(POWER_SOURCE)/run.log 2>&1 \
	  || (tail -20 $(POWER_SOURCE)/run.log; exit 1)
	@verdict=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^LOADS\|^$$' $(POWER_SOURCE)/run.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(POWER_SOURCE)/run.log; then \
	    echo "$(POWER_RUN) did not pass: $$verdict"; exit 1; fi
	@grep -q '^LOADS' $(POWER_SOURCE)/run.log || { echo "no LOADS line in $(POWER_SOURCE)/run.log"; exit 1; }
	@{ printf '# rtl %s, bench %s +period_ns=%s\n' '$(or $(POWER_COMMIT_ID),working tree)' '$(POWER_RUN)' '$(BENCH_PERIOD)'; \
	  printf 'monitor\tbank\tclock\tloads\tcycles\n'; \
	  grep '^LOADS' $(POWER_SOURCE)/run.log | cut -f2-; } > $@.new
	@mv $@.new $@
	@echo "$@: $$(($$(wc -l < $@) - 2)) counts"
