# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 at 1.0625 GHz (941 ps), with six
`fakeram_256x64` SRAMs and four candidate lanes.

![final layout](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

The layout reaches GDS, and the whole `signoff run` passes in both modes (SIGNOFF PASS, run B of
r07). The design is **not yet accepted** against every target of the specification, because three
of the project's own checks miss: idle and 4K30 power against full load, and clock skew at SS.
Each miss is listed in `signoff/pending` with its figure.

| target (the specification's) | measured | run |
| --- | --- | --- |
| clock 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup +25.9 ps at SS, TNS 0, both modes (sign-off, extracted) | r07 B |
| hold at FF, 8 ps uncertainty | +5.5 ps (sign-off) | r07 B |
| about 50,000 placed cells | 57,109 placed cells (54,067 synthesized), four lanes | r07 B |
| 3:2 die, 54% starting utilization | core 178.1 x 118.8 um at 54%, 59% at sign-off | r07 B |
| decision at most 170 cycles after a row's last coefficient | 153 cycles (bench, every run, also on the final netlist) | sign-off |
| two coefficients a cycle (at least 1.9 reported at 16 CTUs wide) | 1.934 | sign-off |
| row-end drain at most 384 stall cycles a row | 384 | r03 |
| clock insertion at most 350 ps at SS | 304.3 ps (routed, own check) | r07 B |
| clock skew at most 80 ps at SS and FF | **88.6 ps at SS (miss)**, 59.9 ps at FF (own check, latest minus earliest sink) | r07 B |
| clock-pin slew at typical at most 60 ps (sign-off) | 53.1 ps | r07 B |
| at least 92% of flops behind clock gates | 98.21% | r07 B |
| SLVT at most 32% of cells | 0% | r07 B |
| idle power at most 15%, 4K30 at most 35% of full load | **idle 30.5% (miss)**, **4K30 42.4% (miss)** of 6.847 mW (standard cells, SS, 100 C) | r07 B |
| static IR drop at most 3% per rail | 2.42% (sign-off) | r07 B |
| signals on M1 to M7, power on M8 and M9 | held (sign-off routing) | r07 B |
| scan shift through every chain, no unknown control output after reset | pass (own checks on the final netlist) | r07 B |
| bench, coverage and mutants | every run passes; line 99.8%, branch 99.6%; mutants 30 of 30 in the draw, control mutants 18 of 20 | sign-off, `make ci` |

Figures come from `make signoff` at the committed files (`build/signoff/maracaibo_rc/report.json`
and `build/flow/reports/`); `runs/signoff.csv` holds the recorded sign-off figures. The DRC deck
ran on 50 of the die's 247 windows, as `signoff` samples them, and no LVS deck exists for ASAP7
(`signoff` traces the GDS's metal to the cells' pins instead).

## RTL freeze

The RTL is frozen at commit `cfa1780` (the last change to `rtl/`). Coverage runs in CI with the
bench and mutants. Later RTL changes need a reason from a report, a review or a failing test. One
such reason is open: the power ratios (r07) call for a clock gate at the root of the core tree,
closed while no row is in flight, since the tree above the existing gates is about 70% of idle
power.

## Open items

- Idle and 4K30 power miss their ratios (above). The fix is the RTL change named under RTL freeze.
- Clock skew at SS is 88.6 ps. The slowest sinks sit behind clock gates that the tree stage split
  for slew, which added loads to their leaf buffers (trunk 212.5 ps against 165). The leaf buffers
  need resizing or the split gates a leaf of their own.
- Two control mutants survive (`rc_history.v` lines 37 and 83). We believe both are equivalent
  (no port-visible difference is possible), but this is an argument, not a proof.
- Four compare points of the RTL check (`u_config_cdc` status bits) rest on 20,000 random cycles
  rather than a proof.
- The lanes are placed as blobs, not as the horizontal stripes of the floorplan.
- The controller is the largest unit outside the lanes (about 17,000 cells), mostly its
  32-entry outstanding-decision table.
- Setup margin at SS is 25.9 ps. The worst paths are in the controller, launched by scan flops
  (SDFHx1) with slow outputs.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 16 minutes on 15 cores): the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its constraint, macro and supply checks, the floorplan and scan-readiness check, and `signoff run --early` on the placed database |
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
