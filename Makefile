# wcc: wavefront curvature corrector
# make ci        what CI runs on every landing
# make signoff   every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
JOBS ?= 4

include flow/Makefile

.PHONY: ci model-check cases bench-top bench-engine early-engine early-top signoff

model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

bench-top:
	signoff run signoff/wcc.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_wcc_function

bench-engine:
	signoff run signoff/wcc_engine.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_wcc_engine_function

early-engine: build/wcc_engine/global_place.odb
	signoff run signoff/wcc_engine.toml --early build/wcc_engine/global_place.odb -j $(JOBS) --out build/signoff/ci_wcc_engine_early

early-top: build/wcc/synth.v
	signoff run signoff/wcc.toml --early build/wcc/synth.v -j $(JOBS) --out build/signoff/ci_wcc_early

ci: model-check bench-top bench-engine flow-check early-engine early-top check-floorplan
