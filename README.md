# Pollux-THP

Pollux-THP is the dual-lane forward-channel transmit datapath of an automotive
camera serializer: for each lane an AXI4-Stream framer, an RS(544,514) encoder
over GF(2^10), a four-codeword interleaver through SRAM, a PAM-16 mapper and a
Tomlinson-Harashima precoder with `TAPS` = 20 feedback taps that arrive from
the back-channel receiver. It is hardened as one flat ASAP7 block,
`pollux_thp`, at 800 MHz, with eight 256x64 SRAMs.

![Placed floorplan, one colour per unit, SRAMs in grey](doc/layout.png)

The picture is the placed floorplan of run 09 (`make floorplan-picture`):
lane 0 above, lane 1 below, SRAM rows on the north and south edges, the
precoders in the east and the register block in the north-east corner. The
routed layout is drawn in `doc/final_layout.png` (`make picture`).

## Targets and results

The figures come from the rebuild of runs 09 and 10 in `runs/runs.rst`.
Run 09 built the layout to detailed routing at commit `f974a14`, and run 10
took that routed database through the ECO stage, fill, GDS, the hand-off
views and the whole sign-off (`make BUILD_DIR=build/run10 RECORD=1 signoff`)
at commit `e89bb90`. The sign-off command then gave `SIGNOFF PASS` on that
database with `signoff/pending` empty (29 checks passed, five not
applicable), and every own check and the scan simulation passed. SRAM power
and timing rest on the abstract, typical-only model and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload rate, slower lane | at least 3,020 Mb/s | 3,022.06 Mb/s | bench `+test=workload` (FIGURE `payload_mbps`) |
| Bench, twelve runs, RTL and netlists | all pass | all pass on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff` mutants |
| Coverage | 90% lines and branches | 100% and 100% | `signoff` coverage |
| Cells | about 48,000 (ceiling 96,000) | 47,450 synthesized, 48,632 placed (taps aside) | `signoff` size, placement |
| Setup at SS, 5% OCV, both modes | met at 1.25 ns | +71.8 ps (`func`), +4,409 ps (`shift`) | `signoff` slack |
| Hold at FF, both modes | met | +9.8 ps | `signoff` slack |
| Loop slack (one-tap loop, Y to D) | met, no exception | +189.7 ps, +265.5 ps at SS | `make loop-slack` |
| Port registers, `core_clk` | within 62.5 ps of the mean | 21 ps | `signoff` clocks |
| Clock-pin slew at TT | at most 60 ps | 48.3 ps | `signoff` clocks |
| SLVT share | at most 25% | 0.2% (94.0% RVT after the ECO) | `make vt-mix` |
| Idle to full-load cell power | at most 15% | 11.46%: 1.34 of 11.68 mW, final netlist's activity at SS | `make idle-power` |
| Power, workload at SS | estimate | 39.5 mW, 27.9 mW of it the SRAMs at 1.2 mW each | `signoff` power |
| Static IR drop at SS | 3% per rail | 1.76% (11.1 mV) | `signoff` ir |
| Scan | 8 chains within 10% | 791 to 797 flops, 0.8% apart | `make scan-sim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the stock classes, GDS traced to the database | `signoff` routing, drc, lvs |
| Equivalence, crossings | proved, listed | final netlist equal to the synthesized one, 58 crossings with their schemes | `signoff` equiv, rtl, crossings |

## Status

Signed off: `pollux_thp` of run 10, by `signoff run` in full, both modes,
with nothing open. The RTL is frozen (`doc/plan.rst`). CI runs `make ci`,
which includes coverage.

Closed: the specification and interface (`doc/`), the review table for both
reviews of the plan, the bit-exact model, the RTL at `TAPS` = 20, the
testbench, the constraints of both modes, and the flow from synthesis
through scan, clock tree, routing, the ECO stage, fill, GDS and the hand-off
views.

Known limits, none of them a check that failed:

- The DRC deck ran on 50 of the die's 247 windows, which the command draws,
  and does not judge the 42,124 markers in the classes that stock blocks
  share. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
  pins without extracting devices.
- The ECO stage adds and reroutes cells only when the extracted wires show a
  violation. On run 08 that reroute reported over a million router markers
  and crashed. Run 10 needed no such repair, so that branch is unproven.
- `make signoff` was not run from a clean checkout in one piece. Run 09
  built a clean folder through detailed routing, and run 10 took its routed
  database on from the ECO stage.
- The Liberty models hold the latest arrival of each output only (see
  `doc/integration.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case files, `signoff` on lock, design, bench, mutants and coverage, the flow through placement, the floorplan rules and early sign-off |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stage by stage, each from the previous stage's database in `build/pollux_thp` |
| `make views` | the hand-off views in `build/pollux_thp/views`: LEF, Liberty at SS and FF, SPEF, SDC, netlist and GDS |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then the sign-off command, the project's own checks and the scan simulation (`RECORD=1` writes `runs/signoff.csv`) |

The flow needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` should be a link to a folder outside the checkout.

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model, its self-test and the generator of `tests/cases/` |
| `tests/` | testbench, SRAM simulation model, generated cases, scan simulation |
| `flow/` | constraints by mode and the Tcl flow, one file per stage |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records of the runs that decided something |
