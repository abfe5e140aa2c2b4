# PLACE AND ROUTE
# Stages of both levels, each restarted only when its inputs change (content stamps of the main
# Makefile). PNR comes from tools/tools.mk; pictures, checks and the GDS use OpenROAD and KLayout.
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_NETLIST_cal_channel ?= build/cal_channel/synth/cal_channel.v
FLOW_NETLIST_aegirine_cal ?= build/aegirine_cal/synth/aegirine_cal.v
FLOW_SDC_cal_channel ?= constraints/cal_channel.func.sdc
FLOW_SDC_aegirine_cal ?= constraints/aegirine_cal.func.sdc

CHANNEL_VIEWS := build/cal_channel/views/cal_channel.lef \
	$(foreach corner,slow typ fast,build/cal_channel/views/cal_channel_$(corner).lib)
TOP_BLOCK_VIEWS := $(CHANNEL_VIEWS)

FLOW_STAGES := floorplan place cts shift grt route eco eco_shift eco_capture recover final

.PHONY: floorplan place cts shift grt route eco eco_shift eco_capture recover final gds modes views pictures floorplan-check \
	$(foreach level,cal_channel aegirine_cal,$(foreach stage,$(FLOW_STAGES) gds modes,$(level)-$(stage))) \
	cal_channel-views

floorplan: cal_channel-floorplan aegirine_cal-floorplan
place: cal_channel-place aegirine_cal-place
cts: cal_channel-cts aegirine_cal-cts
shift: cal_channel-shift aegirine_cal-shift
grt: cal_channel-grt aegirine_cal-grt
route: cal_channel-route aegirine_cal-route
eco: cal_channel-eco aegirine_cal-eco
eco_shift: cal_channel-eco_shift aegirine_cal-eco_shift
eco_capture: cal_channel-eco_capture aegirine_cal-eco_capture
recover: cal_channel-recover aegirine_cal-recover
final: cal_channel-final aegirine_cal-final
gds: cal_channel-gds aegirine_cal-gds
modes: cal_channel-modes aegirine_cal-modes
views: cal_channel-views
pictures: $(foreach level,cal_channel aegirine_cal,build/$(level)/place.png build/$(level)/final.png build/$(level)/final_scan_en.png)

cal_channel-views: $(CHANNEL_VIEWS)

# $(call flow_run,LEVEL,STEP,SCRIPT,SETTINGS): one session, its log, its FLOW lines and its time
define flow_run
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p build/$(1)/logs
	@start=$$(date +%s); \
	LEVEL=$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) FLOW_THREADS=$(THREADS) $(4) \
		$(PNR) $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	grep "^FLOW" build/$(1)/logs/$(2).log || true; \
	echo "FLOW $(1) $(2): $$(($$(date +%s) - start)) s"
endef

flow_constraints = $(filter-out %.shift.sdc %.capture.sdc,$(wildcard constraints/$(1).*))

# $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS): a stage that reads the databases and files in INPUTS
define flow_stage
$(1)-$(2): build/$(1)/$(2).odb

build/$(1)/$(2).sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl $(3) $(4) $(call flow_constraints,$(1))
build/$(1)/$(2).sum: STAMP_SETTINGS = $(POWER_PRICE_OPTIONS) $(REPAIR_HOLD_OPTIONS)
build/$(1)/$(2).sum: $(4)

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sum
	$$(call flow_run,$(1),$(2),$(3))
endef

# $(call flow_level,LEVEL,BLOCK_VIEWS,PLACE_INPUTS,GDS_INPUTS)
define flow_level
$(call flow_stage,$(1),floorplan,flow/$(1)/floorplan.tcl,flow/lib/pdn.tcl flow/lib/scan.tcl flow/$(1)/pins.tcl $(FLOW_NETLIST_$(1)) $(2))
$(call flow_stage,$(1),place,flow/lib/place.tcl,flow/lib/scan.tcl flow/lib/reset_tree.tcl flow/lib/enable_tree.tcl build/$(1)/floorplan.odb $(2) $(3))
$(call flow_stage,$(1),cts,flow/$(1)/clock.tcl,build/$(1)/place.odb $(2))
$(call flow_stage,$(1),shift,flow/lib/shift.tcl,build/$(1)/cts.odb constraints/$(1).shift.sdc $(2))
$(call flow_stage,$(1),grt,flow/lib/global_route.tcl,build/$(1)/shift.odb $(2))
$(call flow_stage,$(1),route,flow/lib/detail_route.tcl,build/$(1)/grt.odb $(2))
$(call flow_stage,$(1),eco,flow/$(1)/eco.tcl,flow/lib/eco.tcl build/$(1)/route.odb $(2))
$(call flow_stage,$(1),eco_shift,flow/lib/eco_shift.tcl,flow/lib/eco.tcl constraints/$(1).shift.sdc build/$(1)/eco.odb $(2))
$(call flow_stage,$(1),eco_capture,flow/lib/eco_capture.tcl,flow/lib/eco.tcl constraints/$(1).capture.sdc build/$(1)/eco_shift.odb $(2))
$(call flow_stage,$(1),recover,flow/lib/recover.tcl,flow/lib/eco.tcl build/$(1)/eco_capture.odb $(2))
$(call flow_stage,$(1),final,flow/lib/final.tcl,build/$(1)/recover.odb $(2))

$(1)-gds: build/$(1)/final.gds

# Every mode on the final layout, one session each, and scan_en's switch, one corner a session
$(1)-modes: build/$(1)/modes.log

build/$(1)/modes.sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/modes.tcl flow/lib/switch.tcl \
	build/$(1)/final.odb build/$(1)/final.spef $(wildcard constraints/$(1).*) constraints/handoff/$(1).switch.sdc $(2)
build/$(1)/modes.sum: build/$(1)/final.odb $(2)

build/$(1)/modes.log: build/$(1)/modes.sum
	@mkdir -p build/$(1)/logs; rm -f $$@.new; \
	for mode in func shift capture; do \
		LEVEL=$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) FLOW_THREADS=$(THREADS) MODE=$$$$mode \
			$(PNR) flow/lib/modes.tcl > build/$(1)/logs/modes_$$$$mode.log 2>&1 \
			|| { tail -20 build/$(1)/logs/modes_$$$$mode.log; exit 1; }; \
		grep "^FLOW modes" build/$(1)/logs/modes_$$$$mode.log | tee -a $$@.new; \
	done; \
	for corner in slow fast; do \
		LEVEL=$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) FLOW_THREADS=$(THREADS) CORNER=$$$$corner \
			$(PNR) flow/lib/switch.tcl > build/$(1)/logs/switch_$$$$corner.log 2>&1 \
			|| { grep "^FLOW switch" build/$(1)/logs/switch_$$$$corner.log; tail -5 build/$(1)/logs/switch_$$$$corner.log; exit 1; }; \
		grep "^FLOW switch" build/$(1)/logs/switch_$$$$corner.log | tee -a $$@.new; \
	done; \
	mv $$@.new $$@

build/$(1)/gds.sum: STAMP_INPUTS = flow/lib/gds.py build/$(1)/final.def $(filter %.lef,$(2)) $(4)
build/$(1)/gds.sum: build/$(1)/final.def $(4)

build/$(1)/final.gds: build/$(1)/gds.sum
	@start=$$$$(date +%s); \
	$(KLAYOUT) -b -r flow/lib/gds.py -rd design=$(1) -rd def_file=build/$(1)/final.def -rd gds=$$@ \
		-rd lefs="$(filter %.lef,$(2))" -rd blocks="$(4)" > build/$(1)/logs/gds.log 2>&1 \
		|| { tail -20 build/$(1)/logs/gds.log; exit 1; }; \
	grep "^FLOW" build/$(1)/logs/gds.log || true; \
	echo "FLOW $(1) gds: $$$$(($$$$(date +%s) - start)) s"

build/$(1)/%.png: build/$(1)/%.def scripts/layout_picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_LEFS="$(filter %.lef,$(2))" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/$(1)/logs/picture_$$*.log 2>&1

# The final layout with the scan-enable tree drawn over it
build/$(1)/final_scan_en.png: build/$(1)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_LEFS="$(filter %.lef,$(2))" PICTURE_TREE=scan_en QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -gui -exit scripts/layout_picture.tcl > build/$(1)/logs/picture_final_scan_en.log 2>&1 \
		|| { tail -5 build/$(1)/logs/picture_final_scan_en.log; exit 1; }
	@grep "^PICTURE" build/$(1)/logs/picture_final_scan_en.log
endef

$(eval $(call flow_level,cal_channel,,,))
$(eval $(call flow_level,aegirine_cal,$(TOP_BLOCK_VIEWS),build/cal_channel/scan_chains.txt,build/cal_channel/final.gds))

# By-products of stages: the channel's chain lengths, which the top's chains count with, and the
# extracted wires of the final stage
build/cal_channel/scan_chains.txt: build/cal_channel/place.odb
build/cal_channel/final.spef: build/cal_channel/final.odb

# CHANNEL VIEWS
# From the routed channel, one corner a session; the abstract comes with the slow corner.
build/cal_channel/views.sum: STAMP_INPUTS = flow/lib/common.tcl flow/cal_channel/setup.tcl flow/lib/views.tcl \
	build/cal_channel/final.odb build/cal_channel/final.spef $(call flow_constraints,cal_channel)
build/cal_channel/views.sum: build/cal_channel/final.odb

build/cal_channel/views/cal_channel.lef build/cal_channel/views/cal_channel_slow.lib &: build/cal_channel/views.sum
	$(call flow_run,cal_channel,views_slow,flow/lib/views.tcl,CORNER=slow)

# One session at a time keeps the runs within their threads.
build/cal_channel/views/cal_channel_typ.lib: build/cal_channel/views/cal_channel_slow.lib
build/cal_channel/views/cal_channel_fast.lib: build/cal_channel/views/cal_channel_typ.lib

build/cal_channel/views/cal_channel_%.lib: build/cal_channel/views.sum
	$(call flow_run,cal_channel,views_$*,flow/lib/views.tcl,CORNER=$*)

# FLOORPLAN CHECK
# Each level's floorplan and latest stage against the floorplan targets.
floorplan-check: build/cal_channel/floorplan.def build/cal_channel/place.def \
		build/aegirine_cal/floorplan.def build/aegirine_cal/place.def
	@failed=0; for level in cal_channel aegirine_cal; do \
		latest=$$(for stage in $(FLOW_STAGES); do [ -f build/$$level/$$stage.def ] && echo $$stage; done | tail -1); \
		for stage in floorplan $$latest; do \
			log=build/$$level/logs/check_$$stage.log; \
			echo "== $$level $$stage"; \
			LEVEL=$$level CHECK_DEF=build/$$level/$$stage.def $(OPENROAD) -no_splash -exit \
				scripts/check_floorplan.tcl > $$log 2>&1 || failed=1; \
			grep -E "^(FAIL|[0-9]+ passed)" $$log || { echo "FAIL no verdict in $$log"; failed=1; }; \
		done; \
	done; exit $$failed
