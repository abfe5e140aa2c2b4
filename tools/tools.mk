# TOOL COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Changes of the synthesis program count as changes of a synthesis input
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACKBOXES,TONES)
define synthesize
	@mkdir -p $(2)
	$(GATESYN) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) "files=$(4)" "blackbox=$(5)" tones=$(6) threads=$(THREADS) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -m1 FLOW-040 $(2)/synth.log
endef

# PLACE AND ROUTE
# One session runs one flow script and exits
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Options of the router's hold repair for the rounds on the routed layout: it mends only the ends
# that miss the margin given, where it would otherwise also pad ends that meet it narrowly
export REPAIR_HOLD_OPTIONS := -hold_missed_only

# Options of set_opt_config for a level that prices power (power_priced in its setup.tcl): one
# percent of power is worth one percent of area, the registers' clock pins are priced by their
# clocks, and placement lines registers up for their clock
export POWER_PRICE_OPTIONS := -area_per_power 1

# LINT
# The kit's cell and SRAM models are trusted and left out of the rules
LINT_MODELS := \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Kit cells placed by hand stay black boxes; the clock gate's model holds a latch primitive
LINT_BLACKBOXES := sg13g2_slgcp_1 sg13g2_mux2_2 RM_IHPSG13_1P_256x32_c2_bm_bist

# $(call lint,TOP,FILES)
define lint
	$(GATESYN) lint --top $(1) --rules chip $(addprefix --ours ,$(LINT_MODELS)) $(addprefix --blackbox ,$(LINT_BLACKBOXES)) $(2)
endef

# SCAN SHIFT SIMULATION
# Four-state gate-level simulation of a stitched netlist with the kit's cell models
SCAN_SIMULATOR = $(POPPY) sim --threads $(THREADS)

# RTL TESTS OF THE PROJECT'S OWN
# $(call rtl_sim,FILE_LIST,TOP,PLUSARGS): the RTL in the simulator's four states
rtl_sim = $(POPPY) sim -f $(1) --top $(2) --threads $(THREADS) $(3)

# FOUR-STATE RESET CHECK
# $(call four_state_sim,FILE_LIST,TOP): the RTL from X, in the simulator's four states
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --threads $(THREADS)
