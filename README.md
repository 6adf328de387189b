# chinook

chinook recovers standard-cell leakage on a routed, extracted ASAP7 block. It moves cells up a threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the real wires made needless. It applies the edits through OpenROAD's legalizer and router, extracts again, and writes a change list that replays, the updated block, and a report of what pinned every cell it left. A C++ engine (`engine/`) decides the edits, and a Tcl layer (`tcl/chinook/`, launcher `bin/chinook`) runs inside OpenROAD.

The project also holds its test block, a vector unit of about 48,000 cells (`rtl/vecunit/`), taken through the stock OpenROAD-flow-scripts flow (`flow/`), and a reduced one-lane version that CI runs end to end.

## Build and test

The test command is:

    make test

It builds the engine (CMake, C++17, zlib), runs the stock flow on the reduced vector unit, and runs every test with ctest through `tests/run_tests.sh`, which fails on any failure that `tests/known_misses.tsv` does not list and on a listed test that passes. The stock run is kept under `build/stock/` (or `$STOCK_CACHE`) in a folder named by a hash of every input's content and the tool versions, so it is redone when an input changes and never because of a date. `make test-unit` runs the tests that need no block. CI runs `.ci/run`, which installs the packages, keeps the reduced block's stock run under `/var/cache/chinook-eco/stock`, and calls `make test`.

OpenROAD, OpenSTA, Yosys, Verilator, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) and signoff must be on the machine.

Other targets: `make stock-full` runs the stock flow on the full vector unit, `make start-full` adds its start record (`scripts/start_record.sh`), and `make full` rebuilds every full-size result from committed files.

## Documents

| document | content |
|---|---|
| doc/chinook.rst | user guide and specification of the tool |
| doc/formats.rst | setup, export, change list, pinning report and run record formats |
| doc/design_review.rst | the design review table and the test or run that covers each row |
| doc/vecunit.rst | the vector unit's block specification |
| runs/ | run records: clock calibration, start records, recovery runs |

## Status

STATUS_HERE
