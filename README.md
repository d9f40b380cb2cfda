# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 with six `fakeram_256x64` SRAMs and
four candidate lanes. The core clock is gated at two levels, a region gate for each of ingest,
lanes and control and a stage gate for each register group below them.

Release 2.0 is a new base with exactly the function of release 1.2. It is laid out once, at
870 ps, and that one layout is signed off in two speed grades. Release 2.1 is the same layout with
the bench's reset sweep sized in time, so that it serves both grades, and both grades are signed
off:

| level | grade | `clk` in `func` | configuration |
| --- | --- | --- | --- |
| `maracaibo_rc` | 1.0625 GHz | 941 ps | `signoff/maracaibo_rc.toml`, the specification's limits |
| `maracaibo_rc_fast` | 1.15 GHz | 870 ps | `signoff/maracaibo_rc_fast.toml`, the same limits with the period, port budgets and SRAM power at 870 ps |

![final layout of release 2.1, the layout of 2.0](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

Release 2.1 reaches GDS in r23, the clean run of `make signoff` in a fresh clone. At both grades
`signoff run` gives **SIGNOFF PASS** in both modes, and so does `signoff run --release`, with an
empty pending list. Every own check passes at both periods. The final netlist, DEF and GDS of r23
are byte for byte those of r21 (release 2.0), so the layout figures below are the same in both
runs.

| target (the specification's) | 941 ps grade (`maracaibo_rc`) | 870 ps grade (`maracaibo_rc_fast`) |
| --- | --- | --- |
| clock at SS, 5% OCV, 28 ps setup uncertainty, 10 ps setup goal | +59.7 ps at SS, TNS 0, both modes (sign-off, extracted) | +20.0 ps at SS, TNS 0, both modes |
| hold at FF, 8 ps uncertainty, 10 ps hold goal | +12.0 ps (sign-off) | +12.0 ps |
| port budgets: coefficients, frame command, entropy-coder links | 376.4, 470.5 and 424.4 ps (40%, 50% and 45.1%) | 348.0, 435.0 and 392.4 ps |
| about 50,000 placed cells | 55,787 placed cells: 54,897 for the function and 890 spares in 89 groups, four lanes | same layout |
| 3:2 die, 54% starting utilization, die area at most 22,460 um2 | die 182.412 x 123.12 um (22,459 um2), core 178.1 x 118.8 um, 58.4% at sign-off | same layout |
| decision at most 170 cycles after a row's last coefficient | 155 cycles (bench); 154 for the 136-beat case with an idle reader (`make gate_probe`) | the same cycles |
| two coefficients a cycle (at least 1.9 reported at 16 CTUs wide) | 1.934 | 1.934 (the bench's cycles) |
| clock insertion at most 350 ps, skew at most 80 ps, at SS and FF | insertion 324.9 ps at SS and 204.6 ps at FF, skew 53.9 and 42.4 ps (own check, latest minus earliest sink) | same tree |
| clock-pin slew at typical at most 60 ps (sign-off) | 50.6 ps | 50.6 ps |
| at least 92% of flops behind clock gates | 99.40% | same |
| SLVT at most 32% of cells | 0.74% (412 cells) | same |
| idle power at most 15%, 4K30 at most 35% of full load | idle 9.2%, 4K30 26.3% of 5.810 mW (standard cells, SS, 100 C, own check) | idle 8.8%, 4K30 26.0% of 6.260 mW |
| static IR drop at most 3% per rail (2.5 and 2.71 mW for each SRAM) | 2.20% on VDD, 1.54% on VSS (sign-off) | 2.38% on VDD, 1.66% on VSS |
| signals on M1 to M7, power on M8 and M9 | held (sign-off routing) | same |
| scan shift through every chain, no unknown control output after reset | pass on all four chains with the spare flops (own checks on the final netlist) | same netlist |
| bench, coverage and mutants | every run passes on the RTL and both netlists; line 100%, branch 99.78%; mutants 27 of 30, control mutants 18 of 20 | the same: every run passes on the RTL and both netlists; line 100%, branch 99.78%; mutants 27 of 30, control mutants 18 of 20 |

Figures come from r23 (see its run record): `build/signoff/maracaibo_rc/report.json` and
`build/signoff/maracaibo_rc_fast/report.json` for the sign-offs and `build/flow/reports/` for the
own checks. `runs/signoff.csv` holds the figures that r23 recorded for both grades. The DRC deck
ran on 50 of the die's 247 windows, as `signoff` samples them, and no LVS deck exists for ASAP7
(`signoff` traces the GDS's metal to the cells' pins instead). SRAM power comes from the
fakeram's typical view only, so every figure that includes it is an estimate, and the power
ratios count standard cells only.

## How the fast grade is closed

The trial (r18) took the new base through global route at 870 ps with LVT and RVT alone. Placed
timing met 870 ps at ideal clocks (+5.9 ps), so no RTL change was made and no cycle was added:
the controller's cycles, the latency table and the lanes region's hold-off are those of 1.2.
The tree and scan stitching took about 45 ps from three cones, the controller's ratio
multiplier, the reader's pointer into the ingest unit's buffer select and the history clear.
That margin comes from SLVT instead:

- SLVT is barred from synthesis and from every repair (`*_SL` in `DONT_USE_CELLS`).
- A speed swap (`flow/speed_swap.tcl`) gives the SLVT twin to every combinational cell on the
  paths under a target slack: after the placement repair (60 ps), after the tree's repair (30 ps)
  and on the extracted routed database (20 ps). The budget is 4,000 cells, derived in the
  specification from the trial's own leakage against idle power at 941 ps, where full load is
  lower.
- The leakage recovery after routing then takes SLVT cells back to LVT, and LVT to RVT, wherever
  slack allows, and the hold ECO on extracted parasitics mends hold as in 1.1.

Both grades are judged on the one layout. The constraints read the core period from
`CORE_PERIOD`, and every port budget of the core clock is a share of it, so `func.sdc` and
`shift.sdc` serve both grades. Each sign-off configuration sets the period for its modes, and
the fast grade's design file (`build/fast/design.json`) is made by `make` with the period of
870 ps, so that its bench and power runs take it. The own checks that read the period (the
clock report with its gate-enable checks, and the power ratios) run at both periods.

Each spare group now holds a scan flop (`SDFHx1_ASAP7_75t_R`) besides its eight gates and its
tie cell. Its D and scan input are tied until used, its clock is the one that most of its
nearest registers have (a region's gated clock, or `ring_clk` beside the ring node), and it is
stitched into a chain of that clock. It is made dont_touch only after the global-route repair,
because the tree builder stops on a dont_touch sink. A register change can therefore be made in
metal. The groups are sized from the final cell density of r17's database
(`flow/spare_density.txt`), so the bins by the west pins, which fill with hold and clock buffers
after placement, get their share.

## Open items and known weaknesses

- **The reset sweep's windows rest on a bound found by reading the RTL.** The specification's
  length of the first configuration transfer after a reset (38 `clk` and 3 `ring_clk` cycles at
  the slowest alignment) was derived from the crossing's RTL step by step; no proof or
  simulation at the slowest alignment checks it. The bench runs the two clocks at one fixed phase,
  where the copy came about 56 ns after the release (r22), inside the bound of 63 to 66 ns. The
  bench prints how many trials of each sweep landed on each side of the transfer (27 to 37 for the
  ring write and 16 to 33 for the ring reset, r22) but does not fail below a count, because the
  2.1 change is held to the windows; a run with one trial on a side still passes.
- **The latency table's worst case is a sum of budgets.** The directed run of the 136-beat case
  with an idle reader measures 154 cycles, one under the bench's 155, where the table sums its
  stages to 163. No cycle was added in 2.0, so the margin of 7 cycles is unused.
- **SLVT.** The speed swap cannot run after the global-route repair: `replace_cell` on
  global-route parasitics stops the hold repair that follows (EST-0104), with or without an
  incremental route, so the routed database's swap covers those paths. The fill puts SLVT
  fillers and decaps beside SLVT cells; the decaps' leakage is counted by the power checks but
  is not chosen. The budget of 4,000 cells rests on r18's leakage per cell and r19's idle check
  on an estimated tree database; the final figures are r21's.
- **Power checks and OpenSTA.** OpenSTA's `read_vcd` takes a token that starts with `#` for a
  time stamp and stops on a vector or real whose identifier code starts with `#`. The power check
  renames such codes before reading (r20). The renaming is tested only by the runs it enabled.
- **Spare flops.** Each takes the clock that most of its nearest gated or ring registers have,
  after legalization. The floorplan check allows a flop whose clock a quarter of its 16 nearest
  registers have, so a group at the edge of the ring node may get either clock. The floorplan and
  spare checks tell a database after global routing by its guides or wires; a database whose
  routing was removed would be judged as placed. The density table that sizes the groups is r17's
  (release 1.2 at 941 ps). It stays in 2.1, whose layout is that of 2.0, and should be made again
  from r21's final database for the next base. The older floating-input case
  (`tests/cases/spares_floating.tcl`) needs a database in which an ECO has used a spare; the case
  that 2.1 adds makes its own.
- **Mutants.** Two mutants of the draw change only power, and the bench cannot see them: the lanes
  gate's enable stuck at 1 (`rc_clock_gate.v` line 9, survivor 14) and the control region's open
  condition stuck at 1 (`rc_region_gate.v` line 16, survivor 17). `make gate_probe` (in CI) fails
  on both. The control mutant at `rc_history.v` line 83 (survivor 105) is proven equivalent only
  under the controller's write order, which is assumed (`make formal`). The mutants at
  `rc_history.v` line 37 (survivor 91) and `rc_lane.v` line 26 (survivor 4) are proven unable to
  act, and `signoff` still counts both. No mutant of the draw lies in the ratio floor's lines.
- **Bench limits.** The bench sees the ratio floor only through later decisions, and which
  boundaries of the held-write sweep really held a write is not seen at the ports. Excluded,
  zero-estimate and saturated counts raise `s_bits_ready` at t + 3 or t + 4 only when no later
  decision is outstanding, and the bench never meets that case (`doc/interface.rst`).
- **Carried over.** Four compare points of the RTL-to-netlist check (`u_config_cdc` status holding
  bits) rest on random cycles. The ECO's route stopped on a pin without access (DRT-1231) in r11
  and r13, and keeping the old fillers cured it; the cause was not found. The hold ECO's margin is
  14 ps, 4 ps above the goal, and the block has not been timed flat inside a chip. One `INVx1` in
  `u_scan_reader` drives a pair bit that the broadcast never reads. Not covered by `signoff` here:
  the DRC deck ran on 50 of 247 windows, and the rules that stock blocks also break are not
  judged; ASAP7 has no LVS deck; SRAM timing and power come from typical-only views; power
  activity has no glitches; shift mode was not searched for crossings.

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

The function is unchanged by all three, and the reference model is the same. Release 1.2 then
added the ratio floor and metal revision 2 as metal ECO 1, and release 2.0 takes them into the
RTL. Release 2.0 also removes the configuration crossing's unread received-bits output, whose 133
bits each kept an `INVx1` behind an open pin of the top.

## Using it

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with SymbiYosys and Z3, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest.

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 20 minutes on 15 cores, 25 beside a layout run): the model's tests, the gate probe with the directed latency run, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants` at 941 ps and `--only lock,design,bench` at 870 ps, the flow at 870 ps through global and detailed placement with its constraint, macro and supply checks, the floorplan, spare-cell and scan-readiness check with its two bad-input runs, and `signoff run --early` of both grades on the placed database |
| `make bench` | the top-level bench through `signoff`, at both grades |
| `make gate_probe` | the region-gate probe, a bench top that aims a transfer at each gate's closing edge, and the directed run of the 136-beat case with an idle reader, which fails above 170 cycles |
| `make formal` | the equivalence proofs of the surviving mutants, each with a control that must fail |
| `make cases` | regenerates the bench cases in `tests/cases/` from their `scenario.json` with the reference model |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow`, at 870 ps |
| `make scan`, `make cts`, `make grt`, `make route`, `make vt`, `make eco`, `make final`, `make gds` | scan stitching, clock tree with timing repair, global route with repair and fill, detailed route, the speed swap and Vt swap for leakage, the hold ECO on the extracted database, the final database with its DEF, netlist and SPEF, and the GDS |
| `make signoff` | everything above from the committed files, then `signoff run` of both grades with every check in both modes, and the project's own checks |
| `make own_checks` | the own checks on the final database: scan shift, four-state reset, clock insertion, skew, slew and gate enables at both periods, gated-flop and SLVT shares, the power ratios at both periods, the spare check with its two bad-input runs, and the floorplan check on the tree's and the final database with the bad-input run of a cleared dont_touch mark |
| `make hold_buffers` | the hold buffers of the final database by class, and those of the ECO |
| `make hold_endpoints` | hold at FF endpoint by endpoint on any stage's database (`HOLD_DB`, `HOLD_PARASITICS`), for `scripts/hold_compare.py` |
| `make handoff` | the integration views into `build/handoff`, each loaded once, with the check of drivers without parasitics and its bad-input run |
| `make check_floorplan`, `make check_floorplan_bad`, `make check_floorplan_flop_bad`, `make check_floorplan_touch_bad`, `make early`, `make image` | floorplan rules with the spare cells, the same check on a database without the west quarter's spares, on one with a spare flop's clock cut and on a final database with a spare flop's dont_touch mark cleared (each must fail), early sign-off of both grades and the layout picture |
| `make check_spares`, `make check_spares_bad`, `make check_spares_floating_bad` | the spare check on the final database, and on two scratch copies that must fail: a spare flop's scan enable tied low, and a spare gate used with an input left open |
| `make compare_layout COMPARE_WITH=FOLDER`, `make compare_layout_bad` | the final netlist and DEF byte for byte, and the GDS and SPEF without their time stamps, against another run's results folder; the bad-input run moves one GDS point and must fail on the GDS alone |
| `make spare_density DENSITY_RUN=NAME` | the table of final cells per bin that sizes the spare groups, from a final database |

`build/` is a plain folder or a link to a cache folder; every result is rebuilt from the committed
files, and a stage is redone when the content of its inputs changes. The bench reads its cases
from `tests/cases/`.

## Release

Each release is named by its commit on main.

| release | commit | run | what changed |
| --- | --- | --- | --- |
| 1.0 | `84b30a0` | r13, in a fresh clone at `2078a80` | first sign-off at every target |
| 1.1 | `6ff5477` | r15, in a fresh clone at `6ff5477` | hold and setup of 10 ps or more, an ECO that adds buffers and routes clean, 102 spare cell groups, the clock budget derived again |
| 1.2 | `3dcd473` | r17, in a fresh clone at `d53c191`, hand-off at `3dcd473` | metal ECO 1 on the base layers of 1.1: the ratio floor at 0x1000 and metal revision 2 in `ID`, with spare cells and metal alone |
| 2.0 | `efb26f8` | r21, in a fresh clone at `caeb80f`, hand-off at `efb26f8` | a new base at 870 ps with 1.2's function, signed off at 941 ps; the 870 ps grade not signed off (the bench's reset sweep); SLVT by a speed swap; a scan flop in every spare group |
| 2.1 | `f3461c3` | r23, in a fresh clone at `a0dccfe`, comparison, `--release` and hand-off at `f3461c3` | the layout of 2.0, unchanged, with the reset sweep sized in time; both grades signed off; the floorplan check's dont_touch rule follows global routing; bad-input runs for a cleared dont_touch mark and a used spare with an open input |

Release 2.0 is a new base, and its commit builds it. In r21, in a fresh clone of `caeb80f` with
an empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` went from synthesis to GDS,
both sign-offs and every own check without a stop, in 126 minutes. Two commits were pulled into
the clone while the run was in its layout stages, before anything read the files they change:
`ce3ffdb` lists the fast grade's coverage and mutant runs, and `6dcce21` renames the VCD codes
that had stopped the power checks in r20. No file that a layout stage reads changed. `signoff
run --release` then gave SIGNOFF PASS at 941 ps and failed at 870 ps on the pending rows alone,
both at `6dcce21`. The first `make handoff` stopped in the SDC writer, whose safe interpreter had
no `CORE_PERIOD`. Commit `efb26f8` passes the period to it and changes nothing else, and `make
handoff` run again at `efb26f8` on the same build built and loaded every view of both grades.
Release 2.0 is therefore named by `efb26f8`, with the fast grade not signed off. The commits after
it add only the run records, `runs/signoff.csv`, the layout picture and the documents.

Release 2.1 is named by `f3461c3`. In r23, in a fresh clone of `a0dccfe` with an empty build
folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` went from synthesis to GDS, both
sign-offs and every own check without a stop, in 148 minutes, with SIGNOFF PASS at both grades.
Commit `f3461c3`, which adds only the layout comparison and its bad-input run, was then pulled
into the clone. There `make compare_layout` against r21's results folder found the final netlist
and DEF equal byte for byte and the GDS and SPEF equal but for their time stamps, and its
bad-input run failed on the GDS alone. `signoff run --release` gave SIGNOFF PASS at both grades
with an empty pending list, and `make handoff` built and loaded every view of both grades. The
commits after `f3461c3` add only the run records and the documents. The layout picture is r21's,
which is the same layout.

Release 1.2 is metal ECO 1 on the final database of 1.1. Its patches, ECO script and sign-off
configuration are not on main any more: a checkout of `3dcd473` rebuilds 1.1 and 1.2 with `make
signoff`, as r17 did. Releases 1.0 and 1.1 are rebuilt from their own commits in the same way.

The views for chip integration are not committed. `make signoff` followed by `make handoff`
rebuilds them into `build/handoff`: the GDS, an abstract LEF, Liberty models in `func` at SS and FF,
the final netlist, SPEF for each corner, and one SDC for each mode and grade
(`maracaibo_rc_func.sdc` and `maracaibo_rc_shift.sdc` at 941 ps, `maracaibo_rc_fast_func.sdc` and
`maracaibo_rc_fast_shift.sdc` at 870 ps). Every view but the SDC serves both grades. Their use is
described in `doc/integration.rst`.

The SS and FF load checks also take every driver (cell output or input port) that the SPEF leaves
without parasitics and fail unless it is a tie cell output or drives nothing (no net, or a net
without loads). The set is computed in STA and must equal the list of
`report_parasitic_annotation`, and a partially annotated driver fails unless it is a tie cell.
On r21's database 839 drivers have no parasitics at either corner, and every one is accepted
(1,076 on r15's):

| class | cell | drivers |
| --- | --- | --- |
| no net | outputs of the 712 spare gates (the spares' tie nets are routed and annotated) | 712 |
| tie cell output | `TIELOx1_ASAP7_75t_R` (19 in `u_broadcast`, 8 in `u_scan_reader`) | 27 |
| net without loads | `fakeram_256x64` read data of the two history banks, 48 bits each | 96 |
| net without loads | `INVx1_ASAP7_75t_R` in `u_scan_reader` | 1 |
| net without loads | input port `s_coef_tuser[0]`, `[6]` and `[7]` | 3 |

`make handoff_check_bad`, which `make handoff` runs as well, removes one signal net from the SS
SPEF (the first net with a plain name, a driving cell other than a tie cell and at least one
load, written by `scripts/spef_drop_net.tcl` into the build folder) and passes only when the check
rejects that net's driver.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, the gate probe, the latency probe, the simulation models of the SRAM and clock gate, and the pending list |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated bench cases (`tests/cases/`), the bad-input scripts of the floorplan and spare checks, the model's tests, scan and reset-check benches |
| `formal/` | the mutant proofs |
| `constraints/` | `func.sdc` and `shift.sdc`, which read the core period |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages, the speed swap, the spare density table and the hand-off scripts |
| `scripts/` | own checks of what `signoff` does not measure, and the trial's path report by unit |
| `signoff/` | the sign-off configurations of both grades and their shared part, the hold ECO's frozen check, and the locked limits |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, review and integration notes |
