ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/store
RTL   := $(wildcard $(ROOT)/rtl/store/*.v)
SIM   := $(BUILD)/obj/Vengine
TESTS := random_small random_reset collide collide_pressure uncorrectable edges edge_rate gap_end pop_damaged outside random_outside measure measure_bus \
         stash_full_delete stash_full_churn stash_full_random stash_aside_annex stash_aside_bad_tag \
         stash_vacated_move stash_vacated_reread stash_vacated_stall fill_sequential fill_strided fill_random
JOBS  ?= $(words $(TESTS))
LOGS  := $(patsubst %,$(BUILD)/test_%.log,$(TESTS))

.PHONY: all test coverage lint synth clean $(LOGS)

all: test

$(SIM): $(RTL) tb_engine.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O2 -Wall -I$(ROOT)/rtl/include --top-module engine \
		-CFLAGS "-O2 -std=c++17" -Mdir $(BUILD)/obj $(RTL) $(CURDIR)/tb_engine.cpp \
		> $(BUILD)/verilator_build.log 2>&1 || (tail -40 $(BUILD)/verilator_build.log; exit 1)

# Each test runs in its own process. A test that crashes or leaves no
# verdict counts as failed.
$(LOGS): $(BUILD)/test_%.log: $(SIM)
	-$(SIM) $* > $@ 2>&1; echo "exit $$?" >> $@

test: $(SIM)
	$(MAKE) -j$(JOBS) $(LOGS)
	@cat $(LOGS) | grep -v '^exit\|passed, .* failed$$'
	@passed=0; failed=0; \
	for t in $(TESTS); do \
		if grep -q "^PASS $$t$$" $(BUILD)/test_$$t.log && grep -q '^exit 0$$' $(BUILD)/test_$$t.log; \
		then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$t"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Line coverage of the RTL over every test, merged into coverage.dat
COV_SIM := $(BUILD)/cov/Vengine

$(COV_SIM): $(RTL) tb_engine.cpp
	mkdir -p $(BUILD)/cov
	verilator --cc --exe --build -O2 -Wall --coverage-line -I$(ROOT)/rtl/include --top-module engine \
		-CFLAGS "-O2 -std=c++17" -Mdir $(BUILD)/cov $(RTL) $(CURDIR)/tb_engine.cpp \
		> $(BUILD)/verilator_coverage_build.log 2>&1 || (tail -40 $(BUILD)/verilator_coverage_build.log; exit 1)

coverage: $(COV_SIM)
	rm -f $(BUILD)/cov/*.dat
	printf '%s\n' $(TESTS) | xargs -P$(JOBS) -I{} env COVERAGE_FILE=$(BUILD)/cov/{} sh -c '$(COV_SIM) {} > $(BUILD)/cov/{}.log 2>&1'
	verilator_coverage --write $(BUILD)/coverage.dat $(BUILD)/cov/*.dat

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl/include --top-module engine $(RTL)

synth:
	$(ROOT)/tests/unit/store/synth.sh $(BUILD)

clean:
	rm -rf $(BUILD)/obj $(LOGS)
