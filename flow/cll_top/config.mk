export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cll_top
export DESIGN_NICKNAME = cll_top
export WORK_HOME = $(PROJECT_DIR)/build/cll_top/orfs
export NUM_CORES = 4

export TOP_RTL = cll_pkg cll_clock_gate cll_clock_mux cll_sync2 cll_reset_sync cll_sram_512x32 cll_clkgen \
                 cll_rstgen cll_async_fifo cll_modem_if cll_ctrl_if cll_regs cll_chan_table cll_chan_seq \
                 cll_cordic cll_search_solver cll_search cll_gain_estimate cll_adc_if cll_dac_sum cll_cancel_sum cll_top
export VERILOG_FILES = $(foreach unit,$(TOP_RTL),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/flow/cll_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 5787

# MACROS AND CORNERS
# The carriers come in as the abstract and timing views written from the placed carrier, so
# synthesis keeps each one as a black box.
export CARRIER_VIEWS = $(PROJECT_DIR)/build/cll_carrier/views
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CARRIER_VIEWS)/cll_carrier.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CARRIER_VIEWS)/cll_carrier_slow.lib
export SYNTH_BLACKBOXES = cll_carrier

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CARRIER_VIEWS)/cll_carrier_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CARRIER_VIEWS)/cll_carrier_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CARRIER_VIEWS)/cll_carrier_typ.lib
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
# Each carrier's reset register must stay its own flop beside that carrier's rst_n pin. The four are
# equal, and flat synthesis would merge them into one, so their modules keep their hierarchy.
export SYNTH_KEEP_MODULES = $(foreach index,0 1 2 3,cll_reset_sync$$cll_top.u_carrier_reset$(index))
