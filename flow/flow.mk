FLOW_DIR := flow
BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
STAGE := $(FLOW_DIR)/stage.sh
FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/stage.sh

# LEVEL INPUTS
RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_slice ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.v))
RTL_nack ?= $(RTL_COMMON) $(sort $(wildcard rtl/nack/*.v))
RTL_top ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.v))
BLACKBOX_slice ?=
BLACKBOX_nack ?=
BLACKBOX_top ?= rtl/slice/rrt_slice.v rtl/nack/rrt_nack.v

SDC_slice ?= constraints/rrt_slice_func.sdc
SDC_nack ?= constraints/rrt_nack_func.sdc
SDC_top ?= constraints/rrt_top_func.sdc
SDC_INPUTS_slice ?= $(SDC_slice) constraints/rrt_slice.tcl constraints/common.tcl
SDC_INPUTS_nack ?= $(SDC_nack) constraints/rrt_nack.tcl constraints/common.tcl
SDC_INPUTS_top ?= $(SDC_top) constraints/rrt_top.tcl constraints/common.tcl

BUILD_slice ?= $(BUILD_ROOT)/rrt_slice
BUILD_nack ?= $(BUILD_ROOT)/rrt_nack
BUILD_top ?= $(BUILD_ROOT)/rrt_top

FLOORPLAN_slice := $(FLOW_DIR)/floorplan_slice.tcl
FLOORPLAN_nack := $(FLOW_DIR)/floorplan_nack.tcl
# The top is floorplanned on the partitions' routed views and LEFs, so it is
# keyed on them.
FLOORPLAN_top := $(FLOW_DIR)/floorplan_top.tcl \
    $(foreach level,slice nack,$(foreach corner,ss tt ff,$(BUILD_$(level))/views_$(corner).key))
PDN_slice := $(FLOW_DIR)/pdn.tcl
PDN_nack := $(FLOW_DIR)/pdn.tcl
PDN_top := $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_top.tcl

# The top's tree also balances the partitions' clock pins.
CTS_slice := $(FLOW_DIR)/cts.tcl
CTS_nack := $(FLOW_DIR)/cts.tcl
CTS_top := $(FLOW_DIR)/cts_top.tcl
CTS_INPUTS_slice := $(CTS_slice)
CTS_INPUTS_nack := $(CTS_nack)
CTS_INPUTS_top := $(CTS_top) $(FLOW_DIR)/top_timing.tcl

# The top's global route has timing settings of its own.
GLOBAL_ROUTE_slice := $(FLOW_DIR)/global_route.tcl
GLOBAL_ROUTE_nack := $(FLOW_DIR)/global_route.tcl
GLOBAL_ROUTE_top := $(FLOW_DIR)/global_route_top.tcl
GLOBAL_ROUTE_INPUTS_slice := $(FLOW_DIR)/global_route.tcl
GLOBAL_ROUTE_INPUTS_nack := $(FLOW_DIR)/global_route.tcl
GLOBAL_ROUTE_INPUTS_top := $(FLOW_DIR)/global_route_top.tcl $(FLOW_DIR)/top_timing.tcl

# The top's detailed route also writes the router's violations after each
# iteration.
DETAIL_ROUTE_slice := $(FLOW_DIR)/detail_route.tcl
DETAIL_ROUTE_nack := $(FLOW_DIR)/detail_route.tcl
DETAIL_ROUTE_top := $(FLOW_DIR)/detail_route_top.tcl
DETAIL_ROUTE_INPUTS_slice := $(FLOW_DIR)/detail_route.tcl
DETAIL_ROUTE_INPUTS_nack := $(FLOW_DIR)/detail_route.tcl
DETAIL_ROUTE_INPUTS_top := $(FLOW_DIR)/detail_route_top.tcl $(FLOW_DIR)/detail_route.tcl

# Environment of every tool run of a level
flow_env = env LEVEL=$(1) BUILD_DIR=$(BUILD_$(1)) BUILD_ROOT=$(BUILD_ROOT) QT_QPA_PLATFORM=offscreen \
    SDC_FILE=$(SDC_$(1)) RTL_FILES="$(RTL_$(1))" BLACKBOX_FILES="$(BLACKBOX_$(1))"

# STAGES
CHECK_STAGE ?= place

check_floorplan = mkdir -p $(BUILD_$(1))/logs && echo "check_floorplan: $(1) $(2)" \
    && $(call flow_env,$(1)) CHECK_STAGE=$(2) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_$(1))/logs/check_floorplan.log 2>&1 \
    && grep -E "^(utilization|check_floorplan)" $(BUILD_$(1))/logs/check_floorplan.log \
    || { grep -E "^(FAIL|FLOW ERROR|check_floorplan)" $(BUILD_$(1))/logs/check_floorplan.log; exit 1; }

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global-place $(1)-place $(1)-check

$(1)-synth:
	@$(STAGE) $(BUILD_$(1)) synth $(BUILD_$(1))/synth.v \
	    $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(RTL_$(1)) $(BLACKBOX_$(1)) -- \
	    $(call flow_env,$(1)) $(YOSYS) -c $(FLOW_DIR)/synth.tcl

$(1)-floorplan: $(1)-synth
	@$(STAGE) $(BUILD_$(1)) floorplan $(BUILD_$(1))/floorplan.odb \
	    $(FLOORPLAN_$(1)) $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(BUILD_$(1))/synth.v -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/floorplan_$(1).tcl

$(1)-scan: $(1)-floorplan
	@$(STAGE) $(BUILD_$(1)) scan $(BUILD_$(1))/scan.odb \
	    $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(BUILD_$(1))/floorplan.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/scan_replace.tcl

$(1)-pdn: $(1)-scan
	@$(STAGE) $(BUILD_$(1)) pdn $(BUILD_$(1))/pdn.odb \
	    $(PDN_$(1)) $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(BUILD_$(1))/scan.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/pdn.tcl

$(1)-global-place: $(1)-pdn
	@$(STAGE) $(BUILD_$(1)) global_place $(BUILD_$(1))/global_place.odb \
	    $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/pdn.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/global_place.tcl

$(1)-place: $(1)-global-place
	@$(STAGE) $(BUILD_$(1)) place $(BUILD_$(1))/place.odb \
	    $(FLOW_DIR)/place.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/global_place.key -- \
	    $(call flow_env,$(1)) $(OPENROAD) $(FLOW_DIR)/place.tcl

# The floorplan check reads the placed database and is always run.
$(1)-check:
	@$(call check_floorplan,$(1),$(CHECK_STAGE))
endef

$(foreach level,slice nack top,$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# The views are taken from the stitched database, so that the scan ports
# carry arcs at the top.
# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output.
define abstract_rules
.PHONY: $(1)-abstract

$(1)-abstract: $(1)-stitch
	@$(STAGE) $(BUILD_$(1)) abstract_ss $(BUILD_$(1))/abstract/rrt_$(1)_ss.lib \
	    $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/view_arcs.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/stitch.key -- \
	    $(call flow_env,$(1)) CORNER=SS $(OPENROAD) $(FLOW_DIR)/abstract.tcl
	@$(STAGE) $(BUILD_$(1)) abstract_ff $(BUILD_$(1))/abstract/rrt_$(1)_ff.lib \
	    $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/view_arcs.tcl $(FLOW_DIR)/config_$(1).tcl $(FLOW_COMMON) $(SDC_INPUTS_$(1)) \
	    $(BUILD_$(1))/stitch.key -- \
	    $(call flow_env,$(1)) CORNER=FF $(OPENROAD) $(FLOW_DIR)/abstract.tcl
endef

$(foreach level,slice nack,$(eval $(call abstract_rules,$(level))))

top-floorplan: slice-abstract nack-abstract

# GROUPS
.PHONY: place ci-flow

place: slice-place nack-place top-place

# CI takes the slice through global placement and holds it to the floorplan targets.
ci-flow: slice-global-place
	@$(call check_floorplan,slice,global_place)
