# maracaibo-rc

maracaibo-rc is the constant-bit-rate rate controller of an HEVC encoder pipeline. It quantizes
every transform coefficient of a 32-pixel CTU row at each candidate QP offset in parallel,
estimates the coded bits from level statistics, corrects the estimate by the previous frame's
measured ratio for the same row, and picks one QP offset per row from a virtual-buffer check,
before the row's entropy pass. It is one flat block on ASAP7 at 1.0625 GHz (941 ps), with six
`fakeram_256x64` SRAMs and four candidate lanes. The core clock is gated at two levels, a
region gate for each of ingest, lanes and control and a stage gate for each register group
below them.

Release 1.2, the current part, is metal ECO 1 on the base layers of release 1.1. It floors the
history ratio that a booked count stores at 0x1000 and sets the metal revision in `ID` to 2, with
20 spare cells, one spare tie and new signal wiring, and every cell of 1.1 in its place.

![final layout of release 1.2, with the spare cells used by ECO 1 marked in green](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the
review table is `doc/design_review.rst` and the notes for chip integration are
`doc/integration.rst`.

## Targets and results

The layout of release 1.2 reaches GDS, `signoff run` gives **SIGNOFF PASS** in both modes for
release 1.2 (`signoff/maracaibo_rc_eco1.toml`) and for its base, release 1.1
(`signoff/maracaibo_rc.toml`), and every own check passes on both (r17, the clean run of release
1.2). Every target of the specification is met, with the hold and setup goals of 10 ps. The
figures below are those of release 1.2.

| target (the specification's) | measured | run |
| --- | --- | --- |
| clock 941 ps at SS, 5% OCV, 28 ps setup uncertainty, 10 ps setup goal | setup +20.3 ps at SS, TNS 0, both modes (sign-off, extracted) | r17 |
| hold at FF, 8 ps uncertainty, 10 ps hold goal | +14.1 ps (sign-off); no endpoint under 10 ps in the comparison with the base, the worst move -4.5 ps | r17 |
| metal-only ECO on the base layers of 1.1 | no cell added, removed, resized or moved; base layers, clock tree, pins, outline and the wires on V7 to M9 kept (sign-off `frozen`) | r17 |
| about 50,000 placed cells | 55,434 placed cells: 54,516 for the function and 918 spares, four lanes | r17 |
| spare cells, about 1 to 2% of the cells, spread with the logic | 918 cells in 102 groups; ECO 1 used 20 and one tie in 7 groups, and every tile of logic keeps a free NAND2 and NOR2 within 15.4 um (spare check) | r17 |
| 3:2 die, 54% starting utilization, die area at most 22,460 um2 | die 182.412 x 123.12 um (22,459 um2), core 178.1 x 118.8 um, 58.1% at sign-off | r17 |
| decision at most 170 cycles after a row's last coefficient | 155 cycles (bench, every run, also on both netlists) | r17 |
| two coefficients a cycle (at least 1.9 reported at 16 CTUs wide) | 1.934 | r17 |
| row-end drain at most 384 stall cycles a row | 384 | r03 |
| clock insertion at most 350 ps at SS, segment budget 45/48/32/160/55/10 ps | 326.7 ps, every segment of the latest sink within its budget (routed, own check) | r17 |
| clock skew at most 80 ps at SS and FF | 55.2 ps at SS, 40.1 ps at FF (own check, latest minus earliest sink) | r17 |
| clock-pin slew at typical at most 60 ps (sign-off) | 47.2 ps | r17 |
| at least 92% of flops behind clock gates | 99.44% | r17 |
| SLVT at most 32% of cells | 0% | r17 |
| idle power at most 15%, 4K30 at most 35% of full load | idle 8.0%, 4K30 25.4% of 5.598 mW (standard cells, SS, 100 C, own check) | r17 |
| static IR drop at most 3% per rail | 2.04% on VDD, 1.71% on VSS (sign-off) | r17 |
| signals on M1 to M7, power on M8 and M9 | held (sign-off routing) | r17 |
| scan shift through every chain, no unknown control output after reset | pass (own checks on the final netlist) | r17 |
| bench, coverage and mutants | every run passes on the patched RTL and both netlists; line 100%, branch 99.78%; mutants 27 of 30 in the draw, control mutants 18 of 20 | r17 |

Figures come from `make signoff` in a fresh clone (r17, at commit `d53c191`; see its run
record): `build/signoff/maracaibo_rc-eco1/report.json` for the sign-off of release 1.2,
`build/signoff/maracaibo_rc/report.json` for that of release 1.1, and `build/eco1/flow/reports/`
and `build/flow/reports/` for their own checks. `runs/signoff.csv` holds the figures that this
run recorded for both. The DRC deck ran on 50 of the die's 247 windows, as `signoff` samples them,
and no LVS deck exists for ASAP7 (`signoff` traces the GDS's metal to the cells' pins instead).
SRAM power comes from the fakeram's typical view only, so every figure that includes it is an
estimate, and the power ratios count standard cells only.

Metal ECO 1 is a script on the final database of release 1.1 (`eco/eco1.tcl`). Its RTL, model
and bench changes are patches in `eco/`, which `make` applies to a copy in `build/eco1/src`, so
the base's sources stay as they are and `make` rebuilds release 1.1 exactly (r17's netlist and
DEF equal r15's byte for byte). The copy's RTL through the base's synthesis script is the
reference of equivalence. The change itself is a hand-written gate list in the spare masters
(`eco/eco1_gates.tcl`), because synthesis maps it to masters that no spare group holds. The
script finds every net by query, takes the nearest free spare of a fitting master for each gate,
rewires only the chosen spares and their tie nets, destroys the wires of the 60 nets whose pins
changed and routes them again, and keeps fill and every cell. The router also reshaped 11 clock
root nets that it was not given, which moved insertion by 0.1 ps at most, and `make
eco1_compare` compares hold at FF endpoint by endpoint and the clock report with the base's and
fails on any endpoint under the hold goal.

Hold is set in three places. The tree and global route repair hold to 10 ps on their estimates.
The leakage Vt swap on the routed database then slows most short paths. The ECO last takes every
endpoint under 14 ps on extracted parasitics and puts buffers in front of its pin, with every
placed cell locked and the fillers of the routed database kept, and reroutes only the nets that
changed. In r15 it added 35 buffers, moved no cell and rerouted 88 nets with a clean route
(`signoff run signoff/maracaibo_rc_eco.toml --only frozen`). `make hold_buffers` gives the hold
buffers by class: 1,164 in r15 against 1,116 in r13, 35 of them from the ECO.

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
- The ECO's route stopped on a pin without access (DRT-1231) in r11 and on r13's database while
  the ECO filled the whole die afresh. Keeping the old fillers cured it in r14 and r15. Why a
  changed filler beside `u_ring_node/weight0[10]` took that pin's access was not looked into, so a
  fix that changes the neighbours of other cells may meet it again.
- The hold margin of 14 ps in the ECO is 4 ps above the goal, from the gap between the flow and
  sign-off on one port path in r13. The block has not been timed flat inside a chip.
- ECO 1 used 20 spare cells and the tie of group 25: 17 cells in groups 69, 70, 77, 78, 79 and 80
  around the divider and the history's write path, and three in group 25 inside the ring node. 796
  spares are left, 95 groups are whole, and 98 keep a free NAND2 and a free NOR2. The nearest
  free NAND2 and NOR2 are now farthest from the logic east of the divider (15.4 um, against 10.8
  um before). The spares hold no flop or clock gate, so a change that needs a register needs a
  new base. On the final database the bin at the west pins holds 1,203 cells for its one group
  (2.3 times the average), because 368 hold and clock buffers join it after placement.
- ECO 1's route reshaped 11 clock root and branch nets with the non-default rule that the ECO did
  not touch. Insertion moved by 0.1 ps at most, so the fallback of routing with the other wires
  held as special nets was not built. The address and write-enable pins of history bank 0, whose
  paths ECO 1 did not change, lost up to 4.5 ps of hold (to 26.5 ps). The cause was not looked
  into.
- The first route of ECO 1 in r16 ended clean and the script then stopped on a Tcl error
  (`invalid command name "access,"`) that could not be placed. The script now writes the
  database as soon as the route ends, and the error did not come back in r16's second run or in
  r17.
- ECO 1's bench sees the floor only through later decisions. Whether a frame start met a divide
  in flight, and which boundaries of the held-write sweep really held a write, is not seen at the
  ports. No mutant of the signed-off draw lies in the lines that ECO 1 changes. Excluded,
  zero-estimate and saturated counts raise `s_bits_ready` after 7 cycles in both releases, where
  the interface gives 3 or 4 at the earliest, so the bench checks only the lower bound.
- The thirteen inverters that drove the ratio bits 12:0 before ECO 1 stay in place with their
  inputs on their old nets and drive nothing.
- The model's own notes (`model/README.rst`) describe the base's cases. The case keys and the
  size limit that ECO 1's patch adds to the generator are described only in the patch.
- 133 `INVx1_ASAP7_75t_R` cells in `u_config_cdc` drive `config_received` bits that nothing
  reads (seen by the hand-off check of drivers without parasitics). Why synthesis keeps them was
  not looked into.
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
| `make ci` | the test command that CI runs (about 17 minutes on 15 cores): the model's tests, the gate probe, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its constraint, macro and supply checks, the floorplan, spare-cell and scan-readiness check with its bad-input run, `signoff run --early` on the placed database, and ECO 1's copy with its model tests and `signoff run --only lock,design,bench` |
| `make bench` | the top-level bench through `signoff` |
| `make gate_probe` | the region-gate probe: a bench top that aims a transfer at each gate's closing edge |
| `make formal` | the equivalence proofs of the surviving mutants, each with a control that must fail |
| `make cases` | regenerates the bench cases in `tests/cases/` from their `scenario.json` with the reference model |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow` |
| `make scan`, `make cts`, `make grt`, `make route`, `make vt`, `make eco`, `make final`, `make gds` | scan stitching, clock tree with timing repair, global route with repair and fill, detailed route, the Vt swap for leakage, the hold ECO on the extracted database, the final database with its DEF, netlist and SPEF, and the GDS |
| `make signoff` | everything above from the committed files, then `signoff run signoff/maracaibo_rc.toml` with every check in both modes and the project's own checks, then the same for ECO 1 (`make eco1_signoff`) |
| `make own_checks` | the own checks on the final database: scan shift, four-state reset, clock insertion, skew and slew, gated-flop and SLVT shares, and the power ratios |
| `make hold_buffers` | the hold buffers of the final database by class, and those of the ECO |
| `make hold_endpoints` | hold at FF endpoint by endpoint on any stage's database (`HOLD_DB`, `HOLD_PARASITICS`), for `scripts/hold_compare.py` |
| `make handoff` | the integration views of release 1.1 into `build/handoff` and of release 1.2 into `build/eco1/views/handoff`, each loaded once, with the check of drivers without parasitics and its bad-input run, and the check that release 1.2's LEF has the base's outline and pins with its bad-input run |
| `make eco1_src`, `make eco1_synth` | ECO 1's copy of the sources with the patches of `eco/` applied and its cases generated, and its synthesis with the base's script |
| `make eco1`, `make eco1_gds` | metal ECO 1 on the base's final database: the spare rewiring and route, the final database with its DEF, netlist and SPEF, and the GDS, in `build/eco1/flow` |
| `make eco1_signoff` | `signoff run signoff/maracaibo_rc_eco1.toml` on ECO 1, then ECO 1's own checks (`make eco1_own_checks`): the comparison with the base and its bad-input run, scan shift, four-state reset, gated-flop and SLVT shares, power ratios with ECO 1's bench, and the spare check with its bad-input run |
| `make eco1_compare` | hold at FF endpoint by endpoint and the clock report against the base's, and the nets touched against the nets rerouted |
| `make eco1_image` | the layout picture with the spare cells used by ECO 1 marked |
| `make check_floorplan`, `make check_floorplan_bad`, `make early`, `make image` | floorplan rules with the spare cells, the same check on a database without the west quarter's spares (must fail), early sign-off and the layout picture |

`build/` is a plain folder or a link to a cache folder; every result is rebuilt from the committed
files, and a stage is redone when the content of its inputs changes.

## Release

Each release is named by its commit on main.

| release | commit | run | what changed |
| --- | --- | --- | --- |
| 1.0 | `84b30a0` | r13, in a fresh clone at `2078a80` | first sign-off at every target |
| 1.1 | `6ff5477` | r15, in a fresh clone at `6ff5477` | hold and setup of 10 ps or more, an ECO that adds buffers and routes clean, 102 spare cell groups, the clock budget derived again |
| 1.2 | `3dcd473` | r17, in a fresh clone at `d53c191`, hand-off at `3dcd473` | metal ECO 1 on the base layers of 1.1: the ratio floor at 0x1000 and metal revision 2 in `ID`, with spare cells and metal alone |

Release 1.2 is metal ECO 1 on the final database of 1.1, and its commit builds both. In r17, in
a fresh clone at `d53c191` with an empty build folder, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` went from synthesis to both GDS files without a stop, rebuilt the base's
netlist and DEF byte for byte as r15 had them, and gave SIGNOFF PASS for both configurations with
every own check passing, in 174 minutes. `signoff run --release` then gave SIGNOFF PASS for
both. The first `make handoff` built and loaded every view of both releases and passed the LEF
comparison, and then failed in that comparison's bad-input run, whose `sed` address stopped at
the first `DIRECTION` line and moved no pin. Commit `3dcd473` mends that address and changes
nothing else, and `make handoff` run again at `3dcd473` on the same build passed (see the run
record). Release 1.2 is therefore named by `3dcd473`. The base of 1.2 is the design of
`6ff5477`, which ECO 1 leaves as it is.

The design of 1.0 is that of `2078a80`, and `84b30a0` adds only its run record. The design of 1.1
is that of `6ff5477`. In r15, in a fresh clone at that commit with an empty build folder, `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` went from synthesis to GDS without a stop, gave SIGNOFF
PASS and passed every own check, in 84 minutes. `signoff run signoff/maracaibo_rc.toml --release`
then gave SIGNOFF PASS with an empty pending list, and `make handoff` built and loaded every view
(see the run record). The commits after `6ff5477` add the run records, `runs/signoff.csv`, these
documents, `make hold_endpoints` with `scripts/hold_compare.py`, and the spare cells' colour in the
layout picture, and change no stage of the flow. Each release is rebuilt by `make signoff` from a
checkout of its commit.

The views for chip integration are not committed. `make signoff` followed by `make handoff`
rebuilds them into `build/handoff`: the GDS, an abstract LEF, Liberty models in `func` at SS and FF,
the final netlist, SPEF for each corner and one SDC for each mode. Their use is described in
`doc/integration.rst`.

The SS and FF load checks also take every driver (cell output or input port) that the SPEF leaves
without parasitics and fail unless it is a tie cell output or drives nothing (no net, or a net
without loads). The set is computed in STA and must equal the list of
`report_parasitic_annotation`, and a partially annotated driver fails unless it is a tie cell. On
the r15 database 1,076 drivers have no parasitics at either corner, and every one is accepted
(260 on r13's, before the spare cells):

| class | cell | drivers |
| --- | --- | --- |
| no net | outputs of the 816 spare gates (the spares' tie nets are routed and annotated) | 816 |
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
| `signoff/` | the sign-off configurations of both releases and their shared part, the hold ECO's frozen check, the locked limits and the pending list |
| `eco/` | metal ECO 1: the RTL, model and bench patches, the gate list, the ECO script, its make rules and its own checks |
| `runs/` | the run table, run records and the layout picture |
| `doc/` | specification, interface, review and integration notes |
