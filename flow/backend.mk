BACKEND_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/backend.tcl

# The top's ECO stage adds the clock rules' handling, the hold cells, the
# flavour pass and sign-off's budget reference to the partitions' stage.
ECO_slice := $(FLOW_DIR)/eco.tcl
ECO_nack := $(FLOW_DIR)/eco.tcl
ECO_top := $(FLOW_DIR)/eco_top.tcl
ECO_INPUTS_slice := $(FLOW_DIR)/eco.tcl
ECO_INPUTS_nack := $(FLOW_DIR)/eco.tcl
ECO_INPUTS_top := $(FLOW_DIR)/eco_top.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/budget_reference.tcl

# The top's tx_ready stage resizes the port chain into the NACK partition
# on the ECO stage's routed database, and the top finishes from it.
FINISH_FROM_slice := eco
FINISH_FROM_nack := eco
FINISH_FROM_top := window
FINISH_slice := $(FLOW_DIR)/finish.tcl
FINISH_nack := $(FLOW_DIR)/finish.tcl
FINISH_top := $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/finish_top.tcl

.PHONY: top-window
top-window: top-eco
	@$(STAGE) $(BUILD_top) window $(BUILD_top)/window.odb \
	    $(FLOW_DIR)/eco_top_window.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/budget_reference.tcl $(FLOW_DIR)/extract.tcl \
	    $(TOP_TIMING_top) $(FLOW_DIR)/config_top.tcl $(BACKEND_COMMON) $(SDC_INPUTS_top) $(BUILD_top)/eco.key -- \
	    $(call flow_env,top) $(OPENROAD) $(FLOW_DIR)/eco_top_window.tcl

# The top merges the partitions' routed layouts into its own.
FINAL_GDS_top := $(BUILD_slice)/final.gds $(BUILD_nack)/final.gds

# The top's repair and report sessions read its own timing settings.
TOP_TIMING_top := $(FLOW_DIR)/top_timing.tcl

# BACK END
# The ECO stage repairs what the extracted, routed database still misses
# and routes the changed nets again.
define backend_rules
.PHONY: $(1)-stitch $(1)-cts $(1)-route $(1)-eco $(1)-finish $(1)-final

$(1)-stitch: $(1)-place
	@$(STAGE) $(BUILD_$(1)) stitch $(BUILD_$(1))/stitch.odb \
	    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(BUILD_$(1))/place.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl

$(1)-cts: $(1)-stitch
	@$(STAGE) $(BUILD_$(1)) cts $(BUILD_$(1))/cts.odb \
	    $(CTS_INPUTS_$(1)) $(FLOW_DIR)/config_$(1).tcl $(BACKEND_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/stitch.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(CTS_$(1))

$(1)-route: $(1)-cts
	@$(STAGE) $(BUILD_$(1)) global_route $(BUILD_$(1))/global_route.odb \
	    $(GLOBAL_ROUTE_INPUTS_$(1)) $(FLOW_DIR)/config_$(1).tcl $(BACKEND_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/cts.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(GLOBAL_ROUTE_$(1))
	@$(STAGE) $(BUILD_$(1)) detail_route $(BUILD_$(1))/detail_route.odb \
	    $(DETAIL_ROUTE_INPUTS_$(1)) $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) \
	    $(BUILD_$(1))/global_route.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(DETAIL_ROUTE_$(1))

$(1)-eco: $(1)-route
	@$(STAGE) $(BUILD_$(1)) eco $(BUILD_$(1))/eco.odb \
	    $(ECO_INPUTS_$(1)) $(FLOW_DIR)/extract.tcl $(TOP_TIMING_$(1)) $(FLOW_DIR)/config_$(1).tcl \
	    $(BACKEND_COMMON) $(SDC_INPUTS_$(1)) $(BUILD_$(1))/detail_route.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(ECO_$(1))

$(1)-finish: $(1)-$(FINISH_FROM_$(1))
	@$(STAGE) $(BUILD_$(1)) final $(BUILD_$(1))/final.gds \
	    $(FINISH_$(1)) $(TOP_TIMING_$(1)) $(FLOW_DIR)/config_$(1).tcl $(BACKEND_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/$(FINISH_FROM_$(1)).key $(FINAL_GDS_$(1)) -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(lastword $(FINISH_$(1)))
endef

$(foreach level,slice nack top,$(eval $(call backend_rules,$(level))))

top-finish: slice-final nack-final

# PARTITION VIEWS FROM THE ROUTED DATABASE
# Each corner is written in a session of its own, because with several
# loaded the fast view takes the slow clock-to-output. The views from
# placement share the file names, so they are written first and then
# replaced.
define view_rules
$(1)-final: $(1)-finish $(1)-abstract
	@for corner in SS TT FF; do \
	    tag=$$$$(echo $$$$corner | tr A-Z a-z); \
	    $(STAGE) $(BUILD_$(1)) views_$$$$tag $(BUILD_$(1))/abstract/rrt_$(1)_$$$$tag.lib \
	        $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_arcs.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) \
	        $(BUILD_$(1))/final.key -- \
	        $(call flow_env,$(1)) CORNER=$$$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl || exit 1; \
	done
endef

$(foreach level,slice nack,$(eval $(call view_rules,$(level))))

top-final: top-finish

# The top is floorplanned on the partitions' routed views, since views
# from placement differ from them in clock latency.
top-floorplan: slice-final nack-final

.PHONY: final
final: slice-final nack-final top-final
