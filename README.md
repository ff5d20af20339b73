# Maroua-SRE

Maroua-SRE is the read-retry stripe recovery engine of an enterprise SSD controller. It recovers a 32,768-bit
quasi-cyclic LDPC codeword after the hard and soft decodes have failed, from up to seven sense reads of each of up
to two failing members of a RAID stripe and the XOR of the stripe's good members. A layered offset min-sum decoder
of 64 lanes does the decoding, and an EM estimator rebuilds the channel's LLR tables when decoding stalls. The block
is one flat level, `sre`, in ASAP7 at 1.5 GHz with 26 SRAM macros, and a 1.6 GHz speed grade of the next
controller stepping, `sre_1600`, takes its place in the controller's high-end part. The grade carries spare cells,
and its first metal-only stepping, `sre_1600_metal`, changes two reset constants on the grade's base layers. Reads enter on a 128-bit AXI4-Stream on the west
edge, corrected members leave on another on the east edge, and firmware controls the block over AXI4-Lite.

![Floorplan of the signed-off base layout: macro rows along the north and south edges, the cells in the band between them and in the pin channels of the macro pairs, coloured by density in 2 um bins](runs/floorplan.png)

The routed view of the same layout is `runs/layout.png`. The 1.6 GHz grade with its 66 spare groups marked:

![The 1.6 GHz grade's cell density with each spare group marked at the mean place of its cells: 24 in the band, 13 in the pin channels, 4 at the east end and 25 in the south-centre gap](runs/spares.png)

## Status

Release 1.3 (commit beb3f9d, [runs/release_4.rst](runs/release_4.rst)) is the last declared release: the base,
ECO and functional ECO of release 1.1 and the 1.6 GHz grade `sre_1600` with its 66 spare groups. It withdraws
release 1.2's grade, which has no spare cells. The grade's metal-only stepping `sre_1600_metal` is built and signed
off in the same run, but is not signed off: its sign-off is open on one item that the check cannot pass on this
kit (below), so it is not part of the release.

- Base, ECO and functional ECO: runs 18, 19 and 24 recorded, runs 59 to 61 with `--release` in release 1.3's run.
  `make check-released` holds their DEFs and netlists to release 1.1's digests in `runs/released.sha256`.
- 1.6 GHz grade with spares: `SIGNOFF PASS sre_1600` with `--record` (run 56, build of commit 030b86c,
  [runs/spares_1.rst](runs/spares_1.rst)) and with `--release` (run 62, build of commit beb3f9d). Its closed DEF
  and netlist are held by digest in `runs/released.sha256`, and `make check-held` runs before the metal stepping
  is built or signed off.
- Metal-only stepping: run 58 with `--record` (build of commit 2439168) and run 63 in release 1.3's run, both
  `SIGNOFF OPEN sre_1600_metal`, with every check passed but sign-off `frozen`, whose item `layer/M1` stays in
  `tb/pending` as a limit of the check (below). The stepping is not signed off.

The current controller stepping takes the base database, signed off at 5 ps of hold uncertainty and 120 ps of data
transition. The next stepping takes the functional ECO database, which `eco2/` makes from the routed ECO database
and which is signed off at 10 ps and 90 ps. It adds `DEC_CFG.EXT_LIMIT`, which limits member A's extrinsic to
-4 .. 4 as it is written and is on after reset. The ECO database of release 1.0, made by `eco/` from the routed base
at the same limits, keeps 1.0's function. The next stepping's high-end part takes the 1.6 GHz grade, the functional
ECO's RTL synthesized and laid out afresh at 625 ps (`fast/`) with the released die, pins and pin order, at the same
hold and transition limits. Its metal-only stepping resets `DEC_CFG.MAX_ITER` to 21 and reads `ID` as 0x5352_4502,
made by rewiring 16 spare gates and tie connections on the grade's closed database, and takes its base layers from
the grade. The integration notes say what differs between the five.

| Target | Limit | Base, runs 18, 28, 41 and 59 | ECO, runs 19, 29, 42 and 60 | Functional ECO, runs 24, 30, 43 and 61 | 1.6 GHz grade with spares, runs 56 and 62 | Metal stepping, runs 58 and 63 | Source |
|---|---|---|---|---|---|---|---|
| core clock | 666.65 ps, 625 ps on the grade | setup +24.4 ps at SS, +129.6 ps at TT, +172.5 ps at FF | setup +24.4 ps at SS, +129.3 ps at TT, +172.6 ps at FF | setup +24.4 ps at SS, +129.9 ps at TT, +172.9 ps at FF | setup +11.2 ps at SS, +113.5 ps at TT, +152.8 ps at FF, at 625 ps | setup +11.2 ps at SS, +113.2 ps at TT, +152.6 ps at FF, at 625 ps | sign-off `slack`, func |
| hold | 0 ps at 5 ps (base), 10 ps (ECOs, grade) uncertainty | +0.7 ps (shift FF), +1.1 ps (func FF) | +1.6 ps (func and shift FF) | +1.6 ps (func and shift FF) | +2.8 ps (func and shift FF) | +2.8 ps (func and shift FF) | sign-off `slack` |
| max data transition | 120 ps (base), 90 ps (ECOs, grade) | met at every corner and mode | met at every corner and mode | met at every corner and mode | met at every corner and mode, 83.9 ps at worst | met at every corner and mode, 83.9 ps at worst | sign-off `electrical` |
| clock transition | 70 ps | 59.4 ps at SS, 50.4 ps at TT | 59.3 ps at SS, 50.4 ps at TT | 59.3 ps at SS, 49.4 ps at TT | 67.8 ps at SS, 56.4 ps at TT | 67.8 ps at SS, 56.4 ps at TT | `make clock-report` |
| insertion delay | 380 ps | core 316.6 ps, lite 307.0 ps at SS | core 316.6 ps, lite 307.0 ps at SS | core 320.4 ps, lite 307.4 ps at SS | core 343.2 ps, lite 311.1 ps at SS | core 343.2 ps, lite 311.1 ps at SS | `make clock-report` |
| skew | 60 ps | core 33.1 ps, lite 0.8 ps at SS | core 33.1 ps, lite 0.8 ps at SS | core 36.6 ps, lite 1.2 ps at SS | core 38.1 ps, lite 6.1 ps at SS | core 38.1 ps, lite 6.1 ps at SS | `make clock-report` |
| port budgets | locked limits | met | met | met | met, at 625 ps and 1,250 ps | met, at 625 ps and 1,250 ps | sign-off `clocks`, `slack` |
| SLVT share | 25% of cells | 10.9% | 10.8% | 10.8% | 19.3% | 19.3% | `make check-cell-mix` |
| hold buffers | under 7% of cell area after an ECO | 5.03% | 5.02% | 5.08% | 5.73% | 5.73% | `make check-cell-mix` |
| ECO cells | 3% of the start database's cells | | 1,669 added, 0 removed, 0 resized, 1.29% of 129,312; 0 of 141,907 kept cells and macros moved | 2,325 added, 222 removed, 0 resized, 1.94% of 130,981; 0 of 143,354 kept cells and macros moved, the four extrinsic SRAMs among them | a layout of its own, with 908 spare cells in 66 groups | 0 added, 0 removed, 0 resized, 0 moved; 16 of 594 spare gates rewired, 45 nets rerouted | `make check-eco-changes`, `check-eco2-changes`; sign-off `frozen` |
| frozen against the start database | ports, pins, pin order, outline, clock tree, logic, placement | | kept | kept, except the limit's 10 flip-flops, the 5 changed endpoints, 3 chain ends and 222 removed cells | ports, pins, pin order, outline kept against the base | base layers, ports, pins, pin order, outline, clock tree and V0 kept against the grade; `layer/M1` open, 41 VIA12 at new places, all inside M1 pins (`make check-held-m1`) | sign-off `frozen` |
| static IR drop | 2% per rail | 0.96% (6.05 mV) at SS, an estimate | 0.96% (6.06 mV) at SS, an estimate | 0.96% (6.06 mV) at SS, an estimate | 1.17% (7.38 mV) on VDD, 1.16% on VSS at SS, an estimate | 1.17% (7.38 mV) on VDD, 1.16% on VSS at SS, an estimate | sign-off `ir` |
| die area, fixed at RTL freeze | 85,703 um2 | 85,703 um2 (369.09 x 232.20 um) | 85,703 um2, the base outline | 85,703 um2, the base outline | 85,703 um2, the base outline | 85,703 um2, the grade's outline | sign-off `goals` |
| starting utilization | 62% in 1.6:1 | 62.0%, core 364.77 x 227.88 um | the same outline | the same outline | 62.1% on the same outline | the grade's placement | `make check-floorplan` |
| iteration length at 64 lanes | 2,300 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | sign-off `goals` |
| router and deck violations | 0 | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | sign-off `routing`, `drc` |
| equivalence with the RTL | proved | proved | proved | proved against the patched RTL | proved against the patched RTL | proved against the stepping's RTL, and shown to differ from the grade's | sign-off `equiv`, `rtl`; `make eq`, `eq-eco`, `eq-eco2` |
| scan | 16 chains, full scan | 16 chains of 85 to 1,851 flip-flops, all shift | the same | 16 chains of 86 to 1,859 flip-flops, all shift | 16 chains of 136 to 1,861 flip-flops, all shift | the grade's 16 chains, all shift | `make check-scan`, against `doc/chains/` |
| four states after reset | no unknown control output | none, every assertion on | none | none, every assertion on | none, every assertion on | none, every assertion on, `ID` read as 0x5352_4502 | `make check-fourstate` |
| line and branch coverage | 90% | 99.5% and 99.4% | the same | 99.5% and 99.4% of the patched RTL | 99.5% and 99.4% of the patched RTL | 99.5% and 99.4% of the stepping's RTL | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same | 29 of 30, 20 of 20, drawn from the changed units (run 30) | 29 of 30, 20 of 20, drawn from the changed units | 29 of 30, 20 of 20, drawn from `sre_regs` and the logic around it | sign-off `mutants` |

Other figures of run 18: 90,064 cells after synthesis, 129,312 placed cells with taps, tree and repair, 20,260 um2
of cell area, 69.1% final utilization and 167.9 mW of workload power at SS. Run 24: 90,347 cells after synthesis of
the patched RTL, 133,084 placed cells, 20,549 um2 and 168.1 mW. Run 40, the 1.6 GHz grade: 90,516 cells after
synthesis at high effort, 155,509 placed cells, 23,223 um2 and 186.5 mW. Run 56, the grade with spares: the same
synthesis, 155,785 placed cells, 23,293 um2 and 186.9 mW; the stepping (run 58) has the same cells and power. The power figures are estimates, since most of the
power is SRAM power from typical-only views and the 1.2 mW per macro that sign-off adds. Every figure on a path
through an SRAM rests on the kit's typical-only SRAM views and is an estimate. The timing summaries with the worst
paths are [runs/timing_base.rst](runs/timing_base.rst), [runs/timing_eco.rst](runs/timing_eco.rst) and
[runs/timing_eco2.rst](runs/timing_eco2.rst), [runs/timing_1600.rst](runs/timing_1600.rst) and
[runs/timing_1600_metal.rst](runs/timing_1600_metal.rst), the functional
ECO's trials are in [runs/eco2_1.rst](runs/eco2_1.rst), and the grade's trials and closing in
[runs/fast_1.rst](runs/fast_1.rst).

The hand-off views of each database (`make views`) carry SDCs that read on their own: every port budget is written
out with its clock and reference register, resolved on that database at each corner. `make check-views` times each
database from its views alone and matched sign-off's setup and hold WNS within 0.05 ps at SS, TT and FF in both
modes on all four databases ([runs/view_timing.rst](runs/view_timing.rst)). `make check-models` holds each
Liberty timing model to flat timing of the view netlist at every data port, within 2 ps (0.82 ps at worst), and
`make check-lite-offset` holds the crossings between the two clocks to each database's bound on the offset of the
AXI4-Lite clock at the pins. All three passed on the five databases of release 1.3's run, beside the stepping's
sign-off ([runs/release_4.rst](runs/release_4.rst)).

Open items, none of which fails a check:

- The metal-only stepping is not signed off. Sign-off's `frozen` check counts each VIA12 at a new place as a change
  of M1, since DEF writes the V1 via on M1, and the stepping has 49 new and 37 removed ones: on the 16 spare outputs,
  which are open in the grade, and where the router entered a spare input or a tie net at another place than the
  grade's route. On ASAP7 every cell pin is on M1, so the check cannot hold M1 while V1 changes, and the item stands
  in `tb/pending` as a limit of the check; run 63 with sign-off 1.6d lists it again. `make check-held-m1` stands in for it: the M1 wires of both layouts are
  equal, and every changed via's M1 enclosure lies inside an M1 pin. Vias drawn in the grade on every spare pin
  would let the check pass, and the grade's base layers are now held, so only a later grade layout can add them.
- `make signoff` took 354 minutes for release 1.3's run from an empty build folder, over the issue's aim of
  about five and a half hours. The five layouts and their views stood after 63 minutes, with no earlier results
  to reuse, and the five sign-offs 46 to 59 minutes each, where release 1.2's took 38 to 49:
  sign-off's routing check alone took 2,775 to 3,535 s against 2,268 to 2,955 s. Two sign-offs side by side at
  `-j 4` ran out of the machine's 47 GB ([runs/runs.rst](runs/runs.rst)), so they run one at a time, and the own
  checks and hand-off checks run beside them instead, with used memory at 29.6 GB at its peak.
- The three 1.5 GHz databases carry no spare cells, so a change to any of them after its base layers are made
  needs new base layers too. The spares of the grade cannot serve a change repeated in every lane (a register or a
  select in each of the 64 lanes), and a channel's group lies 42 um from the channel's ends, where only its buffer
  drives the wire within the transition limit. Placement repair sized 37 spare flip-flops up before they became
  `dont_touch`, and legalization moved five groups to the edges of the placement bounds (one into a pin channel).
- The RTL builds 64 lanes only, since `sre_dec` fixes the lane count and its 384-bit posterior buses as local
  parameters, so the `LANES` parameter of `sre` and `sre_regs` sets only the value that the `LANES` register reads,
  and the released RTL stays locked as it is.
- The grade's hold margin is thin, +2.8 ps at FF (run 56). The flow reads port paths some ps better than sign-off
  does, with both corners loaded, so its closing stages keep 10 ps of setup and 3 ps of hold in hand.
- The crossings between the two clocks bound the offset of `s_axil_aclk` against `clk_core` at the pins, and
  the chip's tree must keep within it: 16 ps late and 32 ps early on the base, 11 and 27 on the ECO, 12 and 12 on
  the functional ECO, whose new read data bit 20 has a short path from the AXI4-Lite request register, and
  18 and 20 on the grade, and 18 and 10 on the metal-only stepping, whose spare gates give read data bit 1 a
  path of two gates from the AXI4-Lite request register. `make check-lite-offset` holds each database's views to its bound.

- Release 1.0's two mutants survive, each argued equivalent in [doc/checks.rst](doc/checks.rst): the code-table
  swap of column positions `j` and `j ^ 8`, and the member bit of `TUSER` changed in the one cycle after a frame
  starts, while `TVALID` is low. In the functional ECO's draw one survives, a reset bit of the extrinsic macros'
  address register, which is unobservable as argued there but not proved by sign-off. The grade's draws (runs 40,
  44 and 56) and the stepping's (run 58) leave the same one.
- Decoding weaknesses that the reference model shows (`model/member_b_study.py`, 288 stripes): with 7 reads the
  decoder recovers 47 of 48 stripes at noise 0.69, 21 at 0.70 and none at 0.71. When member A fails, member B
  collapses in 22 of 188 stripes in release 1.0, because B's start counts A's check evidence twice. The next
  stepping's limit removes 20 of them, but it can add wrong bits to unconverged frames and lose single stripes at
  other settings, as the specification lists.
- Sign-off's deck samples 178 of the die's 888 windows. The lock check was not applicable in runs 18 and 19,
  which ran from a checkout without the lock beside it, and passed in CI and in runs 20, 21, 24, 27 to 30 and 41
  to 44. The hold margin at FF is thin on every database (+0.7, +1.6, +1.6, +2.8 and +2.8 ps).
- The ECO dry run on the base (`make check-eco`) counted 259 cells to touch. It times FF only, so it misses the
  1,454 nets between 90 and 120 ps at SS that took most of the ECO's 1,669 cells, and it overcounts hold endpoints.
- `make check-models` holds the views' Liberty timing models to flat timing of the view netlists at every data
  port. It does not compare the models' clock-port arcs (minimum period, pulse width), shift mode, or input
  transitions other than 30 ps. Before the models took OpenSTA's rule for gate inputs on one net, they read hold
  up to 11.1 ps worse than flat timing at 13 inputs ([runs/view_timing.rst](runs/view_timing.rst)).

## Release 1.0

Release 1.0 is the base and ECO databases that the scripts of commit 47f9b0d build, with the figures above.
After runs 18 and 19, both configurations ran again with `--release`, which fails any open item, on the same build
and on commit b640ea8, which adds only documents, records and the recorded figures: `SIGNOFF PASS sre: 29 passed`
(run 20) and `SIGNOFF PASS sre_eco: 30 passed` (run 21), with the lock compared and every main figure equal to the
recorded one ([runs/release_1.rst](runs/release_1.rst)). What stays open is listed above: two mutants argued
equivalent rather than caught, the decoding weaknesses that the model shows, the thin hold margin at FF, the
deck's sampled windows, and every power, IR-drop and SRAM-path timing figure, which rests on the kit's
typical-only SRAM views and is an estimate.

## Release 1.1

Release 1.1 is the base and ECO databases of release 1.0 and the next stepping's functional ECO database, as the
scripts of commit 65c9e17 build them, with the figures above. One `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout with the lock beside it built the three layouts (byte for byte those of runs 18, 19 and 24), ran each
configuration's sign-off with the release bars and every own check, and ended without an error in 163 minutes
after the layouts stood: runs 28, 29 and 30 ([runs/release_2.rst](runs/release_2.rst)). The next stepping's bench
in that run is the one that closes review rows N3 and N4 and catches the lost `SLVERR` of the AXI4-Lite front end.
What stays open is listed above.

## Release 1.2

Release 1.2 is the three databases of release 1.1 and the 1.6 GHz grade `sre_1600`, as the scripts of commit
8715556 build them, with the figures above and the timing models of commit e8e1388. One `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout with the lock beside it built the four layouts (byte for byte those of
runs 18, 19, 24 and 40), checked the released three against release 1.1's digests, ran each configuration's
sign-off with the release bars and every own check, and ended without an error in 221 minutes: runs 41 to 44
([runs/release_3.rst](runs/release_3.rst)). The controller's high-end part takes the grade in the released block's
place. What stays open is listed above.

## Release 1.3

Release 1.3 is the three databases of release 1.1 and the 1.6 GHz grade `sre_1600` with spare cells, as the scripts
of commit beb3f9d build them, with the figures above. One `make signoff SIGNOFF_FLAGS=--release
METAL_SIGNOFF_FLAGS=` on a clean checkout with the lock beside it and an empty build folder built the five layouts
(the four held ones byte for byte those of their digests), signed off the four with the release bars in runs 59 to
62, ran every own check and the hand-off checks, and signed off the metal-only stepping without a flag in run 63
([runs/release_4.rst](runs/release_4.rst)). The run ended without an error in 354 minutes, and run 63 is SIGNOFF
OPEN on its `tool:` row alone. The controller's high-end part takes the grade of
release 1.3, and release 1.2's grade, which has no spare cells, is withdrawn. The stepping's metal masks are not
released. What stays open is listed above.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: code, decoding rules, units, memories, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, stream formats, register map, job sequence, resets, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan and of later changes, with the tests that cover each case |
| [doc/checks.rst](doc/checks.rst) | the project's own checks of targets that the sign-off command does not measure |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |
| [runs/](runs/) | the table of layout and sign-off runs and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model in Python, the code-table and table generators, the case generator |
| `tests/cases/` | generated testbench cases and the bad inputs of the own checks |
| `tests/unit/` | unit benches of the decoder, front store, estimator and control |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the layout stages, one Tcl script each |
| `eco/` | the ECO's stages on the routed base, and the patches of its constraints |
| `eco2/` | the next stepping's RTL and testbench patches and its functional ECO on the routed ECO database |
| `fast/` | the 1.6 GHz grade: its SDC patch, released pins, placement bounds, spare stage, closing stages and make rules |
| `scripts/` | the project's own checks and reports |
| `metal/` | the grade's metal-only stepping: its RTL and testbench patches and the ECO on the grade's closed database |
| `signoff/` | the sign-off configurations of the five databases and the locked limits |
| `tools/` | everything that names the four tools below |

## Building and testing

The test command is `make ci`. It runs three branches side by side at pinned thread counts. The first runs the
model's tests, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, `design`,
`bench` and `coverage` on the next stepping's patched RTL and bench, and the bad cases of the own checks. The
second runs the flow at full size through detailed routing, `signoff run --early` on the placed design, the
floorplan and scan check, the equivalence proof of the routed netlist, the ECO through its routing, cell count and
equivalence proof, and the functional ECO through its proof, routing and repair, its cell count and its
equivalence proof. The third runs the 1.6 GHz grade through synthesis, detailed routing and its closing stages,
whose last step fails on router violations and on negative slack that `tb/pending` does not list,
`signoff run --early` on its placed design, the equivalence proof of its closed netlist, and the metal-only
stepping's ECO on that netlist's layout after its digest check, with the same router and slack check and its own
equivalence proof. The mutants of the functional ECO, the grade and the stepping run only in their sign-offs, to
keep CI near half an hour.
`make signoff` rebuilds the five databases from a clean checkout to GDS, checks that the three released ones and
the grade are byte for byte those of the digests (`make check-released`, and `make check-held` again before the
stepping's sign-off), runs their sign-offs one at a time with each database's own checks beside the next sign-off,
logs used memory every 30 s, and fails where any of them fails;
`SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off, `FAST_SIGNOFF_FLAGS` to the grade's and
`METAL_SIGNOFF_FLAGS` to the stepping's alone.
`make views` writes the hand-off views of the databases into `build/views/base`, `build/views/eco`,
`build/views/eco2`, `build/views/1600` and `build/views/metal`. `make check-hand-off`, which `make signoff` runs beside
the stepping's sign-off, runs `make check-views`, which compares their timing with sign-off's, `make check-lite-offset`, which holds the crossings
between the two clocks to each database's bound on the offset of the AXI4-Lite clock, and `make check-models`,
which compares the timing models with flat timing of the view netlists.
`.ci/run` installs what the tests need and calls `make ci`, which took 17 minutes on a clean checkout of commit
1254268 with an empty home folder, beside the last own checks of release 1.3's run.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. pytest is installed by `.ci/run`.
