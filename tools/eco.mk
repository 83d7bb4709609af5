# $(call synthesize_timing,LOG): times a netlist as written, with the settings in the environment
synthesize_timing = gatesyn tools/eco_timing.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# The ECO'd netlist against the patched RTL, by the engine's own equivalence rule, with the
# patched synthesis's stages and hints.
eco-equiv: $(ECO_BUILD)/6_1_final.odb
	$(MAKE) -f Makefile engine-equiv -o $(ECO_BUILD)/synth.v ENGINE_BUILD=$(ECO_BUILD) ENGINE_RTL="$(ECO_RTL)" \
	    EQUIV_NETLIST=$(ECO_BUILD)/6_1_final.v EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_THREADS=4

.PHONY: eco-equiv
