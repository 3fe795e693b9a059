# MUTANT PROOFS
# Each proof rebuilds a mutant from the RTL and proves it equal to the
# original at the ports of its miter. The controls are changes that the
# ports do see, and each must fail.
FORMAL_DIR ?= build/formal

.PHONY: formal formal-controls

formal:
	python3 formal/run.py --out $(FORMAL_DIR)

formal-controls:
	python3 formal/run.py --controls --out $(FORMAL_DIR)
