# Build and test targets. Every result is rebuilt from committed files.

BUILD ?= build

.PHONY: ci checks faults model full pnr seeds results clean

# CI: every check once, then the planted faults
ci: checks faults

checks:
	python3 tools/checks.py $(BUILD)/ci

faults:
	python3 faults/run.py $(BUILD)/faults --baseline $(BUILD)/ci/results.json

# MURPHI MODELS (outside CI)
model:
	model/run.sh $(BUILD)/murphi

# FULL-LENGTH RUNS AT THE RATED INPUT (outside CI)
full:
	PYTHONPATH=refmodel python3 -m mboref.gen --from-list tests/full_cases.txt --out $(BUILD)/full/cases
	tools/sim_cases.sh $(BUILD)/full tests/full_cases.txt

# FULL PLACE AND ROUTE, COMMITTED SEED (outside CI)
pnr:
	flow/pnr.sh $(BUILD)/pnr

# COMMITTED SEED AND THREE OTHERS SIDE BY SIDE
seeds:
	flow/pnr_seeds.sh $(BUILD)/seeds

# EVERYTHING FROM A CLEAN CHECKOUT
results: ci model full pnr seeds

clean:
	rm -rf $(BUILD)/ci $(BUILD)/faults $(BUILD)/murphi $(BUILD)/full $(BUILD)/pnr $(BUILD)/seeds
