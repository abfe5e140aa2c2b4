# HANDOFF
# Views of each signed-off level for chip integration, in build/handoff/LEVEL. The rules read the
# final stage and the level's sign-off run only.
HANDOFF_DIR := build/handoff
SIGNOFF_OUT ?= build/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := cal_channel aegirine_cal

signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) aegirine_cal-views

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# TOP VIEWS
# As the channel's: one corner a session, the abstract with the slow corner, the channel's views
# as its block.
TOP_VIEWS := build/aegirine_cal/views/aegirine_cal.lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/aegirine_cal/views/aegirine_cal_$(corner).lib)

aegirine_cal-views: $(TOP_VIEWS)

build/aegirine_cal/final.spef: build/aegirine_cal/final.odb

build/aegirine_cal/views.sum: STAMP_INPUTS = flow/lib/common.tcl flow/aegirine_cal/setup.tcl flow/lib/views.tcl \
	build/aegirine_cal/final.odb build/aegirine_cal/final.spef $(TOP_BLOCK_VIEWS) $(call flow_constraints,aegirine_cal)
build/aegirine_cal/views.sum: build/aegirine_cal/final.odb $(TOP_BLOCK_VIEWS)

build/aegirine_cal/views/aegirine_cal.lef build/aegirine_cal/views/aegirine_cal_slow.lib &: build/aegirine_cal/views.sum
	$(call flow_run,aegirine_cal,views_slow,flow/lib/views.tcl,CORNER=slow)

build/aegirine_cal/views/aegirine_cal_typ.lib: build/aegirine_cal/views/aegirine_cal_slow.lib
build/aegirine_cal/views/aegirine_cal_fast.lib: build/aegirine_cal/views/aegirine_cal_typ.lib

build/aegirine_cal/views/aegirine_cal_%.lib: build/aegirine_cal/views.sum
	$(call flow_run,aegirine_cal,views_$*,flow/lib/views.tcl,CORNER=$*)

# PER LEVEL
handoff_views = build/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib)
handoff_settings = HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_CORNER.spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(signoff_corner_$(corner)).spef)

# $(call handoff_level,LEVEL,BLOCK_VIEWS)
define handoff_level
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)
	PNR="$(PNR)" THREADS=$(THREADS) scripts/check_handoff.sh $(HANDOFF_DIR) $(1)

# Layout, abstract, timing models and the parasitics that sign-off timed, copied as they are
$(HANDOFF_DIR)/$(1)/copies.sum: STAMP_INPUTS = build/$(1)/final.gds $(call handoff_views,$(1)) $(call handoff_spefs,$(1))
$(HANDOFF_DIR)/$(1)/copies.sum: build/$(1)/final.gds $(call handoff_views,$(1)) $(call handoff_spefs,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
		$(HANDOFF_DIR)/$(1)/copies.sum
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$(1)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/$(1)/parasitics/$(signoff_corner_$(corner)).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

# Routed netlist without fill
$(HANDOFF_DIR)/$(1)/netlist.sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/handoff_netlist.tcl \
	build/$(1)/final.odb $(2)
$(HANDOFF_DIR)/$(1)/netlist.sum: build/$(1)/final.odb $(2)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/netlist.sum
	$$(call flow_run,$(1),handoff_netlist,flow/lib/handoff_netlist.tcl,$(call handoff_settings,$(1)))
endef

# Flat constraints, one mode a session
# $(call handoff_sdc,LEVEL,BLOCK_VIEWS,MODE)
define handoff_sdc
$(HANDOFF_DIR)/$(1)/sdc_$(3).sum: STAMP_INPUTS = flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/handoff.tcl \
	build/$(1)/final.odb $(wildcard constraints/$(1).*) $(2) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
$(HANDOFF_DIR)/$(1)/sdc_$(3).sum: build/$(1)/final.odb $(2) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc: $(HANDOFF_DIR)/$(1)/sdc_$(3).sum
	$$(call flow_run,$(1),handoff_$(3),flow/lib/handoff.tcl,$(call handoff_settings,$(1)) MODE=$(3) SDC=constraints/$(1).$(3).sdc)
endef

$(eval $(call handoff_level,cal_channel,))
$(eval $(call handoff_level,aegirine_cal,$(TOP_BLOCK_VIEWS)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,cal_channel,,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,aegirine_cal,$(TOP_BLOCK_VIEWS),$(mode))))

# PIN TABLES
# Pins by edge, supply straps and clock insertion for the integration note, from the final
# layouts and the handoff's timing views
PIN_TABLE_INPUTS := $(foreach level,$(HANDOFF_LEVELS),build/$(level)/final.def) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))

.PHONY: pin-tables
pin-tables: $(PIN_TABLE_INPUTS) scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLE_INPUTS) > doc/integration_pins.rst.new
	mv doc/integration_pins.rst.new doc/integration_pins.rst
