export DESIGN_NAME = rqpg
export PLATFORM = asap7

# sources and constraints
# the final revision synthesizes its patched copy of the RTL (RTL_DIR=build/final/src/rtl)
RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/rqpg_pkg.sv $(filter-out $(RTL_DIR)/rqpg_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rqpg_func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeram7_64x256.lib

# synthesis
# LVT comes first and gives the flops, ties and clock buffers. RVT is left out because it has the area of LVT,
# so the mapper would only give up speed for leakage that it does not see.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# dfflibmap would otherwise take flops of any flavour
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_CLOCK_PERIOD_IN_PS = 1111
# the ORFS area script also maps for delay, and leaves the fewest paths near the period
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
# the stock full-adder map gives slow ripple chains at this period
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
