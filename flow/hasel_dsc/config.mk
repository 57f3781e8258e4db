# hasel_dsc synthesis, with the port engine as a black box

export DESIGN_NAME = hasel_dsc
export DESIGN_NICKNAME = hasel_dsc

include $(PROJECT_ROOT)/flow/asap7.mk

# the clock-gate wrapper is replaced by its cell view
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dsc_pkg.sv \
                       $(filter-out %/clock_gate.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(PROJECT_ROOT)/flow/cells/clock_gate.v \
                       $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/port_engine/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SYNTH_BLACKBOXES = port_engine
export SDC_FILE = $(PROJECT_ROOT)/constraints/hasel_dsc.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The partition's sources are read for its ports only, but they still name its rate buffers.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
