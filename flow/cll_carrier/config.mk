export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cll_carrier
export DESIGN_NICKNAME = cll_carrier
export WORK_HOME = $(PROJECT_DIR)/build/cll_carrier/orfs
export NUM_CORES = 4

export CARRIER_RTL = cll_sram_512x32 cll_sine_rom cll_ref_coeffs cll_nco cll_ref_interp cll_downconv \
                     cll_decim2 cll_cancel cll_loop_filter cll_halfband_interp cll_interp4 cll_upconv cll_capture cll_carrier
export VERILOG_FILES = $(foreach unit,$(CARRIER_RTL),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/flow/cll_carrier.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 5787

# MACROS AND CORNERS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# Yosys maps against the slow corner, where the carrier must close.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
# The default ABC script maps this kit into slow logic; the area script met timing on IHP where it did not.
export ABC_AREA = 1
# The stock floorplan would strip ABC's buffers on this setting; the own scan stage does it with
# remove_buffers, and cell counts are read after it.
export REMOVE_ABC_BUFFERS = 1
