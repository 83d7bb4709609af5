CHECK_THREADS := 4
CHECK_SECONDS := 600

# $(call simulate,FILE_LIST,TOP,LOG[,OPTIONS]): one four-state run, from X, with the exit status
# as the last line of the log, so that the check that reads the log sees a failed or stopped run
simulate = { timeout $(CHECK_SECONDS) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
	$(4) -f $(1) --top $(2) && status=0 || status=$$?; echo "status $$status"; } > $(3) 2>&1

# netlists run on the kit's cell models without their timing
NETLIST_SIMULATION := -nospecify

# $(call write_netlist,LOG): runs flow/common/write_netlist.tcl with the settings in the environment
write_netlist = laypnr -threads $(CHECK_THREADS) -no_splash -exit flow/common/write_netlist.tcl > $(1) 2>&1 || \
	{ tail -n 20 $(1); exit 1; }
