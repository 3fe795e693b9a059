export DESIGN_NAME = redonda_eq
export PLATFORM = ihp-sg13g2

# The partition is read from its RTL and kept as a black box, so that the
# top's synthesis needs none of its views and can run before it is placed.
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eq_branch
export SDC_FILE = constraints/redonda_eq.sdc

# PARTITION AND SRAM VIEWS
# The partition's views are written from its routed database, one corner a
# session. Synthesis runs with PARTITION_VIEWS empty.
PARTITION_VIEWS ?= build/eq_branch/views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
partition_view = $(if $(PARTITION_VIEWS),$(PARTITION_VIEWS)/$(1))
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef \
                         $(call partition_view,eq_branch.lef)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(call partition_view,eq_branch_slow.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(call partition_view,eq_branch_slow.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(call partition_view,eq_branch_fast.lib)
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib \
                       $(call partition_view,eq_branch_typ.lib)

# The RTL front end elaborates the black box's body too, so synthesis must
# find the partition's SRAM. Its Liberty is read for that alone.
export LIB_FILES = $(SLOW_LIB_FILES) \
                   $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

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
