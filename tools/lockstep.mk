# LOCKSTEP SIMULATION
# One run of the lockstep harness on one design's RTL, with the kit's functional model of the clock
# gate cell and the SRAM models of tb/models, and without specify blocks. The design's defines are
# given to every file, and the bench's defines are written as `define lines into a file read
# between the design files and the harness.
LOCKSTEP_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LOCKSTEP_MODELS = $(sort $(wildcard tb/models/*.v))
LOCKSTEP_THREADS ?= 2

# $(call lockstep_simulate,design files,design defines,bench files,bench defines,top,plusargs,folder)
define lockstep_simulate
	@mkdir -p $(7)
	$(if $(strip $(4)),printf '`define %s\n' $(4),true) > $(7)/bench_defines.sv
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads $(LOCKSTEP_THREADS) $(addprefix -D,$(2)) \
	  $(LOCKSTEP_KIT)/primitives.v $(LOCKSTEP_KIT)/sky130_fd_sc_hd.v $(LOCKSTEP_MODELS) $(1) \
	  $(7)/bench_defines.sv $(3) $(6) > $(7)/lockstep.f
	poppy sim -f $(7)/lockstep.f --top $(5) --seed 1 > $(7)/simulation.log 2>&1 || { tail -n 30 $(7)/simulation.log; exit 1; }
endef
