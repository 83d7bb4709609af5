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

# the fast corner for hold from the clock tree on, and the typical one for the views
sram_libs = $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)
ENGINE_FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(sram_libs)
ENGINE_TYPICAL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(sram_libs)

engine-synth: $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/2_6_scan_swap.odb
engine-place: $(ENGINE_BUILD)/3_4_detail_place.odb
engine-cts: $(ENGINE_BUILD)/4_2_cts_repair.odb
engine-route: $(ENGINE_BUILD)/6_1_final.odb $(ENGINE_BUILD)/5_route.png
engine-gds: $(ENGINE_BUILD)/6_1_final.gds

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
$(ENGINE_BUILD)/4_1_cts.odb: $(ENGINE_BUILD)/3_4_detail_place.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/4_2_cts_repair.odb: $(ENGINE_BUILD)/4_1_cts.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/5_1_global_route.odb: $(ENGINE_BUILD)/4_2_cts_repair.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/5_2_detail_route.odb: $(ENGINE_BUILD)/5_1_global_route.odb constraints/engine_func.sdc
$(ENGINE_BUILD)/5_3_eco.odb: $(ENGINE_BUILD)/5_2_detail_route.odb
$(ENGINE_BUILD)/6_1_final.odb: $(ENGINE_BUILD)/5_3_eco.odb constraints/engine_func.sdc

# The final stage writes its DEF and netlist beside the database; the rule lets other
# targets ask for them, also in a parallel make.
$(ENGINE_BUILD)/6_1_final.def $(ENGINE_BUILD)/6_1_final.v: $(ENGINE_BUILD)/6_1_final.odb ;

.SECONDEXPANSION:
$(ENGINE_BUILD)/%.odb: flow/engine/$$(word 3,$$(subst _, ,$$*))$$(if $$(word 4,$$(subst _, ,$$*)),_$$(word 4,$$(subst _, ,$$*))).tcl $(ENGINE_FLOW)
	BUILD=$(ENGINE_BUILD) ENGINE_SDC=constraints/engine_func.sdc FAST_LIBS="$(ENGINE_FAST_LIBS)" \
	$(call layout,$<,$(ENGINE_BUILD)/$*.log)

engine-check: $(ENGINE_BUILD)/3_4_detail_place.odb
	python3 checks/engine_floorplan.py --floorplan $(ENGINE_BUILD)/2_1_floorplan.def \
	    --placed $(ENGINE_BUILD)/3_4_detail_place.def --settings flow/engine/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

# SLVT share and the tree's latency and skew on the routed engine, with the views' parasitics
engine-check-route: $(ENGINE_BUILD)/6_1_final.odb engine-views
	python3 checks/engine_slvt.py --def $(ENGINE_BUILD)/6_1_final.def
	BUILD=$(ENGINE_BUILD) ENGINE_SDC=constraints/engine_func.sdc FAST_LIBS="$(ENGINE_FAST_LIBS)" CHECK_STAGE=6_1_final \
	CHECK_SPEF=$(ENGINE_VIEW_DIR)/ksap_engine_CORNER.spef $(call layout,checks/engine_clock_skew.tcl,$(ENGINE_BUILD)/clock_skew.log)
	grep -E '^[a-z_]+ [-0-9a-z_. ]+$$' $(ENGINE_BUILD)/clock_skew.log

engine-early: $(ENGINE_BUILD)/3_4_detail_place.odb
	signoff run signoff/engine.toml --early $(ENGINE_BUILD)/3_4_detail_place.def --out build/signoff-early-engine

engine-picture: $(ENGINE_BUILD)/3_4_detail_place.png

$(ENGINE_BUILD)/%.png: $(ENGINE_BUILD)/%.odb flow/engine/picture.tcl
	PICTURE_DEF=$(ENGINE_BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/engine/picture.tcl > $(ENGINE_BUILD)/$*_picture.log 2>&1

# The fakeram macros have no layout in the kit, so their cells stay empty in the GDS.
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(ENGINE_BUILD)/6_1_final.gds: $(ENGINE_BUILD)/6_1_final.odb flow/common/gds.py
	$(GDS_PYTHON) flow/common/gds.py --def $(ENGINE_BUILD)/6_1_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' --out $@ \
	    > $(ENGINE_BUILD)/6_1_final_gds.log 2>&1 || { tail -n 20 $(ENGINE_BUILD)/6_1_final_gds.log; exit 1; }

$(ENGINE_BUILD)/5_route.png: $(ENGINE_BUILD)/6_1_final.odb flow/engine/route_picture.tcl
	PICTURE_DEF=$(ENGINE_BUILD)/6_1_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/engine/route_picture.tcl > $(ENGINE_BUILD)/5_route_picture.log 2>&1

# Hand-off views from the final database: abstract, netlist, GDS, constraints, and a
# timing model and parasitics for each corner, each corner in a session of its own.
ENGINE_VIEW_DIR := $(ENGINE_BUILD)/views
ENGINE_VIEW_CORNERS := slow typical fast
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(ENGINE_FAST_LIBS),$(ENGINE_TYPICAL_LIBS)))

engine-views: $(ENGINE_VIEW_DIR)/ksap_engine.lef $(ENGINE_VIEW_DIR)/ksap_engine.gds \
              $(ENGINE_VIEW_DIR)/ksap_engine_func.sdc $(ENGINE_VIEW_DIR)/ksap_engine_shift.sdc \
              $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEW_DIR)/ksap_engine_$(corner).lib)

$(ENGINE_VIEW_DIR):
	mkdir -p $@

$(ENGINE_VIEW_DIR)/ksap_engine_%.sdc: constraints/engine_%.sdc | $(ENGINE_VIEW_DIR)
	cp $< $@

# the constraints that the timing models are written from, without the ports' driving cell
$(ENGINE_VIEW_DIR)/ksap_engine_model.sdc: constraints/engine_func.sdc | $(ENGINE_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(ENGINE_VIEW_DIR)/ksap_engine.gds: $(ENGINE_BUILD)/6_1_final.gds | $(ENGINE_VIEW_DIR)
	cp $< $@

$(ENGINE_VIEW_DIR)/ksap_engine.lef: $(ENGINE_BUILD)/6_1_final.odb flow/engine/abstract.tcl | $(ENGINE_VIEW_DIR)
	BUILD=$(ENGINE_BUILD) VIEW_DIR=$(ENGINE_VIEW_DIR) $(call layout,flow/engine/abstract.tcl,$(ENGINE_VIEW_DIR)/abstract.log)

$(ENGINE_VIEW_DIR)/ksap_engine_%.lib: $(ENGINE_BUILD)/6_1_final.odb $(ENGINE_VIEW_DIR)/ksap_engine_model.sdc flow/engine/timing_view.tcl
	BUILD=$(ENGINE_BUILD) VIEW_DIR=$(ENGINE_VIEW_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_SDC=$(ENGINE_VIEW_DIR)/ksap_engine_model.sdc $(call layout,flow/engine/timing_view.tcl,$(ENGINE_VIEW_DIR)/timing_$*.log)

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-gds engine-check engine-check-route engine-early engine-picture engine-views

# cluster
CLUSTER_BUILD := build/cluster
CLUSTER_SDC := constraints/cluster_func.sdc
# The engine's own module is left out, so that its instances bind to its Liberty cell.
CLUSTER_RTL ?= $(filter-out rtl/ksap_engine.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))' 2>/dev/null))
CLUSTER_FLOW := flow/common/setup.tcl flow/cluster/settings.tcl flow/cluster/queries.tcl

# The engine is a hardened block here, timed by the views of its own flow.
ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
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

# the fast corner for hold from the clock tree on
ENGINE_FAST_LIB = $(ENGINE_VIEWS)/ksap_engine_fast.lib
CLUSTER_FAST_LIBS = $(ENGINE_FAST_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(ENGINE_FAST_LIB)
CLUSTER_HOOKS := tools/cluster_hooks.tcl

cluster_layout = BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) CELL_LEFS="$(CLUSTER_CELL_LEFS)" \
	MACRO_LEFS="$(ENGINE_LEF)" SLOW_LIBS="$(CLUSTER_LIBS)" FAST_LIBS="$(CLUSTER_FAST_LIBS)" \
	LAYOUT_DONT_USE="$(CLUSTER_DONT_USE)" CLUSTER_HOOKS=$(CLUSTER_HOOKS) \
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
$(CLUSTER_BUILD)/3_3_repair.odb: flow/cluster/repair.tcl flow/cluster/stream_repeaters.tcl $(CLUSTER_BUILD)/3_2_scan_stitch.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/3_4_detail_place.odb: flow/cluster/detail_place.tcl $(CLUSTER_BUILD)/3_3_repair.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))

$(CLUSTER_BUILD)/4_1_cts.odb: flow/cluster/cts.tcl $(CLUSTER_BUILD)/3_4_detail_place.odb $(CLUSTER_SDC) $(CLUSTER_FLOW) \
		$(ENGINE_FAST_LIB)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/4_2_cts_repair.odb: flow/cluster/cts_repair.tcl $(CLUSTER_BUILD)/4_1_cts.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/5_1_global_route.odb: flow/cluster/global_route.tcl $(CLUSTER_BUILD)/4_2_cts_repair.odb $(CLUSTER_SDC) \
		$(CLUSTER_FLOW) $(CLUSTER_HOOKS)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/5_2_detail_route.odb: flow/cluster/detail_route.tcl $(CLUSTER_BUILD)/5_1_global_route.odb $(CLUSTER_FLOW)
	$(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/6_1_final.odb: flow/cluster/final.tcl $(CLUSTER_BUILD)/5_2_detail_route.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	FINAL_FROM=5_2_detail_route FINAL_STAGE=6_1_final $(call cluster_layout,$<,$(@:.odb=.log))

# Repairs on the routed database on the flow's own extraction, and the final database again from it.
$(CLUSTER_BUILD)/6_2_eco.odb: flow/cluster/eco.tcl $(CLUSTER_BUILD)/6_1_final.odb $(CLUSTER_SDC) $(CLUSTER_FLOW) $(CLUSTER_HOOKS)
	ECO_SPEF="$(CLUSTER_BUILD)/6_1_final.spef $(CLUSTER_BUILD)/6_1_final.spef" $(call cluster_layout,$<,$(@:.odb=.log))
$(CLUSTER_BUILD)/6_3_final.odb: flow/cluster/final.tcl $(CLUSTER_BUILD)/6_2_eco.odb $(CLUSTER_SDC) $(CLUSTER_FLOW)
	FINAL_FROM=6_2_eco FINAL_STAGE=6_3_final $(call cluster_layout,$<,$(@:.odb=.log))

# The routed layout that sign-off reads, the repaired one unless another is named. The copy is made only where it
# differs, so that a change of stage is seen and an unchanged one rebuilds nothing.
CLUSTER_FINAL ?= 6_3_final
$(CLUSTER_BUILD)/final.def: $(CLUSTER_BUILD)/$(CLUSTER_FINAL).odb FORCE
	cmp -s $(CLUSTER_BUILD)/$(CLUSTER_FINAL).def $@ || cp $(CLUSTER_BUILD)/$(CLUSTER_FINAL).def $@

# The top is streamed with the engines left empty, and the engine's own GDS is then placed in them.
ENGINE_GDS = $(ENGINE_VIEWS)/ksap_engine.gds
CLUSTER_CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.def $(ENGINE_GDS) flow/common/gds.py flow/cluster/merge_gds.py
	$(GDS_PYTHON) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CLUSTER_CELL_LEFS) $(ENGINE_LEF) --gds $(CLUSTER_CELL_GDS) --empty ksap_engine \
	    --out $(CLUSTER_BUILD)/final_top.gds > $(CLUSTER_BUILD)/final_gds.log 2>&1 || { tail -n 20 $(CLUSTER_BUILD)/final_gds.log; exit 1; }
	$(GDS_PYTHON) flow/cluster/merge_gds.py --top $(CLUSTER_BUILD)/final_top.gds --block ksap_engine $(ENGINE_GDS) \
	    --def $< --lef $(ENGINE_LEF) --library '.*_ASAP7_75t_(L|SL|R)|fakeram.*' --out $@ >> $(CLUSTER_BUILD)/final_gds.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_BUILD)/final_gds.log; exit 1; }

$(CLUSTER_BUILD)/5_route.png: flow/cluster/route_picture.tcl $(CLUSTER_BUILD)/final.def
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CLUSTER_CELL_LEFS)" MACRO_LEFS="$(ENGINE_LEF)" \
	PICTURE_DEF=$(CLUSTER_BUILD)/final.def PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $< > $(@:.png=_picture.log) 2>&1

cluster-cts: $(CLUSTER_BUILD)/4_2_cts_repair.odb
cluster-route: $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/5_route.png
cluster-gds: $(CLUSTER_BUILD)/final.gds

# sign-off's timing, slew and clock checks on the routed layout
CLUSTER_SIGNOFF_TIMING := build/signoff-cluster-timing
cluster-signoff-timing: $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/final.gds
	signoff run signoff/cluster.toml --only slack,electrical,clocks --out $(CLUSTER_SIGNOFF_TIMING) \
	    -D engine_views=$(ENGINE_VIEWS)

cluster-channels: $(CLUSTER_BUILD)/final.def
	python3 checks/cluster_channels.py --def $< --lef $(CLUSTER_CELL_LEFS) $(ENGINE_LEF) --engine ksap_engine --limit 12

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

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-ir cluster-check-chains cluster-early cluster-cts cluster-route \
        cluster-gds cluster-signoff-timing cluster-channels

# checks of the targets that sign-off does not measure
include tools/checks.mk

CHECK_BUILD := build/checks
KIT_VERILOG := $(PLATFORM_DIR)/verilog
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cluster.json"))["files"]))' 2>/dev/null)
TURNAROUND_LIMIT := 28
CHECK_NETLIST_STAGE ?= 3_4_detail_place

# five outputs of each engine, with ce_in and we_in of its 19 SRAMs, and five cluster outputs
ENGINE_CONTROLS := 43
CLUSTER_CONTROLS := 349

$(CHECK_BUILD):
	mkdir -p $@

# The kit's SRAM models OR the written word into the old one. The copies write it.
$(CHECK_BUILD)/sram_%.v: $(KIT_VERILOG)/%.v | $(CHECK_BUILD)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@
SRAM_MODELS := $(CHECK_BUILD)/sram_fakeram_256x128.v $(CHECK_BUILD)/sram_fakeram7_256x32.v

# The kit models only its RVT cells. The LVT and SLVT cells have the same logic, so their models are
# renamed copies, without the primitives that the RVT files already define.
RVT_MODELS := $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
ICG_MODEL := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_copy = awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(1) | \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' > $(3)
$(CHECK_BUILD)/cells_L_%.v: $(KIT_VERILOG)/stdcell/%.v | $(CHECK_BUILD)
	$(call cell_copy,$<,L,$@)
$(CHECK_BUILD)/cells_SL_%.v: $(KIT_VERILOG)/stdcell/%.v | $(CHECK_BUILD)
	$(call cell_copy,$<,SL,$@)
CELL_MODELS := $(RVT_MODELS) $(foreach vt,L SL,$(patsubst $(KIT_VERILOG)/stdcell/%,$(CHECK_BUILD)/cells_$(vt)_%,$(RVT_MODELS)))

file_list = printf '%s\n' $(1) > $(2)

# Every simulation runs again on each call, so that a stopped run is never read twice. Synthesis and
# layout are not started from here, and their results are taken as they stand.

# turnaround, from the last Dr write to the first x or r write, with every engine solving two iterations
check-turnaround: $(CHECK_BUILD)/turnaround.log checks/turnaround.py
	python3 checks/turnaround.py --log $< --limit $(TURNAROUND_LIMIT) --engines 8 | tee $(CHECK_BUILD)/turnaround.txt

$(CHECK_BUILD)/turnaround.log: $(DESIGN_RTL) $(SRAM_MODELS) tb/ksap_tb_pkg.sv checks/turnaround_tb.sv FORCE | $(CHECK_BUILD)
	$(call file_list,$(DESIGN_RTL) $(ICG_MODEL) $(SRAM_MODELS) tb/ksap_tb_pkg.sv checks/turnaround_tb.sv,$(@:.log=.f))
	$(call simulate,$(@:.log=.f),turnaround_tb,$@)

# no control output unknown after both resets at their minimum lengths, on the RTL and the engine's netlist
check-xprop: $(CHECK_BUILD)/xprop.log checks/xprop.py
	python3 checks/xprop.py --log $< --watched $(CLUSTER_CONTROLS) | tee $(CHECK_BUILD)/xprop.txt

check-xprop-netlist: $(CHECK_BUILD)/xprop_engine_netlist.log checks/xprop.py
	python3 checks/xprop.py --log $< --watched $(ENGINE_CONTROLS) | tee $(CHECK_BUILD)/xprop_engine_netlist.txt

$(CHECK_BUILD)/xprop.log: $(DESIGN_RTL) $(SRAM_MODELS) checks/xprop_monitor.sv checks/xprop_tb.sv FORCE | $(CHECK_BUILD)
	$(call file_list,$(DESIGN_RTL) $(ICG_MODEL) $(SRAM_MODELS) checks/xprop_monitor.sv checks/xprop_tb.sv,$(@:.log=.f))
	$(call simulate,$(@:.log=.f),xprop_tb,$@)

XPROP_NETLIST ?= $(ENGINE_BUILD)/synth.v

$(CHECK_BUILD)/xprop_engine_netlist.log: $(CELL_MODELS) $(SRAM_MODELS) checks/xprop_monitor.sv checks/xprop_engine_tb.sv FORCE \
		| $(CHECK_BUILD)
	@test -f $(XPROP_NETLIST) || { echo "no $(XPROP_NETLIST)"; exit 1; }
	$(call file_list,$(CELL_MODELS) $(SRAM_MODELS) $(XPROP_NETLIST) checks/xprop_monitor.sv checks/xprop_engine_tb.sv,$(@:.log=.f))
	$(call simulate,$(@:.log=.f),xprop_engine_tb,$@,$(NETLIST_SIMULATION))

# scan shift through every chain of the stitched netlists
check-scan-shift: $(CHECK_BUILD)/scan_shift_engine.log checks/scan_shift.py
	python3 checks/scan_shift.py --level engine --log $< --engine-report $(ENGINE_BUILD)/3_2_scan_stitch.rpt \
	    | tee $(CHECK_BUILD)/scan_shift_engine.txt

check-scan-shift-cluster: $(CHECK_BUILD)/scan_shift_cluster.log checks/scan_shift.py
	python3 checks/scan_shift.py --level cluster --log $< --engine-report $(ENGINE_BUILD)/3_2_scan_stitch.rpt \
	    --cluster-report $(CLUSTER_BUILD)/3_2_scan_stitch.rpt | tee $(CHECK_BUILD)/scan_shift_cluster.txt

# the engine's netlist comes from CHECK_ENGINE_LAYOUT at CHECK_ENGINE_STAGE
CHECK_ENGINE_LAYOUT ?= $(ENGINE_BUILD)
CHECK_ENGINE_STAGE ?= $(CHECK_NETLIST_STAGE)

$(CHECK_BUILD)/engine_netlist.v: flow/common/write_netlist.tcl FORCE | $(CHECK_BUILD)
	@test -f $(CHECK_ENGINE_LAYOUT)/$(CHECK_ENGINE_STAGE).odb || { echo "no $(CHECK_ENGINE_LAYOUT)/$(CHECK_ENGINE_STAGE).odb"; exit 1; }
	BUILD=$(CHECK_ENGINE_LAYOUT) NETLIST_STAGE=$(CHECK_ENGINE_STAGE) NETLIST_OUT=$@ $(call write_netlist,$(@:.v=.log))

$(CHECK_BUILD)/%_netlist.v: flow/common/write_netlist.tcl FORCE | $(CHECK_BUILD)
	@test -f build/$*/$(CHECK_NETLIST_STAGE).odb || { echo "no build/$*/$(CHECK_NETLIST_STAGE).odb"; exit 1; }
	BUILD=build/$* NETLIST_STAGE=$(CHECK_NETLIST_STAGE) NETLIST_OUT=$@ $(call write_netlist,$(@:.v=.log))

SCAN_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_BUILD)/engine_netlist.v checks/scan_shift_chain.sv

$(CHECK_BUILD)/scan_shift_engine.log: $(SCAN_FILES) checks/scan_shift_engine_tb.sv
	$(call file_list,$(SCAN_FILES) checks/scan_shift_engine_tb.sv,$(@:.log=.f))
	$(call simulate,$(@:.log=.f),scan_shift_engine_tb,$@,$(NETLIST_SIMULATION))

$(CHECK_BUILD)/scan_shift_cluster.log: $(SCAN_FILES) $(CHECK_BUILD)/cluster_netlist.v checks/scan_shift_cluster_tb.sv
	$(call file_list,$(SCAN_FILES) $(CHECK_BUILD)/cluster_netlist.v checks/scan_shift_cluster_tb.sv,$(@:.log=.f))
	$(call simulate,$(@:.log=.f),scan_shift_cluster_tb,$@,$(NETLIST_SIMULATION))

# one simulation at a time, since each takes four threads
target-checks: check-turnaround check-xprop check-xprop-netlist check-scan-shift check-scan-shift-cluster
.NOTPARALLEL: target-checks

FORCE:

.PHONY: check-turnaround check-xprop check-xprop-netlist check-scan-shift check-scan-shift-cluster target-checks FORCE

# ci
CI_BUILD := build/ci
comma := ,

# The bench passes at both levels, so every landing also runs the mutants (CI_MUTANTS= turns them off).
CI_MUTANTS ?= 1
CI_FUNCTION := lock,design,bench$(if $(CI_MUTANTS),$(comma)mutants)

ci: ci-engine-function ci-cluster-function ci-engine-checks engine-equiv ci-engine-early ci-cluster-early \
    ci-engine-floorplan model-test

ci-engine-function:
	time signoff run signoff/engine.toml --only $(CI_FUNCTION) --out $(CI_BUILD)/engine-function

ci-cluster-function:
	time signoff run signoff/cluster.toml --only $(CI_FUNCTION) --out $(CI_BUILD)/cluster-function \
	    -D engine_views=$(ENGINE_VIEWS)

# constraint gaps and unmatched constraints in both modes, legal placement and macros,
# supply pins, and the netlist for the equivalence check
ci-engine-checks: $(ENGINE_BUILD)/3_4_detail_place.v

$(ENGINE_BUILD)/3_4_detail_place.v: flow/engine/ci_checks.tcl $(ENGINE_BUILD)/3_4_detail_place.odb \
    constraints/engine_func.sdc constraints/engine_shift.sdc $(ENGINE_FLOW)
	BUILD=$(ENGINE_BUILD) ENGINE_SDC=constraints/engine_func.sdc ENGINE_SHIFT_SDC=constraints/engine_shift.sdc \
	$(call layout_checks,$<,$(ENGINE_BUILD)/ci_checks.log)

include tools/equivalence.mk

ci-engine-early: $(ENGINE_BUILD)/3_4_detail_place.odb
	time signoff run signoff/engine.toml --early $(ENGINE_BUILD)/3_4_detail_place.def --out $(CI_BUILD)/engine-early

# The cluster is judged on its synthesized netlist, which CI does not place, against the
# engine's timing views of every corner.
ci-cluster-early: $(CLUSTER_BUILD)/synth.v $(foreach corner,slow typical fast,$(ENGINE_VIEWS)/ksap_engine_$(corner).lib)
	time signoff run signoff/cluster.toml --early $(CLUSTER_BUILD)/synth.v --out $(CI_BUILD)/cluster-early \
	    -D engine_views=$(ENGINE_VIEWS)

ci-engine-floorplan: $(ENGINE_BUILD)/3_4_detail_place.odb
	python3 checks/engine_floorplan.py --floorplan $(ENGINE_BUILD)/2_1_floorplan.def \
	    --placed $(ENGINE_BUILD)/3_4_detail_place.def --settings flow/engine/settings.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) > $(ENGINE_BUILD)/floorplan_check.log || { cat $(ENGINE_BUILD)/floorplan_check.log; exit 1; }

.PHONY: ci ci-engine-function ci-cluster-function ci-engine-checks ci-engine-early ci-cluster-early ci-engine-floorplan

# flat timing, core skew and idle power across both levels
include tools/flat.mk

FLAT_BUILD := build/flat
IDLE_BUILD := build/idle
FLAT_CLUSTER_BUILD ?= $(CLUSTER_BUILD)
FLAT_CLUSTER_STAGE ?= $(CLUSTER_FINAL)
FLAT_CLUSTER_SIGNOFF ?= build/signoff-cluster
FLAT_ENGINE_SIGNOFF ?= build/signoff-engine
# the engine's build and views whose layout the flat run reads
FLAT_ENGINE_BUILD ?= $(ENGINE_BUILD)
FLAT_ENGINE_VIEWS ?= $(ENGINE_VIEW_DIR)
SKEW_LIMIT_PS := 100
IDLE_LIMIT_PCT := 15
# below this share of flops with simulated activity, the power rests mostly on propagation and is not judged
IDLE_LEAST_REGISTERS_PCT := 95

FLAT_SLOW_LIBS = $(SLOW_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FLAT_FAST_LIBS = $(ENGINE_FAST_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
FLAT_TYPICAL_LIBS = $(ENGINE_TYPICAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# A level's netlist and parasitics come from its sign-off run where that run holds the same layout, and otherwise
# from the level's own final stage and views.
signoff_current = $(shell test -f $(1)/parasitics/SS.spef && python3 flow/common/same_def.py $(1)/layout/final.def $(2) && echo yes)
ENGINE_FROM_SIGNOFF = $(call signoff_current,$(FLAT_ENGINE_SIGNOFF),$(FLAT_ENGINE_BUILD)/6_1_final.def)
CLUSTER_FROM_SIGNOFF = $(call signoff_current,$(FLAT_CLUSTER_SIGNOFF),$(FLAT_CLUSTER_BUILD)/$(FLAT_CLUSTER_STAGE).def)
FLAT_ENGINE_NETLIST = $(if $(ENGINE_FROM_SIGNOFF),$(FLAT_ENGINE_SIGNOFF)/layout/final.v,$(FLAT_ENGINE_VIEWS)/ksap_engine.v)
FLAT_CLUSTER_NETLIST = $(if $(CLUSTER_FROM_SIGNOFF),$(FLAT_CLUSTER_SIGNOFF)/layout/final.v,$(FLAT_CLUSTER_BUILD)/$(FLAT_CLUSTER_STAGE).v)
engine_spef = $(if $(ENGINE_FROM_SIGNOFF),$(FLAT_ENGINE_SIGNOFF)/parasitics/$(2).spef,$(FLAT_ENGINE_VIEWS)/ksap_engine_$(1).spef)
cluster_spef = $(if $(CLUSTER_FROM_SIGNOFF),$(FLAT_CLUSTER_SIGNOFF)/parasitics/$(2).spef,$(FLAT_CLUSTER_BUILD)/$(FLAT_CLUSTER_STAGE).spef)

flat_settings = FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" FLAT_TYPICAL_LIBS="$(FLAT_TYPICAL_LIBS)" \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	FLAT_ENGINE_SPEF_SLOW=$(call engine_spef,slow,SS) FLAT_ENGINE_SPEF_FAST=$(call engine_spef,fast,FF) \
	FLAT_ENGINE_SPEF_TYPICAL=$(call engine_spef,typical,TT) \
	FLAT_CLUSTER_SPEF_SLOW=$(call cluster_spef,slow,SS) FLAT_CLUSTER_SPEF_FAST=$(call cluster_spef,fast,FF) \
	FLAT_CLUSTER_SPEF_TYPICAL=$(call cluster_spef,typical,TT)

$(FLAT_BUILD) $(IDLE_BUILD):
	mkdir -p $@

# setup at SS and TT, hold at SS, TT and FF, in both modes, with the core skew of clk over the registers of both
# levels, one session for each mode and corner
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(FLAT_BUILD)/$(mode)_$(corner).log))

check-flat-timing: $(FLAT_SESSIONS) checks/flat_check.py
	python3 checks/flat_check.py --skew-limit $(SKEW_LIMIT_PS) $(foreach log,$(FLAT_SESSIONS),--log $(log)) \
	    --source "engine $(FLAT_ENGINE_NETLIST) $(call engine_spef,slow,SS) $(call engine_spef,fast,FF)" \
	    --source "cluster $(FLAT_CLUSTER_NETLIST) $(call cluster_spef,slow,SS) $(call cluster_spef,fast,FF)" | tee $(FLAT_BUILD)/flat.txt

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_SESSIONS): $(FLAT_BUILD)/%.log: checks/flat_timing.tcl checks/flat_design.tcl FORCE | $(FLAT_BUILD)
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_SDC=constraints/cluster_$(call flat_mode,$*).sdc FLAT_REPORTS=$(FLAT_BUILD) $(flat_settings) \
	$(call flat_session,checks/flat_timing.tcl,$@)

# standard-cell power at SS with all engines idle, over that with all solving, from the workload's windows
IDLE_WINDOWS := solve idle colour

check-idle-ratio: $(IDLE_BUILD)/power.log checks/idle_ratio.py
	python3 checks/idle_ratio.py --limit $(IDLE_LIMIT_PCT) --least-registers $(IDLE_LEAST_REGISTERS_PCT) --log $< --reports $(IDLE_BUILD) \
	    --mapping $(foreach window,$(IDLE_WINDOWS),$(IDLE_BUILD)/$(window)_netlist.txt) | tee $(IDLE_BUILD)/idle.txt

# the sources of the workload run
IDLE_BENCH_FILES ?= $(DESIGN_RTL) $(ICG_MODEL) $(SRAM_MODELS) model/ksap_model.sv tb/ksap_tb_pkg.sv tb/ksap_tb_if.sv \
    tb/ksap_bench_pkg.sv tb/ksap_tb.sv

$(IDLE_BUILD)/workload.log: $(IDLE_BENCH_FILES) FORCE | $(IDLE_BUILD)
	$(call file_list,$(IDLE_BENCH_FILES),$(IDLE_BUILD)/workload.f)
	$(call simulate,$(IDLE_BUILD)/workload.f,ksap_tb,$@,+test=workload)

# The same run again for each window, stopped at the window's end.
$(IDLE_BUILD)/%_rtl.saif: $(IDLE_BUILD)/workload.log checks/idle_activity.py
	window="$$(python3 checks/idle_activity.py window --bench-log $< --name $*)" && \
	$(call simulate,$(IDLE_BUILD)/workload.f,ksap_tb,$(@:.saif=.log),+test=workload \
	    $(call window_activity,$@,$${window% *},$${window#* }))

.PRECIOUS: $(IDLE_BUILD)/%_rtl.saif

$(IDLE_BUILD)/%_netlist.saif: $(IDLE_BUILD)/%_rtl.saif checks/idle_activity.py
	python3 checks/idle_activity.py map --bench-log $(IDLE_BUILD)/workload.log --name $* --log $(<:.saif=.log) \
	    --saif $< --cluster $(FLAT_CLUSTER_NETLIST) --engine $(FLAT_ENGINE_NETLIST) --out $@ | tee $(@:.saif=.txt)

$(IDLE_BUILD)/power.log: $(foreach window,$(IDLE_WINDOWS),$(IDLE_BUILD)/$(window)_netlist.saif) checks/idle_power.tcl \
    checks/flat_design.tcl constraints/cluster_func.sdc
	FLAT_SDC=constraints/cluster_func.sdc FLAT_REPORTS=$(IDLE_BUILD) $(flat_settings) \
	IDLE_WINDOWS="$(foreach window,$(IDLE_WINDOWS),$(window) $(IDLE_BUILD)/$(window)_netlist.saif)" \
	$(call flat_session,checks/idle_power.tcl,$@)

.PHONY: check-flat-timing check-idle-ratio

# top-level goals
.DEFAULT_GOAL := all

all: engine-views cluster-gds

# Every level from a clean checkout to GDS, then the sign-off command on each level and the
# project's own checks, the crosstalk estimate on the core reset included. Run it as make -k signoff, so
# that a failing level does not stop the rest. SIGNOFF_FLAGS=--record adds the runs to the record.
SIGNOFF_ENGINE_OUT := build/signoff-engine
SIGNOFF_CLUSTER_OUT := build/signoff-cluster

# all layouts first, so that a build that fails stops the run before any sign-off starts
layouts: all

# A level's run is made once its report exists, whatever its verdict, so that the levels and
# checks that read it still run: an upper level's levels check judges the report below it. A
# run that exits non-zero (FAIL or ERROR) leaves its exit status in OUT.status, and make signoff
# fails at its end if any level has one. A run that leaves no report fails at once.
signoff_level = rm -f $(2).status; signoff run signoff/$(1).toml --out $(2) $(SIGNOFF_FLAGS) || { \
	status=$$?; test -s $(2)/report.json || { echo "$(1): sign-off left no report (exit $$status)"; exit $$status; }; \
	echo $$status > $(2).status; echo "$(1): sign-off exited $$status; the levels above it still run"; }
SIGNOFF_LEVEL_OUTS := $(SIGNOFF_ENGINE_OUT) $(SIGNOFF_CLUSTER_OUT)

signoff: layouts signoff-engine signoff-cluster signoff-checks
	@failed=0; for out in $(SIGNOFF_LEVEL_OUTS); do \
	    if test -e $$out.status; then echo "$$out: exit $$(cat $$out.status), not signed off"; failed=1; \
	    elif ! test -s $$out/report.json; then echo "$$out: no report"; failed=1; fi; done; exit $$failed

signoff-engine: engine-views
	$(call signoff_level,engine,$(SIGNOFF_ENGINE_OUT))

# The cluster's level check reads the engine's report, so the engine goes first where it has no report yet; an
# existing report is not made again when the cluster alone is asked for.
signoff-cluster: cluster-gds | $(if $(wildcard $(SIGNOFF_ENGINE_OUT)/report.json),,signoff-engine)
	$(call signoff_level,cluster,$(SIGNOFF_CLUSTER_OUT))

# the own checks read the sign-off runs' netlists and parasitics, whatever their verdicts
signoff-checks: | $(if $(wildcard $(SIGNOFF_CLUSTER_OUT)/report.json),,signoff-cluster)
	$(MAKE) -k target-checks check-flat-timing check-idle-ratio check-rst-noise

.PHONY: all layouts signoff signoff-engine signoff-cluster signoff-checks

# reference model self-test
MODEL_BUILD := build/model-test

model-test: model/ksap_model.sv tests/cases/model_selftest.sv
	mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j 4 --top-module ksap_model_selftest -Mdir $(MODEL_BUILD) \
	    model/ksap_model.sv tests/cases/model_selftest.sv > $(MODEL_BUILD)/build.log 2>&1 || \
	    { tail -n 20 $(MODEL_BUILD)/build.log; exit 1; }
	$(MODEL_BUILD)/Vksap_model_selftest > $(MODEL_BUILD)/run.log 2>&1 || { tail -n 20 $(MODEL_BUILD)/run.log; exit 1; }
	grep -q "^MODEL PASS" $(MODEL_BUILD)/run.log && ! grep -q "MODEL FAIL" $(MODEL_BUILD)/run.log || { tail -n 5 $(MODEL_BUILD)/run.log; exit 1; }

.PHONY: model-test

include flow/handoff.mk
include flow/latency_probe.mk
include checks/rst_noise.mk
include flow/pictures.mk
