# BENCH SIMULATION
# The top-level bench outside sign-off, with the kit's functional models for the clock gates and
# the SRAM models of tb/models, and without specify blocks.
BENCH_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_MODELS = $(sort $(wildcard tb/models/*.v))
BENCH_THREADS ?= 4

# Defines for the bench alone are written as `define lines into a file that is read after the
# design files and before the bench files, so that the design is built without them.
# $(call bench_list,design files,bench files,bench defines,plusargs,folder)
define bench_list
	@mkdir -p $(5)
	$(if $(strip $(3)),printf '`define %s\n' $(3),true) > $(5)/bench_defines.sv
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(BENCH_THREADS) \
	  $(BENCH_KIT)/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd.v $(BENCH_MODELS) $(1) \
	  $(5)/bench_defines.sv $(2) $(4) > $(5)/bench.f
endef

# The bench has to fail on the design and say so itself: BENCH FAIL, and no BENCH PASS.
# $(call expect_bench_failure,design files,bench files,bench top,bench defines,plusargs,folder)
define expect_bench_failure
	$(call bench_list,$(1),$(2),$(4),$(5),$(6))
	! $(call simulate,$(6)/bench.f,$(3),1) > $(6)/bench.log 2>&1
	grep -q '^BENCH FAIL$$' $(6)/bench.log
	! grep -q '^BENCH PASS' $(6)/bench.log
endef
