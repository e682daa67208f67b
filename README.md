# Pollux-THP

Pollux-THP is the dual-lane forward-channel transmit datapath of an automotive
camera serializer: for each lane an AXI4-Stream framer, an RS(544,514) encoder
over GF(2^10), a four-codeword interleaver through SRAM, a PAM-16 mapper and a
Tomlinson-Harashima precoder with `TAPS` = 20 feedback taps that arrive from
the back-channel receiver. It is hardened as one flat ASAP7 block,
`pollux_thp`, at 800 MHz, with eight 256x64 SRAMs.

![Placed floorplan, one colour per unit, SRAMs in grey](doc/layout.png)

The picture is the placed floorplan of run 05 (`make floorplan-picture`):
lane 0 above, lane 1 below, SRAM rows on the north and south edges, the
precoders in the east and the register block in the north-east corner.

## Targets and results

Function figures are from `signoff run --only lock,design,bench,mutants` at
commit `8ca53b9` and `--only coverage` at `994c766`. Layout figures name their run in `runs/runs.rst`: run 05 is the
placement with the scan chains stitched and run 06 its clock tree (commit
`994c766`). Nothing below is signed off: the whole sign-off
run has not yet been made on a routed layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload rate, slower lane | at least 3,020 Mb/s | 3,022.06 Mb/s | bench `+test=workload` (FIGURE `payload_mbps`) |
| Bench, twelve runs | all pass | all pass, 8.9 s | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| Cells | about 48,000 (ceiling 96,000) | 47,458 synthesized, 47,330 placed with taps | run 05 |
| Core clock | 800 MHz at SS, 5% OCV | setup WNS +171.2 ps after the clock tree (estimated wires) | run 06 |
| Loop slack (one-tap loop, Y to D) | met, no exception | +171.2 ps, +418.0 ps after the clock tree | run 06 |
| Hold at FF | met | +13.0 ps after the clock tree | run 06 |
| SLVT share | at most 25% | 0.2% after the clock tree | run 06 |
| Idle to full-load cell power | at most 15% | 11.3%: 1.20 of 10.59 mW (placed database of run 05, RTL activity mapped on the netlist) | `make own-checks` |
| Four-state reset check, Vt mix, clock tree by mode | pass | pass | `make own-checks`, run 05 and 06 |
| Scan | 8 chains within 10% | 792 to 797 flops, 0.6% apart, shift simulation passes | run 05, `make scan-sim` on the placed netlist |
| Utilization | 54% at start, 1.5:1 | 54.0% at synthesis, 57.6% after the clock tree | run 05, run 06 |
| Static IR drop at SS | 3% per rail | not measured yet | |
| Detailed routing | no violation | 0 violations, no antenna violation, 217 mm of wire (estimated-wire timing only) | run 07 |
| DRC, LVS, extracted timing | clean, met | not run | |

## Status

Closed: the specification and interface (`doc/`), the review table for both
reviews of the plan, the bit-exact model, the full RTL at `TAPS` = 20, the
self-checking testbench with every run passing, mutants and coverage, the
constraints of both modes, and the flow through placement and the clock tree
on the designed floorplan. CI runs `make ci`.

The routed layout of run 07, with fill, streamed to GDS, is drawn in
`doc/final_layout.png` (`make picture`). Open, each listed in
`signoff/pending`: the whole sign-off run in both modes (timing with
extracted parasitics, power, IR drop, DRC, LVS, equivalence, crossings,
gate-level simulation), the views for the top level, and RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case files, `signoff` on lock, design, bench, mutants and coverage, the flow through placement, the floorplan rules and early sign-off |
| `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each from the previous stage's database in `build/pollux_thp` |
| `make signoff` | the whole flow from a clean checkout to GDS, then the sign-off command and the project's own checks |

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
