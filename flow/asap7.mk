# ORFS synthesis settings shared by both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# corners: synthesis maps at the slow one, the stages time both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# flavours: the first one gives flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT

# the stock adder map and the generic abc pass are slow at 900 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
