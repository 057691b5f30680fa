# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Status: not signed off.** The closing run (run 07) took commit `0ef9ff1` from a clean checkout to GDS and through a whole sign-off run and the project's own checks. Every check that finished passed but two: `routing`, with 24 spacing faults where signal wires ran up to the notch edge, and `electrical`, which passes but fails on its stale pending row. The routing fault is mended in commit `2f2820b`, whose layout passed the routing, DRC, LVS, slack and electrical checks (run 07b). The timing audit behind `sdc`, `constrained`, `exceptions` and `clocks` had not ended when the run was stopped, so the run has no verdict and wrote no `runs/signoff.csv`. Of the own checks, all pass but partial-load power (76.6% of full load against 35%). The conversion restart inside a row is specified but not built.

## RTL freeze

The RTL was frozen at commit `a951f96`. Since then it changed once, at commit `27ac877`, for a reason from a report and a review: run 04's power report put idle power at 25.8% of full load against 15%, because 2,335 register-level clock gates hung from the free-running clock (design review R14). A traffic gate now joins the unit and subchannel gates at the root, and the register-level gates hang behind them. The change had a fresh review before its RTL was written (design review G1 to G8). The conversion restart inside a row (design review S4) is specified, model-checked and reviewed, and its RTL is not written yet. The outline is frozen at 694 rows by 5,202 sites.

| Outline | Value |
|---|---|
| Die | 285.228 x 191.700 um, bounding box (0, 0) to (285.228, 191.700), 54,678 um2 |
| Core | 280.908 x 187.380 um, bounding box (2.160, 2.160) to (283.068, 189.540) |
| Notch | 140.454 x 93.690 um, the north-east quarter, core corner at (142.614, 95.850), die corner at (144.774, 98.010) |
| L-shaped core | 39,477 um2 |
| Utilization over the L | 51.9% routed (cells, taps and macros), planned 53% |
| Bump array | 50 um pitch, VDD and VSS alternating in both directions, first VDD bump at (12.41, 25.00) um, 9 bumps of each rail over the L |

## Targets and results

The specification's targets and the closing run's results are listed below. All figures come from run 07 on commit `0ef9ff1` unless the source says otherwise. Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup and hold, every mode, SS and FF, extracted | not negative | all met; worst +18.8 ps setup (func and mbist, SS), +6.9 ps hold (FF) on `2f2820b`; +15.4 and +6.9 ps on `0ef9ff1` | sign-off `slack`, runs 07b and 07 |
| Slew, capacitance | Liberty and SDC | met; worst slew 309 ps against 320 ps (the traffic gate's `SE`) on `2f2820b` | sign-off `electrical`, runs 07 and 07b (fails only on its stale pending row) |
| Router markers | none | 0 on commit `2f2820b` (96 notch-pin shorts counted apart); 24 spacing faults at the notch edge on `0ef9ff1` | sign-off `routing`, runs 07 and 07b |
| DRC, LVS | no rule beyond a stock block's; clean | DRC and LVS clean | sign-off, run 07 (and 07b) |
| Static IR drop at full load | 2.4% | VDD 1.68%, VSS 1.79% (estimate) | sign-off `ir`, run 07 |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | VDD 1.93%, VSS 1.98% (estimate) | `make ir`, run 07 |
| Full-load power | none | 61.7 mW, 15.9 mW of it the SRAMs (estimate); sign-off `power` passes | `make power` and sign-off `power`, run 07 |
| Idle standard-cell power | 15% of full load | 6.1% (2.77 of 45.79 mW, estimate) | `make power`, run 07 |
| Partial-load standard-cell power | 35% of full load | 76.6% (35.07 mW, estimate), missed | `make power`, run 07 |
| Port budgets, clocks, constraints | specification's | not judged on the routed block: the audit had counted 1,449 of about 2,700 ports when the run was stopped; pass in the early run on the placed design | sign-off `sdc`, `constrained`, `exceptions`, `clocks`, run 07; CI |
| Port registers, clk | within 5% or 30 ps of the mean | SS 535.3 ps mean, 45.0 ps spread, 25.0 ps from the mean; FF 250.7 ps, 21.8 ps | `make port-skew`, run 07 |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` |
| Die area | at most 54,680 um2 | 54,678 um2 (285.228 x 191.700 um bounding box) | outline; sign-off `goals` not reached in run 07 |
| Cells | about 50,000 (limit 100,000 synthesized) | 82,119 synthesized, 102,661 routed, 5,092 of them hold cells | runs 06, 07 |
| SLVT share | at most 28% | 8.4% routed | `scripts/check_vt.py`, run 07 |
| Flops behind clock gates | at least 90% | 97.3% (3,513 gates) | `scripts/check_gating.py`, run 07 |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 598 | `make scan-sim`, run 07 |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate`, run 07 |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh`, run 07 |
| RTL coverage by the bench: lines, branches | 90%, 90% | passes; 98.8%, 98.4% on the RTL of commit `27ac877` | sign-off `coverage`, run 07 and run 06 |
| Mutants caught: all, control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants`, run 07 |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim`, run 07 |
| Routed netlist equal to the synthesized one and to the RTL | proved | proved | sign-off `equiv`, `rtl`, run 07 |

## Open items

`signoff/pending` lists every open item with its reason. In short:

- Partial-load power is 76.6% of full load against 35% (estimate). The traffic gate of the first attempt brought idle power from 25.8% to 6.1% but left partial load almost where it was (77.5%), because the bench's partial load offers 2.17 times the full load's requests and the traffic and subchannel gates stay open. The power breakdown (run 05) points to the second and third attempts, the response queue's second 512-bit load and the skid slots of pass-through beats, which are not made.
- The conversion restart inside a row (design review S4) is specified, model-checked and reviewed (C1 to C9), and its RTL is not written. Until it is, a core reset or a data-path error inside a conversion row leaves converted lines that the row's restart reads as unpaired (specification 7.7).
- The closing whole sign-off run is of commit `0ef9ff1`. Its routing check found 24 spacing faults where signal wires ran up to the notch edge, which routing on the bounding box with a zero-spacing notch allowed. Commit `2f2820b` routes within the outline again; on its layout the routing, DRC, LVS, slack and electrical checks were run (run 07b) and the other checks were not run again. The 96 notch pins each leave one short in the flow's router report, where the router's notch obstruction overlaps the outline by one database unit; the flow counts them apart.
- `electrical` passes but fails on its stale pending row, which is now removed.
- `sdc`, `constrained`, `exceptions` and `clocks` were not judged on the routed block. Their timing audit counts the ports one by one, about 16 a minute with the three modes side by side, which is about three hours; the run was stopped with 1,449 ports counted. Patience is now 12 (240 minutes). The first three pass in the early run on the placed design, which CI runs.
- Global routing ends two single tracks over on M2 (zero on the frozen RTL in run 06); detailed routing closes them. Placement density 0.57 and routability-driven placement were tried, and M2's held-back share of 20%, 15% and 10%.
- Hold cells are 5,092 (run 04: 8,534). The largest class is data pins of port registers, whose clocks arrive up to 44 ps after the mean arrival that the port budgets count from; balancing those registers to the mean is not done.
- Mutants 9, 23, 33, 94 and 100 of the sign-off draw survive, with the bars met; design review section 3 gives the case for each.
- The release (version 1.0) waits for a signed-off run. The hand-off views build from the final database of commit `2f2820b` (`make handoff`, 2 minutes) and pass their read-back check, 40 of 40 items, with both fault cases failing as they should.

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

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow through detailed placement with placed timing in every mode, the floorplan and scan check, the flow's fault cases, the gate-level and GDS fault cases, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed design. Its last line names the steps that passed, the one that failed and those not run. It took about 30 minutes on this machine with other work beside it.

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, about 13 minutes from synthesis), `make signoff` (the whole sign-off run with `--record`, then the project's own checks with `make own-checks`), `make scan-sim`, `make mbist-gate`, `make power`, `make ir` and `make port-skew` (the own checks one by one), `make power-breakdown` (power by unit and kind on any layout), `make handoff` (GDS, abstract LEF free over the notch, Liberty for SS, FF and TT, netlists, SPEF and SDC for each mode, with a read-back check), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration).
