SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci lock bench bench-lane model-test model signoff signoff-run-lane signoff-run-top clean restamp

all: bench

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/eos_top.toml --only lock,design,bench --out build/signoff/eos_top.bench

bench-lane:
	$(SIGNOFF) run signoff/eos_lane.toml --only lock,design,bench --out build/signoff/eos_lane.bench

model-test:
	$(PYTHON) -m pytest -q model/tests

-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

ci:
	bash scripts/ci.sh

# Every level from the sources to GDS, then both sign-off runs and the own
# checks. The steps run in order with -k, so each runs whatever the one
# before gave, and the target fails if any of them failed. The top's
# final stage rebuilds the lane's views first if they are out of date.
SIGNOFF_OUT ?= build/signoff
signoff:
	$(MAKE) --no-print-directory -k -j1 lane-views top-final signoff-run-lane signoff-run-top checks-lane checks-top

signoff-run-lane:
	$(SIGNOFF) run signoff/eos_lane.toml --out $(SIGNOFF_OUT)/eos_lane

signoff-run-top:
	$(SIGNOFF) run signoff/eos_top.toml --out $(SIGNOFF_OUT)/eos_top

clean:
	rm -rf build/*

restamp:
	$(PYTHON) scripts/restamp.py
