FLAT_THREADS := 4
FLAT_SECONDS := 1800

# $(call flat_session,SCRIPT,LOG): one session on the flat design, with its settings in the environment,
# stopped after FLAT_SECONDS
flat_session = timeout $(FLAT_SECONDS) laypnr -threads $(FLAT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || \
	{ tail -n 20 $(2); exit 1; }

# $(call window_activity,SAIF,FROM_PS,TO_PS): simulator options that write the design's activity from one time
# on and end the run at another, so that the file covers exactly one window of the workload
window_activity = --activity $(1) --activity-scope ksap_tb.dut --activity-from $(2) -timeout $(3)
