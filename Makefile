CORES ?= $(shell nproc)
CMAKE_BUILD := build/cmake

.PHONY: all engine test test-unit decks-reduced drc-compare-reduced replay-reduced held-failure-reduced \
	rule-check-reduced faults faults-draw stock-reduced stock-full start-full signoff-start-full \
	signoff-start-reduced recover-full recover-full-all bench full full-vecunit full-vecunit9 full-lsu model \
	reset-domains-lsu reset-domains-vecunit clean-cmake

all: engine

# engine and tests
engine:
	cmake -S . -B $(CMAKE_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(CMAKE_BUILD) -j $(CORES)

test-unit: engine
	tests/run_tests.sh $(CMAKE_BUILD) -LE block

# Independent tests run side by side, packed by their PROCESSORS property.
TEST_JOBS ?= $(CORES)

test: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -j $(TEST_JOBS) -LE '^(decks|routed|held_failure|drc_compare|rule_check)$$'

# signoff's drc, lvs and equiv on the reduced result that make test left
decks-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L decks -FS e2e_run

# whole-die DRC of the result that make test left against its start, and of a copy with a planted fault
drc-compare-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L drc_compare -FS e2e_run

# the change list of the run that make test left, replayed with its detailed route
replay-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L routed -FS e2e_run

# runs whose held route meets a pin that held wires cover
held-failure-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L held_failure

# runs whose held route meets a rule check that adds a marker or cannot be judged
rule-check-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -j $(TEST_JOBS) -L rule_check

# planted faults: run the table, or append COUNT rows of KIND (engine, tcl, constraints)
COUNT ?= 1
faults: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L faults

faults-draw:
	scripts/draw_faults.py $(KIND) $(COUNT)

# stock results, kept by the content of their inputs
stock-reduced:
	flow/stock.sh vecunit_reduced $(CORES)

stock-full:
	flow/stock.sh vecunit $(CORES)

signoff-start-full: stock-full
	signoff run signoff/vecunit.toml --out build/signoff-start-vecunit

signoff-start-reduced: stock-reduced
	signoff run signoff/vecunit_reduced.toml --out build/signoff-start-vecunit_reduced

bench:
	signoff run signoff/vecunit.toml --only design,bench --out build/signoff-bench

# Full-size results of one block: stock flow, start record, the tool with swaps only and with every
# edit after the null ECO, the result's DRC against the start over the whole die, gate simulation of
# the result and its replay, each stage kept by the content of its inputs under build/full/DESIGN
# (scripts/full_block.py).
full-vecunit full-vecunit9 full-lsu: engine
	scripts/full_block.py $(@:full-%=%) --cores $(CORES)

# The stages of the eight-lane vector unit alone
start-full: engine
	scripts/full_block.py vecunit --cores $(CORES) --only stock start

recover-full: engine
	scripts/full_block.py vecunit --cores $(CORES) --only stock swap

recover-full-all: engine
	scripts/full_block.py vecunit --cores $(CORES) --only stock all

# Every full-size result from committed files. With make -j3 the three blocks run side by side, and
# the vector units' routes and six-session stages still run one at a time under full_block.py's lock.
full: full-vecunit full-vecunit9 full-lsu

# reset domains of the load-store unit's port registers, on the synthesized netlist of its stock run
reset-domains-lsu:
	scripts/reset_domains.py build/stock-lsu/results/asap7/lsu/base/1_2_yosys.v

# reset domains of the vector unit's port registers and SRAM pins, on the synthesized netlists of the
# stock runs of all three builds. Each build is checked even when an earlier one fails.
reset-domains-vecunit:
	@status=0; \
	for design in vecunit vecunit9 vecunit_reduced; do \
	  scripts/reset_domains.py build/stock-$$design/results/asap7/$$design/base/1_2_yosys.v || status=1; \
	done; \
	exit $$status

# ordering models of the load-store unit, outside CI
model:
	model/check.sh build/model

clean-cmake:
	rm -rf $(CMAKE_BUILD)
