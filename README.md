# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 at 1.0625 GHz (941 ps), with six
`fakeram_256x64` SRAMs and four candidate lanes. The core clock is gated at two levels, a
region gate for each of ingest, lanes and control and a stage gate for each register group
below them.

![final layout](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

The layout reaches GDS, `signoff run` gives **SIGNOFF PASS** in both modes, and every own check
passes (r12, and again in r13, the clean run of release 1.0). Every target of the specification
is met. Release 1.0 is signed off (see Release).

| target (the specification's) | measured | run |
| --- | --- | --- |
| clock 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup +20.1 ps at SS, TNS 0, both modes (sign-off, extracted) | r12, r13 |
| hold at FF, 8 ps uncertainty | +4.5 ps (sign-off) | r12, r13 |
| about 50,000 placed cells | 54,468 placed cells (54,242 synthesized), four lanes | r12, r13 |
| 3:2 die, 54% starting utilization, die area at most 22,460 um2 | die 182.412 x 123.12 um (22,459 um2), core 178.1 x 118.8 um, 57.7% at sign-off | r12, r13 |
| decision at most 170 cycles after a row's last coefficient | 155 cycles (bench, every run, also on both netlists) | r12, r13 |
| two coefficients a cycle (at least 1.9 reported at 16 CTUs wide) | 1.934 | r12, r13 |
| row-end drain at most 384 stall cycles a row | 384 | r03 |
| clock insertion at most 350 ps at SS | 329.2 ps (routed, own check) | r12, r13 |
| clock skew at most 80 ps at SS and FF | 58.6 ps at SS, 43.4 ps at FF (own check, latest minus earliest sink) | r12, r13 |
| clock-pin slew at typical at most 60 ps (sign-off) | 47.8 ps | r12, r13 |
| at least 92% of flops behind clock gates | 99.44% | r12, r13 |
| SLVT at most 32% of cells | 0% (16,238 cells moved from LVT to RVT: 2 for hold in the ECO, 16,236 for leakage) | r12, r13 |
| idle power at most 15%, 4K30 at most 35% of full load | idle 8.0%, 4K30 25.4% of 5.596 mW (standard cells, SS, 100 C, own check) | r12, r13 |
| static IR drop at most 3% per rail | 2.03% on VDD, 1.71% on VSS (sign-off) | r12, r13 |
| signals on M1 to M7, power on M8 and M9 | held (sign-off routing) | r12, r13 |
| scan shift through every chain, no unknown control output after reset | pass (own checks on the final netlist) | r12, r13 |
| bench, coverage and mutants | every run passes on RTL and both netlists; line 100%, branch 99.78%; mutants 27 of 30 in the draw, control mutants 18 of 20 | r12, r13, `make ci` |

Figures come from `make signoff` in a fresh clone (r12, at commit `8177d52`; see its run record):
`build/signoff/maracaibo_rc/report.json` for the sign-off and `build/flow/reports/` for the own
checks. `runs/signoff.csv` holds the figures that this run recorded. r13, the uninterrupted clean
run at commit `2078a80`, gave every figure again: its netlists and DEF equal r12's byte for byte,
and its sign-off matched the recorded figures. The DRC deck ran on 50 of
the die's 247 windows, as `signoff` samples them, and no LVS deck exists for ASAP7 (`signoff`
traces the GDS's metal to the cells' pins instead). SRAM power comes from the fakeram's typical
view only, so every figure that includes it is an estimate, and the power ratios count standard
cells only.

## Open items and known weaknesses

- Two mutants of the draw change only power, and the bench cannot see them: the lanes gate's
  enable stuck at 1 (`rc_clock_gate.v` line 9, survivor 14) and the control region's open
  condition stuck at 1 (`rc_region_gate.v` line 16, survivor 17). `make gate_probe` (in CI) fails
  on both, since it checks each gate's open cycles against the bench; `signoff`'s mutant run does
  not include it.
- The control mutant at `rc_history.v` line 83 (survivor 105) is proven equivalent only under the
  controller's write order, which is assumed, not proven (`make formal`, job `m105_if_ordered`, with
  a counterexample without the assumption). The controller keeps that order for 50 cycles from reset
  in a bounded check with the frame command unit, the divider and the control region gate (job
  `controller_order_bounded`). The check fails as it should when a frame may start before the
  previous frame's last decision (job `controller_order_control`). It covers cycles outside reset
  only. Its induction, with the invariants in `formal/controller_order.sv`, did not finish within 10
  minutes on Z3, so the order is not proven and the mutant stays listed.
- The control mutant at `rc_history.v` line 37 (survivor 91) is proven equivalent at the block's
  outputs, and the lane mutant at `rc_lane.v` line 26 (survivor 4) is proven unable to act once
  the frame command unit has seen a reset edge (`make formal`). `signoff` still counts both as
  survivors.
- Four compare points of the RTL-to-netlist check (`u_config_cdc` status holding bits) rest on
  20,000 random cycles rather than a proof.
- The trunk segment of the clock tree (root buffer to stage gate, region gate included) is over
  the specification's 165 ps segment budget, while the total insertion is within 350 ps.
- The ECO's buffer repair is not safe to route. In r11 and r12 its incremental detailed route
  stopped on a pin without access (DRT-1231), and a full reroute from the guides still left 77
  violations. The ECO now mends hold misses of up to 10 ps by Vt swap, with no change of
  placement or routing, and a deeper miss would still go to buffer repair.
- Hold inside the block has +4.5 ps at FF. The block has not been timed flat inside a chip,
  where the chip's clock-pin slew and edge parasitics could take a few ps of it.
- Not covered by `signoff` here: the DRC deck ran on 50 of 247 windows, and 18 rules that stock
  blocks also break are not judged; ASAP7 has no LVS deck; SRAM timing and power come from
  typical-only views; power activity has no glitches; shift mode was not searched for crossings.

## RTL freeze

The RTL was frozen at commit `cfa1780`. Three changes followed, each with its reason:

- Region clock gates for ingest, lanes and control, with holding registers on the input links
  and read bursts in the reader, because idle and 4K30 power missed their ratios on run B
  (r07). The plan was reviewed before the RTL (`doc/design_review.rst`, DR-13 to DR-22).
- The decision's valid register moved to the root clock, because the gate-level bench on the
  synthesized netlist found `m_dec_valid` high in the second cycle of reset with random
  power-up values (r10).
- The control region opens on the count pin's valid instead of the count transfer, because that
  path was the block's worst at sign-off (+7.6 ps at SS, r10).

The function is unchanged by all three, and the reference model is the same.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with SymbiYosys and Z3, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 15 minutes on 15 cores): the model's tests, the gate probe, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its constraint, macro and supply checks, the floorplan and scan-readiness check, and `signoff run --early` on the placed database |
| `make bench` | the top-level bench through `signoff` |
| `make gate_probe` | the region-gate probe: a bench top that aims a transfer at each gate's closing edge |
| `make formal` | the equivalence proofs of the surviving mutants, each with a control that must fail |
| `make cases` | regenerates the bench cases in `tests/cases/` from their `scenario.json` with the reference model |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow` |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make vt`, `make final`, `make gds` | scan stitching, clock tree with timing repair, global route with repair and fill, detailed route, the ECO on the routed and extracted database, the Vt swap for leakage, the final database with its DEF, netlist and SPEF, and the GDS |
| `make signoff` | everything above from the committed files, then `signoff run signoff/maracaibo_rc.toml` with every check in both modes, then the project's own checks |
| `make own_checks` | the own checks on the final database: scan shift, four-state reset, clock insertion, skew and slew, gated-flop and SLVT shares, and the power ratios |
| `make hold_buffers` | the hold buffers of the final database by class |
| `make handoff` | the integration views from the final database into `build/handoff`, each loaded once, with the check of drivers without parasitics and its bad-input run |
| `make check_floorplan`, `make early`, `make image` | floorplan rules, early sign-off and the layout picture |

`build/` is a plain folder or a link to a cache folder; every result is rebuilt from the committed
files, and a stage is redone when the content of its inputs changes.

## Release

Release 1.0 is the commit tagged `v1.0`. Its run is r13 (see its run record): in a fresh clone at
commit `2078a80` with an empty build folder, `make signoff THREADS=8` went from synthesis to GDS,
gave SIGNOFF PASS with 29 checks, the record check against `runs/signoff.csv` included, and
passed every own check, in 77 minutes. `signoff run signoff/maracaibo_rc.toml --release` then gave
SIGNOFF PASS with 29 checks and an empty pending list in 13 minutes, and `make handoff` built and
loaded every view. The commits between `2078a80` and the tag change only `runs/`, this README
and `doc/integration.rst`.

The views for chip integration are not committed. `make signoff` followed by `make handoff`
rebuilds them into `build/handoff`: the GDS, an abstract LEF, Liberty models in `func` at SS and FF,
the final netlist, SPEF for each corner and one SDC for each mode. Their use is described in
`doc/integration.rst`.

The SS and FF load checks also take every driver (cell output or input port) that the SPEF leaves
without parasitics and fail unless it is a tie cell output or drives nothing (no net, or a net
without loads). The set is computed in STA and must equal the list of
`report_parasitic_annotation`, and a partially annotated driver fails unless it is a tie cell. On
the r13 database 260 drivers have no parasitics at either corner, and every one is accepted:

| class | cell | drivers |
| --- | --- | --- |
| tie cell output | `TIELOx1_ASAP7_75t_R` (19 in `u_broadcast`, 8 in `u_scan_reader`) | 27 |
| net without loads | `INVx1_ASAP7_75t_R` (133 in `u_config_cdc`, 1 in `u_scan_reader`) | 134 |
| net without loads | `fakeram_256x64` read data of the two history banks, 48 bits each | 96 |
| net without loads | input port `s_coef_tuser[0]`, `[6]` and `[7]` | 3 |

`make handoff_check_bad`, which `make handoff` runs as well, removes one signal net from the SS
SPEF (the first net with a plain name, a driving cell other than a tie cell and at least one
load, written by `scripts/spef_drop_net.tcl` into the build folder) and passes only when the check rejects that
net's driver.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, the gate probe and the simulation models of the SRAM and clock gate |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated bench cases (`tests/cases/`), the model's tests, scan and reset-check benches |
| `formal/` | the mutant proofs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the hand-off scripts |
| `scripts/` | own checks of what `signoff` does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, review and integration notes |
