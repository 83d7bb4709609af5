# hand-off views of the engine and the cluster
HANDOFF_DIR ?= build/handoff
ENGINE_HANDOFF_DB ?= $(ENGINE_BUILD)/6_1_final.odb
CLUSTER_HANDOFF_DB ?= $(CLUSTER_BUILD)/$(CLUSTER_FINAL).odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: $(call handoff_files,ksap_engine) $(call handoff_files,ksap_cluster) \
	$(foreach level,ksap_engine ksap_cluster,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_sdc.check))

$(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_WORK)/engine $(HANDOFF_WORK)/cluster:
	mkdir -p $@

# Each database is built by its own rules where it is missing or out of date, and linked into the work folder; the
# link takes the database's time, so that views are written again only from a newer database. The engine's view
# scripts read the stage 6_1_final of their build folder, so its database is linked under that name.
$(HANDOFF_WORK)/engine/6_1_final.odb: $(ENGINE_HANDOFF_DB) FORCE | $(HANDOFF_WORK)/engine
	@test -f $(ENGINE_HANDOFF_DB) -a -f $(ENGINE_HANDOFF_DB:.odb=.def) || { echo "no $(ENGINE_HANDOFF_DB) with its DEF"; exit 1; }
	ln -sfn $(abspath $(ENGINE_HANDOFF_DB)) $@

$(HANDOFF_WORK)/cluster/final.odb: $(CLUSTER_HANDOFF_DB) FORCE | $(HANDOFF_WORK)/cluster
	@test -f $(CLUSTER_HANDOFF_DB) -a -f $(CLUSTER_HANDOFF_DB:.odb=.def) || { echo "no $(CLUSTER_HANDOFF_DB) with its DEF"; exit 1; }
	ln -sfn $(abspath $(CLUSTER_HANDOFF_DB)) $@

# constraints that the timing models are written from, without the ports' driving cell
$(HANDOFF_WORK)/%_model.sdc: constraints/%_func.sdc | $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

# engine
handoff_engine = BUILD=$(HANDOFF_WORK)/engine VIEW_DIR=$(HANDOFF_DIR)

$(HANDOFF_DIR)/ksap_engine.lef $(HANDOFF_DIR)/ksap_engine.v &: flow/engine/abstract.tcl $(HANDOFF_WORK)/engine/6_1_final.odb \
		| $(HANDOFF_DIR)
	$(handoff_engine) $(call layout,$<,$(HANDOFF_WORK)/engine_abstract.log)

# each corner in a session of its own
$(HANDOFF_DIR)/ksap_engine_%.lib $(HANDOFF_DIR)/ksap_engine_%.spef: flow/engine/timing_view.tcl \
		$(HANDOFF_WORK)/engine/6_1_final.odb $(HANDOFF_WORK)/engine_model.sdc | $(HANDOFF_DIR)
	$(handoff_engine) VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_SDC=$(HANDOFF_WORK)/engine_model.sdc \
	$(call layout,$<,$(HANDOFF_WORK)/engine_timing_$*.log)

# Each mode's constraints are written from a timing session of the final database with the project's constraints
# read, so that they hold plain commands and source no file. The port delays' reference pin is found at the slow
# corner with the hand-off parasitics.
$(HANDOFF_DIR)/ksap_engine_%.sdc: flow/common/handoff_sdc.tcl constraints/engine_%.sdc $(HANDOFF_WORK)/engine/6_1_final.odb \
		$(HANDOFF_DIR)/ksap_engine_slow.spef | $(HANDOFF_DIR)
	$(handoff_engine) VIEW_LIBS="$(SLOW_LIBS)" VIEW_DB=$(HANDOFF_WORK)/engine/6_1_final.odb \
	VIEW_SPEF=$(HANDOFF_DIR)/ksap_engine_slow.spef MODE_SDC=constraints/engine_$*.sdc HANDOFF_SDC=$@ \
	$(call layout,$<,$(HANDOFF_WORK)/engine_sdc_$*.log)

# Each is read back on the netlist, timing views and parasitics that a parent gets, and so is the project's own file;
# the constraints written from both must equal the hand-off SDC.
handoff_read_back = VIEW_LIBS="$(3)" VIEW_NETLIST=$(HANDOFF_DIR)/$(1).v VIEW_TOP=$(1) VIEW_SPEF=$(HANDOFF_DIR)/$(1)_slow.spef \
	READ_SDC=$(2) WRITTEN_SDC=$(4) $(call layout,flow/common/read_sdc_back.tcl,$(4:.sdc=.log))

$(HANDOFF_WORK)/ksap_engine_%_sdc.check: flow/common/read_sdc_back.tcl flow/common/compare_sdc.py $(HANDOFF_DIR)/ksap_engine_%.sdc \
		$(HANDOFF_DIR)/ksap_engine.v $(HANDOFF_DIR)/ksap_engine_slow.spef
	$(handoff_engine) $(call handoff_read_back,ksap_engine,$(HANDOFF_DIR)/ksap_engine_$*.sdc,$(SLOW_LIBS),$(HANDOFF_WORK)/ksap_engine_$*_handoff_back.sdc)
	$(handoff_engine) $(call handoff_read_back,ksap_engine,constraints/engine_$*.sdc,$(SLOW_LIBS),$(HANDOFF_WORK)/ksap_engine_$*_project_back.sdc)
	python3 flow/common/compare_sdc.py --handoff $(HANDOFF_DIR)/ksap_engine_$*.sdc \
	    --handoff-back $(HANDOFF_WORK)/ksap_engine_$*_handoff_back.sdc --project-back $(HANDOFF_WORK)/ksap_engine_$*_project_back.sdc > $@.part \
	    || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@

# The fakeram macros have no layout in the kit, so their cells stay empty.
$(HANDOFF_DIR)/ksap_engine.gds: $(HANDOFF_WORK)/engine/6_1_final.odb flow/common/gds.py | $(HANDOFF_DIR)
	$(GDS_PYTHON) flow/common/gds.py --def $(ENGINE_HANDOFF_DB:.odb=.def) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --empty 'fakeram.*' --out $@ \
	    > $(HANDOFF_WORK)/engine_gds.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/engine_gds.log; exit 1; }

# cluster
# Each corner's model of the top is timed with the engine's model of the same corner.
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_cluster_libs = $(call view_libs,$(1)) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(call handoff_kit_corner,$(1))_nldm_220122.lib.gz \
	$(HANDOFF_DIR)/ksap_engine_$(1).lib
handoff_cluster = BUILD=$(HANDOFF_WORK)/cluster VIEW_DB=$(HANDOFF_WORK)/cluster/final.odb VIEW_DIR=$(HANDOFF_DIR)

$(HANDOFF_DIR)/ksap_cluster.lef $(HANDOFF_DIR)/ksap_cluster.v &: flow/cluster/abstract.tcl \
		$(HANDOFF_WORK)/cluster/final.odb | $(HANDOFF_DIR)
	$(handoff_cluster) $(call layout,$<,$(HANDOFF_WORK)/cluster_abstract.log)

$(HANDOFF_DIR)/ksap_cluster_%.lib $(HANDOFF_DIR)/ksap_cluster_%.spef: flow/cluster/timing_view.tcl \
		$(HANDOFF_WORK)/cluster/final.odb $(HANDOFF_WORK)/cluster_model.sdc $(HANDOFF_DIR)/ksap_engine_%.lib | $(HANDOFF_DIR)
	$(handoff_cluster) VIEW_CORNER=$* VIEW_LIBS="$(call handoff_cluster_libs,$*)" VIEW_SDC=$(HANDOFF_WORK)/cluster_model.sdc \
	$(call layout,$<,$(HANDOFF_WORK)/cluster_timing_$*.log)

$(HANDOFF_DIR)/ksap_cluster_%.sdc: flow/common/handoff_sdc.tcl constraints/cluster_%.sdc $(HANDOFF_WORK)/cluster/final.odb \
		$(HANDOFF_DIR)/ksap_cluster_slow.spef | $(HANDOFF_DIR)
	$(handoff_cluster) VIEW_LIBS="$(call handoff_cluster_libs,slow)" VIEW_SPEF=$(HANDOFF_DIR)/ksap_cluster_slow.spef \
	MODE_SDC=constraints/cluster_$*.sdc HANDOFF_SDC=$@ $(call layout,$<,$(HANDOFF_WORK)/cluster_sdc_$*.log)

$(HANDOFF_WORK)/ksap_cluster_%_sdc.check: flow/common/read_sdc_back.tcl flow/common/compare_sdc.py $(HANDOFF_DIR)/ksap_cluster_%.sdc \
		$(HANDOFF_DIR)/ksap_cluster.v $(HANDOFF_DIR)/ksap_cluster_slow.spef
	$(handoff_cluster) $(call handoff_read_back,ksap_cluster,$(HANDOFF_DIR)/ksap_cluster_$*.sdc,$(call handoff_cluster_libs,slow),$(HANDOFF_WORK)/ksap_cluster_$*_handoff_back.sdc)
	$(handoff_cluster) $(call handoff_read_back,ksap_cluster,constraints/cluster_$*.sdc,$(call handoff_cluster_libs,slow),$(HANDOFF_WORK)/ksap_cluster_$*_project_back.sdc)
	python3 flow/common/compare_sdc.py --handoff $(HANDOFF_DIR)/ksap_cluster_$*.sdc \
	    --handoff-back $(HANDOFF_WORK)/ksap_cluster_$*_handoff_back.sdc --project-back $(HANDOFF_WORK)/ksap_cluster_$*_project_back.sdc > $@.part \
	    || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@

# The top is streamed with the engines left empty, and the engine's own GDS is then placed in them.
$(HANDOFF_DIR)/ksap_cluster.gds: $(HANDOFF_WORK)/cluster/final.odb $(HANDOFF_DIR)/ksap_engine.gds \
		$(HANDOFF_DIR)/ksap_engine.lef flow/common/gds.py flow/cluster/merge_gds.py | $(HANDOFF_DIR)
	$(GDS_PYTHON) flow/common/gds.py --def $(CLUSTER_HANDOFF_DB:.odb=.def) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CLUSTER_CELL_LEFS) $(HANDOFF_DIR)/ksap_engine.lef --gds $(CLUSTER_CELL_GDS) --empty ksap_engine \
	    --out $(HANDOFF_WORK)/cluster_top.gds > $(HANDOFF_WORK)/cluster_gds.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/cluster_gds.log; exit 1; }
	$(GDS_PYTHON) flow/cluster/merge_gds.py --top $(HANDOFF_WORK)/cluster_top.gds --block ksap_engine $(HANDOFF_DIR)/ksap_engine.gds \
	    --def $(CLUSTER_HANDOFF_DB:.odb=.def) --lef $(HANDOFF_DIR)/ksap_engine.lef --library '.*_ASAP7_75t_(L|SL|R)|fakeram.*' \
	    --out $@ >> $(HANDOFF_WORK)/cluster_gds.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/cluster_gds.log; exit 1; }
	rm -f $(HANDOFF_WORK)/cluster_top.gds

.PHONY: handoff
