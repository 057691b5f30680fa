# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Release 1.0 (commit `4e6635e`): not signed off.** Its release candidate run (run 13) took commit `8287bde` from a clean checkout with an empty `build/` through the layout flow, the whole sign-off run at patience 7 and the project's own checks, side by side. Every check that it judged passed, among them slack at every mode and corner, DRC, LVS, routing, IR, power, the gate-level bench and the mutants; it was stopped as planned at 01:26, seven and a quarter hours into the working day, with the timing audit at 1,919 of its 2,632 input searches a mode, and so wrote no verdict. The last verdict, run 12's on the same layout, stands: `SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions`. The four checks behind the sign-off command's timing audit of the routed block (`sdc`, `constrained`, `exceptions`, `clocks`) stay open as tool rows, partial-load power stays open after three attempts, and the hand-off timing models miss their agreement with sign-off on the `clk` ports. The release bars (`signoff run --release`) were not run, since rows stand open. `runs/release-1.0.rst` is the release record.

## Targets and results

The specification's targets against the measured results are listed below, each with the run and the commit that gave it. Run 13 is the release candidate's run on commit `8287bde`, whose layout equals run 12's (`final.def` MD5 117dd5cb); run 12 was on commit `ff7f9c3`. Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source | Run, commit |
|---|---|---|---|---|
| Setup and hold, every mode, SS, FF and TT, extracted | not negative | all met; worst +17.7 ps setup (func and mbist, SS), +108.1 ps (shift, SS), +7.4 ps hold (FF) | sign-off `slack` (54 of 54) | 13, `8287bde` |
| Slew, capacitance | Liberty and SDC | met; worst slew 301 ps against 320 ps | sign-off `electrical` | passes in 13; figure 12, `ff7f9c3` |
| Router markers | none | 0, and none in the flow's router report, with nothing counted apart | sign-off `routing` | 13, `8287bde` |
| DRC, LVS | no rule beyond a stock block's; clean | DRC clean (116 of the die's 580 windows drawn; 15 rules that stock blocks break are not judged); LVS clean (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `drc`, `lvs` | 13, `8287bde` |
| Static IR drop at full load | 2.4% | VDD 1.81%, VSS 1.82% (estimate) | sign-off `ir` | passes in 13; figure 12, `ff7f9c3` |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | VDD 2.07%, VSS 2.00% (estimate) | `make ir` | 13, `8287bde` |
| Full-load power | none | 62.6 mW, 15.9 mW of it the SRAMs (estimate); sign-off `power` passes and read 63.7 mW in run 12 | `make power`, sign-off `power` | 13, `8287bde`; 12 for sign-off's figure |
| Idle standard-cell power | 15% of full load | 6.2% (2.91 of 46.64 mW, estimate) | `make power` | 13, `8287bde` |
| Partial-load standard-cell power | 35% of full load | 76.7% (35.79 mW, estimate), missed after three attempts | `make power` | 13, `8287bde` |
| Port budgets, constraints, exceptions | specification's | pass in the early run on the routed netlist; the whole run's audit is a tool row | `make early-final`; sign-off `sdc`, `constrained`, `exceptions` | 13, `8287bde` |
| Port registers, clk | within 5% of the period of the mean | SS 550.8 ps mean, 38.0 ps spread, 22.1 ps from their mean; FF 256.4 ps, 18.7 ps; the whole run's audit is a tool row | `make port-skew`; sign-off `clocks` | 13, `8287bde` |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` (sign-off `bench` passes in 13) | 12, `ff7f9c3` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` (sign-off `bench` passes in 13) | 12, `ff7f9c3` |
| Die area | at most 54,680 um2 | 54,678 um2 (285.228 x 191.700 um bounding box) | outline of `final.def` | 13, `8287bde` |
| Cells | about 50,000 (limit 100,000 synthesized) | 83,160 synthesized, 105,150 routed, 4,704 of them hold cells | synthesis log, `scripts/check_vt.py`, `scripts/hold_buffers.py` | 13, `8287bde` |
| SLVT share | at most 28% | 7.4% of cells routed | `scripts/check_vt.py` | 13, `8287bde` |
| Flops behind clock gates | at least 90% | 97.2% (3,537 gates) | `scripts/check_gating.py` | 13, `8287bde` |
| Clock gates still while idle, RTL | 34 of 34 | 34 of 34 pass no edge in the idle stretch; the unit gate held open shows 2,499 | `make idle-gates`, `make idle-gates-fault` | 13, `8287bde` |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 600 | `make scan-sim` | 13, `8287bde` |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate` | 13, `8287bde` |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh` | 13, `8287bde` |
| RTL coverage by the bench: lines, branches | 90%, 90% | passes | sign-off `coverage` | 13, `8287bde` |
| Mutants caught: all, control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (survivors 8, 22, 32, 94, 102) | sign-off `mutants` | 13, `8287bde` |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim` | 13, `8287bde` |
| Routed netlist equal to the synthesized one and to the RTL | proved | passes; 259 of 66,099 compare points of the RTL check rest on 20,000 random cycles, so that check is not a full proof | sign-off `equiv`, `rtl` | 13, `8287bde` |

## What is closed

- Every check that the sign-off command judged in run 13 passed: `lock`, `placement`, `size`, `design`, `structure`, `grid`, `bench`, `crossings`, `lvs`, `coverage`, `macros`, `equiv`, `parasitics`, `electrical`, `slack`, `corners`, `rtl`, `routing`, `power`, `ir`, `gatesim`, `drc` and `mutants`; `rebuilt`, `frozen` and `antenna` have nothing to judge (N/A, with the command's reason). Run 12's whole run ended `SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions` on the same layout.
- The project's own checks, all but partial-load power: idle power (6.2% against 15%), IR drop at 1.25 times full load, scan shift through all 36 chains, March C- with and without a stuck bit, no unknown control output after reset, the clock gates still in the idle stretch, the gated-flop and SLVT shares, the floorplan check, and the sign-off command's early run on the routed netlist (`sdc`, `constrained`, `exceptions`), which stands in for the audit.
- The layout: no global-routing overflow, no router marker with nothing counted apart, the flow's final timing equal to sign-off's in `func` and `mbist`.
- The hand-off views (`make handoff`): GDS, abstract LEF with the notch free, netlists, SDC for each mode, Liberty for SS, FF and TT, and SPEF for each corner, now from the final stage's second extraction, which equals sign-off's extraction but for its date line. Their read-back check passes on everything but the timing models' agreement with sign-off (below).

## What is open

`signoff/pending` lists every open item with its reason. In short:

- `sdc`, `constrained`, `exceptions` and `clocks` are tool rows. Their timing audit searches the paths from each input port on its own, on one thread, before and after the path exceptions, and each search visits the paths of every endpoint, 18.9 million, because the timer keeps one clock arrival for each launching register (42,188) to remove reconvergence pessimism. In run 13 (patience 7, commit 8287bde) the audits began to search at about 21:05, 46 minutes into the sign-off run, and searched about 8 inputs a minute (7.9 to 8.2 s an input, steady from start to end); when the run was stopped at 01:26, 7.25 hours into the working day, they had searched 1,919, 1,925 and 1,981 of their 2,632 inputs (func, mbist, shift), and both passes would have ended at about 02:50 to 03:05, 7 hours after the run's start. Run 11 had measured 8.3 s an input at patience 6, and run 12 timed out at patience 2. Stand-ins: the command's early run on the routed netlist (`make early-final`, ideal clocks) passes `sdc`, `constrained` and `exceptions`, and `make port-skew` gives the port registers' insertion at SS and FF. Clock slew at the typical corner and the tree checks of `clocks` have no stand-in.
- Partial-load power is 76.7% of full load against 35% (estimate), after three attempts. The traffic gate (first attempt) brought idle power from 25.8% to 6.5% and left partial load near 77%. Judged after the clock trees against 76.2%, a pass-through read loaded into the output register without a line entry (second) gave 76.5%, because the output register's new input logic sees every beat, and a clock gate for each skid slot (third) gave 76.1%, and 75.3% with the second; neither is in this RTL. The bench's partial load offers 2.17 times the full load's requests with the traffic and subchannel gates open, which limits any register-based pass-through path.
- The hand-off timing models do not agree with sign-off within 5 ps on the `clk` ports: timed in a wrapper as a top would time them, `clk` inputs read up to 30 ps better than sign-off at setup (SS) and 19 ps at hold (FF), and `clk` outputs up to 25 and 12 ps worse; `hclk` ports lie within 7.1 ps. The model holds one clock arrival for each register and no register for the budgets to count from, and the model writer takes no early or late choice. Section 7 of `doc/integration.rst` gives every figure and the margins that a top takes (30 ps setup and 20 ps hold into `clk` inputs); `make handoff` ends on this miss once the views are built (run 13, section 1).
- The flow's repair (the ECO) judges by the layout tool's own extraction and timer, which read harsher than sign-off: 8% more net capacitance (about 22 ps on the long paths into the SRAMs), and for port paths another register for the budgets to count from (`tools/README.rst`). The final stage extracts the layout as sign-off does and times `func` and `mbist` in OpenROAD, reading sign-off's figures; `shift` stays with the layout tool's timer on that extraction (+108.3 and +7.2 ps against +108.1 and +7.4), because OpenSTA passes no edge through a clock gate whose test enable is held at 1.
- Hold cells are 4,704 (run 04: 8,534): flop data pins 2,055, scan inputs 1,830, SRAM inputs 702, other 85, output ports 26 and clock-gate enables 5.
- Scan: the 35 `clk` chains hold 599 or 600 flops, so the 36 scan ports leave room for 12 more `clk` flops at 600 a chain.
- Mutants 8, 22, 32, 94 and 102 of the draw survive with the bars met; design review section 3 gives the case for each, from a trace of every output port in every cycle of the 12 runs with each mutant applied, which is not a formal proof. The sign-off bench cannot reach inside the block, so mutant 8 (the unit clock gate's test enable held at 1) stays a survivor there; the own check `make idle-gates` counts every clock gate's edges through the idle run on the RTL and fails on it.
- The release bars (`signoff run signoff/vls.toml --release`) were not run, because the rows above stand open.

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

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, about 22 minutes from synthesis), `make signoff` (the whole sign-off run with `--record` at patience 7, with the project's own checks (`make own-checks`, about 55 minutes) started beside it and logged to `build/own-checks.log`, so that the target ends when the sign-off run ends; the run's timing audit of the routed block needs about seven hours, run 13), `make scan-sim`, `make mbist-gate`, `make power`, `make ir`, `make port-skew` and `make early-final` (the own checks one by one, the last the sign-off command's early run on the routed netlist), `make power-breakdown` (power by unit and kind on any layout), `make handoff` (GDS, abstract LEF free over the notch, Liberty for SS, FF and TT, netlists, SPEF for each corner and SDC for each mode, from the final DEF and sign-off's extraction in OpenROAD, about 26 minutes, with a read-back check against a whole sign-off run's folder, `HANDOFF_SIGNOFF`, by default `build/signoff/vls`), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration).
