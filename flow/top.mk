# top stages on the partition's views, each from the checkpoint of the one before
T := $(BUILD)/$(TOP)
VIEWS := $(P)/views
ROUTING_ABSTRACT := $(T)/$(PARTITION)_routing.lef
TOP_LOAD := flow/load.tcl flow/top/setup.tcl flow/$(TOP).tcl $(COMMON) constraints/$(TOP).func.sdc \
  $(ROUTING_ABSTRACT) $(VIEWS)/$(PARTITION)_SS.lib

# The top reads the partition's abstract without the obstruction on the
# partition's top routing layer, and blocks that layer itself
# (flow/top/routing_abstract.tcl says why).
PARTITION_TOP_LAYER := $(shell sed -n 's/^set partition_top_layer //p' flow/$(TOP).tcl)

$(ROUTING_ABSTRACT): $(VIEWS)/$(PARTITION).lef flow/top/routing_abstract.tcl flow/$(TOP).tcl
	@mkdir -p $(dir $@)
	tclsh flow/top/routing_abstract.tcl $< $@ $(PARTITION_TOP_LAYER)

define top_stage
$(T)/$(1).sig: $(2) flow/top/$(1).tcl $(3) $(TOP_LOAD) FORCE
	$$(signature)

$(T)/$(1).odb: $(T)/$(1).sig
	@mkdir -p $(T)/logs $(T)/reports
	DESIGN=$(TOP) $(OPENROAD) -log $(T)/logs/$(1).log flow/top/$(1).tcl
endef

$(eval $(call top_stage,floorplan,$(T)/synth.v,flow/scan_swap.tcl))
$(eval $(call top_stage,macros,$(T)/floorplan.odb,))
$(eval $(call top_stage,pins,$(T)/macros.odb,))
$(eval $(call top_stage,tapcell,$(T)/pins.odb,))
$(eval $(call top_stage,pdn,$(T)/tapcell.odb,))
$(eval $(call top_stage,global_place,$(T)/pdn.odb,))
$(eval $(call top_stage,resize,$(T)/global_place.odb,flow/scan_stitch.tcl flow/top/reset_gates.tcl $(P)/reports/scan_chains.txt))
$(eval $(call top_stage,place,$(T)/resize.odb,))

# from the clock tree on, the partition's stage scripts serve the top too
define shared_top_stage
$(T)/$(1).sig: $(2) flow/$(1).tcl $(3) $(TOP_LOAD) FORCE
	$$(signature)

$(T)/$(1).odb: $(T)/$(1).sig
	@mkdir -p $(T)/logs $(T)/reports
	DESIGN=$(TOP) GLOBAL_ROUTE_SETTINGS=flow/top/global_route_options.tcl $$(OPENROAD) -log $(T)/logs/$(1).log flow/$(1).tcl
endef

$(eval $(call shared_top_stage,cts,$(T)/place.odb,flow/top/partition_clocks.tcl flow/clock_leaves.tcl $(VIEWS)/$(PARTITION)_SS.latency))
$(eval $(call shared_top_stage,cts_repair,$(T)/cts.odb))
$(eval $(call shared_top_stage,global_route,$(T)/cts_repair.odb,flow/top/global_route_options.tcl))
$(eval $(call shared_top_stage,route,$(T)/global_route.odb))

# The top's detailed route works over the whole die, five times the
# partition's area, and is most of the top's time: it takes more threads
# (17 GB at 10). The override holds against THREADS on make's command
# line, which would otherwise win over a target's own value.
TOP_ROUTE_THREADS ?= 12
$(T)/route.odb: override THREADS = $(TOP_ROUTE_THREADS)

# the partition's own abstract back in the routed database, then the final
# stage from there
$(eval $(call top_stage,abstract,$(T)/route.odb,$(VIEWS)/$(PARTITION).lef))

# Repair on the routed wires: clock leaves, slew, setup, and hold with the
# reset inputs timed as shift mode times them. It is not in the chain yet:
# its first run had not finished its detailed route (runs/top-eco.rst).
$(eval $(call top_stage,eco,$(T)/abstract.odb,flow/extract.tcl flow/routed_parasitics.tcl flow/clock_leaves.tcl flow/eco_nets.tcl))

$(T)/final.sig: $(T)/abstract.odb flow/final.tcl $(TOP_LOAD) FORCE
	$(signature)

$(T)/final.odb: $(T)/final.sig
	@mkdir -p $(T)/logs $(T)/reports
	DESIGN=$(TOP) FINAL_FROM=abstract $(OPENROAD) -log $(T)/logs/final.log flow/final.tcl

$(T)/gds.sig: $(T)/final.odb $(P)/final.gds flow/gds.py $(KIT_LEF) $(KIT_GDS) FORCE
	$(signature)

$(T)/final.gds: $(T)/gds.sig
	GDS_LEF_FILES="$(KIT_LEF) $(VIEWS)/$(PARTITION).lef" GDS_FILES="$(KIT_GDS) $(P)/final.gds" \
	  $(PYTHON_EXE) flow/gds.py $(TOP) $(T)/final.def $@ > $(T)/logs/gds.log 2>&1 || { tail $(T)/logs/gds.log; false; }

top_floorplan: $(T)/pdn.odb
top_place: $(T)/place.odb
top_cts: $(T)/cts_repair.odb
top_final: $(T)/final.odb $(T)/final.gds
top_eco: $(T)/eco.odb

.PHONY: top_floorplan top_place top_cts top_final top_eco
