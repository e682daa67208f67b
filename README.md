# Pollux-THP

Pollux-THP is the dual-lane forward-channel transmit datapath of an automotive
camera serializer: for each lane an AXI4-Stream framer, an RS(544,514) encoder
over GF(2^10), a four-codeword interleaver through SRAM, a PAM-16 mapper and a
Tomlinson-Harashima precoder with `TAPS` = 20 feedback taps that arrive from
the back-channel receiver. It is hardened as one flat ASAP7 block,
`pollux_thp`, at 800 MHz, with eight 256x64 SRAMs.

![Routed layout of run 16, release 1.1, one colour per unit, SRAMs in grey](doc/layout_small.png)

Lane 0 lies above and lane 1 below, with the SRAM rows on the north and south
edges, the precoders in the east and the register block in the north-east
corner. `doc/final_layout.png` draws the same routed database larger, with
the M8/M9 supply mesh, the 27 spare-cell islands boxed in magenta and a key
to the units (`make picture`).

## Targets and results

The figures come from run 18 (`runs/18-release-1.2.rst`): one
`make RECORD=1 signoff` from a fresh clone at commit `88ec977`, in a new
build folder at 8 threads. It rebuilt release 1.1 and then made metal
revision 1 on its final database, and signed off both. Each configuration
gave `SIGNOFF PASS` with `signoff/pending` empty (`pollux_thp`: 28 checks
passed and six not applicable; `pollux_thp_metal1`: 29 passed and five not
applicable), and every own check, the scan simulation and the stepping's
planted spare faults passed. `make release-check` on the same build passed
the release bars of both. Run 18 rebuilt run 14's and run 16's release 1.1
layout exactly, so the detail in `runs/14-release-1.1.rst` holds for it.
SRAM power and timing rest on the abstract, typical-only model and are
estimates.

| Target | Limit | Release 1.1 | Metal revision 1 | Source |
|---|---|---|---|---|
| Payload rate, slower lane | at least 3,020 Mb/s | 3,022.06 Mb/s | 3,022.06 Mb/s | bench `+test=workload` (FIGURE `payload_mbps`) |
| Bench, twelve runs, RTL and netlists | all pass | all pass | all pass, with the saturation runs | `signoff` bench, gatesim |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; of the four survivors, 106 is killed and 0, 102 and 107 are proved equivalent | the same draw and survivors | `signoff` mutants, `make mutant-checks` |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | `signoff` coverage |
| Cells | about 48,000 (ceiling 96,000) | 47,496 synthesized, 49,297 placed (taps aside), 702 of them spares | the same cells, 13 spares in use | `signoff` size, placement, frozen |
| Outline | at most 23,330 um2 | 186.192 x 125.28 um, 23,326.1 um2 | the same | `signoff` goals |
| Setup at SS, 5% OCV, both modes | met at 1.25 ns | +63.0 ps (`func`), +4,403.6 ps (`shift`) | +63.0 ps, +4,403.9 ps | `signoff` slack |
| Hold at FF, both modes | met | +11.8 ps | +11.8 ps | `signoff` slack |
| Loop slack (one-tap loop, Y to D) | met, no exception | +198.7 ps, +267.5 ps at SS | the same | `make loop-slack` |
| Port registers, `core_clk` | within 62.5 ps of the mean | 30 ps | 30 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | 26.7 ps | 26.7 ps | `signoff` clocks |
| SLVT share | at most 25% | 0.15% (92.3% RVT after the ECO) | 0.15% | `make vt-mix` |
| Idle to full-load cell power | at most 15% | 11.44%: 1.35 of 11.82 mW, final netlist's activity at SS | 11.44% | `make idle-power` |
| Power, workload at SS | estimate | 39.7 mW, 27.9 mW of it the SRAMs (estimate) | 39.7 mW | `signoff` power |
| Static IR drop at SS | 3% per rail | 1.76% on VSS (11.1 mV), 1.16% on VDD | the same | `signoff` ir |
| Scan | 8 chains within 10% | 787 to 801 flops, 1.7% apart (54 spare flops out of the chains) | the same chains | `make scan-sim` |
| Spares | about 1 to 2% of the cells, as planned | 27 islands, 702 cells, 80.3 um2, unchanged from placement to the final database | 13 gates in use, exactly those of `eco/metal1_spares.txt`, every other spare unchanged | `make spare-check` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock classes, GDS traced to the database | the same | `signoff` routing, drc, lvs |
| Equivalence, crossings | proved, listed | final netlist equal to the synthesized one, 58 crossings with their schemes | final netlist equal to the resynthesized patched RTL | `signoff` equiv, rtl, crossings |

The stepping's own targets, as goals of `signoff/pollux_thp_metal1.toml`
and the frozen check:

| Target | Goal | Metal revision 1 | Source |
|---|---|---|---|
| Nets routed again | at most 39, as the ECO plan counts them | 39 | `signoff` frozen, goals |
| Cells added, moved, resized or removed | none, fill included | none | `signoff` frozen, goals |
| Base layers, ports, pins, pin order, outline, clock tree | unchanged | unchanged | `signoff` frozen |
| Layers above the fix (V0, V5 to V9, M6 to M9, pad) | unchanged | unchanged; the fix is on M1 to M5 and V1 to V4 | `signoff` frozen |
| `REVISION.METAL` | 0x1 | 0x1, bit 0 on its tie-high cell | bench, `make spare-check` |

Against release 1.0 (run 13) the spares and the revision field cost 82.5
um2 of cell area (utilization 57.51% to 57.88%), 0.14 mW at full load at SS
and 8.8 ps of setup slack. Hold slack rose by 2.0 ps and the worst clock-pin
slew fell from 48.3 to 26.7 ps, because each SRAM is now clocked from a
buffer of its own (`runs/14-release-1.1.rst`, whose layout run 16 rebuilt).

Metal revision 1 costs no area and, to the reported precision, no power or
slack against release 1.1. Its 13 spare gates sit on paths with at least
+506.5 ps of setup and +136.4 ps of hold slack, and its new wires move the
Liberty arcs of `reg_clk` by up to 1.24 ps (`doc/integration.rst`, Metal
revision 1). `doc/metal1_nets.png` draws the nets that it routed again and
the spares that it used (`make metal1-picture`).

## Status

Signed off: release 1.2 (metal revision 1 of release 1.1) at commit
`88ec977`, by run 18 at both configurations, `pollux_thp` and
`pollux_thp_metal1`; release 1.1 of `pollux_thp` at commit `c22ba17` (run
16); and release 1.0 at commit `7f83eef` (run 13). The RTL and the outline
are frozen (`doc/plan.rst`). Metal revision 1's RTL, model and testbench
changes are the patches in `eco/`, which make applies to a copy.

CI runs `make ci`, which includes coverage, the mutant checks, the spare
check with its planted faults and the stepping's testbench on the patched
RTL; it passed on a clean clone with an empty HOME at `00e1182` (21 min 1 s
at 4 threads, beside other runs), at `5fa41b1` (23 min 27 s at 4 threads) and at
`93e5cb2` (20 min 11 s at 4 threads, beside run 18's release checks), after
which only documents and records changed.

Closed: the specification and interface (`doc/`), the review table for both
reviews of the plan, the bit-exact model, the RTL at `TAPS` = 20 with the
metal revision field, the testbench with every timing figure stated in the
interface, the constraints of both modes, the flow from synthesis through
scan, spares, clock tree, routing, the ECO stage, fill, GDS and the hand-off
views with their notes (`doc/integration.rst`), the clean sign-offs of runs
11, 13, 16 and 18, releases 1.0, 1.1 and 1.2, the four mutants that survive
the port-level bench (`runs/15-mutant-survivors.rst`,
`runs/17-mutant-102.rst`), and metal revision 1: its patches, the ECO
stage `flow/metal1_eco.tcl`, its sign-off configuration, views and notes.

Open: nothing. `signoff/pending` is empty.

Known limits, none of them a check that failed:

- Mutants 0 and 107 (SRAM wrapper) are proved equivalent on an interleaver
  miter that takes four of the interleaver's own input checks as
  assumptions, and run 17 proves those checks on a lane harness. Mutant
  102's proof (run 17) and those checks assume `scan_en` at 0 and a core
  reset of two samples or more (the interface asks for eight cycles). Mutant
  106 is killed by a register-block testbench with skewed bits, and mutant
  12 by `make lane-clock`; both survive the port-level bench in zero-delay
  simulation.
- The spare check counts loop cells that legalization set beside an island
  (none in runs 14 and 16) but holds only that none lies inside one. The
  register block's hold buffers outside its fence are held to the general 24
  um reach, not the fence's 12 um.
- `make lane-clock` judges each sleep from 4 cycles after it starts, derived
  from lane control. A sleep after a cancelled wake or a scan shift is not
  judged until the next visible start, and the netlist run has no cell
  delays, so clock glitches are not seen.
- The ECO stage's repair branch is shown on one case only (run 12), and the
  repaired database loses the clock tree's non-default rules. Metal revision
  1's ECO keeps them: it routes with the rules' M1 and M2 spacing at the
  default for that session only, and gives every untouched net its own wires
  back (run 18). Its new wires are therefore held to the clock nets' double
  spacing from M3 up, not on M1 and M2.
- The spare plan gives M1 to M5 and V1 to V4 as the layers that a typical
  fix changes. The frozen check holds the layers that it names unchanged,
  so the stepping's configuration names every other layer (V0, V5 to V9, M6
  to M9, pad). A copy of the configuration that named M1 to M5 and V1 to V4
  failed, as it must, with changes on each, from 4 to 39 nets a layer
  (run 18).
- The DEF of the stepping marks the via-only pin paths of 17 untouched
  clock nets differently from release 1.1's DEF, though their wires in the
  two databases are equal and the frozen check counts them unchanged; the
  cause was not found. At run 18's commit the stepping's own checks wrote
  their logs into release 1.1's `own_checks` folder, after release 1.1's
  checks had ended (fixed in `66e54b0`).
- The stepping's testbench extends the `taplink` run rather than adding a
  thirteenth, because the sign-off command takes at most twelve bench runs.
  The sign-off command drew no mutant in the saturation logic; 22 mutants
  of it made by hand in a scratch copy (not committed) each failed that run.
- The DRC deck ran on 50 of the die's 247 windows, which the command draws,
  and does not judge the markers in the classes that stock blocks share.
  ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins
  without extracting devices.
- The timing models are compared with the block's own timing in the same
  timer (OpenSTA). Between the three pin conditions that the comparison
  samples, their pessimism rests on a 1.5 ps guard on every arc.

## Releases

Release 1.2 is metal revision 1 of release 1.1, at commit `88ec977`, signed
off by run 18 (`runs/18-release-1.2.rst`) at both configurations. Its base
layers are those of release 1.1. `TAP_EVENTS.DROPPED` and `REPLACED` hold
at 255 until a core reset, and `REVISION.METAL` reads 0x1
(`doc/interface.rst`). The fix uses 13 spare gates of three islands and
changes M1 to M5 and V1 to V4 (`doc/plan.rst`, Metal revision 1). The
hand-off is what `make metal1-views` writes at that commit
(`doc/integration.rst`, Metal revision 1). Later commits change documents
and records.

Release 1.1 is commit `c22ba17`, signed off by run 16
(`runs/16-release-1.1.rst`): `make RECORD=1 signoff` from a fresh clone at
that commit gave `SIGNOFF PASS` with `signoff/pending` empty,
`own-checks: PASS` and `scan-sim: PASS`, and `make release-check` on the
same build gave `SIGNOFF PASS` with the release bars. It is release 1.0
with 27 spare-cell islands (702 cells, 80.3 um2) and a metal revision field
(`REVISION` at 0x001C, reading 0x0) in the base layers (`doc/plan.rst`,
Spare cells), so that a later fix can be made in metal alone. The hand-off
is what `make views` writes at that commit. Later commits add the proofs of
run 17 to `make mutant-checks`, and records. They change no RTL or flow.

Release 1.0 is commit `7f83eef`, signed off by run 13
(`runs/13-release.rst`) in the same way. Commits after `7f83eef` are not
part of release 1.0.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case files, `signoff` on lock, design, bench, mutants and coverage, the lane-clock check on the RTL, the mutant checks, the flow through placement, the floorplan rules, early sign-off, and the spare check with its planted faults |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stage by stage, each from the previous stage's database in `build/pollux_thp` |
| `make views` | the hand-off views in `build/pollux_thp/views` (`doc/integration.rst`): LEF, Liberty for each mode, corner and check, SPEF, SDC of both modes, netlist and GDS, with the models compared to the block's own timing |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then the sign-off command, the project's own checks and the scan simulation, with metal revision 1 built and signed off beside them (`RECORD=1` writes `runs/signoff.csv`) |
| `make release-check` | after `make RECORD=1 signoff`, the sign-off command with the release bars on the same build, for both configurations (`--release`: every check, nothing open, figures equal to the record) |
| `make own-checks`, `make scan-sim` | the project's own checks alone, on what the build holds |
| `make spare-check`, `make spare-faults`, `make mutant-checks` | the spare islands and revision pairs against the plan and the placed database, the same check on six planted faults, and the checks of the mutants that the port-level bench leaves |
| `make metal1`, `make metal1-views` | metal revision 1: the patched copy in `build/pollux_thp/metal1/source`, the ECO on release 1.1's final database, its GDS and its hand-off views in `build/pollux_thp/metal1/views` |
| `make metal1-signoff`, `make metal1-release-check` | the sign-off command on `signoff/pollux_thp_metal1.toml`, then the own checks, the scan simulation and the planted spare faults on the stepping; and its release bars (`make signoff` and `make release-check` run these too) |
| `make metal1-bench`, `make metal1-compare-views`, `make metal1-picture` | the stepping's model self-test and testbench (in `make ci`), its views against release 1.1's, and the picture of the nets that it routed again |
| `make metal1-spare-faults` | the spare check on metal revision 1's database (`DATABASE=` names another) as it is and with three planted faults: a spare in use that `eco/metal1_spares.txt` does not list, a listed spare with an input tied again, and REVISION bit 0 left on its tie-low cell |
| `make paths`, `make power-figures`, `make picture` | the worst paths by class, the power by group at SS and TT, and the layout pictures in `doc/` |

The flow needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, SymbiYosys with Yices (the mutant
checks), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` should be a link to a folder outside the checkout.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, its self-test and the generator of `tests/cases/` |
| `tests/` | testbench, SRAM simulation model, generated cases and test inputs, scan, power and lane-clock benches |
| `flow/` | constraints by mode and the Tcl flow, one file per stage, and the metal revision 1 ECO |
| `eco/` | metal revision 1's patches to the RTL, model and testbench, its spare list and make rules |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records of the runs that decided something |
