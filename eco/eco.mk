# rounding change, an ECO on the signed-off engine

ECO_BUILD := build/engine-eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/round_even.patch eco/model_round_even.patch eco/bench_round_even.patch
ECO_COPIED := $(wildcard rtl/*.sv) model/ksap_model.sv $(wildcard tb/*.sv)

# The patches apply to a copy of rtl/, model/ and tb/, so that the frozen sources and their
# flow still rebuild the signed-off engine.
$(ECO_SOURCE)/patched: $(ECO_COPIED) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(ENGINE_RTL))

eco-source: $(ECO_SOURCE)/patched

# the patched engine, synthesized with the engine's own settings
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/patched tools/synth.tcl constraints/engine_func.sdc
	DESIGN_TOP=ksap_engine RTL_FILES="$(ECO_RTL)" SYNTH_OUT=$(ECO_BUILD) \
	SYNTH_SDC=constraints/engine_func.sdc SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE) SDF*" SYNTH_LEAK_PRICE=0.25 SYNTH_EFFORT=high \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L SYNTH_CLOCK_GATE_MIN_BITS=4 \
	$(call synthesize,$(ECO_BUILD)/synth.log)

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-source eco-synth

# slow-corner timing of the rescaling and dot-product endpoints, on a netlist as it stands
ECO_TIMING_GROUPS := u_rescale.low* u_rescale.k_q* u_rescale.e_q* u_rescale.threshold_q* u_rescale.out_word* \
                     u_dot_update.d_re_q* u_dot_update.d_im_q*
eco_timing = TIMING_NETLIST=$(1) TIMING_GROUPS="$(ECO_TIMING_GROUPS)" SYNTH_SDC=constraints/engine_func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_LEAK_PRICE=0.25 \
	$(call synthesize_timing,$(2))

$(ECO_BUILD)/timing:
	mkdir -p $@

eco-synth-timing: $(ECO_BUILD)/synth.v $(ENGINE_BUILD)/synth.v | $(ECO_BUILD)/timing
	$(call eco_timing,$(ENGINE_BUILD)/synth.v,$(ECO_BUILD)/timing/synth_base.txt)
	$(call eco_timing,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/timing/synth_eco.txt)
	grep -h -A1 '^GROUP' $(ECO_BUILD)/timing/synth_base.txt $(ECO_BUILD)/timing/synth_eco.txt | grep '^Endpoint'

.PHONY: eco-synth-timing

# The ECO stage works on a copy of the signed-off engine: the changed registers' fan-in
# cones of the patched netlist go into the signed-off netlist, the layout takes that netlist
# on, and the new cells are placed, repaired and routed around the locked start cells.
ECO_START := $(ENGINE_BUILD)/6_1_final.odb
ECO_CHANGED := u_rescale.out_word* u_rescale.k_q* u_rescale.e_q* u_rescale.threshold_q* \
               u_dot_update.d_re_q* u_dot_update.d_im_q*
ECO_FLOW := $(ENGINE_FLOW) flow/engine_eco/common.tcl flow/engine_eco/settings.tcl tools/eco_hooks.tcl

$(ECO_BUILD)/cones.v: $(ECO_BUILD)/synth.v $(ENGINE_BUILD)/6_1_final.v flow/engine_eco/cones.py
	python3 flow/engine_eco/cones.py --base $(ENGINE_BUILD)/6_1_final.v --patched $(ECO_BUILD)/synth.v \
	    --lib $(SLOW_LIBS) --changed $(ECO_CHANGED) --out $@ --report $(ECO_BUILD)/cones.txt

eco_layout = BUILD=$(ECO_BUILD) ENGINE_SDC=constraints/engine_func.sdc FAST_LIBS="$(ENGINE_FAST_LIBS)" \
	ECO_HOOKS=tools/eco_hooks.tcl ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/cones.v \
	$(call layout,$(1),$(2))

$(ECO_BUILD)/1_netlist.odb: flow/engine_eco/netlist.tcl $(ECO_BUILD)/cones.v $(ECO_START) $(ECO_FLOW)
	$(call eco_layout,$<,$(@:.odb=.log))
$(ECO_BUILD)/2_place.odb: flow/engine_eco/place.tcl $(ECO_BUILD)/1_netlist.odb constraints/engine_func.sdc $(ECO_FLOW)
	$(call eco_layout,$<,$(@:.odb=.log))
$(ECO_BUILD)/3_repair.odb: flow/engine_eco/repair.tcl $(ECO_BUILD)/2_place.odb constraints/engine_func.sdc $(ECO_FLOW)
	$(call eco_layout,$<,$(@:.odb=.log))
$(ECO_BUILD)/4_route.odb: flow/engine_eco/route.tcl $(ECO_BUILD)/3_repair.odb constraints/engine_func.sdc $(ECO_FLOW)
	$(call eco_layout,$<,$(@:.odb=.log))
$(ECO_BUILD)/6_1_final.odb: flow/engine_eco/final.tcl $(ECO_BUILD)/4_route.odb constraints/engine_func.sdc $(ECO_FLOW)
	$(call eco_layout,$<,$(@:.odb=.log))

# written beside the final database
$(ECO_BUILD)/6_1_final.def $(ECO_BUILD)/6_1_final.v: $(ECO_BUILD)/6_1_final.odb ;

eco-netlist: $(ECO_BUILD)/1_netlist.odb
eco-place: $(ECO_BUILD)/2_place.odb
eco-route: $(ECO_BUILD)/6_1_final.odb

.PHONY: eco-netlist eco-place eco-route

# the cluster's bench on the patched sources, with the rounding models
ECO_SIM := build/eco-sim
ECO_DESIGN_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(DESIGN_RTL))
ECO_BENCH_FILES = $(ECO_DESIGN_RTL) $(ICG_MODEL) $(SRAM_MODELS) $(ECO_SOURCE)/model/ksap_model.sv \
	$(foreach file,ksap_tb_pkg.sv ksap_tb_if.sv ksap_bench_pkg.sv ksap_tb.sv,$(ECO_SOURCE)/tb/$(file))
ECO_BENCH_RUNS := rounding workload

$(ECO_SIM):
	mkdir -p $@

$(ECO_SIM)/bench.f: $(ECO_SOURCE)/patched $(SRAM_MODELS) | $(ECO_SIM)
	$(call file_list,$(ECO_BENCH_FILES),$@)

$(foreach run,$(ECO_BENCH_RUNS),$(ECO_SIM)/bench_$(run).log): $(ECO_SIM)/bench_%.log: $(ECO_SIM)/bench.f FORCE
	$(call simulate,$<,ksap_tb,$@,+test=$* +seed=1)

eco-bench: $(foreach run,$(ECO_BENCH_RUNS),$(ECO_SIM)/bench_$(run).log)
	for log in $^; do grep -h "FIGURE\|BENCH" $$log; tail -n 1 $$log | grep -qx "status 0"; grep -q "^BENCH PASS" $$log; done

# the rescaling unit alone against the model, with rounding and, as a control, without
ECO_UNIT_FILES = $(ECO_SOURCE)/rtl/ksap_pkg.sv $(ECO_SOURCE)/rtl/ksap_rescale.sv $(ECO_SOURCE)/model/ksap_model.sv \
	tests/cases/rescale_round_tb.sv

$(ECO_SIM)/unit.f: $(ECO_SOURCE)/patched tests/cases/rescale_round_tb.sv | $(ECO_SIM)
	$(call file_list,$(ECO_UNIT_FILES),$@)

$(ECO_SIM)/unit_round.log: $(ECO_SIM)/unit.f FORCE
	$(call simulate,$<,rescale_round_tb,$@,+round_even)

eco-unit: $(ECO_SIM)/unit_round.log
	grep -h "RESCALE" $<
	tail -n 1 $< | grep -qx "status 0"

.PHONY: eco-bench eco-unit

# the ECO'd engine's GDS and hand-off views, each timing view in a session of its own
ECO_VIEW_DIR := $(ECO_BUILD)/views

$(ECO_BUILD)/6_1_final.gds: $(ECO_BUILD)/6_1_final.odb flow/common/gds.py
	$(GDS_PYTHON) flow/common/gds.py --def $(ECO_BUILD)/6_1_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' --out $@ \
	    > $(ECO_BUILD)/6_1_final_gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_1_final_gds.log; exit 1; }

$(ECO_VIEW_DIR):
	mkdir -p $@

$(ECO_VIEW_DIR)/ksap_engine_%.sdc: constraints/engine_%.sdc | $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/ksap_engine_model.sdc: constraints/engine_func.sdc | $(ECO_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEW_DIR)/ksap_engine.gds: $(ECO_BUILD)/6_1_final.gds | $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/ksap_engine.lef: $(ECO_BUILD)/6_1_final.odb flow/engine/abstract.tcl | $(ECO_VIEW_DIR)
	BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_VIEW_DIR) $(call layout,flow/engine/abstract.tcl,$(ECO_VIEW_DIR)/abstract.log)

$(ECO_VIEW_DIR)/ksap_engine_%.lib: $(ECO_BUILD)/6_1_final.odb $(ECO_VIEW_DIR)/ksap_engine_model.sdc flow/engine/timing_view.tcl
	BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_SDC=$(ECO_VIEW_DIR)/ksap_engine_model.sdc $(call layout,flow/engine/timing_view.tcl,$(ECO_VIEW_DIR)/timing_$*.log)

eco-views: $(ECO_VIEW_DIR)/ksap_engine.lef $(ECO_VIEW_DIR)/ksap_engine.gds \
           $(ECO_VIEW_DIR)/ksap_engine_func.sdc $(ECO_VIEW_DIR)/ksap_engine_shift.sdc \
           $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ECO_VIEW_DIR)/ksap_engine_$(corner).lib)

eco-gds: $(ECO_BUILD)/6_1_final.gds

.PHONY: eco-views eco-gds

# instances that the change alters, between the synthesized netlists and between the
# signed-off and the ECO'd layouts' netlists
$(ECO_BUILD)/count:
	mkdir -p $@

eco-count: $(ECO_BUILD)/synth.v $(ECO_BUILD)/6_1_final.odb checks/eco_count.py | $(ECO_BUILD)/count
	python3 checks/eco_count.py --base $(ENGINE_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v --lib $(SLOW_LIBS) \
	    --changed $(ECO_CHANGED) --list $(ECO_BUILD)/count/synth_changed.txt | tee $(ECO_BUILD)/count/synth.txt
	python3 checks/eco_count.py --base $(ENGINE_BUILD)/6_1_final.v --patched $(ECO_BUILD)/6_1_final.v --lib $(SLOW_LIBS) \
	    --changed $(ECO_CHANGED) --list $(ECO_BUILD)/count/layout_changed.txt | tee $(ECO_BUILD)/count/layout.txt

.PHONY: eco-count

# The cluster keeps its signed-off top, and its GDS takes the ECO'd engine in the eight
# places, whose outline and pins are those of the signed-off engine.
CLUSTER_ECO_BUILD := build/cluster-eco

$(CLUSTER_ECO_BUILD):
	mkdir -p $@

$(CLUSTER_ECO_BUILD)/final.def: $(CLUSTER_BUILD)/final.def | $(CLUSTER_ECO_BUILD)
	cp $< $@

$(CLUSTER_ECO_BUILD)/final.gds: $(CLUSTER_ECO_BUILD)/final.def $(ECO_VIEW_DIR)/ksap_engine.gds $(ECO_VIEW_DIR)/ksap_engine.lef \
		flow/common/gds.py flow/cluster/merge_gds.py
	$(GDS_PYTHON) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CLUSTER_CELL_LEFS) $(ECO_VIEW_DIR)/ksap_engine.lef --gds $(CLUSTER_CELL_GDS) --empty ksap_engine \
	    --out $(CLUSTER_ECO_BUILD)/final_top.gds > $(CLUSTER_ECO_BUILD)/final_gds.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_ECO_BUILD)/final_gds.log; exit 1; }
	$(GDS_PYTHON) flow/cluster/merge_gds.py --top $(CLUSTER_ECO_BUILD)/final_top.gds --block ksap_engine \
	    $(ECO_VIEW_DIR)/ksap_engine.gds --def $< --lef $(ECO_VIEW_DIR)/ksap_engine.lef \
	    --library '.*_ASAP7_75t_(L|SL|R)|fakeram.*' --out $@ >> $(CLUSTER_ECO_BUILD)/final_gds.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_ECO_BUILD)/final_gds.log; exit 1; }

eco-cluster: $(CLUSTER_ECO_BUILD)/final.gds eco-views

# sign-off of both ECO levels; the cluster's level check reads the engine's report, which is made first
# only where it is missing
SIGNOFF_ENGINE_ECO_OUT := build/signoff-engine-eco
SIGNOFF_CLUSTER_ECO_OUT := build/signoff-cluster-eco
ECO_TIMING_OUT := build/eco-so-engine

signoff-engine-eco: eco-views eco-gds
	$(call signoff_level,engine_eco,$(SIGNOFF_ENGINE_ECO_OUT))

signoff-cluster-eco: eco-cluster | $(if $(wildcard $(SIGNOFF_ENGINE_ECO_OUT)/report.json),,signoff-engine-eco)
	$(call signoff_level,cluster_eco,$(SIGNOFF_CLUSTER_ECO_OUT))

# make signoff builds the ECO levels with the others, and signs them off after the frozen levels
layouts: eco-views eco-gds eco-cluster
signoff: signoff-engine-eco signoff-cluster-eco
SIGNOFF_LEVEL_OUTS += $(SIGNOFF_ENGINE_ECO_OUT) $(SIGNOFF_CLUSTER_ECO_OUT)

# Flat timing and core skew across the ECO'd levels, each by its sign-off run's netlist and
# parasitics, the idle ratio of the ECO'd cluster from the patched sources' workload run, and the
# turnaround, four-state reset and scan shift checks on the patched RTL and the ECO'd netlists (the
# engine's scan chains from its final netlist, since the ECO has no stitched stage of its own).
ECO_FLAT_BUILD := build/flat-eco
ECO_IDLE_BUILD := build/idle-eco
ECO_CHECK_BUILD := build/checks-eco
eco_check_settings = FLAT_BUILD=$(ECO_FLAT_BUILD) IDLE_BUILD=$(ECO_IDLE_BUILD) CHECK_BUILD=$(ECO_CHECK_BUILD) \
	    FLAT_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_ECO_OUT) FLAT_CLUSTER_SIGNOFF=$(SIGNOFF_CLUSTER_ECO_OUT) \
	    FLAT_ENGINE_BUILD=$(ECO_BUILD) FLAT_ENGINE_VIEWS=$(ECO_VIEW_DIR) IDLE_BENCH_FILES="$(ECO_BENCH_FILES)" \
	    DESIGN_RTL="$(ECO_DESIGN_RTL)" XPROP_NETLIST=$(ECO_BUILD)/synth.v \
	    CHECK_ENGINE_LAYOUT=$(ECO_BUILD) CHECK_ENGINE_STAGE=6_1_final

eco-checks: | $(if $(wildcard $(SIGNOFF_CLUSTER_ECO_OUT)/report.json),,signoff-cluster-eco) eco-source $(SRAM_MODELS)
	$(MAKE) -k target-checks check-flat-timing check-idle-ratio $(eco_check_settings)

# the same, on whatever sign-off runs the variables name, without starting them
eco-checks-only: | eco-source $(SRAM_MODELS)
	$(MAKE) -k target-checks check-flat-timing check-idle-ratio $(eco_check_settings)

signoff: eco-checks

.PHONY: eco-checks eco-checks-only

# sign-off's timing, limits and frozen checks on the ECO'd engine, for a repair round
eco-signoff-timing: eco-views eco-gds
	signoff run signoff/engine_eco.toml --only timing,frozen --out $(ECO_TIMING_OUT) -j 4

.PHONY: eco-cluster signoff-engine-eco signoff-cluster-eco eco-signoff-timing


# slow-corner slack of the changed registers' ends, placement-estimated, on the signed-off
# layout and on the ECO's placed and repaired stages
ECO_ENDPOINT_STAGES := 2_place 3_repair
eco_endpoints = BUILD=$(ECO_BUILD) ENGINE_SDC=constraints/engine_func.sdc FAST_LIBS="$(ENGINE_FAST_LIBS)" \
	ENDPOINT_DB=$(1) ENDPOINT_REPORT=$(2) ENDPOINT_GROUPS="$(ECO_TIMING_GROUPS)" \
	$(call layout,flow/engine_eco/endpoints.tcl,$(2:.txt=.log))

eco-endpoints: $(foreach stage,$(ECO_ENDPOINT_STAGES),$(ECO_BUILD)/$(stage).odb) | $(ECO_BUILD)/timing
	$(call eco_endpoints,$(ECO_START),$(ECO_BUILD)/timing/endpoints_signed_off.txt)
	$(foreach stage,$(ECO_ENDPOINT_STAGES),$(call eco_endpoints,$(ECO_BUILD)/$(stage).odb,$(ECO_BUILD)/timing/endpoints_$(stage).txt);)
	paste $(ECO_BUILD)/timing/endpoints_signed_off.txt $(foreach stage,$(ECO_ENDPOINT_STAGES),$(ECO_BUILD)/timing/endpoints_$(stage).txt)

.PHONY: eco-endpoints

# the tools' own commands of these steps
include tools/eco.mk
