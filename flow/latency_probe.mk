# mean clock arrival of the cluster's top at one corner (LATENCY_CORNER: slow, typical or fast), timed as in
# the model session with the driving cell kept
# LATENCY_SPEF names a parasitics file of the same corner to read in place of the session's own extraction,
# for example sign-off's build/signoff-cluster/parasitics/SS.spef.
LATENCY_DIR ?= build/latency_probe
LATENCY_SPEF ?=
LATENCY_CORNER ?= slow

latency-probe: flow/cluster/latency_probe.tcl
	@test -f $(HANDOFF_WORK)/cluster/final.odb -a -f $(HANDOFF_DIR)/ksap_engine_$(LATENCY_CORNER).lib \
	    || { echo "no cluster database or engine model under $(HANDOFF_DIR): make handoff first"; exit 1; }
	@test -z "$(LATENCY_SPEF)" -o -f "$(LATENCY_SPEF)" || { echo "no $(LATENCY_SPEF)"; exit 1; }
	mkdir -p $(LATENCY_DIR)
	BUILD=$(LATENCY_DIR) VIEW_DB=$(HANDOFF_WORK)/cluster/final.odb VIEW_LIBS="$(call handoff_cluster_libs,$(LATENCY_CORNER))" \
	LATENCY_CORNER=$(LATENCY_CORNER) LATENCY_SPEF="$(LATENCY_SPEF)" $(call layout,$<,$(LATENCY_DIR)/latency_probe.log)
	@grep '^latency_' $(LATENCY_DIR)/latency_probe.log

.PHONY: latency-probe
