# Pollux-THP

Pollux-THP is the dual-lane forward-channel transmit datapath of an automotive
camera serializer: for each lane an AXI4-Stream framer, an RS(544,514) encoder
over GF(2^10), a four-codeword interleaver through SRAM, a PAM-16 mapper and a
Tomlinson-Harashima precoder with `TAPS` = 20 feedback taps that arrive from
the back-channel receiver. It is hardened as one flat ASAP7 block,
`pollux_thp`, at 800 MHz, with eight 256x64 SRAMs, and as a 1 GHz speed
grade of the same block, `pollux_thp_1ghz`, with the same function, pins and
outline.

![Routed layout of run 16, release 1.1, one colour per unit, SRAMs in grey](doc/layout_small.png)

Lane 0 lies above and lane 1 below, with the SRAM rows on the north and south
edges, the precoders in the east and the register block in the north-east
corner. `doc/final_layout.png` draws the same routed database larger, with
the M8/M9 supply mesh, the 27 spare-cell islands boxed in magenta and a key
to the units (`make picture`).

## Targets and results

The figures come from run 20 (`runs/20-release-1.3-record.rst`): one
`make RECORD=1 signoff` from a fresh clone at commit `81b2d14` beside the
lock, in a new build folder, release 1.1 and metal revision 1 at 8 threads
and the 1 GHz grade beside them at 6. It rebuilt release 1.1, made metal
revision 1 on its final database, built the 1 GHz grade, and signed off all
three configurations. Each gave `SIGNOFF PASS` with `signoff/pending` empty,
every own check, the scan simulations, the stepping's planted spare faults,
the GDS XOR check and its fault test passed, and the make ended in a pass.
`make release-check` on the same build (from commit `dada980`, which runs
the three configurations one after another) passed the release bars of all
three, the lock and record checks included. Run 20 rebuilt run 19's layouts
(`runs/19-release-1.3.rst`, the detail of the grade) with the same
netlists, DEFs and stage reports byte for byte, and GDS that are the same on
every layer, so run 19's figures and path classes hold for it; release 1.1
is the layout of runs 14, 16 and 18, so the detail in
`runs/14-release-1.1.rst` holds for it. SRAM power and timing rest on the
abstract, typical-only model and are estimates.

Where the grades' limits differ, the limit column gives the 800 MHz one
first.

| Target | Limit | Release 1.1 (800 MHz) | Metal revision 1 | 1 GHz grade | Source |
|---|---|---|---|---|---|
| Payload rate, slower lane | at least 3,020 / 3,775 Mb/s | 3,022.06 Mb/s | 3,022.06 Mb/s | 3,777.6 Mb/s | bench `+test=workload` (FIGURE `payload_mbps`) |
| Bench, twelve runs, RTL and netlists | all pass | all pass | all pass, with the saturation runs | all pass at 1.0 ns | `signoff` bench, gatesim |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; of the four survivors, 106 is killed and 0, 102 and 107 are proved equivalent | the same draw and survivors | the same draw and survivors | `signoff` mutants, `make mutant-checks` |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | `signoff` coverage |
| Cells | about 48,000 (ceiling 96,000) | 47,496 synthesized, 49,297 placed (taps aside), 702 of them spares | the same cells, 13 spares in use | 47,496 synthesized (release 1.1's netlist), 49,415 placed, 702 of them spares | `signoff` size, placement, frozen |
| Outline | at most 23,330 um2 | 186.192 x 125.28 um, 23,326.1 um2 | the same | the same, with release 1.1's ports, pins and pin order | `signoff` goals, frozen |
| Setup at SS, 5% OCV, both modes | met at 1.25 / 1.0 ns | +63.0 ps (`func`), +4,403.6 ps (`shift`) | +63.0 ps, +4,403.9 ps | +33.9 ps (`func`) | `signoff` slack |
| Hold at FF, both modes | met | +11.8 ps | +11.8 ps | +3.7 ps | `signoff` slack |
| Loop slack (one-tap loop, Y to D) | met, no exception | +198.7 ps, +267.5 ps at SS | the same | +33.9 ps, +199.1 ps at SS | `make loop-slack` |
| Port registers, `core_clk` | within 62.5 / 50 ps of the mean | 30 ps | 30 ps | 16.8 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | 26.7 ps | 26.7 ps | 26.1 ps | `signoff` clocks |
| SLVT share | at most 25% | 0.15% (92.3% RVT after the ECO) | 0.15% | 0.14% (47.6% RVT) | `make vt-mix` |
| Idle to full-load cell power | at most 15%, at the grade's period | 11.44%: 1.35 of 11.82 mW, final netlist's activity at SS | 11.44% | 12.47%: 1.93 of 15.44 mW at 1.0 ns | `make idle-power` |
| Power, workload at SS | estimate; SRAMs 1.2 / 1.5 mW each | 39.7 mW, 27.9 mW of it the SRAMs (estimate) | 39.7 mW | 50.0 mW, 34.6 mW of it the SRAMs (estimate) | `signoff` power |
| Static IR drop at SS | 3% per rail | 1.76% on VSS (11.1 mV), 1.16% on VDD | the same | 2.20% on VSS (13.9 mV), 1.45% on VDD | `signoff` ir |
| Scan | 8 chains within 10% | 787 to 801 flops, 1.7% apart (54 spare flops out of the chains) | the same chains | its own 8 chains, 789 to 798 flops, 1.1% apart | `make scan-sim` |
| Spares | about 1 to 2% of the cells, as planned | 27 islands, 702 cells, 80.3 um2, unchanged from placement to the final database | 13 gates in use, exactly those of `eco/metal1_spares.txt`, every other spare unchanged | 27 islands in the grade's own places, unchanged from placement | `make spare-check` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock classes, GDS traced to the database | the same | the same | `signoff` routing, drc, lvs |
| Equivalence, crossings | proved, listed | final netlist equal to the synthesized one, 58 crossings with their schemes | final netlist equal to the resynthesized patched RTL | final netlist equal to the synthesized one | `signoff` equiv, rtl, crossings |

The stepping's own targets, as goals of `signoff/pollux_thp_metal1.toml`,
the frozen check and the GDS XOR check:

| Target | Goal | Metal revision 1 | Source |
|---|---|---|---|
| Nets routed again | at most 39, as the ECO plan counts them | 39 | `signoff` frozen, goals |
| Cells added, moved, resized or removed | none, fill included | none | `signoff` frozen, goals |
| Base layers, ports, pins, pin order, outline, clock tree | unchanged | unchanged | `signoff` frozen |
| Layers above the fix (V0, V5 to V9, M6 to M9, pad) | unchanged | unchanged; the fix is on M1 to M5 and V1 to V4 | `signoff` frozen |
| GDS layers outside M1 to M5 and V1 to V4 | the same as release 1.1's GDS | the same on all 36 other layers; M1 to M5 and V1 to V4 differ | `make metal1-gds-xor` |
| `REVISION.METAL` | 0x1 | 0x1, bit 0 on its tie-high cell | bench, `make spare-check` |

The grade's drop-in, by the frozen check of `signoff/pollux_thp_1ghz.toml`
from release 1.1's final database as make rebuilds it: ports, pins, pin
order and outline unchanged. Its LEF is release 1.1's file, byte for byte
(`make 1ghz-compare-views`).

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

The 1 GHz grade costs 6.9 um2 of cell area against release 1.1, 10.3 mW at
full load at SS (3.6 mW in the cells, 2.4 mW in the SRAM allowance and the
rest in the SRAM model's access rate) and 0.57 mW in link sleep, most of it
the leakage of the cells that stay on LVT. Its own IR drop leaves the top
level less of the 3% than release 1.1 does, so it is a drop-in for pins,
outline and mesh but not for the supply budget (`doc/integration.rst`, 1 GHz
speed grade). `doc/final_layout_1ghz.png` and `doc/layout_small_1ghz.png`
draw its routed layout (`make 1ghz-picture`).

![Routed layout of the 1 GHz grade, run 19, one colour per unit, SRAMs in grey](doc/layout_small_1ghz.png)

## Status

Signed off: release 1.3 (the 1 GHz speed grade of release 1.1) at commit
`81b2d14`, by run 20 at all three configurations, `pollux_thp`,
`pollux_thp_metal1` and `pollux_thp_1ghz` (run 19 had signed off the same
layouts at `c07a59a`, but its make ended on a fault of the GDS XOR fault
test's harness); release 1.2 (metal revision 1 of release 1.1) at commit
`88ec977` (run 18); release 1.1 of `pollux_thp` at commit `c22ba17` (run
16); and release 1.0 at commit `7f83eef` (run 13).
The RTL and the outline are frozen (`doc/plan.rst`). Metal revision 1's RTL,
model and testbench changes are the patches in `eco/`, which make applies
to a copy. The 1 GHz grade has no RTL change: it is release 1.1's RTL with
its own constraints, design description and build folder (`grade/1ghz.mk`).

CI runs `make ci`, which includes coverage, the mutant checks, the spare
check with its planted faults, the stepping's testbench on the patched RTL,
the GDS XOR check's faults on a small layout (also with that layout as
`--base`, as `make signoff` runs them), and the 1 GHz grade's testbench at
1.0 ns with its early sign-off on its floorplan. It passed on a clean clone
with an empty HOME at `89586c9` (25 min 42 s at 4 threads, alone), after
which only this README changed, and before that at `6250bd0` (23 min
18 s, alone).

Closed: the specification and interface (`doc/`), the review table for the
three reviews of the plan, the bit-exact model, the RTL at `TAPS` = 20 with
the metal revision field, the testbench with every timing figure stated in
the interface, the constraints of both modes, the flow from synthesis
through scan, spares, clock tree, routing, the ECO stage, fill, GDS and the
hand-off views with their notes (`doc/integration.rst`), the clean
sign-offs of runs 11, 13, 16, 18 and 20 and run 19's sign-off of all
three configurations, releases 1.0 to 1.3, the four
mutants that survive the port-level bench (`runs/15-mutant-survivors.rst`,
`runs/17-mutant-102.rst`), metal revision 1 (its patches, the ECO stage
`flow/metal1_eco.tcl`, its sign-off configuration, views and notes, and the
GDS XOR check against release 1.1), and the 1 GHz speed grade (its plan
section and review findings, flow settings, sign-off configuration with the
frozen drop-in check, views and notes).

Open: nothing; `signoff/pending` is empty.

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
  cause was not found. The GDS XOR check reads both DEFs as the stream does
  and finds those nets' shapes the same, so the marks change no mask (run
  19). At run 18's commit the stepping's own checks wrote their logs into
  release 1.1's `own_checks` folder, after release 1.1's checks had ended
  (fixed in `66e54b0`).
- The 1 GHz grade's hold slack at FF is +3.7 ps (on the tap link's inputs),
  against +11.8 ps for release 1.1. Flat timing of a block inside a top
  level has been seen to read hold 4 to 6 ps worse than the block alone, so
  a flat top-level run may show a few ps of hold miss at the grade's tap
  inputs; no top-level run was made (`doc/integration.rst`, 1 GHz speed
  grade). The flow's own FF hold figure after the ECO (+6.3 ps) reads 2.6 ps
  above the sign-off's.
- The grade's synchronizers have about 250 ps less time to resolve than at
  800 MHz; no MTBF is stated for either grade, since the kit gives no
  resolution time constant.
- The testbench runs each grade at its own `core_clk` period with `reg_clk`
  at 10.03 ns. Its wake checks do not model three cases that the interface
  states: a wake under way that a request to `SLEEP` reaches only after the
  wake's first decision edge, followed by a new request to wake; a wake
  whose first block is decided `SLEEP`; and a `CTRL` write that meets the
  request crossing's first samples after a core reset. Its directed `sleep`
  run also times a `CTRL` write for the ratio of 8. The committed runs reach
  none of these at the grades' periods. With other seeds and clock ratios,
  23 of 720 runs failed, 4 of them at the grade's 1.0 ns (run 21, a probe in
  a scratch copy). The five failing runs traced failed on these cases, with
  the design following the interface; the other 18 give the same messages
  and were not traced. The bench was not changed.
- The ECO stage's take-back of RVT swaps that break a slew limit
  (`c07a59a`) is shown on the grade's one net only; release 1.1 has no
  such net, so the stage changes nothing there.
- The stream writes time stamps into the GDS, so two builds of the same
  layout give GDS files that differ in bytes; run 20's GDS of all three
  configurations are the same as run 19's on every layer (GDS XOR check),
  and their netlists and DEFs are the same byte for byte.
- `make release-check` runs the three configurations one after another
  (about 50 minutes): side by side, as before `dada980`, the three sign-off
  processes and their jobs ran out of the 48 GB machine in run 20 and the
  kernel killed release 1.1's check.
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

Release 1.3 is the 1 GHz speed grade of release 1.1, configuration
`pollux_thp_1ghz`, at commit `81b2d14`, signed off by run 20
(`runs/20-release-1.3-record.rst`) beside release 1.1 and metal revision 1,
which the same run rebuilt and signed off again. It has release 1.1's RTL,
function (`TAPS` = 20, `REVISION.METAL` 0x0, error counters that wrap),
ports, pin placement and order, outline, SRAM places and supply mesh, and
its own cells, scan chains, spare-island places, clock tree and routing at
`core_clk` 1.0 ns (`doc/plan.rst`, 1 GHz speed grade). Its hand-off is what
`make 1ghz-views` writes at that commit (`doc/integration.rst`, 1 GHz speed
grade): the same LEF as release 1.1, its own GDS, netlist, SPEF, SDC and
Liberty. Run 19 (`runs/19-release-1.3.rst`) first built and signed off the
same layouts at `c07a59a`, whose flow stages `81b2d14` keeps; the commits
between add run 19's records, `make path-classes`, the signed view
comparison, the grade's pictures and the fixed GDS XOR fault test. Later
commits change the Makefile's release check, add run 20's records and run
21's probe of the testbench, make eleven statements of the interface and
the plan exact, and state how a `CTRL` change right after a core reset
moves the first edge `S` of both lanes; they change no RTL, test or flow
stage.

Release 1.2 is metal revision 1 of release 1.1, at commit `88ec977`, signed
off by run 18 (`runs/18-release-1.2.rst`) at both configurations. Its base
layers are those of release 1.1. `TAP_EVENTS.DROPPED` and `REPLACED` hold
at 255 until a core reset, and `REVISION.METAL` reads 0x1
(`doc/interface.rst`). The fix uses 13 spare gates of three islands and
changes M1 to M5 and V1 to V4 (`doc/plan.rst`, Metal revision 1). The
hand-off is what `make metal1-views` writes at that commit
(`doc/integration.rst`, Metal revision 1). Run 19 rebuilt it at `c07a59a`
with the same figures and added the GDS XOR check against release 1.1, and
run 20 rebuilt it again at `81b2d14`.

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
| `make ci` | the test command: model self-test, case files, `signoff` on lock, design, bench, mutants and coverage, the stepping's testbench, the GDS XOR check's faults on a small layout, the 1 GHz grade's testbench and its early sign-off on its floorplan, the lane-clock check on the RTL, the mutant checks, the flow through placement, the floorplan rules, early sign-off, and the spare check with its planted faults |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stage by stage, each from the previous stage's database in `build/pollux_thp` |
| `make views` | the hand-off views in `build/pollux_thp/views` (`doc/integration.rst`): LEF, Liberty for each mode, corner and check, SPEF, SDC of both modes, netlist and GDS, with the models compared to the block's own timing |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then the sign-off command, the project's own checks and the scan simulation, with metal revision 1 (and its GDS XOR check) and the 1 GHz grade built and signed off beside them (`RECORD=1` writes `runs/signoff.csv`); run it from a clone beside the lock, so that the lock check has the lock to compare |
| `make release-check` | after `make RECORD=1 signoff`, the sign-off command with the release bars on the same build, for all three configurations one after another (`--release`: every check, nothing open, figures equal to the record) |
| `make own-checks`, `make scan-sim` | the project's own checks alone, on what the build holds |
| `make spare-check`, `make spare-faults`, `make mutant-checks` | the spare islands and revision pairs against the plan and the placed database, the same check on six planted faults, and the checks of the mutants that the port-level bench leaves |
| `make metal1`, `make metal1-views` | metal revision 1: the patched copy in `build/pollux_thp/metal1/source`, the ECO on release 1.1's final database, its GDS and its hand-off views in `build/pollux_thp/metal1/views` |
| `make metal1-signoff`, `make metal1-release-check` | the sign-off command on `signoff/pollux_thp_metal1.toml`, then the own checks, the scan simulation and the planted spare faults on the stepping; and its release bars (`make signoff` and `make release-check` run these too) |
| `make metal1-bench`, `make metal1-compare-views`, `make metal1-picture` | the stepping's model self-test and testbench (in `make ci`), its views against release 1.1's, and the picture of the nets that it routed again |
| `make metal1-spare-faults` | the spare check on metal revision 1's database (`DATABASE=` names another) as it is and with three planted faults: a spare in use that `eco/metal1_spares.txt` does not list, a listed spare with an input tied again, and REVISION bit 0 left on its tie-low cell |
| `make 1ghz-STAGE`, `make 1ghz-views`, `make 1ghz-signoff` | any target of the main flow for the 1 GHz grade in `build/pollux_thp/1ghz` (`grade/1ghz.mk`), its hand-off views, and its sign-off with the own checks and scan simulation |
| `make 1ghz-release-check`, `make 1ghz-bench`, `make 1ghz-early`, `make 1ghz-compare-views` | the grade's release bars, its testbench at 1.0 ns, its early sign-off, and its views against release 1.1's |
| `make metal1-gds-xor`, `make metal1-gds-xor-faults`, `make gds-xor-faults` | the GDS XOR of release 1.1 and metal revision 1 (fails if a layer outside M1 to M5 and V1 to V4 differs), the same check on bad copies of release 1.1's GDS, and on a small layout (in `make ci`) |
| `make path-classes` | the worst setup and hold slack of each class of path that the plan budgets, on the final database |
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
| `grade/` | the 1 GHz grade's make rules; its constraints are `flow/pollux_thp_1ghz_func.sdc`, its design description `design_1ghz.json` |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records of the runs that decided something |
