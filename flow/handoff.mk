# HANDOFF
# Views of each signed-off level for chip integration, in build/handoff/LEVEL. The rules read the
# final stage and the level's sign-off run only.
HANDOFF_DIR := build/handoff
SIGNOFF_OUT ?= build/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_LEVELS := cal_channel aegirine_cal

signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) aegirine_cal-views

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# THE LAYOUTS HANDED OFF
# Each level as the flow builds it, with its sign-off run
HANDOFF_LAYOUT_cal_channel := build/cal_channel
HANDOFF_LAYOUT_aegirine_cal := build/aegirine_cal
HANDOFF_RUN_cal_channel := cal_channel
HANDOFF_RUN_aegirine_cal := aegirine_cal
HANDOFF_MODES_cal_channel := func shift capture switch
HANDOFF_MODES_aegirine_cal := func shift capture switch views
HANDOFF_SDC_func = constraints/$(1).func.sdc
HANDOFF_SDC_shift = constraints/$(1).shift.sdc
HANDOFF_SDC_capture = constraints/$(1).capture.sdc
HANDOFF_SDC_views = constraints/handoff/$(1).views.sdc
HANDOFF_SDC_switch = constraints/handoff/$(1).switch.sdc

# TOP VIEWS
# One corner a session, the abstract with the slow corner, the channel's views as its block, and
# every clock at once: the functional clocks and the scan clock
# (constraints/handoff/aegirine_cal.views.sdc).
TOP_VIEWS_DIR := build/aegirine_cal/views
TOP_VIEWS := $(TOP_VIEWS_DIR)/aegirine_cal.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/aegirine_cal_$(corner).lib)

aegirine_cal-views: $(TOP_VIEWS)

build/aegirine_cal/views.sum: STAMP_INPUTS = flow/lib/common.tcl flow/aegirine_cal/setup.tcl flow/aegirine_cal/views.tcl \
	build/aegirine_cal/final.odb build/aegirine_cal/final.spef $(TOP_BLOCK_VIEWS) constraints/handoff/aegirine_cal.views.sdc \
	constraints/aegirine_cal.common.tcl
build/aegirine_cal/views.sum: build/aegirine_cal/final.odb $(TOP_BLOCK_VIEWS)

$(TOP_VIEWS_DIR)/aegirine_cal.lef $(TOP_VIEWS_DIR)/aegirine_cal_slow.lib &: build/aegirine_cal/views.sum
	$(call flow_run,aegirine_cal,views_slow,flow/aegirine_cal/views.tcl,CORNER=slow)

$(TOP_VIEWS_DIR)/aegirine_cal_typ.lib: $(TOP_VIEWS_DIR)/aegirine_cal_slow.lib
$(TOP_VIEWS_DIR)/aegirine_cal_fast.lib: $(TOP_VIEWS_DIR)/aegirine_cal_typ.lib

$(TOP_VIEWS_DIR)/aegirine_cal_%.lib: build/aegirine_cal/views.sum
	$(call flow_run,aegirine_cal,views_$*,flow/aegirine_cal/views.tcl,CORNER=$*)

# PER LEVEL
handoff_views = $(HANDOFF_LAYOUT_$(1))/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUT_$(1))/views/$(1)_$(corner).lib)
handoff_settings = HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_CORNER.spef \
	LAYOUT_DIR=$(HANDOFF_LAYOUT_$(1))
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(signoff_corner_$(corner)).spef)

# $(call handoff_level,LEVEL,BLOCK_VIEWS)
define handoff_level
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
		$(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)
	PNR="$(PNR)" THREADS=$(THREADS) MODES="$(HANDOFF_MODES_$(1))" scripts/check_handoff.sh $(HANDOFF_DIR) $(1)

# Layout, abstract, timing models and the parasitics that sign-off timed, copied as they are
$(HANDOFF_DIR)/$(1)/copies.sum: STAMP_INPUTS = $(HANDOFF_LAYOUT_$(1))/final.gds $(call handoff_views,$(1)) $(call handoff_spefs,$(1))
$(HANDOFF_DIR)/$(1)/copies.sum: $(HANDOFF_LAYOUT_$(1))/final.gds $(call handoff_views,$(1)) $(call handoff_spefs,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
		$(HANDOFF_DIR)/$(1)/copies.sum
	cp $(HANDOFF_LAYOUT_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_LAYOUT_$(1))/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_LAYOUT_$(1))/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/$(HANDOFF_RUN_$(1))/parasitics/$(signoff_corner_$(corner)).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

# Routed netlist without fill
$(HANDOFF_DIR)/$(1)/netlist.sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/handoff_netlist.tcl \
	$(HANDOFF_LAYOUT_$(1))/final.odb $(2)
$(HANDOFF_DIR)/$(1)/netlist.sum: $(HANDOFF_LAYOUT_$(1))/final.odb $(2)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/netlist.sum
	$$(call flow_run,$(1),handoff_netlist,flow/lib/handoff_netlist.tcl,$(call handoff_settings,$(1)))
endef

# Flat constraints, one mode a session
# $(call handoff_sdc,LEVEL,BLOCK_VIEWS,MODE)
define handoff_sdc
$(HANDOFF_DIR)/$(1)/sdc_$(3).sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/handoff.tcl \
	$(HANDOFF_LAYOUT_$(1))/final.odb $(wildcard constraints/$(1).*) $(call HANDOFF_SDC_$(3),$(1)) $(2) \
	$(if $(filter switch,$(3)),$(HANDOFF_LAYOUT_$(1))/modes.log) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
$(HANDOFF_DIR)/$(1)/sdc_$(3).sum: $(HANDOFF_LAYOUT_$(1))/final.odb $(2) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc: $(HANDOFF_DIR)/$(1)/sdc_$(3).sum
	$$(call flow_run,$(1),handoff_$(3),flow/lib/handoff.tcl,$(call handoff_settings,$(1)) MODE=$(3) SDC=$(call HANDOFF_SDC_$(3),$(1)))
endef

$(eval $(call handoff_level,cal_channel,))
$(eval $(call handoff_level,aegirine_cal,$(TOP_BLOCK_VIEWS)))
$(foreach mode,$(HANDOFF_MODES_cal_channel),$(eval $(call handoff_sdc,cal_channel,,$(mode))))
$(foreach mode,$(HANDOFF_MODES_aegirine_cal),$(eval $(call handoff_sdc,aegirine_cal,$(TOP_BLOCK_VIEWS),$(mode))))

# PIN TABLES
# Pins by edge, supply straps and clock insertion for the integration note, from the final
# layouts and the handoff's timing views
PIN_TABLE_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUT_$(level))/final.def) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))

.PHONY: pin-tables
pin-tables: $(PIN_TABLE_INPUTS) scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLE_INPUTS) > doc/integration_pins.rst.new
	mv doc/integration_pins.rst.new doc/integration_pins.rst
