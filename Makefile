include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/densities.mk
-include tb/bench.mk
-include tb/resets.mk
-include tb/bounds.mk
include scripts/power.mk

.DEFAULT_GOAL := synth
.SECONDEXPANSION:
.PHONY: synth synth-channel synth-top synth-size lint bench signoff-quick early signoff signoff-cal_channel signoff-aegirine_cal path-pictures \
	clean FORCE

LEVELS := cal_channel aegirine_cal

# SOURCES
WRAPPER_RTL := $(filter-out rtl/cal_channel.v rtl/cal_ch_%.v,$(wildcard rtl/cal_*.v))
CHANNEL_RTL := rtl/cal_channel.v $(wildcard rtl/cal_ch_*.v) $(WRAPPER_RTL)
TOP_RTL := rtl/aegirine_cal.v $(wildcard rtl/top_*.v) $(WRAPPER_RTL)
CHANNEL_SDC := constraints/cal_channel.func.sdc constraints/cal_channel.common.tcl constraints/cal_channel.drive.tcl
TOP_SDC := constraints/aegirine_cal.func.sdc constraints/aegirine_cal.common.tcl

# CONTENT STAMPS
# A stage depends on a digest of its inputs, which is rewritten only when their
# contents change, so that a touched but unchanged file redoes nothing.
%.sum: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(sort $(STAMP_INPUTS)); echo "$(STAMP_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# SYNTHESIS
CHANNEL_NETLIST := build/cal_channel/synth/cal_channel.v
TOP_NETLIST := build/aegirine_cal/synth/aegirine_cal.v

synth: synth-channel synth-top
synth-channel: $(CHANNEL_NETLIST)
synth-top: $(TOP_NETLIST)

build/cal_channel/synth/inputs.sum: STAMP_INPUTS = $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl
build/cal_channel/synth/inputs.sum: STAMP_SETTINGS = $(SYNTHESIS_VERSION)

$(CHANNEL_NETLIST): build/cal_channel/synth/inputs.sum
	$(call synthesize,cal_channel,$(@D),constraints/cal_channel.func.sdc,$(CHANNEL_RTL),,)

# The channel is hardened on its own, so the top sees only its ports
build/aegirine_cal/synth/inputs.sum: STAMP_INPUTS = $(TOP_RTL) rtl/cal_channel.v $(TOP_SDC) tools/synth.tcl
build/aegirine_cal/synth/inputs.sum: STAMP_SETTINGS = $(SYNTHESIS_VERSION)

$(TOP_NETLIST): build/aegirine_cal/synth/inputs.sum
	$(call synthesize,aegirine_cal,$(@D),constraints/aegirine_cal.func.sdc,$(TOP_RTL) rtl/cal_channel.v,cal_channel,)

# SIZING STUDY
# make synth-size TONES=N builds both levels with N tones per channel
TONES ?= 4
SIZE_DIR := build/size/$(TONES)

synth-size: $(SIZE_DIR)/cal_channel/cal_channel.v $(SIZE_DIR)/aegirine_cal/aegirine_cal.v

$(SIZE_DIR)/cal_channel/inputs.sum: STAMP_INPUTS = $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl
$(SIZE_DIR)/cal_channel/inputs.sum: STAMP_SETTINGS = $(SYNTHESIS_VERSION) TONES=$(TONES)

$(SIZE_DIR)/cal_channel/cal_channel.v: $(SIZE_DIR)/cal_channel/inputs.sum
	$(call synthesize,cal_channel,$(@D),constraints/cal_channel.func.sdc,$(CHANNEL_RTL),,$(TONES))

$(SIZE_DIR)/aegirine_cal/inputs.sum: STAMP_INPUTS = $(TOP_RTL) rtl/cal_channel.v $(TOP_SDC) tools/synth.tcl
$(SIZE_DIR)/aegirine_cal/inputs.sum: STAMP_SETTINGS = $(SYNTHESIS_VERSION) TONES=$(TONES)

$(SIZE_DIR)/aegirine_cal/aegirine_cal.v: $(SIZE_DIR)/aegirine_cal/inputs.sum
	$(call synthesize,aegirine_cal,$(@D),constraints/aegirine_cal.func.sdc,$(TOP_RTL) rtl/cal_channel.v,cal_channel,$(TONES))

# LINT
lint:
	$(call lint,cal_channel,$(CHANNEL_RTL))
	$(call lint,aegirine_cal,$(sort $(TOP_RTL) $(CHANNEL_RTL)))

# SIGN-OFF
SIGNOFF ?= signoff

# Each run empties its folder, so every level gets its own. Coverage and
# mutants run from RTL freeze on.
signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

signoff-quick-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-quick/$*

# Constraints against the limits, before routing; the flow may point these at a placed DEF
EARLY_cal_channel ?= build/cal_channel/place.def
EARLY_aegirine_cal ?= build/aegirine_cal/place.def

early: $(addprefix early-,$(LEVELS))

early-%: $$(EARLY_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $<

# Both levels, then the project's own checks on the layouts that they signed off
# The top's global route at four placement densities runs too; a miss listed in signoff/pending
# is reported as open and the run goes on
signoff: signoff-cal_channel signoff-aegirine_cal
	$(MAKE) signoff-scripts scan-shift bench-4state bench-4state-netlist bench-resets bench-bounds THREADS=$(THREADS)
	@$(MAKE) route-densities THREADS=$(THREADS) || { grep -q '^route-densities ' signoff/pending \
		&& echo "OPEN route-densities: $$(grep '^route-densities ' signoff/pending | cut -c1-200)"; }

# A level with no open item in signoff/pending is judged by the release bars too
release_bars = $(if $(shell grep -E '^$(1)(-[^: ]*)?:' signoff/pending),,--release)

signoff-cal_channel: $(CHANNEL_NETLIST) build/cal_channel/final.def build/cal_channel/final.gds build/cal_channel/modes.log
	$(SIGNOFF) run signoff/cal_channel.toml -j $(THREADS) $(call release_bars,cal_channel)

# The top's run needs the channel's to have passed on the same layout
signoff-aegirine_cal: signoff-cal_channel $(TOP_NETLIST) build/aegirine_cal/final.def build/aegirine_cal/final.gds \
		build/aegirine_cal/modes.log \
		build/cal_channel/views/cal_channel.lef \
		build/cal_channel/views/cal_channel_slow.lib \
		build/cal_channel/views/cal_channel_typ.lib \
		build/cal_channel/views/cal_channel_fast.lib
	$(SIGNOFF) run signoff/aegirine_cal.toml -j $(THREADS) $(call release_bars,aegirine_cal)

# FLAT TIMING AND CLOCK TARGETS
# Across the hierarchy, from the routed netlists and parasitics that the sign-off runs of the channel
# and of the top wrote; each corner and mode is timed in its own session, setup at the slow corner
# and hold at the fast one. The capture-mode sessions also time scan_en's switch, which the test
# controller makes within its port budget.
RELEASE_TOP_RUN ?= aegirine_cal
SCAN_ENABLE_BUDGET ?= 8.0
SCAN_ENABLE_LIMIT ?= 6.0
CLOCK_OUT := build/clock-targets

.PHONY: flat-timing clock-targets signoff-scripts
flat-timing:
	mkdir -p build/flat-timing
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
	  echo "== $$mode $$corner"; \
	  budget=; [ $$mode = capture ] && budget=$(SCAN_ENABLE_BUDGET); \
	  TOP_RUN=$(RELEASE_TOP_RUN) SDC=constraints/aegirine_cal.$$mode.sdc CORNER=$$corner SCAN_ENABLE_BUDGET=$$budget SCAN_ENABLE_LIMIT=$(SCAN_ENABLE_LIMIT) \
	    $(PNR) scripts/flat_timing.tcl \
	    > build/flat-timing/$$mode-$$corner.log 2>&1 || status=1; \
	  grep "^PASS\|^FAIL\|^NONE\|^info\|^NOTE" build/flat-timing/$$mode-$$corner.log; \
	done; done; exit $$status

clock-targets:
	mkdir -p $(CLOCK_OUT)/$(RELEASE_TOP_RUN)
	TOP_RUN=$(RELEASE_TOP_RUN) CLOCK_OUT=$(CLOCK_OUT)/$(RELEASE_TOP_RUN) $(PNR) scripts/clock_targets.tcl \
	  > $(CLOCK_OUT)/$(RELEASE_TOP_RUN)/report.log 2>&1; status=$$?; \
	  sed -n '/^Clock/,$$p' $(CLOCK_OUT)/$(RELEASE_TOP_RUN)/report.log; \
	  grep "^FAIL\|first leg" $(CLOCK_OUT)/$(RELEASE_TOP_RUN)/report.log; exit $$status

signoff-scripts: flat-timing clock-targets mutants-stand-in

# STAND-IN FOR THE TOP'S MUTANT PROOFS
# The sign-off's prover cannot model a memory whose words have clock gates of their own (the envelope
# FIFO's words and the dispatcher's held words), so at the top it tries no surviving mutant. This copy
# of the RTL writes those three arrays as vectors, is proved equal to the top's routed netlist, and
# takes the same mutant draw with the same testbench, with the top's pending mutant row left out.
PROVER_COPY ?= build/prover_copy
PROVER_PATCH ?= scripts/prover_arrays.patch

.PHONY: mutants-stand-in
mutants-stand-in: build/aegirine_cal/final.v
	rm -rf $(PROVER_COPY) && mkdir -p $(PROVER_COPY)
	cp -r rtl tb design.json signoff $(PROVER_COPY)/
	patch -s -p1 -d $(PROVER_COPY) < $(PROVER_PATCH)
	grep -v '^aegirine_cal:mutants:' signoff/pending > $(PROVER_COPY)/signoff/pending || [ $$? -eq 1 ]
	$(MAKE) equiv-aegirine_cal EQUIV_DIR=build/checks/equiv-$(notdir $(PROVER_COPY)) \
		EQUIV_RTL_aegirine_cal="$(addprefix $(PROVER_COPY)/,$(TOP_RTL) rtl/cal_channel.v)" THREADS=$(THREADS)
	cd $(PROVER_COPY) && $(SIGNOFF) run signoff/aegirine_cal.toml -j $(THREADS) --only mutants \
		--out $(abspath build/signoff/$(notdir $(PROVER_COPY))) > $(abspath $(PROVER_COPY)).log 2>&1; \
		grep -A12 '^[A-Z/]* *mutants ' $(abspath $(PROVER_COPY)).log; \
		grep -q '^PASS  mutants ' $(abspath $(PROVER_COPY)).log

# The trunk plan includes the clock-target tables of the signed-off top, which are committed
.PHONY: trunk-plan
# WORST PATHS
# Pictures of each level's worst setup path (slow corner) and worst hold path (fast corner) over both
# modes, from the latest sign-off runs' reports and the final layouts
path-pictures: $(foreach level,$(LEVELS),build/$(level)/worst_setup.png build/$(level)/worst_hold.png)

build/%/worst_setup.txt: FORCE
	python3 scripts/worst_path.py build/signoff/$*/timing/*/slow_1p08V_125C/setup.rpt > $@

build/%/worst_hold.txt: FORCE
	python3 scripts/worst_path.py build/signoff/$*/timing/*/fast_1p32V_m40C/hold.rpt > $@

build/cal_channel/worst_%.png: PATH_LEFS =
build/aegirine_cal/worst_%.png: PATH_LEFS = build/cal_channel/views/cal_channel.lef
build/%.png: build/%.txt scripts/path_picture.tcl
	PICTURE_DEF=$(dir $@)final.def PICTURE_PNG=$@ PATH_CELLS=$< PICTURE_LEFS="$(PATH_LEFS)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -gui -exit scripts/path_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep "^PICTURE" $(basename $@).log

trunk-plan: clock-targets
	cp $(CLOCK_OUT)/$(RELEASE_TOP_RUN)/trunk_tables.rst doc/trunk_tables.rst

# CONTINUOUS INTEGRATION
# The function checks, the flow at full size through detailed routing and GDS,
# the floorplan check, the early constraint check on each placed layout and
# equivalence of each level's last netlist with the RTL
.PHONY: ci ci-flow
ci:
	THREADS=$(THREADS) scripts/ci.sh

ci-flow: synth route eco gds modes views pictures

include tools/equiv.mk

# SCAN SHIFT
# Every chain of the routed netlists, the channel alone and the top with its channels
.PHONY: scan-shift
scan-shift: build/cal_channel/final.v build/aegirine_cal/final.v
	SIMULATOR="$(SCAN_SIMULATOR)" scripts/scan_shift_check.sh cal_channel build/cal_channel/scan_chains.txt \
		build/scan-shift/cal_channel build/cal_channel/final.v
	SIMULATOR="$(SCAN_SIMULATOR)" scripts/scan_shift_check.sh aegirine_cal build/aegirine_cal/scan_chains.txt \
		build/scan-shift/aegirine_cal build/aegirine_cal/final.v build/cal_channel/final.v

# GATE CHECKS SEEN TO FAIL
# Each register bank behind a clock gate asserts that its gate is open whenever the bank loaded
# before it was gated. Two copies of the RTL with an enable that misses loads must stop the workload.
.PHONY: gate-check
gate-check:
	@status=0; \
	scripts/gate_check_fails.sh reference_delay rtl/cal_ch_ref_delay.v \
	  's/wire load = write \&\& write_index == i;/wire load = write \&\& write_index == i \&\& write_valid;/' || status=1; \
	scripts/gate_check_fails.sh active_bank rtl/top_config_bank.v \
	  "s/wire active_load = apply;/wire active_load = 1'b0;/" || status=1; \
	exit $$status

clean:
	rm -rf build/*
