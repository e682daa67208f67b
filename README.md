# Pollux-THP

Pollux-THP is the dual-lane forward-channel transmit datapath of an automotive
camera serializer: for each lane an AXI4-Stream framer, an RS(544,514) encoder
over GF(2^10), a four-codeword interleaver through SRAM, a PAM-16 mapper and a
Tomlinson-Harashima precoder with `TAPS` = 20 feedback taps that arrive from
the back-channel receiver. It is hardened as one flat ASAP7 block,
`pollux_thp`, at 800 MHz, with eight 256x64 SRAMs.

![Routed layout of release 1.0, one colour per unit, SRAMs in grey](doc/layout_small.png)

Lane 0 lies above and lane 1 below, with the SRAM rows on the north and south
edges, the precoders in the east and the register block in the north-east
corner. `doc/final_layout.png` draws the same routed database larger, with
the M8/M9 supply mesh and a key to the units (`make picture`).

## Targets and results

The figures come from run 13 (`runs/13-release.rst`), the release run: one
`make RECORD=1 signoff` from a fresh clone at commit `7f83eef`, in a new
build folder at 8 threads, which gave `SIGNOFF PASS` with `signoff/pending`
empty (28 checks passed, six not applicable), and every own check and the
scan simulation passed. `make release-check` then passed the sign-off
command's release bars on the same build (29 checks passed). Run 13 repeated
run 11 (`runs/11-clean-signoff.rst`, commit `ed34bea`) to the last digit.
SRAM power and timing rest on the abstract, typical-only model and are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload rate, slower lane | at least 3,020 Mb/s | 3,022.06 Mb/s | bench `+test=workload` (FIGURE `payload_mbps`) |
| Bench, twelve runs, RTL and netlists | all pass | all pass on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff` mutants |
| Coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Cells | about 48,000 (ceiling 96,000) | 47,450 synthesized, 48,632 placed (taps aside) | `signoff` size, placement |
| Outline | at most 23,330 um2 | 186.192 x 125.28 um, 23,326.1 um2 | `signoff` goals |
| Setup at SS, 5% OCV, both modes | met at 1.25 ns | +71.8 ps (`func`), +4,408.9 ps (`shift`) | `signoff` slack |
| Hold at FF, both modes | met | +9.8 ps | `signoff` slack |
| Loop slack (one-tap loop, Y to D) | met, no exception | +189.7 ps, +265.5 ps at SS | `make loop-slack` |
| Port registers, `core_clk` | within 62.5 ps of the mean | 21 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | 48.3 ps | `signoff` clocks |
| SLVT share | at most 25% | 0.16% (94.0% RVT after the ECO) | `make vt-mix` |
| Idle to full-load cell power | at most 15% | 11.46%: 1.34 of 11.68 mW, final netlist's activity at SS | `make idle-power` |
| Power, workload at SS | estimate | 39.5 mW, 27.9 mW of it the SRAMs (estimate) | `signoff` power |
| Static IR drop at SS | 3% per rail | 1.76% on VSS (11.1 mV), 1.16% on VDD | `signoff` ir |
| Scan | 8 chains within 10% | 791 to 797 flops, 0.8% apart | `make scan-sim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock classes, GDS traced to the database | `signoff` routing, drc, lvs |
| Equivalence, crossings | proved, listed | final netlist equal to the synthesized one, 58 crossings with their schemes | `signoff` equiv, rtl, crossings |

## Status

Signed off: release 1.0 of `pollux_thp`, by one clean `make signoff` at
commit `7f83eef` (run 13), both modes, with nothing open, and the release
bars of `make release-check`. The RTL and the outline are frozen
(`doc/plan.rst`). CI runs `make ci`, which includes coverage; it passed on
a clean clone with an empty HOME at `7f83eef` (12 min 53 s) and at `ec3a708`
(13 min 33 s), after which only this README changed.

Closed: the specification and interface (`doc/`), the review table for both
reviews of the plan, the bit-exact model, the RTL at `TAPS` = 20, the
testbench, the constraints of both modes, the flow from synthesis through
scan, clock tree, routing, the ECO stage, fill, GDS and the hand-off views
with their notes (`doc/integration.rst`), the clean sign-offs of runs 11 and
13, and release 1.0.

Open:

- No clean `make signoff` ran at a commit after `7f83eef`. The later commits
  change the ECO stage's repair branch (`flow/eco_repair.tcl`), which a
  clean build does not take, add a probe under `tests/cases/`, and change
  documents and run records.

Known limits, none of them a check that failed:

- The ECO stage's repair branch (slew buffers, hold and setup repair and a
  reroute on the routed database) is shown on one case only, made by moving
  the hold buffers of run 13's routed database to SLVT (run 12): it routed
  clean, and the nine layout and timing checks of the sign-off command that
  ran on the result passed. No database of the flow has needed it since
  run 08. The repaired database keeps its clock wires as routed but loses
  the tree's non-default rules, which a new router session would otherwise
  hold against the clock pins' shapes.
- The DRC deck ran on 50 of the die's 247 windows, which the command draws,
  and does not judge the 42,124 markers in the classes that stock blocks
  share. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
  pins without extracting devices.
- Mutants 0 and 107 (SRAM wrapper), 12 (lane clock gate held open in
  sleep), 102 and 106 survive the sign-off bench. No port shows them, and
  the sign-off's rules keep the bench at the ports. Mutant 12 is caught by
  the own check `make lane-clock`, which counts the lane clocks' edges at the
  SRAMs during link sleep; the others have no test.
- The testbench still keeps allowances that the interface does not state:
  8 core cycles for a frame close or wake request, the ready and wake
  windows (10, 45, 35 and 63 core cycles), reads of 0 for 7 `reg_clk`
  cycles after a register reset, a two-edge window on the last word before
  an empty lane, and a margin on the idle blocks. The decision-point, read
  and last-block figures are stated and used.
- The timing models are compared with the block's own timing in the same
  timer (OpenSTA). Between the three pin conditions that the comparison
  samples, their pessimism rests on a 1.5 ps guard on every arc.
- `make lane-clock` probes the clocks at the SRAM macros only, not at the
  lanes' registers, and leaves the first 64 cycles of each sleep unjudged.

## Release 1.0

Release 1.0 is commit `7f83eef`, signed off by run 13
(`runs/13-release.rst`): `make RECORD=1 signoff` from a fresh clone at that
commit gave `SIGNOFF PASS` with `signoff/pending` empty, `own-checks: PASS`
and `scan-sim: PASS`, and `make release-check` on the same build gave
`SIGNOFF PASS` with the release bars. The hand-off is what `make views`
writes at that commit: GDS, LEF, Liberty for each mode, corner and check,
SPEF, the SDC of both modes and the netlist, with the integration notes in
`doc/integration.rst` (pins, budgets, clocks, models, scan shift, supply
mesh, routing over the block, power).

Commits after `7f83eef` are not part of release 1.0. They make the ECO
stage's repair branch route clean on a routed database (run 12,
`runs/12-eco-repair.rst`), which the release build did not take, since its
first ECO pass found nothing to repair, and they bring the documents and run
records to runs 12 and 13.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case files, `signoff` on lock, design, bench, mutants and coverage, the lane-clock check on the RTL, the flow through placement, the floorplan rules and early sign-off |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stage by stage, each from the previous stage's database in `build/pollux_thp` |
| `make views` | the hand-off views in `build/pollux_thp/views` (`doc/integration.rst`): LEF, Liberty for each mode, corner and check, SPEF, SDC of both modes, netlist and GDS, with the models compared to the block's own timing |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then the sign-off command, the project's own checks and the scan simulation (`RECORD=1` writes `runs/signoff.csv`) |
| `make release-check` | after `make RECORD=1 signoff`, the sign-off command with the release bars on the same build (`--release`: every check, nothing open, figures equal to the record) |
| `make own-checks`, `make scan-sim` | the project's own checks alone, on what the build holds |
| `make paths`, `make power-figures`, `make picture` | the worst paths by class, the power by group at SS and TT, and the layout pictures in `doc/` |

The flow needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` should be a link to a folder outside the checkout.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, its self-test and the generator of `tests/cases/` |
| `tests/` | testbench, SRAM simulation model, generated cases and test inputs, scan, power and lane-clock benches |
| `flow/` | constraints by mode and the Tcl flow, one file per stage |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records of the runs that decided something |
