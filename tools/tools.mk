SYNTH_THREADS := 8
LAYOUT_THREADS := 8
export SYNTH_THREADS

# $(call synthesize,LOG): runs tools/synth.tcl with the settings in the environment
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# procedures that the layout scripts call for steps with options of the router's own
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,SCRIPT,LOG): runs one stage of the layout flow
layout = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions

# strict checks
# $(call layout_checks,SCRIPT,LOG): one script under --no-guess, which stops at an SDC line that matches
# nothing, a constraint gap or any other guess. STA-3592 is let pass because the stitched scan chains
# leave the synthesized buffers of the scan outputs on nets named after those ports, and the netlist
# writer renames them.
layout_checks = CHECK_SCRIPT=$(1) laypnr --no-guess --allow STA-3592 -threads $(LAYOUT_THREADS) -no_splash \
	-exit tools/check_run.tcl > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
