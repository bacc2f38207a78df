# SCAN SHIFT SIMULATION
SCAN_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS = $(sort $(wildcard tb/models/*.v))
SCAN_BENCH = tests/scan/bormio_cmp_scan_tb.sv
SCAN_THREADS ?= 4
SCAN_TIME_LIMIT ?= 300

# The chain lengths counted from the netlist reach the bench as plusargs in lengths.f. Both the count and
# the simulation read a copy, so that a layout run writing the netlist meanwhile can't set them apart.
# $(call scan_list,netlist,folder)
define scan_list
	@mkdir -p $(2)
	cp $(1) $(2)/netlist.v
	python3 tests/scan/scan_chains.py $(2)/netlist.v --chains $(SCAN_CHAINS) --plusargs $(2)/lengths.f > $(2)/chains.log
	cat $(2)/chains.log
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  $(SCAN_KIT)/primitives.v $(SCAN_KIT)/sky130_fd_sc_hd.v $(SCAN_MODELS) $(2)/netlist.v $(SCAN_BENCH) \
	  -f $(2)/lengths.f > $(2)/scan.f
endef

# $(call simulate_scan,netlist,folder)
define simulate_scan
	$(call scan_list,$(1),$(2))
	timeout $(SCAN_TIME_LIMIT) $(call simulate,$(2)/scan.f,bormio_cmp_scan_tb,1) > $(2)/scan.log 2>&1 \
	  || { status=$$?; tail -n 30 $(2)/scan.log; echo "scan simulation ended with status $$status (124 after the time limit)"; exit 1; }
	@grep -E '^(chain|SCAN FLUSH)' $(2)/scan.log
endef

# The bench has to fail on a netlist with a known fault, and say so itself for the chain that holds it.
# $(call expect_scan_failure,netlist,folder,chain)
define expect_scan_failure
	$(call scan_list,$(1),$(2))
	! timeout $(SCAN_TIME_LIMIT) $(call simulate,$(2)/scan.f,bormio_cmp_scan_tb,1) > $(2)/scan.log 2>&1
	@grep -E '^(chain|  first|SCAN FLUSH)' $(2)/scan.log
	grep -q '^chain $(3): .* FAIL$$' $(2)/scan.log
	grep -q '^SCAN FLUSH FAIL ' $(2)/scan.log
endef
