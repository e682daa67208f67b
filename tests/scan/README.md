# Scan chains

Pollux-THP has eight scan chains. Every flip-flop except those of the two reset synchronizers is a scan flop (`SDFHx*`), swapped in at the floorplan stage, and the chains are stitched by location after global placement. In `shift` mode `scan_en` is held high, which also opens every clock gate, and both clocks run from the tester at 100 MHz.

| Port | Edge | Use |
|---|---|---|
| `scan_en` | south | Selects the scan input of every flop and opens every clock gate |
| `scan_in[7:0]` | south | Serial data into chain 0 to 7 |
| `scan_out[7:0]` | south | Serial data out of chain 0 to 7 |

## Chain order

The core is cut into eight vertical strips of equal flop count. Each chain runs north up the west half of its strip and back south down the east half, in bands 2.16 um high that are walked alternately east and west, so both ends of a chain lie near the scan pins on the south edge. The strips are given to the chains in the order of their `scan_in` pins, west to east. The lengths differ by at most a few flops, well inside the 10% limit.

ASAP7's `SDFH` has only an inverted output, so every flop inverts the bit that it passes on. A chain of odd length therefore delivers the complement of what was shifted in.

A chain crosses between `core_clk` and `reg_clk` only through a lockup latch (`DLLx1_ASAP7_75t_L`), clocked by the launching flop and transparent while that clock is low. The latch holds the bit through the high phase, so the capturing flop can be up to half a period later or earlier than the launching one. The gated lane clocks count as `core_clk`. The flops of a chain's second clock are gathered into one run, placed where the first of them lay, so a chain changes clock at most twice. The latches are named `scan_lockup_<chain>_<n>`.

Each first stage of a `thp_sync` is followed on its chain by its own second stage. A first stage therefore drives no other scan input, no lockup latch and no scan output.

## What stays out

| Flops | Reason |
|---|---|
| The three flops of `core_reset_sync` and of `reg_reset_sync` (`stage1_reg`, `ready_n_reg`, `reset_n_reg`) | Shifting through them would assert and release the domain's reset in the middle of a shift. With the reset pins held high they keep their value through a shift. |

No other flop is left out. The stitching stops if it finds a plain flop outside the reset synchronizers.

## Reports

The placement writes `reports/scan_chains.rpt` in the build folder, with each chain's ports, length, lockup latches and end flops, and the list of flops left out. `reports/scan_chain<N>.txt` lists chain N in shift order.

## Shift simulation

`make scan-sim` simulates the latest netlist of the build: `final.v` if it exists, otherwise a netlist written from `place.odb`. Set `SCAN_NETLIST` to simulate another one.

```
make scan-sim BUILD_DIR=build/pollux_thp
make scan-sim SCAN_NETLIST=path/to/netlist.v
```

The script converts the kit's Liberty cells to Verilog models at run time, adds a model of the ICG cells, which the conversion leaves out, and builds the bench with Verilator. With `scan_en` high and both resets released, it shifts an independent random pattern into each `scan_in` and records every `scan_out`. It runs three times, with `reg_clk` in phase with `core_clk`, 2 ns later and 2 ns earlier, so that the lockup latches in both directions are exercised.

For each chain the script finds the delay and polarity at which `scan_out` repeats its own `scan_in`. A chain passes if every cycle after it has filled agrees, its polarity matches its length (one inversion per flop), and its length is the same in all three runs and matches the stitch report when one is found beside the netlist. The run passes only if all eight chains pass, they hold every scan flop of the netlist between them, and their lengths are within 10% of each other.
