# TIMING BOUND TESTS
# rtl_sim comes from the tools' make include: $(call rtl_sim,FILE_LIST,TOP,PLUSARGS). Each run goes from the
# project's root into a folder of its own, named by its test and seed. BOUNDS_RTL may name a copy of the
# design, such as one with a stage added, to see a bound's check fail.

BOUNDS_DIR ?= build/bench/bounds
BOUNDS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# test:seed:iterations, one run each; the seed also sets where the three clocks start
BOUNDS_RUNS := stop:11:200 stop:12:200 lms:21:40 lms:22:40 ahb:31:3000 ahb:32:3000 fill:41:200 fill:42:200 \
	ready:51:600 ready:52:600 take:61:400 take:62:400 churn:71:40000 churn:72:40000

.PHONY: bench-bounds

bench-bounds:
	$(if $(value rtl_sim),,$(error rtl_sim is not defined))
	$(if $(KIT_SRAM_MODELS),,$(error KIT_SRAM_MODELS is not defined, see tb/bench.mk))
	@failed=0; \
	for run in $(BOUNDS_RUNS); do \
	  test=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); iterations=$$(echo $$run | cut -d: -f3); \
	  name=$${test}_$$seed; dir=$(BOUNDS_DIR)/$$name; mkdir -p $$dir; \
	  printf '%s\n' -DFUNCTIONAL +incdir+tb tb/cell_models.sv $(KIT_SRAM_MODELS) $(BOUNDS_RTL) tb/bounds_tb.sv > $$dir/files.f; \
	  start=$$(date +%s.%N); \
	  $(call rtl_sim,$$dir/files.f,bounds_tb,+test=$$test +seed=$$seed +iterations=$$iterations) > $$dir/run.log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v '^$$' $$dir/run.log | tail -1); \
	  printf '%-10s %-12s %6.1f s  %s\n' $$name "$$verdict" $$seconds "$$(grep '^FIGURE' $$dir/run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed
