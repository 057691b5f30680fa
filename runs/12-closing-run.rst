==========================================================
Run 12: closing run of the rail-tap layout
==========================================================

This run takes commit ff7f9c3 from a clean checkout (an empty ``build/``) through synthesis, the layout flow and GDS
(``make views final gds``, 12.7 minutes), then through the whole sign-off run with ``--record``
(``signoff run -j 8 --record signoff/vls.toml``) and the project's own checks (``make own-checks``), the two recipes of
``make signoff`` started side by side once the GDS was written, and then ``make handoff``. CI (``.ci/run`` with an
empty environment, on a clean checkout of the same commit) ran beside the flow and passed in 24 minutes. The layout
flow of this commit is that of commit 1e9a743; the commits between them change documents only. An earlier try of the
same run on commit 1e9a743 built the same layout and was cut off when its machine stopped, before sign-off had
written a verdict; its partial figures equalled this run's.

Against run 08 the RTL, the constraints and the bench are the same. The flow is the study of run 10's variant 5,
adopted after run 11 (``runs/11-whole-run-with-audit.rst``):

- each notch pin has the notch obstruction cut back by the layer's spacing in front of it, so the router reports no
  short there and the flow counts no marker apart;
- cells are thinned in front of each holding buffer's pin corner during global placement;
- each M1/M2 rail keeps its via stack at every M5 strap inside the holding-buffer rows' keep-outs and at every second
  strap of its net elsewhere, staggered;
- no scan strip but the last takes more than the even share;
- the ECO reads the constraints after each extraction, as sign-off does, and repeats a round while setup or hold
  misses;
- global routing accepts no overflow;
- the final stage reports setup with the slow corner alone and hold with the fast corner alone.

The run's own checks' figures are listed in section 3; the hold-cell count below is from
``scripts/hold_buffers.py`` on this run's ``final.v``.

1 Flow
======

The flow's figures after each stage are listed below, setup at SS and hold at FF, in ps. The final row is read after
the extracted wires, one corner a session; the rows before it use estimated wires.

=================================  ==============  ==============  ==============
Stage                              func            mbist           shift
=================================  ==============  ==============  ==============
Clock trees and repair             +7.6 / +4.9     +8.9 / +4.9     +76.7 / +4.9
Global routing and repair          +2.3 / +6.0     +2.3 / +6.0     +106.4 / +6.0
After the ECO, extracted           +6.1 / +7.3     +8.3 / +7.3     +106.7 / +7.3
Sign-off, extracted                +17.7 / +7.4    +17.7 / +7.4    +108.1 / +7.4
=================================  ==============  ==============  ==============

Global routing ended with no track over the held-back capacity (run 08: one). The router left 114 markers after its
first call and none after its second, with nothing counted apart (run 08: 96 notch-pin shorts counted apart). The ECO
needed one round: it clocked no input capture later, changed 1,374 cells, routed 2,518 nets again and ended at
+6.7 ps setup and +7.3 ps hold on its own extraction.

The flow's worst setup path runs into ``u_hold_a.u_bank_3.u_macro/raddr_in[2]`` (+6.1 ps); sign-off's session, loaded
the same way and asked for that path, reads +27.8 ps. Sign-off's own worst is +17.7 ps. Two causes were found on
this run's ``final.def``:

- Extraction: the layout tool reads 8% more net capacitance in total than OpenROAD's extraction with the same rules
  (median net 12%), and the flow's own database gives the same as the DEF. Each stage of that path is 0.3 to 2 ps
  slower in the flow, about 22 ps over 20 stages. OpenROAD's extraction of the DEF equals the sign-off command's
  ``SS.spef`` byte for byte after its date line.
- Port budgets: with OpenROAD's extraction read into the layout tool, register paths read within 0.7 ps of sign-off
  (+17.0 ps against +17.7 ps) and hold +7.2 ps against +7.4 ps, but the output path to ``dpb_wr_tag[0]`` read +11.5 ps,
  because the constraints' helper picked ``u_tracker.g_sub[1].u_sub.entry_tag[12][3]/CLK`` (480 ps after the clock
  edge) as the register nearest the mean arrival; OpenROAD picks ``u_tracker.g_sub[0].u_sub.u_skid.slot_2[106]/CLK``
  (556 ps) and reads +68.5 ps.

Commits 85420ca and a4933ad therefore time the final stage in OpenROAD from the DEF, on a second extraction, one
mode and corner a session. A clean rebuild of commit 8a38b1c (``make views final gds``) then stopped at that stage
in ``shift``: OpenSTA passes no edge through a clock gate whose test enable is held at 1, so it left 27,340 endpoints
of gated registers untimed, and the flow's constraint check refused them. Commits 3ec6d29 and c5ce02a keep ``shift``
with the layout tool's timer, on OpenROAD's extraction. Run on this run's layout (the rebuild's ``final.def`` equal
to this run's by MD5, final stage 10 minutes), the final stage reads the figures below, against sign-off's:

=========  ======================  ======================  ======================
Mode       Flow, layout tool       Flow, final stage now   Sign-off
=========  ======================  ======================  ======================
func       +6.1 / +7.3             +17.7 / +7.4            +17.7 / +7.4
mbist      +8.3 / +7.3             +17.7 / +7.4            +17.7 / +7.4
shift      +106.7 / +7.3           +108.3 / +7.2           +108.1 / +7.4
=========  ======================  ======================  ======================

Setup and hold agree to the tenth of a picosecond in ``func`` and ``mbist``, on the same paths, and within 0.2 ps in
``shift``. A clean rebuild of commit 9ce23e3 (``make views final gds``, 21.8 minutes beside a CI run) gave the same
``final.def`` and the same final-stage figures. The ECO still repairs by the layout tool's figures, which are harsher on long wires; its margin stays
on the safe side.

=================================  ==============================  ==============================
Figure                             Run 08                          Run 12
=================================  ==============================  ==============================
Global routing overflow            1 track                         0
Router markers counted apart       96                              0
Sign-off setup (func, SS)          +2.6 ps                         +17.7 ps
Sign-off hold (FF)                 +6.9 ps                         +7.4 ps
Cells, routed                      104,742                         105,150
Hold cells                         5,059                           4,704
SLVT share of cells                7.3%                            7.4%
Utilization over the L             52.5%                           52.5%
Sign-off IR at full load           VDD 1.83%, VSS 1.85%            VDD 1.81%, VSS 1.82%
Own IR at 1.25 times               VDD 2.14%, VSS 2.04%            VDD 2.07%, VSS 2.00%
Full-load cell power (TT)          46.36 mW                        46.64 mW
Idle, partial load                 6.5%, 76.7%                     6.2%, 76.7%
Port registers, clk at SS          548.6 ps, spread 40.6 ps        550.8 ps, spread 38.0 ps
Port registers, clk at FF          255.4 ps, spread 19.9 ps        256.4 ps, spread 18.7 ps
=================================  ==============================  ==============================

The hold cells of the routed netlist by the endpoint that their chains delay (``scripts/hold_buffers.py``): flop data
pins 2,055, scan inputs 1,830, SRAM inputs 702, other 85, output ports 26 and clock-gate enables 5. The chains start
at logic (1,477), at a flop's output (1,155) and at an input port (658).

The layout picture ``runs/final.png`` and the global routes ``runs/groute.png`` are this run's.

2 Sign-off
==========

The whole run took 158 minutes (13:44 to 16:22) and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  size         2 of 2 items passed, 110 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  crossings    11 of 11 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 986 s
    PASS  lvs          7 of 7 items passed, 1075 s
    PASS  coverage     3 of 3 items passed, 1133 s
    PASS  bench        16 of 16 items passed, 1199 s
    PASS  macros       11 of 11 items passed, 1595 s
    PASS  parasitics   3 of 3 items passed, 1850 s
    PASS  electrical   19 of 19 items passed, 1850 s
    PASS  slack        54 of 54 items passed, 1862 s
    PASS  corners      14 of 14 items passed, 1863 s
    PASS  rtl          7 of 7 items passed, 2500 s
    PASS  gatesim      24 of 24 items passed, 2760 s
    PASS  power        4 of 4 items passed, 2977 s
    PASS  ir           2 of 2 items passed, 3438 s
    PASS  routing      6 of 6 items passed, 3975 s
    PASS  drc          3 of 3 items passed, 4562 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 55567 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4822 s
    OPEN  sdc          0 of 1 items passed, 9468 s
            error run: openroad had not finished after 120 minutes (...) [open: tool: the routed block's timing audit ...]
    OPEN  exceptions   0 of 1 items passed, 9468 s
    OPEN  constrained  0 of 1 items passed, 9468 s
    OPEN  clocks       0 of 1 items passed, 9468 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN vls (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from ``report.json``:

::

    setup/func/SS         0.017674 ns, u_tracker.g_sub[1].u_sub.entry_high[4][2]$_DFFE_PP_/QN to u_tracker.u_intake.head_tag_q[4]$_DFF_P_/D
    output_setup/func/SS  0.068489 ns, u_tracker.g_sub[1].u_sub.u_wr_beat.wr_tag[0]$_DFFE_PP_/QN to dpb_wr_tag[0]
    hold/func/FF          0.007362 ns, hsize[2] to u_ahb.size[2]$_SDFFE_PP0P_/D
    setup/mbist/SS        0.017674 ns, the same path as func
    setup/shift/SS        0.10814 ns, rst_n to u_map.u_sram_b.u_macro/wd_in[28]
    hold/shift/FF         0.007362 ns, hsize[2] to u_ahb.size[2]$_SDFFE_PP0P_/D
    slew/func/SS          0 pins over; worst _096300_/A 0.3007 ns (at most 0.32)
    capacitance/func/FF   0 pins over; worst max_length19890/Y 10.48 fF (at most 23.04)
    ir drop/VDD           1.8143 % (at most 2.4), 12.7 mV at _123883_ (87.858, 69.93)
    ir drop/VSS           1.8156 % (at most 2.4), 12.7 mV at u_hold_b_u_bank_0_u_macro_rclk_buffer19905 (271.782, 94.5)
    power total           63.69 mW on the run +test=full_load, mode func, corner TT
    mutants all           90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    mutants control       90 % (at least 70), 18 of 20 caught
    coverage lines        97.846 % (at least 90), 1772 of 1811 covered
    coverage branches     97.417 % (at least 90), 792 of 813 covered
    goals die_area_um2    54678 (at most 54680)

The five worst setup paths of ``func`` at SS in sign-off's report (``timing/func/SS/setup.rpt``), in ps:

=========  =====================================================  ==================================================
Slack      Startpoint                                             Endpoint
=========  =====================================================  ==================================================
+17.7      ``u_tracker.g_sub[1].u_sub.entry_high[4][2]``          ``u_tracker.u_intake.head_tag_q[4]``
+18.3      ``u_tracker.g_sub[1].u_sub.entry_high[4][2]``          ``u_tracker.u_intake.head_tag_q[2]``
+20.0      ``fe_req_addr[18]`` (input port)                       ``u_tracker.u_intake.slot_addr[1][18]``
+21.1      ``fe_req_addr[18]`` (input port)                       ``u_tracker.u_intake.slot_addr[2][18]``
+21.9      ``u_tracker.g_sub[1].u_sub.entry_high[4][2]``          ``u_tracker.u_intake.head_tag_q[1]``
=========  =====================================================  ==================================================

The mutant draw left survivors 8, 22, 32, 94 and 102 with the bars met, as in run 11. Sign-off's full-load power,
63.69 mW, counts the SRAMs by their views and is an estimate.

The audit of each mode started 31 to 39 minutes into the run. Its sessions read the design and the constraints and
wrote their census until about 14:29, then searched port by port in name order. The ports of the first pass that
each had written by the time-out, counted in ``audit.tsv``:

=====  ===============  ===============================
Mode   Ports written    Of them inputs (of 1,350)
=====  ===============  ===============================
func   1,420            760
mbist  1,423            763
shift  1,443            782
=====  ===============  ===============================

That is about 8.3 s an input, as in run 11, so the 2,700 searches of both passes would need over six hours a mode.
The four checks stay tool rows with their stand-ins.

3 Own checks
============

::

    idle gates: PASS, 34 of 34 clock gates closed from 1031 to 3302 ns, 1 s
    idle_gate_held_open: fails as it should: FAIL  u_tracker.u_gate_unit: 2499 clock edges from 1031 to 3302 ns
    gatesim scan: PASS, 36/36 chains, longest 600 flops (final, 24 s)
    gatesim mbist: PASS, March C- passes on all 12 macros (final, 10 s)
    gatesim mbist-fault: PASS, the stuck bit in uholdaubank2umacro is reported in BIST_FAIL (final, 8 s)
    power: FAIL, partial_load 76.7% over 35%; idle 6.2% and partial 76.7% of full load (46.64 mW), 100.0% annotated
    bumps: PASS, 9 VDD, 9 VSS on a 50 um array, rails alternating
    ir: PASS, worst VDD 2.07% of 0.7 V at 1.25 times full load (limit 3.0%), estimate
    port-skew: MEASURED, widest clk at slow: 38.0 ps spread, 22.1 ps from the mean
    PASS  exceptions   3 of 3 items passed, 1218 s      (make early-final)
    PASS  constrained  26 of 26 items passed, 1220 s
    PASS  sdc          33 of 33 items passed, 1227 s
    FIGURE gated_flop_pct 97.2
    105150 standard cells (RVT 85484, LVT 11856, SLVT 7810, SRAM 0)
    FIGURE slvt_cell_pct 7.4
    FIGURE unknown_control_outputs 0
    utilization 52.5% of 39477 um2
    own checks missed or could not run: power

Partial-load power stays the one own miss (``signoff/pending``), at 76.7% of full load as in run 08.

4 Hand-off
==========

``make handoff`` built the views from this run's final database after the own checks (2.5 minutes) and read them
back: ``handoff: 40 passed, 0 failed``, and both fault cases (an obstruction in the notch, an unresolved SDC
variable) fail as they should. The timing models' latest register arrival (``max_clock_tree_path``) is 322.7 ps
at FF, 419.5 ps at TT and 589.9 ps at SS for ``clk``, and 38.3, 48.2 and 65.9 ps for ``hclk``; the port registers'
mean arrival, which the port budgets count from, is in section 3 (``make port-skew``).

5 Not done or not checked
=========================

- The routed block's timing audit (``sdc``, ``constrained``, ``exceptions``, ``clocks``) timed out after 120
  minutes at patience 2, as run 11's pace foretold (section 2). The early run on the routed netlist and ``make port-skew`` stand in for it; clock slew at the typical corner and the tree checks of
  ``clocks`` have no stand-in.
- The ECO judges by the layout tool's extraction and timer, not by sign-off's; the final stage's figures come from
  commit c5ce02a, run on this layout after the run, not from ``make final`` of commit ff7f9c3.
- The hand-off SPEF and timing models come from the layout tool's extraction, which is the harsher one.
