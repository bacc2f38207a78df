# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEFS = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export SRAM_FLOW_LEFS = $(patsubst $(SRAM_DIR)/lef/%,$(BUILD_DIR)/views/%,$(SRAM_LEFS))
export SRAM_GDS = $(patsubst %,$(SRAM_DIR)/gds/%.gds,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8)
export SRAM_LIBS = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SRAM_FLOW_LIBS = $(patsubst $(SRAM_DIR)/lib/%,$(BUILD_DIR)/views/%,$(SRAM_LIBS))
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export RCX_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export SDC_FUNC = constraints/bormio_cmp_func.sdc
export SDC_SHIFT = constraints/bormio_cmp_shift.sdc
export SDC_FLOW = constraints/bormio_cmp_flow.sdc

