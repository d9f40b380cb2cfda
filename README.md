# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 at 1.0625 GHz (941 ps), with six
`fakeram_256x64` SRAMs and four candidate lanes.

![placed layout](runs/placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

The design is **not signed off**. The flow stops after detailed placement, and no clock tree,
routing, GDS or full sign-off run exists yet. Every open item is listed in `signoff/pending` and
in the table below.

| target (the specification's) | measured | run |
| --- | --- | --- |
| clock 941 ps at SS, 5% OCV, 28 ps setup uncertainty | WNS +86.7 ps, TNS 0 after detailed placement, ideal clocks | r05 |
| hold at FF, 8 ps uncertainty | not measured (no clock tree) | |
| about 50,000 placed cells | 53,876 placed cells, four lanes | r01, r05 |
| 3:2 die, 54% starting utilization | core 178.1 x 118.8 um at 54%, 57% after placement | r05 |
| decision at most 170 cycles after a row's last coefficient | 154 cycles (bench, every run) | bench, r03 |
| two coefficients a cycle (at least 1.9 reported at 16 CTUs wide) | 1.934 | bench `workload` |
| row-end drain at most 384 stall cycles a row | 384 | r03 |
| clock insertion at most 350 ps, skew at most 80 ps | 441 ps and 64 ps at SS on a trial tree (estimate) | r04 |
| at least 92% of flops behind clock gates | 98.4% on a six-lane placed database | r04 |
| SLVT at most 32% of cells | 0% | r04 |
| idle power at most 15%, 4K30 at most 35% of full load | not measured | |
| static IR drop at most 3% per rail | not measured | |
| signals on M1 to M7, power on M8 and M9 | held by the flow settings and the floorplan check | r05 |
| bench, coverage and mutants | every run passes; coverage and mutants pass their bars | `make ci` |

The bench figures come from `signoff run --only design,bench,coverage,mutants`; the layout figures
come from `make place` at the committed RTL, with estimated placement parasitics.

## Open items

- Clock tree, routing, GDS, extraction and a whole `signoff run` do not exist yet; the pending
  list names each check that cannot run until they do.
- Clock insertion at SS is about 90 ps over its limit on the trial tree (r04). The tree's root
  sits in the middle of the die and its delay buffers double the trunk's budget, and the SRAM clock
  gates need upsizing.
- The lanes are placed as blobs, not as the horizontal stripes of the floorplan.
- The controller is the largest unit outside the lanes (about 17,000 cells), mostly its
  32-entry outstanding-decision table; a smaller table would allow five lanes at the same size.
- Five mutants survive within the bars in CI's draw (a quantizer carry bit, two bits of the ratio
  multiplier's carry-save rows, and two history-write guards). Each needs a sharper test.
- Power, IR drop, hold, the scan-shift simulation and the four-state reset check have not been run
  on a final netlist.
- RTL freeze has not been declared.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 16 minutes on 15 cores): the model's tests, `signoff run --only lock,design,bench,mutants`, the flow through global and detailed placement with its constraint, macro and supply checks, the floorplan and scan-readiness check, and `signoff run --early` on the placed database |
| `make bench` | the top-level bench through `signoff` |
| `make cases` | regenerates the bench cases in `tests/cases/` from their `scenario.json` with the reference model |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow` |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | scan stitching, clock tree with timing repair, global route with repair and fill, detailed route, the ECO on the routed and extracted database, the final database with its DEF, netlist and SPEF, and the GDS |
| `make signoff` | everything above from the committed files, then `signoff run signoff/maracaibo_rc.toml` with every check in both modes, then the project's own checks |
| `make own_checks` | the own checks on the final database: scan shift, four-state reset, clock insertion, skew and slew, gated-flop and SLVT shares, and the power ratios |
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
