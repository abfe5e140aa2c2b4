# ECOS ON RELEASED LAYOUTS
# Each ECO reads a released level's final database as the flow builds it, and writes its own
# database, DEF, netlist, parasitics and GDS into a folder of its own; the released databases stay
# as they are. Stamps follow the contents of the script and of the start database.
#
# ECO 1 (release 1.1): a buffer on the top's core clock trunk, between the root mux and the first
# trunk buffer (eco/trunk_first_leg.tcl).
ECO1_DIR := build/aegirine_cal-eco1
ECO1_START := build/aegirine_cal/final.odb

.PHONY: eco1 eco1-gds eco1-check

eco1: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds

$(ECO1_DIR)/eco.sum: STAMP_INPUTS = flow/lib/common.tcl flow/aegirine_cal/setup.tcl eco/trunk_first_leg.tcl \
	$(ECO1_START) $(call flow_constraints,aegirine_cal) $(TOP_BLOCK_VIEWS)
$(ECO1_DIR)/eco.sum: $(ECO1_START) $(TOP_BLOCK_VIEWS)

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef &: $(ECO1_DIR)/eco.sum
	$(if $(PNR),,$(error PNR, the place-and-route command, is not set))
	@mkdir -p $(ECO1_DIR)/logs
	@start=$$(date +%s); \
	LEVEL=aegirine_cal ECO_DIR=$(ECO1_DIR) FLOW_THREADS=$(THREADS) \
		$(PNR) eco/trunk_first_leg.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/eco1.log; exit 1; }; \
	grep "^FLOW eco1: \(first leg\|core_trunk_0\|cells\|nets\|[0-9]* router\|[0-9]* nets\|ECO 1\)" $(ECO1_DIR)/logs/eco1.log || true; \
	echo "FLOW aegirine_cal eco1: $$(($$(date +%s) - start)) s"

# The merged GDS, as the flow's: the top's cells, SRAMs and the channel's layout
eco1-gds: $(ECO1_DIR)/final.gds

$(ECO1_DIR)/gds.sum: STAMP_INPUTS = flow/lib/gds.py $(ECO1_DIR)/final.def $(filter %.lef,$(TOP_BLOCK_VIEWS)) build/cal_channel/final.gds
$(ECO1_DIR)/gds.sum: $(ECO1_DIR)/final.def build/cal_channel/final.gds

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/gds.sum
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/lib/gds.py -rd design=aegirine_cal -rd def_file=$(ECO1_DIR)/final.def -rd gds=$@ \
		-rd lefs="$(filter %.lef,$(TOP_BLOCK_VIEWS))" -rd blocks="build/cal_channel/final.gds" \
		> $(ECO1_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/gds.log; exit 1; }; \
	grep "^FLOW" $(ECO1_DIR)/logs/gds.log || true; \
	echo "FLOW aegirine_cal eco1 gds: $$(($$(date +%s) - start)) s"

$(ECO1_DIR)/final.png: $(ECO1_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(filter %.lef,$(TOP_BLOCK_VIEWS))" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(ECO1_DIR)/logs/picture_final.log 2>&1

# The root mux's corner before and after, with the clock nets: where the first leg starts
ECO1_LEG_AREA := 28 0 100 24
.PHONY: eco1-pictures
eco1-pictures: build/aegirine_cal/leg.png $(ECO1_DIR)/leg.png

build/aegirine_cal/leg.png $(ECO1_DIR)/leg.png: %/leg.png: %/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(filter %.lef,$(TOP_BLOCK_VIEWS))" PICTURE_WIDTH=1400 \
		PICTURE_AREA="$(ECO1_LEG_AREA)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $*/logs/picture_leg.log 2>&1
