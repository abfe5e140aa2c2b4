# EQUIVALENCE
# Each level's last netlist of the flow against its RTL, the channel first. eqcheck refuses a
# path through a symbolic link (build/ is one) and inputs in its own folder, so each job runs in
# the real folder with its inputs one folder below.
EQUIV_DIR ?= build/checks/equiv
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_NETLIST_cal_channel ?= build/cal_channel/final.v
EQUIV_NETLIST_aegirine_cal ?= build/aegirine_cal/final.v

# Synthesis stages guide the search; without them the channel's products ran out of time
EQUIV_HINTS_cal_channel ?= build/cal_channel/synth/stages
EQUIV_HINTS_aegirine_cal ?= build/aegirine_cal/synth/stages

EQUIV_RTL_cal_channel = $(CHANNEL_RTL)
EQUIV_RTL_aegirine_cal = $(TOP_RTL) rtl/cal_channel.v
EQUIV_BOXES_aegirine_cal := --blackbox cal_channel

EQUIV_CLOCKS_cal_channel := clk
EQUIV_CLOCKS_aegirine_cal := core_clk, seq_clk, hclk, scan_clk

# Several clocks: glitches and crossings are left to sign-off
EQUIV_RULES_aegirine_cal := control_rule: off

.PHONY: equiv equiv-cal_channel equiv-aegirine_cal

equiv: equiv-cal_channel equiv-aegirine_cal

equiv-aegirine_cal: | equiv-cal_channel

# Scan is compared in functional mode. The chains drive scan_out, which the RTL ties low, so
# the outputs leave the reference and a copy of the netlist, where they become plain wires.
# At the top the chains also drive the channels' scan_in pins, which the RTL ties low and the
# channel leaves unread with scan_en at 0, so the copy ties them low again.
equiv-cal_channel equiv-aegirine_cal: equiv-%: $$(EQUIV_NETLIST_$$*) $$(EQUIV_HINTS_$$*)/hints.lec
	@rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES_$*) --remove-port scan_out \
		--findings $(EQUIV_DIR)/$*/in/findings.txt -o $(EQUIV_DIR)/$*/in/reference.v $(EQUIV_RTL_$*) \
		> $(EQUIV_DIR)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	perl -0pe 's/(\bmodule\s+$*\s*\([^;]*?)\bscan_out\s*,\s*/$$1/; s/(\bmodule\s+$*\s*\([^;]*?),\s*scan_out\s*\)/$$1)/;' \
		-e 's/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;/$$1wire$$2 scan_out;/m;' \
		-e "s/\\.scan_in\\(\\{[^}]*\\}\\)/.scan_in(8'b0)/g" \
		$(EQUIV_NETLIST_$*) > $(EQUIV_DIR)/$*/in/netlist.v
	cp -r $(EQUIV_HINTS_$*) $(EQUIV_DIR)/$*/in/stages
	@if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/$*/in/findings.txt; then \
		golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $*"; \
	  echo "verilog_design2_top: $*"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_RULES_$*),echo "$(EQUIV_RULES_$*)";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR)/$*/job.yaml
	@start=$$(date +%s); \
	cd "$$(realpath $(EQUIV_DIR)/$*)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	grep -m1 "Verdict:" eqcheck.log || tail -5 eqcheck.log; \
	echo "EQUIV $*: exit $$status, $$(($$(date +%s) - start)) s"; \
	exit $$status
