# Maroua-SRE

Maroua-SRE is the read-retry stripe recovery engine of an enterprise SSD controller. It recovers a 32,768-bit
quasi-cyclic LDPC codeword after the hard and soft decodes have failed, from up to seven sense reads of each of up
to two failing members of a RAID stripe and the XOR of the stripe's good members. A layered offset min-sum decoder
of 64 lanes does the decoding, and an EM estimator rebuilds the channel's LLR tables when decoding stalls. The block
is one flat level, `sre`, in ASAP7 at 1.5 GHz with 26 SRAM macros, and a 1.6 GHz speed grade of the next
controller stepping, `sre_1600`, takes its place in the controller's high-end part. The grade carries spare cells,
and its first metal-only stepping, `sre_1600_metal`, changes two reset constants on the grade's base layers. Reads enter on a 128-bit AXI4-Stream on the west
edge, corrected members leave on another on the east edge, and firmware controls the block over AXI4-Lite.

![Floorplan of the base layout of the mended RTL: macro rows along the north and south edges, the cells in the band between them and in the pin channels of the macro pairs, coloured by density in 2 um bins](runs/floorplan.png)

The routed view of the same layout is `runs/layout.png`. The 1.6 GHz grade with its 66 spare groups marked:

![The 1.6 GHz grade's cell density with each spare group marked at the mean place of its cells: 24 in the band, 13 in the pin channels, 4 in the other gaps and 25 on the dense grid of the south-centre gap](runs/spares.png)

## Status

The current RTL mends three faults that every earlier release carries: a design assertion of the load sweep that
fired on a legal abort, a discarded read beat missing from `DROPPED` when an abort followed it, and the lite reset's
asynchronous stage reaching about 90 registers of the AXI4-Lite front end. All five databases were laid out again
from it with the project's own stages, and the ECO, the functional ECO and the metal-only stepping were made again
on the new layouts by the same scripts, so no ECO or metal script is left without a use
([runs/repair_1.rst](runs/repair_1.rst)). The grade was then laid out once more with the spare stage's choice of
dense gap mended, its estimator's placement bound moved and room held for metal-only changes, and the stepping made
again on it ([runs/spares_2.rst](runs/spares_2.rst)). Each database was signed off at its own limits with
`--record`, one at a time: the three 1.5 GHz databases on one build from commit bdae8fb, the grade and the stepping
on one build of the layout scripts of commit 40560e9, whose five layouts equal the digests in `runs/released.sha256`
byte for byte (later commits change records, notes and the pending list only). The figures below come from those
runs:

- Base: `SIGNOFF PASS sre: 28 passed` (run 68).
- ECO: `SIGNOFF PASS sre_eco: 29 passed` (run 70).
- Functional ECO: `SIGNOFF PASS sre_eco2: 29 passed` (run 71).
- 1.6 GHz grade: `SIGNOFF PASS sre_1600: 29 passed` (run 87, and run 74 on the first build of the same layout).
- Metal-only stepping: `SIGNOFF OPEN sre_1600_metal (not signed off): 28 passed; open: frozen` (run 86), open on
  the `frozen` check's `M1` item alone (below).

Release 1.4 (commit c4e7340, [runs/release_5.rst](runs/release_5.rst)) is the release of the mended RTL: the base,
ECO, functional ECO and grade above. One clean `make signoff` from an empty build folder rebuilt all five databases,
the four held ones byte for byte as the digests in `runs/released.sha256` give them, signed off the four with the
release bars in runs 88 to 91, each with every main figure equal to its record run above, and the stepping without
a flag in run 92, open on the same `M1` item alone. `make check-released` and `make check-held` hold any rebuild to
the digests.

The current controller stepping takes the base database, signed off at 5 ps of hold uncertainty and 120 ps of data
transition. The next stepping takes the functional ECO database, which `eco2/` makes from the routed ECO database
and which is signed off at 10 ps and 90 ps. It adds `DEC_CFG.EXT_LIMIT`, which limits member A's extrinsic to
-4 .. 4 as it is written and is on after reset. The ECO database, made by `eco/` from the routed base at the same
limits, keeps the base's function. The next stepping's high-end part takes the 1.6 GHz grade, the functional ECO's
RTL synthesized and laid out afresh at 625 ps (`fast/`) with the base's die, pins and pin order, at the same hold
and transition limits. Its metal-only stepping resets `DEC_CFG.MAX_ITER` to 21 and reads `ID` as 0x5352_4502, made
by rewiring 16 spare gates and tie connections on the grade's closed database, and takes its base layers from the
grade. The integration notes say what differs between the five.

| Target | Limit | Base, run 68 | ECO, run 70 | Functional ECO, run 71 | 1.6 GHz grade, run 87 | Metal stepping, run 86 | Source |
|---|---|---|---|---|---|---|---|
| core clock | 666.65 ps, 625 ps on the grade | setup +25.6 ps at SS, +138.7 ps at TT, +183.1 ps at FF | setup +25.5 ps at SS, +137.9 ps at TT, +183.1 ps at FF | setup +19.7 ps at SS, +138.2 ps at TT, +182.9 ps at FF | setup +14.6 ps at SS, +103.6 ps at TT, +151.7 ps at FF, at 625 ps | setup +14.5 ps at SS, +104.0 ps at TT, +151.7 ps at FF, at 625 ps | sign-off `slack`, func |
| hold | 0 ps at 5 ps (base), 10 ps (ECOs, grade) uncertainty | +1.3 ps (func FF), +1.6 ps (shift FF) | +1.8 ps (func and shift FF) | +1.8 ps (func and shift FF) | +4.1 ps (func and shift FF) | +4.1 ps (func and shift FF) | sign-off `slack` |
| max data transition | 120 ps (base), 90 ps (ECOs, grade) | met at every corner and mode | met at every corner and mode | met at every corner and mode | met at every corner and mode, 84.5 ps at worst | met at every corner and mode, 84.5 ps at worst | sign-off `electrical` |
| clock transition | 70 ps | 60.0 ps at SS, 48.4 ps at TT | 60.0 ps at SS, 48.4 ps at TT | 60.6 ps at SS, 48.3 ps at TT | 63.6 ps at SS, 57.5 ps at TT | 63.6 ps at SS, 57.5 ps at TT | `make clock-report` |
| insertion delay | 380 ps | core 313.0 ps, lite 316.0 ps at SS | core 313.0 ps, lite 316.0 ps at SS | core 313.0 ps, lite 316.1 ps at SS | core 319.1 ps, lite 297.6 ps at SS | core 319.1 ps, lite 297.6 ps at SS | `make clock-report` |
| skew | 60 ps | core 25.3 ps, lite 1.3 ps at SS | core 25.3 ps, lite 1.3 ps at SS | core 25.5 ps, lite 1.3 ps at SS | core 31.8 ps, lite 3.6 ps at SS | core 31.8 ps, lite 3.6 ps at SS | `make clock-report` |
| port budgets | locked limits | met | met | met | met, at 625 ps and 1,250 ps | met, at 625 ps and 1,250 ps | sign-off `clocks`, `slack` |
| SLVT share | 25% of cells | 14.4% | 14.3% | 14.1% | 19.8% | 19.8% | `make check-cell-mix` |
| hold buffers | under 7% of cell area after an ECO | 5.07% | 5.06% | 5.11% | 6.03% | 6.03% | `make check-cell-mix` |
| ECO cells | 3% of the start database's cells | | 1,522 added, 0 removed, 0 resized, 1.15% of 132,404; 0 of 144,999 kept cells and macros moved | 2,402 added, 382 removed, 0 resized, 2.08% of 133,926; 0 of 146,139 kept cells and macros moved | a layout of its own, with 908 spare cells in 66 groups | 0 added, 0 removed, 0 resized, 0 moved; 16 of 594 spare gates rewired, 46 nets rerouted | `make check-eco-changes`, `check-eco2-changes`; sign-off `frozen` |
| frozen against the start database | ports, pins, pin order, outline, clock tree, logic, placement | | kept | kept, except the limit's 10 flip-flops, the 5 changed endpoints, 3 chain ends and 382 removed cells | ports, pins, pin order, outline kept against the base | base layers, ports, pins, pin order, outline, clock tree and V0 kept against the grade; `layer/M1` open, 42 changes, the five named each a VIA12 at a new place, and no M1 wire changed (`make check-held-m1`) | sign-off `frozen` |
| static IR drop | 2% per rail | 1.05% (6.63 mV) at SS, an estimate | 1.05% (6.64 mV) at SS, an estimate | 1.05% (6.64 mV) at SS, an estimate | 1.31% (8.22 mV) at SS, an estimate | 1.31% (8.22 mV) at SS, an estimate | sign-off `ir` |
| die area, fixed at RTL freeze | 85,703 um2 | 85,703 um2 (369.09 x 232.20 um) | 85,703 um2, the base outline | 85,703 um2, the base outline | 85,703 um2, the base outline | 85,703 um2, the grade's outline | sign-off `goals` |
| starting utilization | 62% in 1.6:1 | 62.0%, core 364.77 x 227.88 um | the same outline | the same outline | 62.1% on the same outline | the grade's placement | `make check-floorplan` |
| iteration length at 64 lanes | 2,300 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | 2,092 cycles | sign-off `goals` |
| router and deck violations | 0 | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | 0 router, no deck marker beyond a stock block's | sign-off `routing`, `drc` |
| equivalence with the RTL | proved | proved | proved | proved against the patched RTL | proved against the patched RTL | proved against the stepping's RTL | sign-off `equiv`, `rtl`; `make eq`, `eq-eco`, `eq-eco2` |
| reset synchronizers | no register but the synchronizer's own behind an asynchronous stage | met | met | met | met | met | `make check-async-fanout` |
| scan | 16 chains, full scan | 16 chains of 85 to 1,851 flip-flops, all shift | the same | 16 chains of 86 to 1,859 flip-flops, all shift | 16 chains of 136 to 1,861 flip-flops, all shift | the grade's 16 chains, all shift | `make check-scan`, against `doc/chains/` |
| four states after reset | no unknown control output | none, every assertion on | none | none, every assertion on | none, every assertion on | none, every assertion on, `ID` read as 0x5352_4502 | `make check-fourstate` |
| line and branch coverage | 90% | 99.6% and 99.5% | the same | 99.6% and 99.5% of the patched RTL | 99.6% and 99.5% of the patched RTL | 99.6% and 99.5% of the stepping's RTL | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same | 28 of 30, 20 of 20, drawn from the changed units | 28 of 30, 20 of 20, drawn from the changed units | 27 of 30, 20 of 20, drawn from `sre_regs` and the logic around it | sign-off `mutants` |

Other figures of run 68: 89,930 cells after synthesis, 132,404 placed cells with taps, tree, repair and the
shift-mode hold stage, 20,338 um2 of cell area, 69.2% final utilization and 167.8 mW of workload power at SS. Run
71: 90,422 cells after synthesis of the patched RTL, 135,946 placed cells, 20,602 um2 and 168.0 mW. Run 72, the
grade: 90,360 cells after synthesis at high effort, 154,406 placed cells, 22,891 um2 and 186.4 mW. The power figures
are estimates, since most of the power is SRAM power from typical-only views and the 1.2 mW per macro that sign-off
adds. Every figure on a path through an SRAM rests on the kit's typical-only SRAM views and is an estimate. The
timing summaries with the worst paths are [runs/timing_base.rst](runs/timing_base.rst),
[runs/timing_eco.rst](runs/timing_eco.rst), [runs/timing_eco2.rst](runs/timing_eco2.rst),
[runs/timing_1600.rst](runs/timing_1600.rst) and [runs/timing_1600_metal.rst](runs/timing_1600_metal.rst), the
functional ECO's first trials are in [runs/eco2_1.rst](runs/eco2_1.rst), and the grade's trials and closing in
[runs/fast_1.rst](runs/fast_1.rst) and [runs/spares_1.rst](runs/spares_1.rst).

The hand-off views of each database (`make views`) carry SDCs that read on their own: every port budget is written
out with its clock and reference register, resolved on that database at each corner. `make check-views` times each
database from its views alone against sign-off's setup and hold WNS at SS, TT and FF in both modes, `make
check-models` holds each Liberty timing model to flat timing of the view netlist at every data port, within 2 ps,
and `make check-lite-offset` holds the crossings between the two clocks to each database's bound on the offset of
the AXI4-Lite clock at the pins (25 ps late and 23 ps early on the base, 20 and 18 on the ECO and the functional
ECO, 16 and 23 on the grade, 16 and 14 on the stepping). On one build whose five layouts equal the held digests,
the views timed within 0.05 ps of sign-off, the models within 2 ps of flat timing, and the offset check passed on
all five ([runs/view_timing.rst](runs/view_timing.rst)).

Open items:

- The metal-only stepping is not signed off. Sign-off's `frozen` check counts each VIA12 at a new place as a change
  of M1, since DEF writes the V1 via on M1, and the stepping has new ones on the spare outputs, which are open in
  the grade, and where the router entered a spare input or a tie net at another place than the grade's route. On
  ASAP7 every cell pin is on M1, so the check cannot hold M1 while V1 changes, and that item stands in `tb/pending`
  as a limit of the check. `make check-held-m1` stands in for it. Every other check of the stepping passes.
- The three 1.5 GHz databases carry no spare cells, so a change to any of them after its base layers are made
  needs new base layers too, as the repairs above did. The spares of the grade cannot serve a change repeated in
  every lane (a register or a select in each of the 64 lanes).
- The RTL builds 64 lanes only, since `sre_dec` fixes the lane count and its 384-bit posterior buses as local
  parameters, so the `LANES` parameter of `sre` and `sre_regs` sets only the value that the `LANES` register reads.
- The hold margin at FF is thin on every database (+1.3, +1.8, +1.8, +4.1 and +4.1 ps). The flow reads port paths
  some ps better than sign-off does, with both corners loaded, so its closing stages keep 10 ps of setup and 3 ps of
  hold in hand, and its hold stages read the SDC only after the wires are extracted.
- The crossings between the two clocks bound the offset of `s_axil_aclk` against `clk_core` at the pins, and the
  chip's tree must keep within it. The bounds are 16 ps late and 23 ps early on the grade and 16 and 14 on the
  stepping, against 18 and 20, and 18 and 10, on release 1.3's.
- Mutant survivors, each argued in [doc/checks.rst](doc/checks.rst): on the base and the ECO the code-table swap of
  column positions `j` and `j ^ 8` and the member bit of `TUSER` changed in the one cycle after a frame starts,
  while `TVALID` is low; on the functional ECO a reset bit of the extrinsic macros' address register, which is
  unobservable but not proved by sign-off, and the front end's write-accept term stuck at 1, which only a master
  that breaks AXI4-Lite could see. The grade's draw (runs 74 and 87) leaves the same two as the functional ECO's,
  and the stepping's (run 86) those two and a third, the front end's return from the write response to its read-accept state
  instead of idle, which takes nothing there and costs one `s_axil_aclk` cycle before the next request, a latency
  that the interface leaves open.
- Decoding weaknesses that the reference model shows (`model/member_b_study.py`, 288 stripes): with 7 reads the
  decoder recovers 47 of 48 stripes at noise 0.69, 21 at 0.70 and none at 0.71. When member A fails, member B
  collapses in 22 of 188 stripes in release 1.0's function, because B's start counts A's check evidence twice. The
  next stepping's limit removes 20 of them, but it can add wrong bits to unconverged frames and lose single stripes
  at other settings, as the specification lists.
- Sign-off's deck samples 178 of the die's 888 windows.
- The ECO dry run on the base (`make check-eco`) counted 253 cells to touch, against the ECO's 1,522. It times FF
  only, so it misses the nets between 90 and 120 ps at SS that take most of the ECO's cells, and it overcounts hold
  endpoints.
- `make check-models` holds the views' Liberty timing models to flat timing of the view netlists at every data
  port. It does not compare the models' clock-port arcs (minimum period, pulse width), shift mode, or input
  transitions other than 30 ps.

## Release 1.0

Release 1.0 is the base and ECO databases that the scripts of commit 47f9b0d build, with the figures of its runs.
After runs 18 and 19, both configurations ran again with `--release`, which fails any open item, on the same build
and on commit b640ea8, which adds only documents, records and the recorded figures: `SIGNOFF PASS sre: 29 passed`
(run 20) and `SIGNOFF PASS sre_eco: 30 passed` (run 21), with the lock compared and every main figure equal to the
recorded one ([runs/release_1.rst](runs/release_1.rst)).

## Release 1.1

Release 1.1 is the base and ECO databases of release 1.0 and the next stepping's functional ECO database, as the
scripts of commit 65c9e17 build them. One `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout with the lock beside it built the three layouts (byte for byte those of runs 18, 19 and 24), ran each
configuration's sign-off with the release bars and every own check, and ended without an error in 163 minutes
after the layouts stood: runs 28, 29 and 30 ([runs/release_2.rst](runs/release_2.rst)). The next stepping's bench
in that run is the one that closes review rows N3 and N4 and catches the lost `SLVERR` of the AXI4-Lite front end.

## Release 1.2

Release 1.2 is the three databases of release 1.1 and the 1.6 GHz grade `sre_1600`, as the scripts of commit
8715556 build them, with the timing models of commit e8e1388. One `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout with the lock beside it built the four layouts (byte for byte those of
runs 18, 19, 24 and 40), checked the released three against release 1.1's digests, ran each configuration's
sign-off with the release bars and every own check, and ended without an error in 221 minutes: runs 41 to 44
([runs/release_3.rst](runs/release_3.rst)).

## Release 1.3

Release 1.3 is the three databases of release 1.1 and the 1.6 GHz grade `sre_1600` with spare cells, as the scripts
of commit beb3f9d build them. One `make signoff SIGNOFF_FLAGS=--release
METAL_SIGNOFF_FLAGS=` on a clean checkout with the lock beside it and an empty build folder built the five layouts
(the four held ones byte for byte those of their digests), signed off the four with the release bars in runs 59 to
62, ran every own check and the hand-off checks, and signed off the metal-only stepping without a flag in run 63
([runs/release_4.rst](runs/release_4.rst)). The run ended without an error in 354 minutes, and run 63 is SIGNOFF
OPEN on its `tool:` row alone. Release 1.2's grade, which has no spare cells, is withdrawn, and the stepping's metal
masks are not released. Releases 1.0 to 1.3 carry the three faults that the current RTL mends.

## Release 1.4

Release 1.4 is the base, ECO, functional ECO and 1.6 GHz grade `sre_1600` of the mended RTL, as the scripts of
commit c4e7340 build them. One `make signoff SIGNOFF_FLAGS=--release METAL_SIGNOFF_FLAGS=` on a clean checkout
with the lock beside it and an empty build folder built the five layouts (the four held ones byte for byte those of
their digests), signed off the four with the release bars in runs 88 to 91, ran every own check and the hand-off
checks, and signed off the metal-only stepping without a flag in run 92 ([runs/release_5.rst](runs/release_5.rst)).
The run ended without an error in 416 minutes, and run 92 is SIGNOFF OPEN on its `tool:` row alone, so the
stepping's metal masks are not released. Release 1.4 replaces release 1.3, whose databases carry the three faults
that it mends.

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
second runs the flow at full size through detailed routing, the synchronizer fan-out check on the synthesized
netlist, `signoff run --early` on the placed design, the floorplan and scan check, the equivalence proof of the routed netlist, the ECO through its routing, cell count and
equivalence proof, and the functional ECO through its proof, routing and repair, its cell count and its
equivalence proof. The third runs the 1.6 GHz grade through synthesis, detailed routing and its closing stages,
whose last step fails on router violations and on negative slack that `tb/pending` does not list,
`signoff run --early` on its placed design, the equivalence proof of its closed netlist, and the metal-only
stepping's ECO on that netlist's layout after its digest check, with the same router and slack check and its own
equivalence proof. The mutants of the functional ECO, the grade and the stepping run only in their sign-offs, to
keep CI near half an hour.
`make signoff` rebuilds the five databases from a clean checkout to GDS, checks that the base, ECO, functional ECO
and grade are byte for byte those of the digests (`make check-released`, and `make check-held` again before the
stepping's sign-off), runs their sign-offs one at a time with each database's own checks beside the next sign-off,
logs used memory every 30 s, and fails where any of them fails;
`SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off, `FAST_SIGNOFF_FLAGS` to the grade's and
`METAL_SIGNOFF_FLAGS` to the stepping's alone.
`make views` writes the hand-off views of the databases into `build/views/base`, `build/views/eco`,
`build/views/eco2`, `build/views/1600` and `build/views/metal`. `make check-hand-off`, which `make signoff` runs beside
the stepping's sign-off, runs `make check-views`, which compares their timing with sign-off's, `make check-lite-offset`, which holds the crossings
between the two clocks to each database's bound on the offset of the AXI4-Lite clock, and `make check-models`,
which compares the timing models with flat timing of the view netlists.
`.ci/run` installs what the tests need and calls `make ci`, which took 31 minutes on a clean checkout of commit
f43dbfe with an empty home folder.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. pytest is installed by `.ci/run`.
