# Build and test targets. Every result is rebuilt from committed files.

BUILD ?= build

.PHONY: ci checks faults model full long netlist netlist-upgrade pnr seeds upgrade upgrade-seeds cdc images sim-images full-images results clean

# CI: every check once and every planted fault, side by side on one core budget
ci:
	python3 tools/checks.py $(BUILD)/ci --faults $(BUILD)/faults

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
	tools/sim_cases.sh $(BUILD)/full tests/full_cases.txt; status=$$?; \
	python3 tools/run_summary.py $(BUILD)/full --list tests/full_cases.txt; exit $$status

# DRIFT RUN OF 1.1 S, LONGER THAN THE TX FIFO CAN HIDE A SLIP (outside CI, hours)
long:
	PYTHONPATH=refmodel python3 -m mboref.gen --from-list tests/long_cases.txt --out $(BUILD)/long/cases
	TB_WALL_LIMIT=28800 TB_MEM_LIMIT_MB=24576 tools/sim_cases.sh $(BUILD)/long tests/long_cases.txt; status=$$?; \
	python3 tools/run_summary.py $(BUILD)/long --list tests/long_cases.txt; exit $$status

# NETLIST SMOKE TEST (outside CI, about 90 minutes)
netlist:
	tb/netlist/model_test.sh $(BUILD)/netlist/model
	tb/netlist/smoke.sh $(BUILD)/netlist

# THE SAME ON THE UPGRADE NETLIST (outside CI, about 100 minutes)
netlist-upgrade:
	tb/netlist/smoke.sh $(BUILD)/netlist-upgrade --image upgrade

# FULL PLACE AND ROUTE, COMMITTED SEED (outside CI)
pnr:
	flow/pnr.sh $(BUILD)/pnr

# COMMITTED SEED AND THREE OTHERS SIDE BY SIDE
seeds:
	flow/pnr_seeds.sh $(BUILD)/seeds

# UPGRADE IMAGE (outside CI)
# Synthesized and packed like the shipping image in CI, then routed on the
# committed seed and three others with the same settings.
upgrade:
	SNAPSHOT=1 flow/synth.sh $(BUILD)/upgrade
	flow/pnr.sh $(BUILD)/upgrade 1 --pack-only
	python3 flow/check_build.py $(BUILD)/upgrade

upgrade-seeds:
	SNAPSHOT=1 flow/pnr_seeds.sh $(BUILD)/upgrade-seeds

# CLOCK CROSSINGS OF THE COMMITTED SEED, BOTH IMAGES (after make seeds, upgrade-seeds)
cdc:
	python3 flow/cdc_bounds.py $(BUILD)/seeds/routed_seed1.json $(BUILD)/cdc/shipping --log $(BUILD)/seeds/pnr_seed1.log
	python3 flow/cdc_bounds.py $(BUILD)/upgrade-seeds/routed_seed1.json $(BUILD)/cdc/upgrade --log $(BUILD)/upgrade-seeds/pnr_seed1.log

# Pins, clocks and version registers of both images, and the dual-boot
# flash image, from the results of make seeds and make upgrade-seeds
images:
	python3 flow/compare_images.py $(BUILD)/seeds $(BUILD)/upgrade-seeds
	flow/flash.sh $(BUILD)/flash $(BUILD)/seeds/mbo_top_seed1.bit $(BUILD)/upgrade-seeds/mbo_top_seed1.bit

# Every case on both images, with the conflated output compared byte for byte
sim-images:
	tools/sim_cases.sh $(BUILD)/sim-images tests/ci_cases.txt --images

full-images:
	PYTHONPATH=refmodel python3 -m mboref.gen --from-list tests/full_cases.txt --out $(BUILD)/full-images/cases
	tools/sim_cases.sh $(BUILD)/full-images tests/full_cases.txt --images

# EVERYTHING FROM A CLEAN CHECKOUT
results: ci model full long netlist netlist-upgrade pnr seeds upgrade-seeds cdc images full-images

clean:
	rm -rf $(BUILD)/ci $(BUILD)/faults $(BUILD)/murphi $(BUILD)/full $(BUILD)/pnr $(BUILD)/seeds
	rm -rf $(BUILD)/cdc $(BUILD)/netlist $(BUILD)/netlist-upgrade $(BUILD)/long $(BUILD)/upgrade $(BUILD)/upgrade-seeds $(BUILD)/flash $(BUILD)/sim-images $(BUILD)/full-images
