# OWN SIGN-OFF CHECKS
# The flat checks read the sign-off run's netlists and parasitics, so both
# levels' signoff runs must have finished. Each sta session loads one corner,
# and every session runs even after one has failed.
CHECK_CORNERS := slow fast
CHECK_DIR := build/checks
check_sta = mkdir -p $(CHECK_DIR) && CHECK_DIR=$(CHECK_DIR) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	sta -no_init -exit checks/$(1).tcl 2>&1 | tee $(CHECK_DIR)/$(1)_$(2)_$(3).log

.PHONY: checks check-flat-timing check-clock-tree check-clock-arrival check-port-budgets \
	check-hold-area check-floorplan-budget check-scan-shift check-reset-x

checks: check-flat-timing check-clock-tree check-clock-arrival check-port-budgets \
	check-hold-area check-floorplan-budget check-scan-shift check-reset-x check-timing-model

check-flat-timing:
	@status=0; for mode in func scan_shift; do for corner in $(CHECK_CORNERS); do \
	  $(call check_sta,flat_timing,$${mode},$${corner}) || status=1; done; done; exit $$status

check-clock-tree:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_sta,clock_tree,func,$${corner}) || status=1; done; exit $$status

check-clock-arrival:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_sta,clock_arrival,func,$${corner}) || status=1; done; exit $$status

check-port-budgets:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  $(call check_sta,port_budgets,func,$${corner}) || status=1; done; exit $$status

# Hold buffers are counted by name and against the database after clock tree
# synthesis, before hold repair.
check-hold-area:
	@status=0; for level in eq_branch redonda_eq; do \
	  openroad -python -exit checks/hold_area.py $$level --odb build/$$level/final.odb \
	    --before build/$$level/cts.odb || status=1; done; exit $$status

check-floorplan-budget:
	openroad -python -exit checks/floorplan_budget.py --partition build/eq_branch/scan.odb \
	  --top build/redonda_eq/final.odb

check-scan-shift:
	python3 checks/scan_shift.py --top-netlist build/signoff/redonda_eq/layout/final.v \
	  --partition-netlist build/signoff/eq_branch/layout/final.v --out $(CHECK_DIR)/scan_shift

check-reset-x:
	python3 checks/reset_x.py --top-netlist build/redonda_eq/synth.v \
	  --partition-netlist build/eq_branch/synth.v --out $(CHECK_DIR)/reset_x

# PREVIEW BEFORE ROUTING
# Netlists and estimated parasitics from the placed databases, timed with
# ideal clocks. The figures show trends only and sign off nothing.
PREVIEW_DIR := $(CHECK_DIR)/preview
PREVIEW_ODB_eq_branch ?= build/eq_branch/placed.odb
PREVIEW_ODB_redonda_eq ?= build/redonda_eq/placed.odb
preview_env = CHECK_CLOCKS=ideal CHECK_DIR=$(PREVIEW_DIR) \
	CHECK_TOP_NETLIST=$(PREVIEW_DIR)/redonda_eq.v CHECK_PARTITION_NETLIST=$(PREVIEW_DIR)/eq_branch.v \
	CHECK_TOP_SPEF=$(PREVIEW_DIR)/redonda_eq_$(1).spef CHECK_PARTITION_SPEF=$(PREVIEW_DIR)/eq_branch_$(1).spef

.PHONY: checks-preview
checks-preview:
	@mkdir -p $(PREVIEW_DIR)
	@for entry in eq_branch:$(PREVIEW_ODB_eq_branch) redonda_eq:$(PREVIEW_ODB_redonda_eq); do \
	  level=$${entry%%:*}; for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$${entry#*:} CHECK_CORNER=$$corner CHECK_OUT=$(PREVIEW_DIR)/$$level \
	    openroad -no_init -exit checks/placed_views.tcl > $(PREVIEW_DIR)/$${level}_$$corner.log 2>&1 || \
	    { tail -5 $(PREVIEW_DIR)/$${level}_$$corner.log; exit 1; }; done; done
	@status=0; for corner in $(CHECK_CORNERS); do \
	  for check in flat_timing port_budgets; do \
	    $(call preview_env,$$corner) CHECK_MODE=func CHECK_CORNER=$$corner \
	      sta -no_init -exit checks/$$check.tcl 2>&1 | grep -E '^(flat|port budgets|u_branch|PASS|FAIL)' || status=1; \
	  done; done; exit $$status
