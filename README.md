# Maroua-SRE

Maroua-SRE is the read-retry stripe recovery engine of an enterprise SSD controller. It recovers a 32,768-bit
quasi-cyclic LDPC codeword after the hard and soft decodes have failed, from up to seven sense reads of each of up
to two failing members of a RAID stripe and the XOR of the stripe's good members. A layered offset min-sum decoder
of 64 lanes does the decoding, and an EM estimator rebuilds the channel's LLR tables when decoding stalls. The block
is one flat level, `sre`, in ASAP7 at 1.5 GHz with 26 SRAM macros. Reads enter on a 128-bit AXI4-Stream on the west
edge, corrected members leave on another on the east edge, and firmware controls the block over AXI4-Lite.

![Floorplan of the signed-off base layout: macro rows along the north and south edges, the cells in the band between them and in the pin channels of the macro pairs, coloured by density in 2 um bins](runs/floorplan.png)

The routed view of the same layout is `runs/layout.png`.

## Status

The base design is signed off. Sign-off run 4 of `runs/` (`signoff run signoff/sre.toml --record`) gave
SIGNOFF PASS on the layout that the RTL, constraints and flow of commit ea77c55 build, and the project's own checks
(`make own-checks`) pass on the same layout. The figures below come from that run. The RTL is frozen at commit
eb5c157. The ECO at the raised hold margin and the tighter transition limit is not built yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock | 666.65 ps | setup slack +24.4 ps at SS, +129.6 ps at TT, +172.5 ps at FF | sign-off, func |
| hold, 5 ps uncertainty | 0 ps | +0.7 ps worst (shift, FF), +1.1 ps func FF | sign-off |
| max data transition | 120 ps | met at every corner and mode | sign-off `electrical` |
| clock transition | 70 ps | 59.4 ps at SS, 50.4 ps at TT | `make clock-report` |
| insertion delay | 380 ps | core 316.6 ps, lite 307.0 ps at SS | `make clock-report` |
| skew | 60 ps | core 33.1 ps, lite 0.8 ps at SS | `make clock-report` |
| port budgets | locked limits | met, port register skew 12.7 ps | sign-off `clocks`, `slack` |
| SLVT share | 25% of cells | 10.9% | `make check-cell-mix` |
| hold buffers | under 7% of cell area, after the ECO | 5.0% on the base | `make check-cell-mix` |
| static IR drop | 2% per rail | 0.96% (6.05 mV) at SS, an estimate on typical-only SRAM views | sign-off `ir` |
| starting utilization | 62% in 1.6:1 | 62.0%, core 364.77 x 227.88 um | `make check-floorplan` |
| iteration length at 64 lanes | 2,300 cycles | 2,092 cycles | bench figure `iteration_cycles` |
| router and deck violations | 0 | 0 router, 0 deck markers beyond a stock block's | sign-off `routing`, `drc` |
| equivalence with the RTL | proved | proved | sign-off `equiv`, `rtl`, and `make eq` |
| scan | 16 chains, full scan | 16 chains of 85 to 1,851 flip-flops, all shift | `make check-scan` |
| line and branch coverage | 90% | 99.5% and 99.4% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |

Other figures of that run: 90,064 cells after synthesis, 129,312 placed instances with taps, tree and repair,
20,260 um2 of cell area, 69.1% final utilization, die 369.09 x 232.20 um, 167.9 mW of workload power at SS (an
estimate, since 121.3 mW of it is SRAM power from typical-only views and the 1.2 mW per macro that sign-off adds).

Open items:

- The ECO database at 10 ps hold uncertainty and a 90 ps data transition limit. The dry run on the base counts
  259 instances to touch against a cap of 3,880 (`make check-eco`).
- Four mutants survive. Two change a threshold or one probability entry of the estimator so little that no case
  puts a table entry on a rounding boundary. One swaps column positions ``j`` and ``j ^ 8`` of the code table,
  which min-sum's independence of the order within a row makes equivalent. One changes ``TUSER[7:1]`` only while
  ``TVALID`` is low, which the interface does not constrain.
- Weaknesses seen by the model and by probes: with estimation off, member B can still collapse when it starts
  from A's wrong but saturated extrinsic output, and decoding fails above about 0.5 of noise. From an unknown
  start in four-state simulation, 12 RTL assertions whose ``disable iff`` reads a reset register that is still
  unknown report on the first edge, so the four-state check runs without assertions. ``DROPPED`` saturation is
  not reached by any test.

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
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `tools/` | everything that names the four tools below |

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`mutants` and `coverage` checks, the flow at full size through detailed routing, `signoff run --early` on the
placed design, the floorplan and scan check (and its failing case), and the equivalence proof of the last netlist.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own
checks, and fails where any of them fails. `.ci/run` installs what the tests need and calls `make ci`.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. pytest is installed by `.ci/run`.
