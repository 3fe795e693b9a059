export DESIGN_NAME = redonda_eq
export PLATFORM = ihp-sg13g2

# The partition enters as its Liberty view, so its own sources stay out.
export VERILOG_FILES = $(filter-out rtl/eq_branch.sv rtl/branch_%.sv rtl/sram_256x64.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/redonda_eq.sdc

# PARTITION AND SRAM VIEWS
# The partition's views are written from its placed database, one corner a
# session.
PARTITION_VIEWS = build/eq_branch/views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export SYNTH_BLACKBOXES = eq_branch
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef \
                         $(PARTITION_VIEWS)/eq_branch.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(PARTITION_VIEWS)/eq_branch_slow.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/eq_branch_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/eq_branch_fast.lib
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
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
