# Coati-CLS build and test entry points. `make ci` is the test command that CI runs.

NUM_CORES ?= 8
PYTHON ?= python3
VENV := build/venv
SIGNOFF_CI := build/signoff-ci

.PHONY: all ci venv model-test bench-engine bench-top early-engine early-top assertions

all: ci

include flow/flow.mk
include scripts/signoff.mk

# PYTHON
venv: $(VENV)/stamp
$(VENV)/stamp: model/requirements.txt
	rm -rf $(VENV)
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install -q -r model/requirements.txt
	touch $@

# The model tests also rebuild every case under tests/cases and compare it with the committed files.
model-test: venv
	PYTHONPATH=model $(VENV)/bin/python -m pytest -q -p no:cacheprovider tests/model

# SIGNOFF: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
# The bench runs and mutants are independent simulations, so they take every
# core; the flow keeps its pinned thread count.
BENCH_JOBS ?= $(shell nproc)

bench-engine:
	signoff run signoff/cls_engine.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(SIGNOFF_CI)/cls_engine_bench

bench-top:
	signoff run signoff/coati_cls.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(SIGNOFF_CI)/coati_cls_bench

# The TAP crossing's and the TAP's assertions, bound into the RTL, which the bench itself may not reach.
assertions:
	ASSERTIONS_WORK=build/own/assertions bash scripts/assertions.sh

# SIGNOFF: EARLY CHECKS ON THE PLACED ENGINE AND THE STITCHED TOP
early-engine: cls_engine-place
	signoff run signoff/cls_engine.toml --early build/cls_engine/4_place.odb --out $(SIGNOFF_CI)/cls_engine_early

# The top's early run takes its stitched database, where the scan outputs
# that its constraints name are driven.
early-top: coati_cls-scan
	signoff run signoff/coati_cls.toml --early build/coati_cls/5_1_scan.odb --out $(SIGNOFF_CI)/coati_cls_early

# CI
CI_STEPS := model-test bench-engine bench-top flow-ci early-engine early-top

ci:
	ABSTRACT_FROM="repair 5_repair.odb" bash scripts/run_steps.sh $(CI_STEPS)
