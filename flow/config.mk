# Addax-VWP flow settings

export DESIGN_NAME = addax_vwp
export DESIGN_NICKNAME = addax_vwp
export PLATFORM = asap7

# Sources and parameters
WINDOW_DEPTH ?= 32
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = WINDOW_DEPTH $(WINDOW_DEPTH)
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Core clock period in ps (specification, Speed grades)
# The one layout that is handed over is closed at the 850 MHz part's period, and signs off at both speed grades.
export CORE_PERIOD_PS = 1176

# Threshold voltages, LVT first for flops and the clock tree
export ASAP7_USE_VT = LVT RVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners, the macros having only their typical view in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair targets for slew and capacitance, in percent below the Liberty limits
# The flow repairs on estimated wires, and sign-off reads extracted ones: in run R2 a 92-pin net in u_input that the
# flow left just under 320 ps read 326 ps at FF on extracted wires, and the next nets 48 to 64 ps under. A target 10%
# below the limit keeps about 30 ps between every repaired net and the limit.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Stage settings
include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
