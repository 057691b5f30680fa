# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Status: not signed off.** The block is routed to GDS and the RTL is frozen. In the first whole sign-off run in every mode (run 04), routing, DRC, LVS, slack, power, equivalence, crossings, gate-level simulation, coverage and mutants pass. `electrical` misses by 0.6 ps of slew on five pins, IR passes only with the bump rows of commit `e4f3360` (a follow-up power and IR run on the same layout), and `sdc`, `constrained`, `exceptions` and `clocks` were not judged, because the routed block's timing audit ran past its 60-minute time-out on a loaded machine (patience is now 6). The layout figures come from commit `911b870` (run 04), the IR figures from the follow-up run, and the bench figures from the frozen RTL of commit `a951f96`. Two own targets miss: idle and partial-load power.

## RTL freeze

The RTL is frozen at commit `a951f96`. The routed design meets timing in every mode with the frozen RTL, and no report, review or test called for a change in this pass. Later RTL changes need a reason from a report, a review or a failing test. The outline is frozen with it at 694 rows by 5,202 sites.

| Outline | Value |
|---|---|
| Die | 285.228 x 191.700 um, bounding box (0, 0) to (285.228, 191.700) |
| Core | 280.908 x 187.380 um, bounding box (2.160, 2.160) to (283.068, 189.540) |
| Notch | 140.454 x 93.690 um, the north-east quarter, core corner at (142.614, 95.850), die corner at (144.774, 98.010) |
| L-shaped core | 39,477 um2 |
| Utilization over the L | 52.8% routed (cells, taps and macros), planned 53% |

## Targets and results

The specification's targets and the latest measured results are listed below. Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup and hold, every mode, SS and FF, extracted | not negative | all met; worst +10.7 ps setup (func, SS), +11.8 ps hold (FF) | sign-off `slack`, run 04 |
| Slew, capacitance | Liberty and SDC | 5 `SE` pins of the `scan_en` tree at 320.6 ps against 320 ps at SS, the rest met | sign-off `electrical`, run 04 |
| Router markers, DRC, LVS | none | routing, DRC and LVS clean (DRC: no marker of a rule that stock blocks do not break) | sign-off, run 04 |
| Static IR drop at full load | 2.4% (3% at 1.25 times) | 1.51% VDD, 1.79% VSS (estimate) | sign-off `ir`, run 04 |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | 1.69% VDD, 1.95% VSS (estimate) | `make ir` |
| Full-load power | none | 64.1 mW, 17.1 mW of it the SRAMs (estimate) | sign-off `power`, run 04 |
| Idle and partial-load standard-cell power | 15% and 35% of full load | 25.8% and 77.5% (estimate) | `make power` |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` |
| Cells | about 50,000 (limit 100,000) | 82,510 synthesized, 106,811 routed | runs 01, 02, 04 |
| SLVT share | at most 28% | 8.5% synthesized, 7.4% routed | `scripts/check_vt.py` |
| Flops behind clock gates | at least 90% | 91.8% | `scripts/check_gating.py` |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 598 | `make scan-sim` |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate` |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh` |
| RTL coverage by the bench: lines, branches | 90%, 90% | 98.8%, 98.3% | sign-off `coverage` |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim` |
| Routed netlist equal to the synthesized one and to the RTL | proved | proved (253 of 65,835 points by random cycles in `rtl`) | sign-off `equiv`, `rtl` |

## Open items

`signoff/pending` lists every open item with its reason. In short:

- The timing audit behind `sdc`, `constrained`, `exceptions` and `clocks` took about 65 minutes a mode and corner on the routed block and timed out at 60; these four passed in the early run on the placed design, and the port-register clocks measured by `make port-skew` spread by 31.0 ps at SS.
- Slew: five `SE` pins of the `scan_en` tree are 0.6 ps over the 320 ps limit at SS. The ECO stage repairs slew under the func constraints, whose case analysis holds `scan_en`. Lifting the case analysis for that repair cleared it with two buffers in a trial build that was not signed off.
- Idle power is 25.8% of full load and partial-load power 77.5%, against 15% and 35%. The clock tree is 9.6 of the 12.1 mW at idle: the root-level gates leave the tree above the 3,365 clock gates running, and every gate's clock pin toggles. Meeting the budgets needs the unit and subchannel gates at the root of the tree, with the lower gates behind them.
- Global routing leaves 2 gcell edges on M2 one track over the adjusted capacity, each with free tracks; detailed routing ends with no marker.
- The 96 scheduler pins on the notch edges give 192 router markers, where each pin's end meets the die outline, which the router takes for an obstruction. The flow counts them apart; the sign-off routing check passes.
- The abstract LEF that `make handoff` writes covers the whole bounding box, the notch too, so a top cannot yet place the scheduler in the notch.
- A core reset or a data-path error inside a conversion row leaves converted lines that the row's restart reads as unpaired (specification 7.7).
- Read latency is 12 cycles, at the limit, when a pair's second half follows the first back to back (11 otherwise). Read-modify-writes alone run slower than the DRAM allows (about 12.5 cycles each on one subchannel against 11).
- Five mutants survive the bench (numbers 9, 10, 21, 24 and 96 of the sign-off draw), within the bars. The first four change nothing visible at the ports under the interface's rules (a clock gate held open, a first write beat one cycle later into an idle port, the BIST-active term in its start cycle, a completion outside its state); 96 needs a read beat after `rst_n` falls, which the interface rules out.
- Only one list of open items may exist for the sign-off command, so the bench's misses would also go into `signoff/pending`; none is open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | reference model of the code and transactions, and the protocol models |
| `tb/` | top-level testbench, unit benches and the four-state reset bench |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock-tree, routing, ECO, final, hand-off, power, IR and port-clock stages |
| `tools/` | everything that names the team's tools: synthesis script, make include, simulation wrappers, tool notes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface and registers, integration notes, design review, protocol models |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's checks must fail on, and test vectors |

## Tools

The build needs the installed sign-off command `signoff`, which alone decides sign-off, and the team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions. OpenROAD draws the layout picture.

## Test command

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow through detailed placement with placed timing in every mode, the floorplan and scan check, the flow's fault cases, the gate-level and GDS fault cases, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed design. It took about 20 minutes on this machine.

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, about 11 minutes from the floorplan), `make signoff` (the whole sign-off run, then the project's own checks with `make own-checks`), `make scan-sim`, `make mbist-gate`, `make power`, `make ir` and `make port-skew` (the own checks one by one), `make handoff` (abstract, netlist, Liberty for each corner, SPEF and GDS), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration). A whole sign-off run took about 100 minutes on this machine with other work beside it.
