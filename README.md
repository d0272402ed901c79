# Ermine-SWC

Ermine-SWC is the soft edge-weight composer that sits beside one decoder of a surface-code decoder controller. Each
syndrome round it takes up to 256 soft measurements from eight readout lanes, and ten edge lanes compose 2,560 edge
weights from them (map lookup, a 256-to-20 gather crossbar, exact boxplus, quantization), which the decoder reads from
ten weight banks at the notch of the block's L-shaped outline. It is one flat block in ASAP7 at 1.125 GHz at the slow
corner, with about 47,000 cells and 20 SRAM macros, and a 32-bit APB port on its own clock.

![Floorplan](doc/images/ermine_swc.png)

The floorplan picture (maps blue, banks green, crossbar outlined, cell density grey, pins by interface, no routing) is
drawn by flow/picture.tcl and flow/picture.py in `make gds` from the routed base and reduced by `make doc_picture`.

**Status: revisions A and B signed off, revision C not signed off.** A clean checkout of commit 19ae6c4 was built
with `make signoff THREADS=8` (every stage to GDS, both ECOs, sign-off with `--record`). Results of that build:

| revision | sign-off verdict | setup SS / TT / FF (ps) | hold SS / TT / FF (ps) | ECO cells added / moved |
|---|---|---|---|---|
| A, base | `SIGNOFF PASS ermine_swc-base: 27 passed` | +111.3 / +244.8 / +277.7 | +37.6 / +20.2 / +10.7 | n/a |
| B, ECO 1 | `SIGNOFF PASS ermine_swc-eco1: 28 passed` | +52.6 / +244.7 / +278.8 | +38.1 / +20.2 / +11.8 | 100 / 0 (0.15% of 66,422) |
| C, ECO 2 | `SIGNOFF FAIL ermine_swc-eco2`: power, ir, parasitics | +52.6 / +244.3 / +277.6 | +36.0 / +19.9 / +10.7 | 400 / 0 (0.60% of 66,522) |

The base's run was killed for memory while the three ran side by side, and was run again alone on the same build;
`make signoff` now runs them in turn. Revision C misses stand in signoff/pending: 42 nets whose pins the ECO changed
have no or partial parasitics, and power and IR did not run because of it. Its equiv, rtl, frozen, bench, coverage,
mutants, DRC, LVS and timing checks passed. The project's own checks were not rerun in that build after the revision C
failure (the make run stopped in `eco2_checks`); scan shift and the four-state reset simulation passed on revision C's
netlist before it. Release 1.0 is not declared, because revision C is not signed off. CI (`make test`) passed in a
clean clone with an empty HOME: `ci: 6 passed, 0 failed` in 11 min 18 s. DRC ran on the tool's sampled windows only
(98 of 486 per run). Figures touching the SRAMs are estimates (typical-only views).

RTL freeze: commit 8232a91. After it an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures below are from the earlier passing run of the base on commit 0f2125f unless the row names another source; the table above gives the release build. Every figure that touches an SRAM is an estimate,
because the macros have only a typical timing view and placeholder power.

| target | goal | result |
|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 0.888 ns, slack >= 0 | +111.3 ps |
| hold at SS and FF | >= 0 | +37.6 ps (SS), +10.7 ps (FF) |
| shift mode at 10 ns, setup and hold | >= 0 | +518.0 ps setup, +10.7 ps hold (FF) |
| uncertainty setup / hold | 25 / 8 ps | as constrained, sdc check passes |
| port budgets: readout 480 ps, decoder 320 / 350 ps, APB 4 ns | met | met (slack and sdc checks) |
| throughput | a round every 256 cycles | 256 cycles (`FIGURE round_cycles`) |
| round latency, uncontended | at most 270 cycles | 268 cycles (`FIGURE round_latency_cycles`) |
| cells | about 50,000, at most 100,000 | 47,331 logic cells; 57,460 placed with buffers and taps |
| utilization on the L at the start | 45% | 44.7% (floorplan report); 47.7% after routing |
| die area of the L at 45% starting utilization | | 40,573 um2 (bounding box 265.25 x 176.58 um, 46,837 um2) |
| pin sides | readout west, decoder on the notch, APB, reset, scan south | met (floorplan check) |
| routing layers | signals M1 to M7, power M8 and M9 | met (routing check) |
| SLVT share | at most 28% of cells | 0.61% (`make slvt_share`) |
| clock skew and insertion, clk at SS | | 21.7 ps skew, 205.7 to 227.4 ps insertion (`make clock_tree`); 23.6 ps (sign-off) |
| static IR drop per rail | 3% | 1.93% VDD, 1.38% VSS (estimate) |
| power in the workload | | 174.3 mW, 139.4 mW of it the macros' placeholder and assumed figures (estimate) |
| DRC, LVS, routing | clean | clean (DRC on two draws of 98 of the 486 windows, seeds default and 2) |
| equivalence, crossings, gate-level bench | pass | pass |
| scan shift through every chain | 12 chains | 12 of 12, 879 or 880 flops each (`make scan_shift`) |
| no control output unknown after reset | | 7 of 7 (`make reset_sim`) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches |
| mutants | 85% overall, 70% control | 96.7%, 85% |

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The project's synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in tools/README.rst.

- `make test` is what CI runs (through .ci/run): the sign-off command's lock, design, bench, coverage and mutant checks
  on the RTL, the flow through detailed placement with the floorplan check and its failing case, equivalence of the
  placed netlist with the RTL, and the sign-off command's early checks on the placed design.
- `make gds` builds every stage to a routed, streamed layout in build/ermine_swc/, and `make handoff` writes the hand-off
  views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) into build/ermine_swc/handoff/.
  `make signoff` runs the sign-off command whole and then the project's own checks (`make checks`: scan shift through every chain, four-state reset, SLVT
  share, clock tree, IR reading).
- `LANES` (7 to 10, default 10) sets the number of edge lanes; `THREADS` pins the thread count.

Stages rerun when the content of their inputs changes. build/ is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioral models of the two SRAM macros |
| tb/ | reference model, top-level testbench and its test plan |
| constraints/ | SDC by mode (functional, shift, flow) |
| flow/ | layout stages, one Tcl script each, and their make rules |
| tools/ | tool-specific make include, synthesis script and notes |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table and records of the runs |
| tests/cases/ | inputs that the own checks are shown to fail on |
