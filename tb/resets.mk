# RESET AND TONE COUNT TESTS
# rtl_sim comes from the tools' make include: $(call rtl_sim,FILE_LIST,TOP,PLUSARGS). Each test runs from the
# project's root into a folder of its own. RESETS_RTL may name a copy of the design, such as an older one.

RESETS_DIR ?= build/bench/resets
RESETS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# name:top:plusargs, one after another
# The tone-count cases set the count of the whole design, top and channels, through its header's define
RESETS_TESTS := core_reset:reset_domain_tb:+test=core_reset seq_reset:reset_domain_tb:+test=seq_reset \
	tones_2:tones_tb:+define+CAL_TONES=2 tones_3:tones_tb:+define+CAL_TONES=3 tones_5:tones_tb:+define+CAL_TONES=5

.PHONY: bench-resets

bench-resets:
	$(if $(value rtl_sim),,$(error rtl_sim is not defined))
	$(if $(KIT_SRAM_MODELS),,$(error KIT_SRAM_MODELS is not defined, see tb/bench.mk))
	@failed=0; \
	for test in $(RESETS_TESTS); do \
	  name=$$(echo $$test | cut -d: -f1); top=$$(echo $$test | cut -d: -f2); plusargs=$$(echo $$test | cut -d: -f3); \
	  dir=$(RESETS_DIR)/$$name; mkdir -p $$dir; \
	  printf '%s\n' -DFUNCTIONAL tb/cell_models.sv $(KIT_SRAM_MODELS) $(RESETS_RTL) tb/$$top.sv > $$dir/files.f; \
	  start=$$(date +%s.%N); \
	  $(call rtl_sim,$$dir/files.f,$$top,$$plusargs) > $$dir/run.log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v '^$$' $$dir/run.log | tail -1); \
	  printf '%-12s %-12s %6.1f s  %s\n' $$name "$$verdict" $$seconds "$$(grep '^FIGURE' $$dir/run.log | tr '\n' ' ')"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
