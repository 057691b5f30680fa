# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Status: not signed off.** The closing run (run 08) took commit `967691c` from a clean checkout to GDS and through a whole sign-off run and the project's own checks. It ended with `SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions`: every check that it judged passed, among them slack at every mode and corner, DRC, LVS, routing, IR and the gate-level bench. The four checks behind the sign-off command's timing audit of the routed block (`sdc`, `constrained`, `exceptions`, `clocks`) stand open as tool rows: the audit searches once for each input port, and each search visits all 18.9 million endpoint paths of the block, so it needs four to eleven hours a mode (run 09). The command's early run on the routed netlist and `make port-skew` stand in for them. Of the own checks, all pass but partial-load power (76.7% of full load against 35%). The conversion restart inside a row is built and tested. Run 09 repeated the whole run from a clean checkout with patience 8 and passed every check that it reached before the audit's measured pace (14.6 s a port) showed that it could not end inside a session, and run 10 found the causes of the notch-pin markers and of the last global-routing overflow without a layout that clears both yet.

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

The specification's targets and the closing run's results are listed below. All figures come from run 08 on commit `967691c` (layout built from commit `2fce4b8`, whose design files are the same). Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup and hold, every mode, SS, FF and TT, extracted | not negative | all met; worst +2.6 ps setup (func and mbist, SS), +6.9 ps hold (FF) | sign-off `slack` |
| Slew, capacitance | Liberty and SDC | met; worst slew 304 ps against 320 ps | sign-off `electrical` |
| Router markers | none | 0 (the flow's router counts 96 notch-pin shorts apart) | sign-off `routing` |
| DRC, LVS | no rule beyond a stock block's; clean | DRC clean (116 of 580 windows drawn; rules that stock blocks break are not judged); LVS clean | sign-off `drc`, `lvs` |
| Static IR drop at full load | 2.4% | VDD 1.83%, VSS 1.85% (estimate) | sign-off `ir` |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | VDD 2.14%, VSS 2.04% (estimate) | `make ir` |
| Full-load power | none | 62.3 mW, 15.9 mW of it the SRAMs (estimate); sign-off `power` passes | `make power`, sign-off `power` |
| Idle standard-cell power | 15% of full load | 6.5% (3.00 of 46.36 mW, estimate) | `make power` |
| Partial-load standard-cell power | 35% of full load | 76.7% (35.57 mW, estimate), missed after three attempts | `make power`; run 08 |
| Port budgets, constraints, exceptions | specification's | pass in the early run on the routed netlist; the whole run's audit is a tool row | `make early-final`; sign-off `sdc`, `constrained`, `exceptions` |
| Port registers, clk | within 5% of the period of the mean | SS 548.6 ps mean, 40.6 ps spread, 23.0 ps from their mean; FF 255.4 ps, 19.9 ps; the whole run's audit is a tool row | `make port-skew`; sign-off `clocks` |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` |
| Die area | at most 54,680 um2 | 54,678 um2 (285.228 x 191.700 um bounding box) | outline; sign-off `goals` |
| Cells | about 50,000 (limit 100,000 synthesized) | 83,160 synthesized, 104,742 routed, 5,059 of them hold cells | run 08 |
| SLVT share | at most 28% | 7.3% of cells routed | `scripts/check_vt.py` |
| Flops behind clock gates | at least 90% | 97.2% (3,537 gates) | `scripts/check_gating.py` |
| Clock gates still while idle, RTL | 34 of 34 | 34 of 34 pass no edge in the idle stretch; the unit gate held open shows 2,499 (CI of commit `c291e8f`, after run 08) | `make idle-gates`, `make idle-gates-fault` |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 600 | `make scan-sim` |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate` |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh` |
| RTL coverage by the bench: lines, branches | 90%, 90% | passes | sign-off `coverage` |
| Mutants caught: all, control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim` |
| Routed netlist equal to the synthesized one and to the RTL | proved | proved | sign-off `equiv`, `rtl` |

## Open items

`signoff/pending` lists every open item with its reason. In short:

- `sdc`, `constrained`, `exceptions` and `clocks` are tool rows. Their timing audit searches the paths from each input port on its own, on one thread, before and after the path exceptions. Each search visits the paths of every endpoint, 18.9 million, because the timer keeps one clock arrival for each launching register (42,188) to remove reconvergence pessimism. A search takes 5.4 s with the session alone on the machine and 14.6 s beside the rest of the whole run, so the audit's 2 x 1,352 searches a mode need four to eleven hours. A whole run with patience 8 reached 128 inputs of the first pass in 50 minutes and was stopped. Patience is 2, which the longest gate-level simulation needs. Stand-ins: the command's early run on the routed netlist (`make early-final`, ideal clocks) passes `sdc`, `constrained` and `exceptions`, and `make port-skew` gives the port registers' insertion at SS and FF. Clock slew at the typical corner and the tree checks of `clocks` have no stand-in.
- Partial-load power is 76.7% of full load against 35% (estimate), after three attempts. The traffic gate (first attempt) brought idle power from 25.8% to 6.5% and left partial load near 77%. Judged after the clock trees against 76.2%, a pass-through read loaded into the output register without a line entry (second) gave 76.5%, because the output register's new input logic sees every beat, and a clock gate for each skid slot (third) gave 76.1%, and 75.3% with the second; neither is in this run's RTL. The bench's partial load offers 2.17 times the full load's requests with the traffic and subchannel gates open, which limits any register-based pass-through path.
- Global routing ends one track over the held-back capacity on one gcell edge, with free tracks; detailed routing closes it. Placement density 0.62, 0.57 and 0.53, routability-driven placement, M2's held-back share of 20%, 15% and 10%, and wider macro keep-outs were tried, and in run 10 cells thinned in front of the macros' pin corners and a sparser M5 grid, each at three placement seeds (1 to 3 tracks). Run 10 found two causes: the inner holding buffers' read data leave the lowest part of their pin edges where the macros take M3 out of the gcell column, and the M5 straps' via stacks cut the horizontal capacity of the south leg's middle by a fifth. Halving the rail stacks everywhere gave zero overflow and met timing, but VSS then dropped 2.98% against 2.4% in sign-off `ir`, in a channel between macros, so it is not in this flow. Keeping every stack beside the holding buffers passed the own IR check (2.05% and 2.00% at 1.25 times) with 0, 1 and 1 tracks at three seeds, and missed setup in the flow by 1.5 ps on one input path through four hold cells; it has not been through sign-off.
- The 96 notch pins each leave one short in the flow's router report, which the flow counts apart; sign-off `routing` judges the layout as drawn. The cause is that each pin abuts the notch's reserved obstruction, which the router's checker takes for a short (run 10). Cutting the obstruction back in front of each pin by the layer's spacing removes every such marker, but the changed placement then overflows global routing by 2 to 4 tracks, so the change waits for the overflow fix.
- Hold cells are 5,059 (run 04: 8,534). The largest class is flop data pins (2,638), among them input-port paths into port registers clocked after the mean arrival that the budgets count from. The ECO now clocks early input captures later (12 registers); the late ones are not balanced.
- Scan: the 35 `clk` chains hold 599 or 600 flops, so the 36 scan ports leave room for 12 more `clk` flops at 600 a chain.
- The bench cases for a pending mark set by a soft error (design review C2, in `core_reset`) and for the whole-subchannel hold of a conversion row (C9, in `convert`) came after run 08. They pass in both simulators, and the sign-off command's `gatesim` passes them on run 08's synthesized and routed netlists (24 of 24 runs, with `--only gatesim,mutants` at commit `c291e8f`; the mutant bars are met with the same five survivors); the whole sign-off run has not been repeated with them.
- Mutants 8, 22, 32, 94 and 102 of run 08's draw survive with the bars met; design review section 3 gives the case for each, from a trace of every output port in every cycle of the 12 runs with each mutant applied, which is not a formal proof. The sign-off bench cannot reach inside the block, so mutant 8 (the unit clock gate's test enable held at 1) stays a survivor there; the own check `make idle-gates` counts every clock gate's edges through the idle run on the RTL and fails on it.
- The release (version 1.0) waits for a run with nothing open, which the tool rows rule out for now. A release run is a whole run; with the machine otherwise quiet, its three audits (5.2 to 5.7 s a search side by side, measured) would need about four hours after the other checks, about six hours in all. The hand-off views build from run 08's final database (`make handoff`).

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

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, about 13 minutes from synthesis), `make signoff` (the whole sign-off run with `--record`, about two and a half hours, then the project's own checks with `make own-checks`, about 50 minutes), `make scan-sim`, `make mbist-gate`, `make power`, `make ir`, `make port-skew` and `make early-final` (the own checks one by one, the last the sign-off command's early run on the routed netlist), `make power-breakdown` (power by unit and kind on any layout), `make handoff` (GDS, abstract LEF free over the notch, Liberty for SS, FF and TT, netlists, SPEF and SDC for each mode, with a read-back check), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration).
