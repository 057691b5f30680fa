# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Layout after global routing](runs/groute.png)

**Status: not signed off.** The design is synthesized, placed, given its clock trees and routed globally; detailed routing and the sign-off run are still to come. The figures below come from commit `a951f96` (runs 02 and 03 in `runs/`, and the bench on that commit), with the flow stages of commits `26e0717` and `510a0c3`; the first synthesis count comes from commit `c1bbf21` (run 01).

## Targets and results

The specification's targets and the latest measured results are listed below.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, placed, ideal clocks: func, mbist, shift | within 5% of 909 ps | -25.7, -25.7, +219.0 ps | run 02 |
| Setup at SS after global routing: func, mbist, shift | 909 ps | +10.8, +10.8, +65.7 ps | run 03 |
| Hold at FF after global routing | 8 ps uncertainty | +10.0 ps | run 03 |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` |
| Cells | about 50,000 (limit 100,000) | 79,250 first, 82,510 now | runs 01 and 02 |
| SLVT share | at most 28% | 8.5% synthesized, 10.8% placed | `scripts/check_vt.py` |
| Flops behind clock gates | at least 90% | 91.8% (synthesized netlist) | `scripts/check_gating.py` |
| Utilization over the L-shaped core | 53% with tree and repair | 50.0% placed, before the tree | `scripts/check_floorplan.py` |
| Idle and partial-load power | 15% and 35% of full load | not measured yet | |
| Static IR drop | 3% at 1.25 times full-load power | not measured yet | |
| RTL coverage by the bench: lines, branches | 90%, 90% | 98.8%, 98.3% | sign-off `coverage` |
| Mutants caught (sign-off draw) | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off `mutants` |
| Placed netlist equal to the RTL | proved | proved (scan held off) | `make equiv` |
| Detailed routing, DRC, LVS, extracted timing | sign-off | not run yet | |

## Open items

`signoff/pending` lists every open item with its reason. In short:

- Detailed routing, fill, GDS and the whole sign-off run in every mode have not been run. Timing after global routing, with propagated clocks and estimated wires, is the latest figure. Global routing leaves 1 track of overflow at a macro corner, and 10,966 hold buffers, about 3,900 of them at scan inputs (run 03).
- Power at the three loads, the idle and partial-load ratios, static IR drop, the scan shift simulation and the March C- run on the final netlist need the routed netlist and are not measured yet. The SRAM power views that they will use are built (`make views`); all power and IR figures will be estimates, because they rest on the specification's assumed SRAM power.
- The block has 82,510 cells against the plan's estimate of about 50,000 (runs 01 and 02), so the outline follows the netlist: 280.9 x 187.4 um less its north-east quarter. No lane count between 3 and 6 comes near 50,000 cells; `LANES` is 4.
- Read latency is 12 cycles, at the limit, when a pair's second half follows the first back to back (11 otherwise).
- A core reset or a data-path error inside a conversion row leaves converted lines that the row's restart reads as unpaired (specification 7.7).
- Read-modify-writes alone run slower than the DRAM allows (about 12.5 cycles each on one subchannel against 11); the mixed workloads of the bench keep up.
- Five mutants survive the bench (numbers 9, 10, 21, 24 and 96 of the sign-off draw). The first four change nothing visible at the ports under the interface's rules (a clock gate held open, a first write beat one cycle later into an idle port, the BIST-active term in its start cycle, a completion outside its state); 96 needs a read beat after `rst_n` falls, which the interface rules out.
- Only one list of open items may exist for the sign-off command, so the bench's misses would also go into `signoff/pending`; none is open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | reference model of the code and transactions, and the protocol models |
| `tb/` | top-level testbench, unit benches and the four-state reset bench |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock-tree and global-routing stages |
| `tools/` | everything that names the team's tools: synthesis script, make include, reset check, tool notes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface and registers, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's checks must fail on, and test vectors |

## Tools

The build needs the installed sign-off command `signoff`, which alone decides sign-off, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions. OpenROAD draws the layout picture.

## Test command

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow through detailed placement with placed timing in every mode, the floorplan and scan check, the flow's fault cases, the equivalence check of the netlist against the RTL, and the early sign-off run on the placed design. It took about 18 minutes on this machine.

Other targets: `make bench` (every bench run in the simulator), `make checks` (gating share, Vt mix and the four-state reset check on the netlist), `make cts` and `make groute` (clock trees and global routing), `make model` (protocol models, outside continuous integration), `make signoff` (the whole sign-off run, which needs the routed layout still to come).
