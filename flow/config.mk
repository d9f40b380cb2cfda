# DESIGN
export DESIGN_NAME = maracaibo_rc
export PLATFORM = asap7
export RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = constraints/func.sdc
# One layout serves both speed grades, so it is built at the fast grade's period. The constraints read it.
export CORE_PERIOD = 870
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is barred from synthesis and repair, and the flow's speed
# swap gives it only to cells on paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Keep every module, so that the lanes' equal input registers are never merged and cells keep their module's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and the default Yosys ABC pass give slow arithmetic on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# BACK END
# The settings of the own stages live beside this file, so that changing them never reruns synthesis.
include flow/settings.mk
