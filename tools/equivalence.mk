# engine netlist against its RTL
EQUIV_NETLIST ?= $(ENGINE_BUILD)/3_4_detail_place.v
EQUIV_DIR ?= $(CI_BUILD)/engine-equiv
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 8

# The chains are stitched in layout and the RTL leaves scan_out open, so the scan
# outputs are compared in neither design. scan_en and test_mode are held low, as in
# functional use. The RTL reads past the end of the one-entry row arrays of the site
# accumulator (SV-276), so the x that the reference has there may take any value
# (golden_x: dont_care).
EQUIV_SCAN_OUTPUTS := scan_out

engine-equiv: $(EQUIV_NETLIST) $(ENGINE_BUILD)/synth.v $(ENGINE_RTL) tools/equivalence.mk tools/remove_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --top ksap_engine \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(ENGINE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v ksap_engine $(EQUIV_SCAN_OUTPUTS)
	cp -r $(ENGINE_BUILD)/hints $(EQUIV_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ksap_engine'"; \
	  echo "verilog_design2_top: 'ksap_engine'"; \
	  echo "liberty_files: [$(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && time eqcheck --config job.yaml > eqcheck.out 2>&1 || { \
	    status=$$?; tail -n 20 eqcheck.out; echo "eqcheck ended with $$status, and only 0 is a proof"; exit 1; }
	grep "Verdict" $(EQUIV_DIR)/eqcheck.out

.PHONY: engine-equiv
