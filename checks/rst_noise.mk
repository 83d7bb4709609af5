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
