# port_engine synthesis

export DESIGN_NAME = port_engine
export DESIGN_NICKNAME = port_engine

include $(PROJECT_ROOT)/flow/asap7.mk

# the clock-gate wrapper is replaced by its cell view
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dsc_pkg.sv \
                       $(filter-out %/clock_gate.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(PROJECT_ROOT)/flow/cells/clock_gate.v \
                       $(PROJECT_ROOT)/rtl/mem/rb_mem.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/port_engine/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/port_engine.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# register arrays keep their words' names, and registers with an equal twin stay apart
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_registers.tcl
