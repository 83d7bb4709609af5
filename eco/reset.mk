# the core reset's metal-only ECO on the signed-off top (design review C7)

RESET_ECO_BUILD := build/cluster-reset-eco
RESET_ECO_START := $(CLUSTER_BUILD)/$(CLUSTER_FINAL).odb
RESET_ECO_FLOW := flow/common/setup.tcl flow/cluster/settings.tcl flow/cluster/queries.tcl flow/cluster_reset_eco/settings.tcl

$(RESET_ECO_BUILD):
	mkdir -p $@

reset_eco_layout = BUILD=$(RESET_ECO_BUILD) RESET_ECO_START=$(RESET_ECO_START) CLUSTER_SDC=$(CLUSTER_SDC) \
	CELL_LEFS="$(CLUSTER_CELL_LEFS)" MACRO_LEFS="$(ENGINE_LEF)" SLOW_LIBS="$(CLUSTER_LIBS)" FAST_LIBS="$(CLUSTER_FAST_LIBS)" \
	CLUSTER_HOOKS=$(CLUSTER_HOOKS) $(call layout,$(1),$(2))

# every other net held, the reset's named nets routed alone in a scratch database
$(RESET_ECO_BUILD)/1_route.def: flow/cluster_reset_eco/route.tcl $(RESET_ECO_START) $(RESET_ECO_FLOW) | $(RESET_ECO_BUILD)
	$(call reset_eco_layout,$<,$(RESET_ECO_BUILD)/1_route.log)

# their new wiring in the signed-off DEF, every other line kept
$(RESET_ECO_BUILD)/2_splice.def: flow/cluster_reset_eco/splice.py $(RESET_ECO_BUILD)/1_route.def $(CLUSTER_BUILD)/final.def
	python3 $< --signed-off $(CLUSTER_BUILD)/final.def --scratch $(RESET_ECO_BUILD)/1_route.def \
	    --nets $$(cat $(RESET_ECO_BUILD)/1_route.nets) --out $@ > $(RESET_ECO_BUILD)/2_splice.log
	cat $(RESET_ECO_BUILD)/2_splice.log

$(RESET_ECO_BUILD)/3_final.odb: flow/cluster_reset_eco/final.tcl $(RESET_ECO_BUILD)/2_splice.def $(CLUSTER_SDC) $(RESET_ECO_FLOW)
	$(call reset_eco_layout,$<,$(RESET_ECO_BUILD)/3_final.log)

$(RESET_ECO_BUILD)/3_final.def $(RESET_ECO_BUILD)/3_final.v: $(RESET_ECO_BUILD)/3_final.odb ;

$(RESET_ECO_BUILD)/final.def: $(RESET_ECO_BUILD)/3_final.odb
	cmp -s $(RESET_ECO_BUILD)/3_final.def $@ || cp $(RESET_ECO_BUILD)/3_final.def $@

# streamed with the engines empty, and the ECO'd engine's GDS placed in them
$(RESET_ECO_BUILD)/final.gds: $(RESET_ECO_BUILD)/final.def $(ECO_VIEW_DIR)/ksap_engine.gds $(ECO_VIEW_DIR)/ksap_engine.lef \
		flow/common/gds.py flow/cluster/merge_gds.py
	$(GDS_PYTHON) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CLUSTER_CELL_LEFS) $(ECO_VIEW_DIR)/ksap_engine.lef --gds $(CLUSTER_CELL_GDS) --empty ksap_engine \
	    --out $(RESET_ECO_BUILD)/final_top.gds > $(RESET_ECO_BUILD)/final_gds.log 2>&1 \
	    || { tail -n 20 $(RESET_ECO_BUILD)/final_gds.log; exit 1; }
	$(GDS_PYTHON) flow/cluster/merge_gds.py --top $(RESET_ECO_BUILD)/final_top.gds --block ksap_engine \
	    $(ECO_VIEW_DIR)/ksap_engine.gds --def $< --lef $(ECO_VIEW_DIR)/ksap_engine.lef \
	    --library '.*_ASAP7_75t_(L|SL|R)|fakeram.*' --out $@ >> $(RESET_ECO_BUILD)/final_gds.log 2>&1 \
	    || { tail -n 20 $(RESET_ECO_BUILD)/final_gds.log; exit 1; }

# the plan's track counts beside each wire of the reset path, before and after
reset-eco-plan: $(RESET_ECO_BUILD)/final.def flow/cluster_reset_eco/plan.py
	python3 flow/cluster_reset_eco/plan.py --def $(CLUSTER_BUILD)/final.def --out $(RESET_ECO_BUILD)/plan_signed_off.txt > /dev/null
	python3 flow/cluster_reset_eco/plan.py --def $(RESET_ECO_BUILD)/final.def --out $(RESET_ECO_BUILD)/plan_eco.txt > /dev/null
	grep -A5 '^  net960 M7' $(RESET_ECO_BUILD)/plan_signed_off.txt $(RESET_ECO_BUILD)/plan_eco.txt

reset-eco: $(RESET_ECO_BUILD)/final.gds eco-views

layouts: reset-eco

.PHONY: reset-eco reset-eco-plan

# its sign-off, after the ECO'd engine's, whose report its levels check reads
SIGNOFF_RESET_ECO_OUT := build/signoff-cluster-reset-eco

signoff-cluster-reset-eco: reset-eco | $(if $(wildcard $(SIGNOFF_ENGINE_ECO_OUT)/report.json),,signoff-engine-eco)
	$(call signoff_level,cluster_reset_eco,$(SIGNOFF_RESET_ECO_OUT))

signoff: signoff-cluster-reset-eco
SIGNOFF_LEVEL_OUTS += $(SIGNOFF_RESET_ECO_OUT)

.PHONY: signoff-cluster-reset-eco

# The own checks of the ECO'd levels on the new top, and the crosstalk estimate on the core reset on its
# sign-off parasitics. The scan chains are the signed-off top's, since the ECO changes no cell.
RESET_ECO_CHECK_BUILD := build/checks-reset-eco
reset_eco_check_settings = FLAT_BUILD=build/flat-reset-eco IDLE_BUILD=build/idle-reset-eco CHECK_BUILD=$(RESET_ECO_CHECK_BUILD) \
	    FLAT_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_ECO_OUT) FLAT_CLUSTER_SIGNOFF=$(SIGNOFF_RESET_ECO_OUT) \
	    FLAT_CLUSTER_BUILD=$(RESET_ECO_BUILD) FLAT_CLUSTER_STAGE=3_final \
	    FLAT_ENGINE_BUILD=$(ECO_BUILD) FLAT_ENGINE_VIEWS=$(ECO_VIEW_DIR) IDLE_BENCH_FILES="$(ECO_BENCH_FILES)" \
	    DESIGN_RTL="$(ECO_DESIGN_RTL)" XPROP_NETLIST=$(ECO_BUILD)/synth.v \
	    CHECK_ENGINE_LAYOUT=$(ECO_BUILD) CHECK_ENGINE_STAGE=6_1_final

reset-eco-checks: | $(if $(wildcard $(SIGNOFF_RESET_ECO_OUT)/report.json),,signoff-cluster-reset-eco) eco-source $(SRAM_MODELS)
	$(MAKE) -k target-checks check-flat-timing check-idle-ratio $(reset_eco_check_settings)
	$(MAKE) check-rst-noise RST_NOISE_LAYOUT=$(SIGNOFF_RESET_ECO_OUT) RST_NOISE_BUILD=$(RESET_ECO_CHECK_BUILD) \
	    ENGINE_VIEWS=$(ECO_VIEW_DIR)

# the same, on the sign-off run as it stands, without starting it
reset-eco-checks-only: | eco-source $(SRAM_MODELS)
	$(MAKE) -k target-checks check-flat-timing check-idle-ratio $(reset_eco_check_settings)
	$(MAKE) check-rst-noise RST_NOISE_LAYOUT=$(SIGNOFF_RESET_ECO_OUT) RST_NOISE_BUILD=$(RESET_ECO_CHECK_BUILD) \
	    ENGINE_VIEWS=$(ECO_VIEW_DIR)

signoff: reset-eco-checks

# before and after of the climb's worst stretch, from the signed-off and the ECO'd DEF
reset-eco-picture: flow/cluster_reset_eco/climb_picture.py $(RESET_ECO_BUILD)/final.def
	python3 $< --before $(CLUSTER_BUILD)/final.def --after $(RESET_ECO_BUILD)/final.def --net net960 \
	    --area 532.5 185 546.5 215 --um-per-pixel 0.025 --out runs/cluster-reset-climb.png

.PHONY: reset-eco-checks reset-eco-checks-only reset-eco-picture

# the reset path's slack and slews before and after, on the flow's own extraction of each layout
reset-eco-timing: flow/cluster_reset_eco/reset_timing.tcl $(RESET_ECO_BUILD)/3_final.odb
	rm -f $(RESET_ECO_BUILD)/timing_signed_off.txt $(RESET_ECO_BUILD)/timing_eco.txt
	TIMING_DB=$(RESET_ECO_START) TIMING_SPEF=$(RESET_ECO_START:.odb=.spef) TIMING_OUT=$(RESET_ECO_BUILD)/timing_signed_off.txt \
	    $(call reset_eco_layout,$<,$(RESET_ECO_BUILD)/timing_signed_off.log)
	TIMING_DB=$(RESET_ECO_BUILD)/3_final.odb TIMING_SPEF=$(RESET_ECO_BUILD)/3_final.spef TIMING_OUT=$(RESET_ECO_BUILD)/timing_eco.txt \
	    $(call reset_eco_layout,$<,$(RESET_ECO_BUILD)/timing_eco.log)
	grep -h "slack\|rebuffer960/Y\|load_slew23815/A" $(RESET_ECO_BUILD)/timing_signed_off.txt $(RESET_ECO_BUILD)/timing_eco.txt

.PHONY: reset-eco-timing
