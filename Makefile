SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 4
export QT_QPA_PLATFORM ?= offscreen
LEVELS := $(foreach level,eq_branch redonda_eq,$(if $(wildcard rtl/$(level).sv),$(level)))

.PHONY: all
all: $(addprefix check-,$(LEVELS))

# ORFS AND OWN STAGES
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES)
synth_results = build/$(1)/results/ihp-sg13g2/$(1)/base
design_files = $(shell $(call orfs,$(1)) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
run_tcl = BUILD_DIR=build/$(1) $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# A stage runs again only when the content of its inputs changes. The hash of
# the inputs is kept beside the output, and the next stage hashes that file.
# $(call stage,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).hash; \
	  start=$$(date +%s); \
	  $(3) || exit 1; \
	  echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(1).hash; \
	fi
endef

STAGE_SCRIPTS = flow/util.tcl

# PARTITION
.PHONY: synth-eq_branch floorplan-eq_branch scan-eq_branch pdn-eq_branch place-eq_branch

synth-eq_branch:
	$(call stage,$(call synth_results,eq_branch)/1_synth.odb,\
	  $(call design_files,eq_branch) flow/eq_branch/config.mk,\
	  $(call orfs,eq_branch) clean_synth && $(call orfs,eq_branch) synth && \
	  cp $(call synth_results,eq_branch)/1_2_yosys.v build/eq_branch/synth.v)

# The partition's outline is fixed since RTL freeze, so its floorplan no
# longer needs the top's cell area.
floorplan-eq_branch: synth-eq_branch
	$(call stage,build/eq_branch/floorplan.odb,\
	  $(call synth_results,eq_branch)/1_synth.odb.hash \
	  flow/eq_branch/floorplan.tcl $(STAGE_SCRIPTS) constraints/eq_branch.sdc,\
	  $(call run_tcl,eq_branch,flow/eq_branch/floorplan.tcl))

scan-eq_branch: floorplan-eq_branch
	$(call stage,build/eq_branch/scan.odb,\
	  build/eq_branch/floorplan.odb.hash flow/scan.tcl $(STAGE_SCRIPTS) constraints/eq_branch.sdc,\
	  $(call run_tcl,eq_branch,flow/scan.tcl))

pdn-eq_branch: scan-eq_branch
	$(call stage,build/eq_branch/pdn.odb,\
	  build/eq_branch/scan.odb.hash flow/eq_branch/pdn.tcl $(STAGE_SCRIPTS) constraints/eq_branch.sdc,\
	  $(call run_tcl,eq_branch,flow/eq_branch/pdn.tcl))

place-eq_branch: pdn-eq_branch
	$(call stage,build/eq_branch/placed.odb,\
	  build/eq_branch/pdn.odb.hash flow/place.tcl flow/stitch_chains.tcl $(STAGE_SCRIPTS) constraints/eq_branch.sdc,\
	  $(call run_tcl,eq_branch,flow/place.tcl))
	$(call stage,build/eq_branch/reports/placed_timing.rpt,\
	  build/eq_branch/placed.odb.hash flow/report_placed.tcl $(STAGE_SCRIPTS) constraints/eq_branch.sdc,\
	  $(call run_tcl,eq_branch,flow/report_placed.tcl))

# TOP
.PHONY: synth-redonda_eq area-redonda_eq floorplan-redonda_eq scan-redonda_eq pdn-redonda_eq place-redonda_eq

# Synthesis reads the partition's RTL as a black box and none of its views.
top_netlist = $(call synth_results,redonda_eq)/1_2_yosys.v
synth-redonda_eq:
	$(call stage,$(top_netlist),\
	  $(call design_files,redonda_eq) flow/redonda_eq/config.mk flow/redonda_eq/netlist.sh,\
	  $(call orfs,redonda_eq) PARTITION_VIEWS= clean_synth && \
	  $(call orfs,redonda_eq) PARTITION_VIEWS= $(top_netlist) && \
	  flow/redonda_eq/netlist.sh $(call synth_results,redonda_eq) build/redonda_eq)

# The top's cell area after netlist cleanup and scan replacement, with the
# partitions left empty.
area-redonda_eq: synth-redonda_eq
	$(call stage,build/redonda_eq/netlist_area.txt,\
	  $(top_netlist).hash flow/redonda_eq/netlist_area.tcl $(STAGE_SCRIPTS),\
	  $(call run_tcl,redonda_eq,flow/redonda_eq/netlist_area.tcl) PARTITION_VIEWS=)

floorplan-redonda_eq: synth-redonda_eq views-eq_branch
	$(call stage,build/redonda_eq/floorplan.odb,\
	  $(top_netlist).hash build/eq_branch/views/eq_branch.lef \
	  flow/redonda_eq/floorplan.tcl flow/eq_branch/floorplan.tcl $(STAGE_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call orfs,redonda_eq) do-1_synth && \
	  $(call run_tcl,redonda_eq,flow/redonda_eq/floorplan.tcl))

scan-redonda_eq: floorplan-redonda_eq
	$(call stage,build/redonda_eq/scan.odb,\
	  build/redonda_eq/floorplan.odb.hash flow/scan.tcl $(STAGE_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call run_tcl,redonda_eq,flow/scan.tcl))

pdn-redonda_eq: scan-redonda_eq
	$(call stage,build/redonda_eq/pdn.odb,\
	  build/redonda_eq/scan.odb.hash flow/redonda_eq/pdn.tcl $(STAGE_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call run_tcl,redonda_eq,flow/redonda_eq/pdn.tcl))

place-redonda_eq: pdn-redonda_eq
	$(call stage,build/redonda_eq/placed.odb,\
	  build/redonda_eq/pdn.odb.hash flow/place.tcl flow/redonda_eq/place.tcl flow/stitch_chains.tcl $(STAGE_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call run_tcl,redonda_eq,flow/place.tcl))
	$(call stage,build/redonda_eq/reports/placed_timing.rpt,\
	  build/redonda_eq/placed.odb.hash flow/report_placed.tcl $(STAGE_SCRIPTS) constraints/redonda_eq.sdc,\
	  $(call run_tcl,redonda_eq,flow/report_placed.tcl))

# FLOORPLAN AND SCAN CHECK
.PHONY: check-eq_branch check-redonda_eq

check-eq_branch: place-eq_branch
	openroad -python -exit flow/check_floorplan.py eq_branch

check-redonda_eq: place-redonda_eq
	openroad -python -exit flow/check_floorplan.py redonda_eq

# CONTINUOUS INTEGRATION
# Each step stops the target on failure. A sign-off verdict of FAIL or ERROR
# exits non-zero, while OPEN and PARTIAL exit 0.
.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout

# Model tests, the bench at both levels, mutants and, since RTL freeze,
# coverage
ci-function:
	python3 -m pytest -q model
	signoff run -j $(NUM_CORES) signoff/eq_branch.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eq_branch
	signoff run -j $(NUM_CORES) signoff/redonda_eq.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_redonda_eq

# The partition placed and checked, and the early checks of both levels
ci-layout:
	$(MAKE) --no-print-directory check-eq_branch
	signoff run -j $(NUM_CORES) signoff/eq_branch.toml --early build/eq_branch/placed.odb --out build/signoff/early_eq_branch
	$(MAKE) --no-print-directory synth-redonda_eq
	signoff run -j $(NUM_CORES) signoff/redonda_eq.toml --early build/redonda_eq/synth.v --out build/signoff/early_redonda_eq

.PHONY: clean
clean:
	rm -rf build/eq_branch build/redonda_eq

# PICTURES
# The routed pictures in runs/ are written from each level's final database
# and reduced to 64 colours with ImageMagick, so that they stay small.
.PHONY: pictures
pictures: views-eq_branch views-redonda_eq
	for level in eq_branch redonda_eq; do \
	  $(call run_tcl,$$level,flow/routed_picture.tcl) && \
	  convert runs/$${level}_routed.png -colors 64 PNG8:runs/$${level}_routed.png || exit 1; done

-include flow/back_end.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/formal.mk

# SIGN-OFF
# Both levels to GDS, the sign-off command on the partition and then on the
# block, and the own checks. Every step runs even after one has failed, and
# the target fails if any did.
.PHONY: signoff
signoff: views-eq_branch views-redonda_eq
	@status=0; \
	signoff run -j $(NUM_CORES) signoff/eq_branch.toml --out build/signoff/eq_branch || status=1; \
	signoff run -j $(NUM_CORES) signoff/redonda_eq.toml --out build/signoff/redonda_eq || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
