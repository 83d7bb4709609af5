SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# kit views: LVT first, since the first library gives the units, then SLVT, the RVT
# sequential cells for the clock gate that the RTL instantiates, then the SRAMs
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
SRAM_MASTERS := fakeram_256x128 fakeram7_256x32

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                   $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)

# Cells kept out of the netlist: the smallest sizes (pin access), flops without a scan
# twin or with an asynchronous reset, latches, SLVT and RVT flops, SLVT clock gates,
# and the larger clock gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
            DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export LAYOUT_DONT_USE := $(DONT_USE)

include tools/tools.mk

# engine
ENGINE_BUILD := build/engine
ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))' 2>/dev/null)
ENGINE_FLOW := flow/common/setup.tcl flow/engine/settings.tcl

engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/2_6_scan_swap.odb
engine-place: $(ENGINE_BUILD)/3_4_detail_place.odb

$(ENGINE_BUILD):
	mkdir -p $@

$(ENGINE_BUILD)/synth.v: $(ENGINE_RTL) tools/synth.tcl constraints/engine_func.sdc | $(ENGINE_BUILD)
	@test -n "$(ENGINE_RTL)" || { echo "no RTL files for ksap_engine"; exit 1; }
	DESIGN_TOP=ksap_engine RTL_FILES="$(ENGINE_RTL)" SYNTH_OUT=$(ENGINE_BUILD) \
	SYNTH_SDC=constraints/engine_func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE) SDF*" SYNTH_LEAK_PRICE=0.25 SYNTH_EFFORT=high \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L SYNTH_CLOCK_GATE_MIN_BITS=4 \
	$(call synthesize,$(ENGINE_BUILD)/synth.log)

# Each stage reads the database of the one before it, and runs flow/engine/NAME.tcl.
$(ENGINE_BUILD)/2_1_floorplan.odb: $(ENGINE_BUILD)/synth.v
$(ENGINE_BUILD)/2_2_macros.odb: $(ENGINE_BUILD)/2_1_floorplan.odb
$(ENGINE_BUILD)/2_3_pins.odb: $(ENGINE_BUILD)/2_2_macros.odb
$(ENGINE_BUILD)/2_4_tapcells.odb: $(ENGINE_BUILD)/2_3_pins.odb
$(ENGINE_BUILD)/2_5_power_grid.odb: $(ENGINE_BUILD)/2_4_tapcells.odb
$(ENGINE_BUILD)/2_6_scan_swap.odb: $(ENGINE_BUILD)/2_5_power_grid.odb
$(ENGINE_BUILD)/3_1_global_place.odb: $(ENGINE_BUILD)/2_6_scan_swap.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/3_2_scan_stitch.odb: $(ENGINE_BUILD)/3_1_global_place.odb
$(ENGINE_BUILD)/3_3_repair.odb: $(ENGINE_BUILD)/3_2_scan_stitch.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/3_4_detail_place.odb: $(ENGINE_BUILD)/3_3_repair.odb constraints/engine_func.sdc

.SECONDEXPANSION:
$(ENGINE_BUILD)/%.odb: flow/engine/$$(word 3,$$(subst _, ,$$*))$$(if $$(word 4,$$(subst _, ,$$*)),_$$(word 4,$$(subst _, ,$$*))).tcl $(ENGINE_FLOW)
	BUILD=$(ENGINE_BUILD) ENGINE_SDC=constraints/engine_func.sdc \
	$(call layout,$<,$(ENGINE_BUILD)/$*.log)

engine-check: $(ENGINE_BUILD)/3_4_detail_place.odb
	python3 checks/engine_floorplan.py --floorplan $(ENGINE_BUILD)/2_1_floorplan.def \
	    --placed $(ENGINE_BUILD)/3_4_detail_place.def --settings flow/engine/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

engine-early: $(ENGINE_BUILD)/3_4_detail_place.odb
	signoff run signoff/engine.toml --early $(ENGINE_BUILD)/3_4_detail_place.def --out build/signoff-early-engine

engine-picture: $(ENGINE_BUILD)/3_4_detail_place.png

$(ENGINE_BUILD)/%.png: $(ENGINE_BUILD)/%.odb flow/engine/picture.tcl
	PICTURE_DEF=$(ENGINE_BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/engine/picture.tcl > $(ENGINE_BUILD)/$*_picture.log 2>&1

# hand-off views of the engine (LEF, Liberty, netlist, SPEF, SDC, GDS) are built from
# the routed database by the stages that follow placement
engine-views:

.PHONY: engine-synth engine-floorplan engine-place engine-check engine-early engine-picture engine-views

# cluster
CLUSTER_BUILD := build/cluster
CLUSTER_SDC := constraints/cluster_func.sdc
# The engine's own module is left out, so that its instances bind to its Liberty cell.
CLUSTER_RTL ?= $(filter-out rtl/ksap_engine.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))' 2>/dev/null))
CLUSTER_FLOW := flow/common/setup.tcl flow/cluster/settings.tcl flow/cluster/netlist.tcl

# The engine is a hardened block here, timed by the views of its own flow.
ENGINE_VIEWS ?= $(ENGINE_BUILD)
ENGINE_LEF = $(ENGINE_VIEWS)/ksap_engine.lef
ENGINE_SLOW_LIB = $(ENGINE_VIEWS)/ksap_engine_slow.lib

# The RVT buffer is the ports' driving cell, and the RVT clock gate is instantiated by its wrapper. No other RVT cell
# is used.
CLUSTER_RVT = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CLUSTER_LIBS = $(SLOW_LIBS) $(filter-out $(SLOW_LIBS),$(CLUSTER_RVT)) $(ENGINE_SLOW_LIB)
CLUSTER_CELL_LEFS = $(CELL_LEFS) $(filter-out $(CELL_LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef)
CLUSTER_DONT_USE = $(DONT_USE) *_ASAP7_75t_R

cluster-synth: $(CLUSTER_BUILD)/synth.v
cluster-floorplan: $(CLUSTER_BUILD)/2_5_scan_swap.odb
cluster-place: $(CLUSTER_BUILD)/3_4_detail_place.odb $(CLUSTER_BUILD)/3_4_detail_place.png

$(CLUSTER_BUILD):
	mkdir -p $@

$(CLUSTER_BUILD)/synth.v: $(CLUSTER_RTL) $(ENGINE_SLOW_LIB) $(ENGINE_LEF) tools/synth.tcl $(CLUSTER_SDC) | $(CLUSTER_BUILD)
	@test -n "$(CLUSTER_RTL)" || { echo "no RTL files for ksap_cluster"; exit 1; }
	DESIGN_TOP=ksap_cluster RTL_FILES="$(CLUSTER_RTL)" SYNTH_OUT=$(CLUSTER_BUILD) \
	SYNTH_SDC=$(CLUSTER_SDC) SYNTH_LIBS="$(CLUSTER_LIBS)" SYNTH_LEFS="$(CLUSTER_CELL_LEFS) $(ENGINE_LEF)" \
	SYNTH_DONT_USE="$(CLUSTER_DONT_USE) SDF*" SYNTH_LEAK_PRICE=0.25 SYNTH_EFFORT=high \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L SYNTH_CLOCK_GATE_MIN_BITS=4 \
	$(call synthesize,$(CLUSTER_BUILD)/synth.log)

cluster_layout = BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) CELL_LEFS="$(CLUSTER_CELL_LEFS)" \
	MACRO_LEFS="$(ENGINE_LEF)" SLOW_LIBS="$(CLUSTER_LIBS)" LAYOUT_DONT_USE="$(CLUSTER_DONT_USE)" \
	$(call layout,$(1),$(2))

# Each stage reads the database of the one before it, and runs flow/cluster/NAME.tcl.
$(CLUSTER_BUILD)/2_1_floorplan.odb: flow/cluster/floorplan.tcl $(CLUSTER_BUILD)/synth.v $(ENGINE_LEF) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/2_2_pins.odb: flow/cluster/pins.tcl $(CLUSTER_BUILD)/2_1_floorplan.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/2_3_tapcells.odb: flow/cluster/tapcells.tcl $(CLUSTER_BUILD)/2_2_pins.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/2_4_power_grid.odb: flow/cluster/power_grid.tcl $(CLUSTER_BUILD)/2_3_tapcells.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/2_5_scan_swap.odb: flow/cluster/scan_swap.tcl $(CLUSTER_BUILD)/2_4_power_grid.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/3_1_global_place.odb: flow/cluster/global_place.tcl $(CLUSTER_BUILD)/2_5_scan_swap.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/3_2_scan_stitch.odb: flow/cluster/scan_stitch.tcl $(CLUSTER_BUILD)/3_1_global_place.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/3_3_repair.odb: flow/cluster/repair.tcl $(CLUSTER_BUILD)/3_2_scan_stitch.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/3_4_detail_place.odb: flow/cluster/detail_place.tcl $(CLUSTER_BUILD)/3_3_repair.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))

$(CLUSTER_BUILD)/3_4_detail_place.png: flow/cluster/picture.tcl $(CLUSTER_BUILD)/3_4_detail_place.odb
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CLUSTER_CELL_LEFS)" MACRO_LEFS="$(ENGINE_LEF)" \
	PICTURE_DEF=$(CLUSTER_BUILD)/3_4_detail_place.def PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $< > $(@:.png=_picture.log) 2>&1

# Bumps on the M9 straps, written as the [power] sources of signoff/cluster.toml and as the drop estimate's sources.
$(CLUSTER_BUILD)/power_sources.toml: flow/cluster/power_sources.tcl $(CLUSTER_BUILD)/2_4_power_grid.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(CLUSTER_BUILD)/power_sources.log)

cluster-ir: flow/cluster/ir_estimate.tcl $(CLUSTER_BUILD)/3_4_detail_place.odb $(CLUSTER_BUILD)/power_sources.toml
	$(call cluster_layout,$<,$(CLUSTER_BUILD)/ir_estimate.log)
	grep -A9 "IR report" $(CLUSTER_BUILD)/ir_estimate.log

cluster-check-chains: flow/cluster/check_chains.tcl $(CLUSTER_BUILD)/3_4_detail_place.odb
	CHAIN_STAGE=3_4_detail_place $(call cluster_layout,$<,$(CLUSTER_BUILD)/check_chains.log)

cluster-early: $(CLUSTER_BUILD)/3_4_detail_place.odb
	signoff run signoff/cluster.toml --early $(CLUSTER_BUILD)/3_4_detail_place.def --out build/signoff-early-cluster \
	    -D engine_views=$(ENGINE_VIEWS)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-ir cluster-check-chains cluster-early
