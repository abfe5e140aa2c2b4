# PLACE AND ROUTE
# Stages of both levels, each restarted only when its inputs change (content stamps of the main
# Makefile). PNR comes from tools/tools.mk; pictures and checks use OpenROAD itself.
OPENROAD ?= openroad

FLOW_NETLIST_cal_channel ?= build/cal_channel/synth/cal_channel.v
FLOW_NETLIST_aegirine_cal ?= build/aegirine_cal/synth/aegirine_cal.v
FLOW_SDC_cal_channel ?= constraints/cal_channel.func.sdc
FLOW_SDC_aegirine_cal ?= constraints/aegirine_cal.func.sdc

CHANNEL_VIEWS := build/cal_channel/views/cal_channel.lef \
	$(foreach corner,slow typ fast,build/cal_channel/views/cal_channel_$(corner).lib)
TOP_BLOCK_VIEWS := build/cal_channel/views/cal_channel.lef build/cal_channel/views/cal_channel_slow.lib

.PHONY: floorplan place views pictures floorplan-check \
	cal_channel-floorplan cal_channel-place cal_channel-views \
	aegirine_cal-floorplan aegirine_cal-place

floorplan: cal_channel-floorplan aegirine_cal-floorplan
place: cal_channel-place aegirine_cal-place
views: cal_channel-views
pictures: build/cal_channel/place.png build/aegirine_cal/place.png

cal_channel-floorplan: build/cal_channel/floorplan.odb
cal_channel-place: build/cal_channel/place.odb
cal_channel-views: $(CHANNEL_VIEWS)
aegirine_cal-floorplan: build/aegirine_cal/floorplan.odb
aegirine_cal-place: build/aegirine_cal/place.odb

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

flow_constraints = $(filter-out %.shift.sdc,$(wildcard constraints/$(1).*))

# $(call flow_level,LEVEL,BLOCK_VIEWS)
define flow_level
build/$(1)/floorplan.sum: STAMP_INPUTS = flow/lib/common.tcl flow/lib/pdn.tcl flow/$(1)/setup.tcl \
	flow/$(1)/floorplan.tcl $(FLOW_NETLIST_$(1)) $(2) $(call flow_constraints,$(1))
build/$(1)/floorplan.sum: $(FLOW_NETLIST_$(1)) $(2)

build/$(1)/floorplan.odb build/$(1)/floorplan.def &: build/$(1)/floorplan.sum
	$$(call flow_run,$(1),floorplan,flow/$(1)/floorplan.tcl)

build/$(1)/place.sum: STAMP_INPUTS = flow/lib/common.tcl flow/lib/place.tcl flow/$(1)/setup.tcl \
	build/$(1)/floorplan.odb $(2) $(call flow_constraints,$(1))
build/$(1)/place.sum: build/$(1)/floorplan.odb

build/$(1)/place.odb build/$(1)/place.def &: build/$(1)/place.sum
	$$(call flow_run,$(1),place,flow/lib/place.tcl)

build/$(1)/place.png: build/$(1)/place.def scripts/layout_picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_LEFS="$(filter %.lef,$(2))" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/$(1)/logs/picture.log 2>&1
endef

$(eval $(call flow_level,cal_channel,))
$(eval $(call flow_level,aegirine_cal,$(TOP_BLOCK_VIEWS)))

# CHANNEL VIEWS
# One corner a session; the abstract comes with the slow corner.
build/cal_channel/views.sum: STAMP_INPUTS = flow/lib/common.tcl flow/lib/views.tcl build/cal_channel/place.odb \
	$(call flow_constraints,cal_channel)
build/cal_channel/views.sum: build/cal_channel/place.odb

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
	@for level in cal_channel aegirine_cal; do \
		for stage in floorplan final; do \
			log=build/$$level/logs/check_$$stage.log; \
			echo "== $$level $$stage"; \
			LEVEL=$$level CHECK_DEF=build/$$level/$$stage.def $(OPENROAD) -no_splash -exit \
				scripts/check_floorplan.tcl > $$log 2>&1; \
			status=$$?; \
			grep -E "^(FAIL|[0-9]+ passed)" $$log; \
			[ $$status -eq 0 ] || exit 1; \
		done; \
	done
