# crosstalk on the core reset from its pin to the synchronizer, on the signed-off cluster at the fast corner
RST_NOISE_LAYOUT ?= build/signoff-cluster
RST_NOISE_BUILD ?= build/checks
SPICE_KIT ?= /opt/pdk/asap7

check-rst-noise: checks/rst_noise.py checks/rst_noise_slew.tcl
	mkdir -p $(RST_NOISE_BUILD)
	python3 checks/rst_noise.py --spef $(RST_NOISE_LAYOUT)/parasitics/FF.spef \
	    --def $(RST_NOISE_LAYOUT)/layout/final.def --netlist $(RST_NOISE_LAYOUT)/layout/final.v \
	    --sdc $(CLUSTER_SDC) --engine-lef $(ENGINE_LEF) --libs $(CLUSTER_FAST_LIBS) \
	    --slew-script checks/rst_noise_slew.tcl --threads 4 --timing-log $(RST_NOISE_BUILD)/rst_noise_timing.log \
	    --models $(SPICE_KIT)/models/ngspice/7nm_FF.pm --osdi $(SPICE_KIT)/models/osdi/bsimcmg.osdi \
	    --cell-netlists $(SPICE_KIT)/netlist 2>&1 | tee $(RST_NOISE_BUILD)/rst_noise.txt

.PHONY: check-rst-noise

# The check on a bad input: the sign-off SPEF with the couplings of the net into the synchronizer multiplied by five. It must
# fail, and its whole-path part must be among the findings. The net is found by the pin it drives, since its name
# changes with each layout.
RST_NOISE_BAD_LOAD ?= u_core_reset.u_sync.stage1*:D
# On the layout of d34fe55 that net couples 4.2 fF, and three times that still leaves 55.9 mV of room, a
# pass; five times leaves -28.9 mV.
RST_NOISE_BAD_FACTOR ?= 5

check-rst-noise-bad: checks/rst_noise.py checks/rst_noise_bad_spef.py checks/rst_noise_slew.tcl
	mkdir -p $(RST_NOISE_BUILD)/bad/parasitics $(RST_NOISE_BUILD)/bad/layout
	python3 checks/rst_noise_bad_spef.py --spef $(RST_NOISE_LAYOUT)/parasitics/FF.spef --load '$(RST_NOISE_BAD_LOAD)' \
	    --factor $(RST_NOISE_BAD_FACTOR) --out $(RST_NOISE_BUILD)/bad/parasitics/FF.spef
	ln -sfn $(abspath $(RST_NOISE_LAYOUT))/layout/final.def $(RST_NOISE_BUILD)/bad/layout/final.def
	ln -sfn $(abspath $(RST_NOISE_LAYOUT))/layout/final.v $(RST_NOISE_BUILD)/bad/layout/final.v
	if $(MAKE) --no-print-directory check-rst-noise RST_NOISE_LAYOUT=$(RST_NOISE_BUILD)/bad \
	        RST_NOISE_BUILD=$(RST_NOISE_BUILD)/bad > $(RST_NOISE_BUILD)/bad/make.log 2>&1; then \
	    echo "check-rst-noise-bad: FAIL: the check passed a SPEF with the couplings of the net into $(RST_NOISE_BAD_LOAD) x$(RST_NOISE_BAD_FACTOR)"; exit 1; fi
	grep "^rst_noise: FAIL" $(RST_NOISE_BUILD)/bad/rst_noise.txt
	grep -q "whole path's simulation" $(RST_NOISE_BUILD)/bad/rst_noise.txt || { \
	    echo "check-rst-noise-bad: FAIL: the check failed, but not in its whole-path part"; exit 1; }
	echo "check-rst-noise-bad: PASS (the check failed on the bad input, whole-path part included)"

.PHONY: check-rst-noise-bad
