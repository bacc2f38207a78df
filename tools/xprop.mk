# X PROPAGATION
XPROP_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XPROP_MODELS = $(sort $(wildcard tb/models/*.v))
XPROP_BENCH = tests/xprop/bormio_cmp_xprop_tb.sv
XPROP_THREADS ?= 4

# The simulator runs in four states from X, with the kit's functional cell models for the clock
# gates and the netlist, and without specify blocks.
# $(call xprop_list,design files,folder)
define xprop_list
	@mkdir -p $(2)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(XPROP_THREADS) \
	  $(XPROP_KIT)/primitives.v $(XPROP_KIT)/sky130_fd_sc_hd.v $(XPROP_MODELS) $(1) $(XPROP_BENCH) > $(2)/xprop.f
endef

# $(call simulate_xprop,design files,folder)
define simulate_xprop
	$(call xprop_list,$(1),$(2))
	$(call simulate,$(2)/xprop.f,bormio_cmp_xprop_tb,1) > $(2)/xprop.log 2>&1 || { tail -n 30 $(2)/xprop.log; exit 1; }
	@grep -A 20 'samples of outputs' $(2)/xprop.log
endef

# The bench has to fail on a design with a known fault and name the output that shows it.
# $(call expect_xprop_failure,design files,folder,output)
define expect_xprop_failure
	$(call xprop_list,$(1),$(2))
	! $(call simulate,$(2)/xprop.f,bormio_cmp_xprop_tb,1) > $(2)/xprop.log 2>&1
	grep -A 20 'samples of outputs' $(2)/xprop.log | grep -w $(3)
endef
