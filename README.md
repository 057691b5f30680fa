# Tickseed-VLS

Tickseed-VLS (`vls`) is the buddy-bank virtual lockstep unit of one DDR5 channel. Every request of the channel's front end crosses its region map. Requests to unpaired regions pass through unchanged. Requests to regions that firmware has paired after an x4 device failure travel as two bursts in two banks, which together form eight RS(20,16) codewords, and the decoder erases the marked device and corrects one more symbol. The block is one flat level in ASAP7 at 1.1 GHz with 12 SRAM macros, taken from SystemVerilog RTL towards a signed-off GDS.

![Routed layout](runs/final.png)

**Signed off by the sign-off command at commit `8dbd113` (run 14): `SIGNOFF PASS vls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.** Run 14 took the repaired RTL from synthesis through the unchanged layout flow to GDS, then through the whole sign-off run with `--record` at patience 7 (2 hours 31 minutes, its timing audit included) and the project's own checks. Three targets that the project's own scripts measure stay open (`signoff/pending`): partial-load power after three attempts, the hand-off timing models' agreement with sign-off, and the routed utilization 0.1 point over the placement band. The release bars (`signoff run --release`) were not run. Release 1.0 (commit `4e6635e`, `runs/release-1.0.rst`) was not signed off; the commits after it repair four faults of the RTL (run 14) and correct the documents.

## Targets and results

The specification's targets against the measured results are listed below, each with the run and the commit that gave it. Run 14 is the run of commit `8dbd113`: a new layout from synthesis (`final.def` MD5 eaebc112), the whole sign-off run and the project's own checks. Power and IR figures are estimates, because they rest on the specification's assumed SRAM power.

| Target | Limit | Result | Source | Run, commit |
|---|---|---|---|---|
| Setup and hold, every mode, SS, FF and TT, extracted | not negative | all met; worst +20.1 ps setup (func and mbist, SS), +216.6 ps (shift, SS), +9.4 ps hold (FF) | sign-off `slack` (54 of 54) | 14, `8dbd113` |
| Slew, capacitance | Liberty and SDC | met; worst slew 305 ps against 320 ps | sign-off `electrical` | 14, `8dbd113` |
| Router markers | none | 0, and none in the flow's router report, with nothing counted apart | sign-off `routing` | 14, `8dbd113` |
| DRC, LVS | no rule beyond a stock block's; clean | DRC clean (116 of the die's 580 windows drawn; 13 rules that stock blocks break are not judged); LVS clean (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off `drc`, `lvs` | 14, `8dbd113` |
| Static IR drop at full load | 2.4% | VDD 2.01%, VSS 2.05% (estimate) | sign-off `ir` | 14, `8dbd113` |
| Static IR drop at 1.25 times full load, SRAMs at 1.5 and 0.1 mW | 3% | VDD 2.46%, VSS 2.29% (estimate) | `make ir` | 14, `8dbd113` |
| Full-load power | none | 61.1 mW, 15.9 mW of it the SRAMs (estimate); sign-off `power` passes and reads 62.3 mW | `make power`, sign-off `power` | 14, `8dbd113` |
| Idle standard-cell power | 15% of full load | 6.0% (2.72 of 45.20 mW, estimate) | `make power` | 14, `8dbd113` |
| Partial-load standard-cell power | 35% of full load | 75.5% (34.14 mW, estimate), missed after three attempts | `make power` | 14, `8dbd113` |
| Port budgets, constraints, exceptions | specification's | pass in the whole run's timing audit of the routed block, and in the early run on the routed netlist | `make early-final`; sign-off `sdc`, `constrained`, `exceptions` | 14, `8dbd113` |
| Port registers, clk | within 5% of the period of the mean | SS 517.8 ps mean, 45.6 ps spread, 22.9 ps from their mean; FF 249.2 ps, 21.5 ps; sign-off `clocks` passes | `make port-skew`; sign-off `clocks` | 14, `8dbd113` |
| Read latency | at most 12 cycles | 12 cycles | bench run `latency` (sign-off `bench`) | 14, `8dbd113` |
| Pair interval | at most 2.75 cycles | 2.39 cycles | bench run `full_load` (sign-off `bench`) | 14, `8dbd113` |
| Die area | at most 54,680 um2 | 54,678 um2 (285.228 x 191.700 um bounding box) | outline of `final.def` | 14, `8dbd113` |
| Cells | about 50,000 (limit 100,000 synthesized) | 85,080 synthesized, 108,444 routed, 5,112 of them hold cells | synthesis log, `scripts/check_vt.py`, `scripts/hold_buffers.py` | 14, `8dbd113` |
| SLVT share | at most 28% | 5.9% of cells routed | `scripts/check_vt.py` | 14, `8dbd113` |
| Flops behind clock gates | at least 90% | 97.4% (3,545 gates) | `scripts/check_gating.py` | 14, `8dbd113` |
| Clock gates still while idle, RTL | 34 of 34 | 34 of 34 pass no edge in the idle stretch; the unit gate held open shows 2,499 | `make idle-gates`, `make idle-gates-fault` | 14, `8dbd113` |
| Scan shift through every chain, routed netlist | 36 of 36 | 36 of 36, longest 600 | `make scan-sim` | 14, `8dbd113` |
| March C- on the routed netlist, with and without a stuck bit | pass, and found | pass, and found | `make mbist-gate` | 14, `8dbd113` |
| Control outputs unknown after reset, routed netlist | 0 | 0 | `tools/xcheck.sh` | 14, `8dbd113` |
| RTL coverage by the bench: lines, branches | 90%, 90% | passes | sign-off `coverage` | 14, `8dbd113` |
| Mutants caught: all, control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 8, 22, 95) | sign-off `mutants` | 14, `8dbd113` |
| Bench on the synthesized and routed netlists | every run | 24 of 24 | sign-off `gatesim` | 14, `8dbd113` |
| Routed netlist equal to the synthesized one and to the RTL | proved | passes; 249 of 66,102 compare points of the RTL check rest on 20,000 random cycles, so that check is not a full proof | sign-off `equiv`, `rtl` | 14, `8dbd113` |

## What is closed

- The whole sign-off run of run 14 passed every check that it judged: `lock`, `placement`, `size`, `design`, `structure`, `grid`, `bench`, `crossings`, `lvs`, `coverage`, `macros`, `equiv`, `parasitics`, `electrical`, `slack`, `corners`, `rtl`, `routing`, `power`, `ir`, `gatesim`, `drc`, `mutants`, and the four checks of its timing audit of the routed block, `sdc`, `constrained`, `exceptions` and `clocks`, which were tool rows until run 13 and ended this time 2.5 hours into the run; `goals` passed, and `rebuilt`, `frozen`, `antenna`, `levels`, `faults` and `record` have nothing to judge (N/A, with the command's reason).
- The project's own checks, all but partial-load power and the floorplan check's utilization on the routed block: idle power (6.0% against 15%), IR drop at 1.25 times full load, scan shift through all 36 chains, March C- with and without a stuck bit, no unknown control output after reset, the clock gates still in the idle stretch, the gated-flop and SLVT shares, the port registers' insertion, and the sign-off command's early run on the routed netlist.
- The layout: no global-routing overflow, no router marker with nothing counted apart, the flow's final timing equal to sign-off's in `func` and `mbist`.
- The hand-off views (`make handoff`): GDS, abstract LEF with the notch free, netlists, SDC for each mode, Liberty for SS, FF and TT, and SPEF for each corner, from the final stage's second extraction, which equals sign-off's extraction but for its date line. Their read-back check passes on everything but the timing models' agreement with sign-off (below).
- The four faults that a report found in the RTL of release 1.0, each with a bench case that failed before the repair: an AHB-Lite transfer taken at the last edge of the fabric reset, a paired write torn by a core reset, the crossing's held data cleared by a reset, and a conversion run past a lowered `CONV_LAST` (run 14).

## What is open

`signoff/pending` lists every open item with its reason. In short:

- Partial-load power is 75.5% of full load against 35% (estimate, run 14), after three attempts. The traffic gate (first attempt) brought idle power from 25.8% to 6.5% and left partial load near 77%. Judged after the clock trees against 76.2%, a pass-through read loaded into the output register without a line entry (second) gave 76.5%, because the output register's new input logic sees every beat, and a clock gate for each skid slot (third) gave 76.1%, and 75.3% with the second; neither is in this RTL. The bench's partial load offers 2.17 times the full load's requests with the traffic and subchannel gates open, which limits any register-based pass-through path.
- The hand-off timing models do not agree with sign-off within 5 ps: timed in a wrapper as a top would time them, on run 14's layout, `clk` inputs read up to 26 ps better than sign-off at setup (SS) and 19 ps at hold (FF), `hclk` inputs up to 9 and 7 ps better, and `clk` outputs up to 19 and 12 ps worse; `hclk` outputs lie within 2.2 ps. The model holds one clock arrival for each register and no register for the budgets to count from, and the model writer takes no early or late choice. Section 7 of `doc/integration.rst` gives every figure and the margins that a top takes (30 ps setup and 20 ps hold into `clk` inputs, 10 and 8 ps into `hclk` inputs); `make handoff` ends on this miss once the views are built (50 passed, 16 failed in run 14).
- The flow's repair (the ECO) judges by the layout tool's own extraction and timer, which read harsher than sign-off: 8% more net capacitance (about 22 ps on the long paths into the SRAMs), and for port paths another register for the budgets to count from (`tools/README.rst`). The final stage extracts the layout as sign-off does and times `func` and `mbist` in OpenROAD, reading sign-off's figures; `shift` stays with the layout tool's timer on that extraction (+216.4 and +9.4 ps against +216.6 and +9.4 in run 14), because OpenSTA passes no edge through a clock gate whose test enable is held at 1.
- Hold cells are 5,112 (run 13: 4,704; run 04: 8,534): flop data pins 2,289, scan inputs 1,636, SRAM inputs 830, output ports 320 (run 13: 26), other 33 and clock-gate enables 4. The output ports' share grew with run 14's clock tree, and its cause was not traced.
- Scan: the 35 `clk` chains hold 599 or 600 flops and chain 35 the 91 `hclk` flops, so the 36 scan ports leave room for 12 more `clk` flops at 600 a chain.
- Mutants 8, 22 and 95 of run 14's draw survive with the bars met. They are faults of run 13's draw under new numbers, and design review section 3 gives the case for each, from a trace of every output port in every cycle of the 12 runs with each mutant applied on run 13's RTL, which is not a formal proof and was not repeated on this RTL. The sign-off bench cannot reach inside the block, so mutant 8 (the unit clock gate's test enable held at 1) stays a survivor there; the own check `make idle-gates` counts every clock gate's edges through the idle run on the RTL and fails on it.
- The floorplan check (`scripts/check_floorplan.py`), run by the own checks on `final.def`, holds it to the band that the layout settings give for the placed design (47% to 53% of the L-shaped core in cells, taps and macros), and the routed block reads 53.1% (run 13: 52.5%), after 1,920 more synthesized cells and 408 more hold cells; the placed design reads 51.1% and passes in CI.
- The bench's scheduler model takes commands from the block up to edge 2 of a core reset, one edge short of the edge 3 that section 5 of the interface document allows. The RTL is quiet from edge 3, so no run is affected.
- The release bars (`signoff run signoff/vls.toml --release`) were not run.

## RTL freeze

The RTL was frozen at commit `a951f96`. Since then its architecture changed three times, each time for a reason from a report and a review, and it was repaired once for three faults that a report found. At commit `27ac877`, run 04's power report put idle power at 25.8% of full load against 15%, because 2,335 register-level clock gates hung from the free-running clock (design review R14); a traffic gate now joins the unit and subchannel gates at the root, and the register-level gates hang behind them (design review G1 to G8). At commit `0e553aa`, design review S4 found that a core reset or an `rd_err` stop inside a conversion row lost lines; the sequencer now converts in windows of 16 columns with a pending mark in both map entries, and the block rewrites a marked window from the holding buffers after a core reset (specification 7.5 and 7.7, design review C1 to C9 and T1 to T10). These two changes had a fresh review before their RTL was written. At commit `79dcfe8`, a report found that a core reset between the two writes of a paired write destroyed both lines of the pair (design review S6); a core reset now holds the entry of a paired write from its encode pass to its last `wdone`, and the block writes the pair again from its slots after the scan (specification 7.4 and 7.7). That change was reviewed while its RTL was written (U1 to U8), and two findings (U2, U3) changed the RTL before it was committed. At commit `e86cd16` three faults were repaired: an AHB-Lite transfer taken at the last edge of the fabric reset was dropped, either reset cleared the crossing's held fields while the other domain could still take them, and a conversion ran past a lowered `CONV_LAST`. The outline is frozen at 694 rows by 5,202 sites.

| Outline | Value |
|---|---|
| Die | 285.228 x 191.700 um, bounding box (0, 0) to (285.228, 191.700), 54,678 um2 |
| Core | 280.908 x 187.380 um, bounding box (2.160, 2.160) to (283.068, 189.540) |
| Notch | 140.454 x 93.690 um, the north-east quarter, core corner at (142.614, 95.850), die corner at (144.774, 98.010) |
| L-shaped core | 39,477 um2 |
| Utilization over the L | 51.1% placed and 53.1% routed (cells, taps and macros), planned 53% |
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

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow through detailed placement with placed timing in every mode, the floorplan and scan check, the flow's fault cases, the gate-level and GDS fault cases, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed design. Its last line names the steps that passed, the one that failed and those not run. It took 12 minutes in run 14, beside the sign-off run.

Other targets: `make final gds` (the layout to the routed, filled database and its GDS, 10 minutes from synthesis in run 14), `make signoff` (the whole sign-off run with `--record` at patience 7, with the project's own checks (`make own-checks`, 37 minutes in run 14) started beside it and logged to `build/own-checks.log`, so that the target ends when the sign-off run ends; the whole run took 2 hours 31 minutes in run 14, most of it the timing audit of the routed block), `make scan-sim`, `make mbist-gate`, `make power`, `make ir`, `make port-skew` and `make early-final` (the own checks one by one, the last the sign-off command's early run on the routed netlist), `make power-breakdown` (power by unit and kind on any layout), `make handoff` (GDS, abstract LEF free over the notch, Liberty for SS, FF and TT, netlists, SPEF for each corner and SDC for each mode, from the final DEF and sign-off's extraction in OpenROAD, 11 minutes in run 14, with a read-back check against a whole sign-off run's folder, `HANDOFF_SIGNOFF`, by default `build/signoff/vls`), `make bench`, `make checks` and `make model` (protocol models, outside continuous integration).
