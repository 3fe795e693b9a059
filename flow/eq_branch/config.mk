export DESIGN_NAME = eq_branch
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = rtl/redonda_pkg.sv \
                       rtl/clock_gate.sv \
                       rtl/carry_select_add.sv \
                       rtl/reset_sync.sv \
                       rtl/sram_256x64.sv \
                       $(sort $(wildcard rtl/branch_*.sv)) \
                       rtl/eq_branch.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/eq_branch.sdc

# SRAM VIEWS
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC maps against the slow corner at the functional period. The area script
# gives faster logic on this kit than the speed script.
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export ABC_AREA = 1
export TMPDIR = /tmp

# PLACEMENT AND ROUTING
export GPL_TIMING_DRIVEN = 1
# Signals stay below TopMetal1, which carries the partition's supply pins.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
