# BACK END
# Each stage runs on a fixed number of threads, pinned to as many cores, so
# that a run repeats exactly.
BACK_END_CPUS ?= 0-3
BACK_END_THREADS ?= 4
BACK_END_SCRIPTS = flow/util.tcl flow/back_end.tcl
back_end_tcl = taskset -c $(BACK_END_CPUS) env $(call run_tcl,$(1),$(2)) NUM_CORES=$(BACK_END_THREADS)
orfs_variable = $(shell $(call orfs,$(1)) -s print-$(2) | sed -n 's/^$(2): //p')

SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
back_end_gds_eq_branch = $(SRAM_GDS)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
back_end_gds_redonda_eq = $(SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds build/eq_branch/final.gds

# GDS
# The DEF is streamed with the kit's cells, the SRAMs and, at the top, the
# partition's GDS. The layer properties are generated with LEF paths relative
# to the DEF's folder, or the GDS loses its vias with only a warning. Pins
# land on datatype 2 and labels on 25, the layers that the kit's DRC and LVS
# decks read.
# $(call back_end_gds,LEVEL)
define back_end_gds
	$(call orfs_variable,$(1),PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output build/$(1)/final.lyt \
	  --lef-files $(call orfs_variable,$(1),TECH_LEF) $(call orfs_variable,$(1),SC_LEF) $(call orfs_variable,$(1),ADDITIONAL_LEFS) \
	  --reference-dir build/$(1) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map && \
	GDS_ALLOW_EMPTY='$(call orfs_variable,$(1),GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(call orfs_variable,$(1),GDS_FILES) $(back_end_gds_$(1))" \
	  -rd seal_file="" -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log && \
	$(call orfs_variable,$(1),PYTHON_EXE) flow/check_gds.py build/$(1)/final.gds build/$(1)/final.def \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
endef

.PHONY: cts-eq_branch route-eq_branch eco-eq_branch final-eq_branch views-eq_branch
.PHONY: cts-redonda_eq route-redonda_eq eco-redonda_eq final-redonda_eq views-redonda_eq

# The top's tree and repairs follow the partition's timing views, while its
# floorplan and placement follow only the partition's abstract.
back_end_views_redonda_eq = $(addprefix build/eq_branch/views/,eq_branch.lef eq_branch_slow.lib eq_branch_typ.lib eq_branch_fast.lib) \
  build/eq_branch/reports/final_clock.rpt

# CLOCK TREE, SETUP AND HOLD REPAIR
# $(call back_end_cts,LEVEL)
define back_end_cts
	$(call stage,build/$(1)/hold.odb,\
	  build/$(1)/placed.odb.hash $(back_end_views_$(1)) flow/cts.tcl $(wildcard flow/$(1)/cts.tcl flow/$(1)/levels.tcl flow/$(1)/output_budgets.tcl) $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/cts.tcl))
endef

# GLOBAL AND DETAILED ROUTING, ANTENNAS AND FILL
# $(call back_end_route,LEVEL)
define back_end_route
	$(call stage,build/$(1)/route.odb,\
	  build/$(1)/hold.odb.hash flow/route.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/route_layers.tcl) $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/route.tcl))
endef

# ECO ON THE ROUTED DATABASE
# Setup and hold are repaired on extracted wires by sizing, and every signal
# net is routed again.
# $(call back_end_eco,LEVEL)
define back_end_eco
	$(call stage,build/$(1)/eco.odb,\
	  build/$(1)/route.odb.hash flow/eco.tcl flow/electrical.tcl flow/corner_rc.tcl $(wildcard flow/$(1)/route_layers.tcl flow/$(1)/eco.tcl flow/$(1)/levels.tcl flow/$(1)/output_budgets.tcl) $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/eco.tcl))
endef

# DRC ECO
# A level that lists nets in flow/LEVEL/drc_eco.tcl has them routed again on
# the ECO stage's database, and is finished from that.
drc_eco_list = $(wildcard flow/$(1)/drc_eco.tcl)
eco_close_list = $(wildcard flow/$(1)/eco_close.tcl)
final_source = $(if $(drc_eco_list),build/$(1)/drc_eco.odb.hash,$(if $(eco_close_list),build/$(1)/eco_closed.odb.hash,build/$(1)/eco.odb.hash))
# $(call back_end_drc_eco,LEVEL)
define back_end_drc_eco
	$(if $(drc_eco_list),$(call stage,build/$(1)/drc_eco.odb,\
	  build/$(1)/eco.odb.hash flow/drc_eco.tcl $(drc_eco_list) $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/drc_eco.tcl)),@true)
endef

# FINAL DATABASE, NETLIST, REPORTS AND GDS
# $(call back_end_final,LEVEL)
define back_end_final
	$(call stage,build/$(1)/final.odb,\
	  $(final_source) flow/finish.tcl flow/corner_rc.tcl $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/finish.tcl))
	$(call stage,build/$(1)/final.gds,\
	  build/$(1)/final.odb.hash flow/back_end.mk flow/check_gds.py $(back_end_gds_$(1)),\
	  $(call back_end_gds,$(1)))
endef

cts-eq_branch: place-eq_branch
	$(call back_end_cts,eq_branch)

route-eq_branch: cts-eq_branch
	$(call back_end_route,eq_branch)

eco-eq_branch: route-eq_branch
	$(call back_end_eco,eq_branch)

final-eq_branch: eco-eq_branch
	$(call back_end_drc_eco,eq_branch)
	$(call back_end_final,eq_branch)

# VIEWS
# Abstract and timing views of a level. Each timing view is written in a
# session that loads only its own corner.
# $(call back_end_views,LEVEL)
define back_end_views
	$(call stage,build/$(1)/views/$(1).lef,\
	  build/$(1)/final.odb.hash flow/views.tcl flow/corner_rc.tcl $(BACK_END_SCRIPTS) constraints/$(1).sdc,\
	  $(call back_end_tcl,$(1),flow/views.tcl) CORNERS=slow RUN_LOG_NAME_STEM=views_slow && \
	  $(call back_end_tcl,$(1),flow/views.tcl) CORNERS=typ RUN_LOG_NAME_STEM=views_typ && \
	  $(call back_end_tcl,$(1),flow/views.tcl) CORNERS=fast RUN_LOG_NAME_STEM=views_fast)
endef

views-eq_branch: final-eq_branch
	$(call back_end_views,eq_branch)

# TOP
# The top is built on the routed partition's views.
cts-redonda_eq: place-redonda_eq views-eq_branch
	$(call back_end_cts,redonda_eq)

route-redonda_eq: cts-redonda_eq
	$(call back_end_route,redonda_eq)

# The top's ECO runs as four stages, each with its own database: the
# repairs on the route stage's wires with every signal wire routed again,
# the electrical rounds, the antenna count with fill, and the closing repairs
# of the last setup, hold and antenna misses with only their nets routed
# again. On t33 the first
# stage's route of only the touched nets restarted the whole design in its
# first iteration (23,971 violations) and still held 122 after nine, where
# the route stage's full route had reached 0 after nine in 71 minutes.
eco_rules_redonda_eq = flow/electrical.tcl flow/redonda_eq/eco_rules.tcl flow/redonda_eq/levels.tcl \
  flow/redonda_eq/output_budgets.tcl

eco-redonda_eq: route-redonda_eq
	$(call stage,build/redonda_eq/eco_routed.odb,\
	  build/redonda_eq/route.odb.hash flow/eco.tcl flow/corner_rc.tcl flow/redonda_eq/eco.tcl \
	  flow/redonda_eq/route_layers.tcl $(BACK_END_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call back_end_tcl,redonda_eq,flow/eco.tcl))
	$(call stage,build/redonda_eq/eco_rounds.odb,\
	  build/redonda_eq/eco_routed.odb.hash flow/redonda_eq/eco_rounds.tcl flow/redonda_eq/diodes.tcl \
	  $(eco_rules_redonda_eq) flow/corner_rc.tcl flow/redonda_eq/route_layers.tcl $(BACK_END_SCRIPTS) \
	  constraints/redonda_eq.sdc,\
	  $(call back_end_tcl,redonda_eq,flow/redonda_eq/eco_rounds.tcl))
	$(call stage,build/redonda_eq/eco.odb,\
	  build/redonda_eq/eco_rounds.odb.hash flow/redonda_eq/eco_antennas.tcl flow/redonda_eq/route_layers.tcl \
	  $(BACK_END_SCRIPTS),\
	  $(call back_end_tcl,redonda_eq,flow/redonda_eq/eco_antennas.tcl))
	$(call stage,build/redonda_eq/eco_closed.odb,\
	  build/redonda_eq/eco.odb.hash flow/redonda_eq/eco_close.tcl flow/redonda_eq/diodes.tcl flow/electrical.tcl \
	  flow/corner_rc.tcl flow/redonda_eq/route_layers.tcl $(BACK_END_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call back_end_tcl,redonda_eq,flow/redonda_eq/eco_close.tcl))

final-redonda_eq: eco-redonda_eq final-eq_branch
	$(call back_end_drc_eco,redonda_eq)
	$(call back_end_final,redonda_eq)

views-redonda_eq: final-redonda_eq
	$(call back_end_views,redonda_eq)
