# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 at 1.0625 GHz (941 ps), with six
`fakeram_256x64` SRAMs and LANES_PLACEHOLDER candidate lanes.

![placed layout](runs/placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

The design is **not signed off**. The flow stops after detailed placement, and no clock tree,
routing, GDS or full sign-off run exists yet. Every open item is listed in `signoff/pending` and
in the table below.

RESULTS_TABLE_PLACEHOLDER

## Open items

OPEN_PLACEHOLDER

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan-readiness check, and `signoff run --early` on the placed database |
| `make bench` | the top-level bench through `signoff` |
| `make cases` | regenerates the bench cases in `tests/cases/` from their `scenario.json` with the reference model |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow` |
| `make check_floorplan`, `make early`, `make image` | floorplan rules, early sign-off and the layout picture on the placed database |

`build/` is a plain folder or a link to a cache folder; every result is rebuilt from the committed
files, and a stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench and the simulation models of the SRAM and clock gate |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated bench cases (`tests/cases/`), the model's tests, scan and reset-check benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, review and integration notes |
