# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Status: not signed off.** The closing run (run 12) took commit `ff7f9c3` from a clean checkout to GDS and through a whole sign-off run and the project's own checks. It ended with `SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions`: every check that it judged passed, among them slack at every mode and corner, DRC, LVS, routing, IR and the gate-level bench. The four checks behind the sign-off command's timing audit of the routed block (`sdc`, `constrained`, `exceptions`, `clocks`) stand open as tool rows: the audit searches once for each input port, and each search visits all 18.9 million endpoint paths of the block, 5.8 to 8.3 s a search on one thread, so it needs 4.4 to 6.2 hours a mode, more than a working session leaves (run 11). The command's early run on the routed netlist and `make port-skew` stand in for them. Of the own checks, all pass but partial-load power (76.7% of full load against 35%, after three attempts). The layout has no global-routing overflow and no router marker, with nothing counted apart, and the flow's final timing now reads sign-off's figures (run 12, section 1).

## RTL freeze

The RTL was frozen at commit `a951f96`. Since then it changed twice, each time for a reason from a report and a review, and each change had a fresh review before its RTL was written. At commit `27ac877`, run 04's power report put idle power at 25.8% of full load against 15%, because 2,335 register-level clock gates hung from the free-running clock (design review R14); a traffic gate now joins the unit and subchannel gates at the root, and the register-level gates hang behind them (design review G1 to G8). At commit `0e553aa`, design review S4 found that a core reset or an `rd_err` stop inside a conversion row lost lines; the sequencer now converts in windows of 16 columns with a pending mark in both map entries, and the block rewrites a marked window from the holding buffers after a core reset (specification 7.5 and 7.7, design review C1 to C9 and T1 to T10). The outline is frozen at 694 rows by 5,202 sites.

| Outline | Value |
|---|---|
| Die | 285.228 x 191.700 um, bounding box (0, 0) to (285.228, 191.700), 54,678 um2 |
| Core | 280.908 x 187.380 um, bounding box (2.160, 2.160) to (283.068, 189.540) |
| Notch | 140.454 x 93.690 um, the north-east quarter, core corner at (142.614, 95.850), die corner at (144.774, 98.010) |
| L-shaped core | 39,477 um2 |
| Utilization over the L | 52.5% routed (cells, taps and macros), planned 53% |
| Bump array | 50 um pitch, VDD and VSS alternating in both directions, first VDD bump at (12.41, 25.00) um, 9 bumps of each rail over the L |

## Targets and results

The specification's targets and the closing run's results are listed below. All figures come from run 12 on commit `ff7f9c3`. Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup and hold, every mode, SS, FF and TT, extracted | not negative | all met; worst +17.7 ps setup (func and mbist, SS), +7.4 ps hold (FF) | sign-off `slack` |
| Slew, capacitance | Liberty and SDC | met; worst slew 301 ps against 320 ps | sign-off `electrical` |
| Router markers | none | 0, and none in the flow's router report, with nothing counted apart | sign-off `routing` |
| DRC, LVS | no rule beyond a stock block's; clean | DRC clean (116 of 580 windows drawn; rules that stock blocks break are not judged); LVS clean | sign-off `drc`, `lvs` |
| Static IR drop at full load | 2.4% | VDD 1.81%, VSS 1.82% (estimate) | sign-off `ir` |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | VDD 2.07%, VSS 2.00% (estimate) | `make ir` |
| Full-load power | none | 62.6 mW, 15.9 mW of it the SRAMs (estimate); sign-off `power` reads 63.7 mW and passes | `make power`, sign-off `power` |
| Idle standard-cell power | 15% of full load | 6.2% (2.91 of 46.64 mW, estimate) | `make power` |
| Partial-load standard-cell power | 35% of full load | 76.7% (35.79 mW, estimate), missed after three attempts | `make power` |
| Port budgets, constraints, exceptions | specification's | pass in the early run on the routed netlist; the whole run's audit is a tool row | `make early-final`; sign-off `sdc`, `constrained`, `exceptions` |
| Port registers, clk | within 5% of the period of the mean | SS 550.8 ps mean, 38.0 ps spread, 22.1 ps from their mean; FF 256.4 ps, 18.7 ps; the whole run's audit is a tool row | `make port-skew`; sign-off `clocks` |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` |
| Die area | at most 54,680 um2 | 54,678 um2 (285.228 x 191.700 um bounding box) | outline; sign-off `goals` |
| Cells | about 50,000 (limit 100,000 synthesized) | 83,160 synthesized, 105,150 routed, 4,704 of them hold cells | run 12 |
| SLVT share | at most 28% | 7.4% of cells routed | `scripts/check_vt.py` |
| Flops behind clock gates | at least 90% | 97.2% (3,537 gates) | `scripts/check_gating.py` |
| Clock gates still while idle, RTL | 34 of 34 | 34 of 34 pass no edge in the idle stretch; the unit gate held open shows 2,499 | `make idle-gates`, `make idle-gates-fault` |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 600 | `make scan-sim` |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate` |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh` |
| RTL coverage by the bench: lines, branches | 90%, 90% | passes | sign-off `coverage` |
| Mutants caught: all, control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim` |
| Routed netlist equal to the synthesized one and to the RTL | proved | proved | sign-off `equiv`, `rtl` |

## Open items

`signoff/pending` lists every open item with its reason. In short:

- `sdc`, `constrained`, `exceptions` and `clocks` are tool rows. Their timing audit searches the paths from each input port on its own, on one thread, before and after the path exceptions. Each search visits the paths of every endpoint, 18.9 million, because the timer keeps one clock arrival for each launching register (42,188) to remove reconvergence pessimism. In run 11, with patience 6 and the machine otherwise quiet, each mode had searched from 670 of its 1,350 inputs 93 minutes after its searches began (5.8 to 8.3 s an input), so the whole run would need 5.6 to 7.0 hours; it was stopped. Run 12 ran it again at patience 2 (it timed out after 120 minutes, each mode with 760 to 782 of the 1,350 inputs of its first pass searched, about 8.3 s an input, as in run 11). Stand-ins: the command's early run on the routed netlist (`make early-final`, ideal clocks) passes `sdc`, `constrained` and `exceptions`, and `make port-skew` gives the port registers' insertion at SS and FF. Clock slew at the typical corner and the tree checks of `clocks` have no stand-in.
- Partial-load power is 76.7% of full load against 35% (estimate), after three attempts. The traffic gate (first attempt) brought idle power from 25.8% to 6.5% and left partial load near 77%. Judged after the clock trees against 76.2%, a pass-through read loaded into the output register without a line entry (second) gave 76.5%, because the output register's new input logic sees every beat, and a clock gate for each skid slot (third) gave 76.1%, and 75.3% with the second; neither is in this RTL. The bench's partial load offers 2.17 times the full load's requests with the traffic and subchannel gates open, which limits any register-based pass-through path.
- The flow's repair (the ECO) judges by the layout tool's own extraction and timer, which read harsher than sign-off: 8% more net capacitance (about 22 ps on the long paths into the SRAMs), and for port paths another register for the budgets to count from (`tools/README.rst`). The final stage now extracts the layout as sign-off does and times `func` and `mbist` in OpenROAD, reading sign-off's figures (+17.7 ps setup at SS, +7.4 ps hold at FF); `shift` stays with the layout tool's timer on that extraction (+108.3 and +7.2 ps against +108.1 and +7.4), because OpenSTA passes no edge through a clock gate whose test enable is held at 1 (commit `c5ce02a`, on run 12's layout). The ECO keeps its margin on the safe side.
- Hold cells are 4,704 (run 04: 8,534): flop data pins 2,055, scan inputs 1,830, SRAM inputs 702, other 85, output ports 26 and clock-gate enables 5.
- Scan: the 35 `clk` chains hold 599 or 600 flops, so the 36 scan ports leave room for 12 more `clk` flops at 600 a chain.
- Mutants 8, 22, 32, 94 and 102 of the draw survive with the bars met; design review section 3 gives the case for each, from a trace of every output port in every cycle of the 12 runs with each mutant applied, which is not a formal proof. The sign-off bench cannot reach inside the block, so mutant 8 (the unit clock gate's test enable held at 1) stays a survivor there; the own check `make idle-gates` counts every clock gate's edges through the idle run on the RTL and fails on it.
- The release (version 1.0) waits for a run with nothing open, which the tool rows rule out for now. The hand-off views build from run 12's final database (`make handoff`) and pass their read-back check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/` | reference model of the code and transactions, and the protocol models |
| `tb/` | top-level testbench, unit benches, the four-state reset bench and the clock-gate edge counter of `make idle-gates` |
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

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow through detailed placement with placed timing in every mode, the floorplan and scan check, the flow's fault cases, the gate-level and GDS fault cases, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed design. Its last line names the steps that passed, the one that failed and those not run. It took about 25 minutes on this machine with other work beside it.

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, about 22 minutes from synthesis), `make signoff` (the whole sign-off run with `--record`, about two and a half hours, then the project's own checks with `make own-checks`, about 50 minutes), `make scan-sim`, `make mbist-gate`, `make power`, `make ir`, `make port-skew` and `make early-final` (the own checks one by one, the last the sign-off command's early run on the routed netlist), `make power-breakdown` (power by unit and kind on any layout), `make handoff` (GDS, abstract LEF free over the notch, Liberty for SS, FF and TT, netlists, SPEF and SDC for each mode, with a read-back check), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration).
