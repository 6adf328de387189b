CORES ?= $(shell nproc)
CMAKE_BUILD := build/cmake

.PHONY: all engine test test-unit decks-reduced replay-reduced held-failure-reduced faults faults-draw stock-reduced \
	stock-full start-full signoff-start-full signoff-start-reduced recover-full recover-full-all bench full clean-cmake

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
	tests/run_tests.sh $(CMAKE_BUILD) -j $(TEST_JOBS) -LE '^(decks|routed|held_failure)$$'

# signoff's drc, lvs and equiv on the reduced result that make test left
decks-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L decks -FS e2e_run

# the change list of the run that make test left, replayed with its detailed route
replay-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L routed -FS e2e_run

# runs whose held route meets a pin that held wires cover
held-failure-reduced: engine stock-reduced
	tests/run_tests.sh $(CMAKE_BUILD) -L held_failure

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

# start record of the full-size block
start-full: stock-full
	scripts/start_record.sh vecunit

signoff-start-full: stock-full
	signoff run signoff/vecunit.toml --out build/signoff-start-vecunit

signoff-start-reduced: stock-reduced
	signoff run signoff/vecunit_reduced.toml --out build/signoff-start-vecunit_reduced

bench:
	signoff run signoff/vecunit.toml --only design,bench --out build/signoff-bench

# the tool on the full block, judged by signoff and OpenSTA as e2e_reduced is: swaps only, and
# every edit after the null ECO (measured, or taken from its cache by content)
recover-full: engine stock-full
	scripts/recover_full.py --work build/recover-vecunit

recover-full-all: engine stock-full
	scripts/recover_full.py --work build/recover-vecunit-all --edits all

# every full-size result from committed files
full: engine start-full recover-full recover-full-all

clean-cmake:
	rm -rf $(CMAKE_BUILD)
