# HAND-OFF SET
# Views of the block and of the partition for the chip team, gathered from
# the stage outputs into build/handoff/LEVEL. The routed databases are built
# only where they are out of date.
HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := eq_branch redonda_eq
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_CPUS ?= $(BACK_END_CPUS)
handoff_orfs = BUILD_DIR=build/$(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(HANDOFF_DIR)/flow/$(1) NUM_CORES=1

.PHONY: handoff handoff-files handoff-sdc handoff-vias

handoff: handoff-files handoff-sdc handoff-vias
	python3 checks/handoff_tables.py --verify --out doc/tables --build build
	cd $(HANDOFF_DIR) && find eq_branch redonda_eq -type f ! -name '*.hash' | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set in $(HANDOFF_DIR)"

# LAYOUT, ABSTRACT, TIMING MODELS, NETLISTS AND PARASITICS
# The block's GDS already holds the partitions' and the SRAMs' layouts, merged
# when it was streamed.
handoff-files: views-eq_branch views-redonda_eq
	@for level in $(HANDOFF_LEVELS); do \
	  out=$(HANDOFF_DIR)/$$level; mkdir -p $$out || exit 1; \
	  cp build/$$level/final.gds $$out/$$level.gds && \
	  cp build/$$level/views/$$level.lef $$out/$$level.lef && \
	  cp build/$$level/final.v $$out/$$level.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/views/$${level}_$$corner.lib $$out/$${level}_$$corner.lib || exit 1; done; \
	  for corner in $(HANDOFF_SPEF_CORNERS); do \
	    cp build/$$level/final.spef.$$corner $$out/$${level}_$$corner.spef || exit 1; done; \
	  echo "$$out: GDS, LEF, Liberty, netlist and SPEF copied"; \
	done

# CONSTRAINTS
# One SDC per level and mode, written out by the timer from the committed
# constraints on the routed database. The reference register of every
# external delay is named in the file.
# $(call handoff_sdc,LEVEL,MODE,SDC)
define handoff_sdc
	$(call stage,$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,\
	  build/$(1)/final.odb.hash build/$(1)/views/$(1).lef.hash $(3) handoff/write_sdc.tcl flow/util.tcl,\
	  taskset -c $(HANDOFF_CPUS) env HANDOFF_SDC=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	    $(call handoff_orfs,$(1)) run RUN_SCRIPT=handoff/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(2) \
	    CORNERS="$(HANDOFF_CORNERS)")
endef

handoff-sdc: views-eq_branch views-redonda_eq
	$(call handoff_sdc,eq_branch,func,constraints/eq_branch.sdc)
	$(call handoff_sdc,eq_branch,scan_shift,constraints/eq_branch_scan.sdc)
	$(call handoff_sdc,redonda_eq,func,constraints/redonda_eq.sdc)
	$(call handoff_sdc,redonda_eq,scan_shift,constraints/redonda_eq_scan.sdc)

# VIAS OF THE PARTITIONS AND SRAMS IN THE BLOCK'S GDS
handoff-vias: handoff-files
	$(PYTHON_EXE) checks/partition_vias.py --block $(HANDOFF_DIR)/redonda_eq/redonda_eq.gds \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $(HANDOFF_DIR)/partition_vias.rpt \
	  --expect eq_branch=$(HANDOFF_DIR)/eq_branch/eq_branch.gds:4 \
	    RM_IHPSG13_1P_256x64_c2_bm_bist=$(SRAM_GDS)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds:8 \
	    RM_IHPSG13_1P_256x32_c2_bm_bist=$(SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds:4

# TIMING MODEL AGAINST FLAT TIMING
# The block's Liberty at each corner that has a flat session, against flat
# extracted timing of the database that it was written from. In scan shift
# only the chain ports move data, so only they and the insertion delay are
# compared there.
.PHONY: check-timing-model
check-timing-model:
	@status=0; for mode in func scan_shift; do for corner in $(CHECK_CORNERS); do \
	  { $(call check_sta,timing_model,$${mode},$${corner}) && \
	  python3 checks/timing_model.py --liberty build/redonda_eq/views/redonda_eq_$${corner}.lib \
	    --flat $(CHECK_DIR)/timing_model_flat_$${mode}_$${corner}.csv \
	    --database build/redonda_eq/final.odb --signoff-report build/signoff/redonda_eq/report.json \
	    $$( [ $$mode = scan_shift ] && echo --groups scan_in,scan_out ) \
	    --out $(CHECK_DIR)/timing_model_$${mode}_$${corner}.rpt; } || status=1; \
	done; done; exit $$status

# HAND-OFF TABLES
# Written into doc/tables from the own checks' outputs. HANDOFF_RUNS names the
# runs that made them, as the tables will say.
.PHONY: handoff-tables
handoff-tables:
	@if [ -z "$(HANDOFF_RUNS)" ]; then echo "name the runs: make handoff-tables HANDOFF_RUNS='...'"; exit 1; fi
	python3 checks/handoff_tables.py --checks $(CHECK_DIR) --def build/redonda_eq/final.def \
	  --runs "$(HANDOFF_RUNS)" --out doc/tables

# POWER AT SLOW AND TYPICAL
# Each level on its sign-off run's netlist, extraction and workload activity.
# The top's figures leave out the partitions, whose power is that of their
# own level.
.PHONY: handoff-power
handoff-power:
	@mkdir -p $(HANDOFF_DIR); status=0; for level in eq_branch redonda_eq; do for corner in slow typ; do \
	  POWER_LEVEL=$$level POWER_CORNER=$$corner POWER_OUT=$(HANDOFF_DIR)/power_$${level}_$$corner.rpt \
	    sta -no_init -exit handoff/power.tcl > $(HANDOFF_DIR)/power_$${level}_$$corner.log 2>&1 || \
	    { tail -3 $(HANDOFF_DIR)/power_$${level}_$$corner.log; status=1; }; \
	done; done; exit $$status
