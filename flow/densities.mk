# TOP GLOBAL ROUTE AT FOUR PLACEMENT DENSITIES
# The top's floorplan must route at every placement density from 0.45 to 0.60, not at the kept one
# alone. make route-densities reruns the top's placement, clock tree, shift-mode repair and global
# route at each density in build/densities/DENSITY (scripts/route_density.sh), with every other
# setting of the kept flow, and fails if any final global route leaves a gcell or gcell edge over
# capacity, by the router's count or by the congestion report.
ROUTE_DENSITIES := 0.45 0.50 0.55 0.60
DENSITY_DIR := build/densities

.PHONY: route-densities
.SECONDARY: $(foreach density,$(ROUTE_DENSITIES),$(DENSITY_DIR)/$(density)/inputs.sum $(DENSITY_DIR)/$(density)/result.txt)

route-densities: $(DENSITY_DIR)/summary.txt
	@cat $<
	@if grep -q "^FAIL" $<; then exit 1; fi

$(DENSITY_DIR)/%/inputs.sum: STAMP_INPUTS = flow/lib/common.tcl flow/aegirine_cal/setup.tcl flow/lib/place.tcl \
	flow/lib/scan.tcl flow/lib/reset_tree.tcl flow/lib/enable_tree.tcl flow/aegirine_cal/clock.tcl flow/lib/shift.tcl \
	flow/lib/global_route.tcl $(call flow_constraints,aegirine_cal) constraints/aegirine_cal.shift.sdc \
	build/aegirine_cal/floorplan.odb build/cal_channel/scan_chains.txt $(TOP_BLOCK_VIEWS) \
	scripts/route_density.sh scripts/route_segments.tcl scripts/route_usage.py tools/router_overflow.sh
$(DENSITY_DIR)/%/inputs.sum: STAMP_SETTINGS = $(POWER_PRICE_OPTIONS) $(REPAIR_HOLD_OPTIONS) density $*
$(DENSITY_DIR)/%/inputs.sum: build/aegirine_cal/floorplan.odb build/cal_channel/scan_chains.txt $(TOP_BLOCK_VIEWS)

$(DENSITY_DIR)/%/result.txt: $(DENSITY_DIR)/%/inputs.sum
	@rm -f $@
	PNR="$(PNR)" THREADS=$(THREADS) scripts/route_density.sh $* $(DENSITY_DIR)/$*

# One line a density; a density whose final global route is over capacity is a FAIL line
$(DENSITY_DIR)/summary.txt: $(foreach density,$(ROUTE_DENSITIES),$(DENSITY_DIR)/$(density)/result.txt)
	@rm -f $@.new
	@for density in $(ROUTE_DENSITIES); do \
		result=$(DENSITY_DIR)/$$density/result.txt; \
		line=$$(head -n 1 $$result); \
		if echo "$$line" | grep -q "router 0 edges (0 tracks) over, report 0 gcells (0 tracks) over"; then \
			echo "PASS $$line" >> $@.new; \
		else \
			echo "FAIL $$line" >> $@.new; \
		fi; \
		sed -n 2p $$result >> $@.new; \
	done
	@mv $@.new $@
