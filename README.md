# chinook

chinook recovers standard-cell leakage on a routed, extracted ASAP7 block. It moves cells up a threshold flavor, downsizes drivers that repair left oversized, and removes buffers and hold cells that the real wires made needless. It applies the edits through OpenROAD's legalizer and router, extracts again, and writes a change list that replays, the updated block, and a report of what pinned every cell it left. A C++ engine decides the edits, and a Tcl layer runs inside OpenROAD.

The project also holds its test block, a vector unit of about 48,000 cells, as RTL taken through the stock OpenROAD-flow-scripts flow, and a reduced one-lane version that CI runs end to end.

## Build and test

The test command is:

    make test

It builds the engine (CMake, C++17, zlib), runs the stock flow on the reduced vector unit (kept under `build/stock/`, or under `$STOCK_CACHE`, keyed by the content of every input), and runs every test with ctest. `make test-unit` runs the tests that need no block. CI runs `.ci/run`, which installs the packages and calls `make test`.

OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) and signoff must be on the machine.

## Documents

| document | content |
|---|---|
| doc/chinook.rst | user guide and specification of the tool |
| doc/formats.rst | setup, export, change list, pinning report and run record formats |
| doc/design_review.rst | the design review table and the test or run that covers each row |
| doc/vecunit.rst | the vector unit's block specification |

## Status

The status below names the commit and run behind every figure.

### Met

Nothing is met yet.

### Known issues

Every missed target, failing test and part not yet built is listed here with its reason.
