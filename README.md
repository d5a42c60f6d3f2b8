# Samoa-HPF

Samoa-HPF is the page hotness prefetcher of a CXL tiered-memory expander. It
counts DRAM cache misses per 4 KB page, picks the pages whose count reaches a
programmed threshold, and copies each one from the far tier (DDR4 controller,
fclk 400 MHz) to the near tier (DDR5 DRAM cache, mclk 900 MHz) through a
two-clock staging ring. Host writes (hclk 1.0 GHz) are checked against every
page in flight, and a line written during its copy is copied again. It is one
flat block, `samoa_hpf`, in ASAP7 with 16 SRAM macros, 14 migration slots and
APB4 configuration (pclk 100 MHz), in a functional and a scan-shift mode.

![samoa_hpf, routed (run r15)](runs/layout.png)

The picture shows run r15: the staging ring along the south edge, the lookup
column of hotness and successor banks in the north-west, and the slot table
and ordering logic in the middle.

## Status

The routed block of run r15 is **signed off**: its whole `signoff run`, in
both modes and at SS, TT and FF, ended with SIGNOFF PASS (28 checks passed,
six had nothing to judge). One target that the sign-off command does not
measure is missed, and stands in `signoff/pending` with its figure and cause:
the scan_clk insertion delay is 409.5 ps at SS against 350 ps, because
scan_clk enters at the south edge and passes through the mclk tree behind its
multiplexer on the west edge. Every functional clock meets 350 ps. The run is
recorded in the run record "r15: closure of the block" under runs/. The RTL is frozen
(Samoa-HPF specification, section 10).

The hand-off views of r15 pass their four checks (abstract, timing models,
constraints and equivalence), recorded in the run record "r15: hand-off
views" under runs/.

In CI the placed netlist is proved equal to the RTL. The equivalence job
reads an x of the RTL as any value, because the near writer reads its 14-entry
slot arrays with a 4-bit slot number whose values 14 and 15 never occur
(Tools, section 3, in tools/).

## Targets and results

The table below gives each target of the statement of work with the figure
measured and the run that made it. Run r15 is the RTL of commit b112922 with
the constraints of commit efb3557, laid out with the flow of commit 89c7de7.
"Sign-off" figures are from its whole `signoff run`, "own check" figures from
`make check-targets` on the same layout, and "bench" figures from the
workload run of the testbench.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | ≥ 0 | +75.0 ps (mclk, func) | sign-off, r15 | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +34.7 / +27.2 / +14.0 ps | sign-off, r15 | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | +34.7 / +27.1 / +9.3 ps | sign-off, r15 | yes |
| Port budgets (west, east, north, APB) | statement of work, section 4 | sdc, constrained and clocks pass; port skew 13.9 ps worst | sign-off, r15 | yes |
| Skew per domain | ≤ 80 ps | 54.5 ps worst (scan_clk, SS); mclk 50.8 ps | own check, r15 | yes |
| Insertion delay, root gates included | ≤ 350 ps | mclk 342.7, fclk 302.8, hclk 226.3, pclk 154.7 ps; scan_clk 409.5 ps, at SS | own check, r15 | no (scan_clk) |
| Hold buffers | < 10% of cell area | 6.23% (5,949 cells) | own check, r15 | yes |
| Idle standard-cell power | ≤ 15% of full load | 6.0% | own check, r15 | yes |
| SLVT share | ≤ 35% of cells | 3.8% | own check, r15 | yes |
| Outline | rectangle, aspect 1.2 to 1.4 | core 165.3 x 213.0 um, aspect 1.29 | sign-off and own check, r15 | yes |
| Utilization | 53% | 53.0% routed (51.3% placed) | own check, r15 | yes |
| Signal layers | M1 to M7 | no wire on M8 or M9; routing passes | sign-off, r15 | yes |
| Static IR drop | ≤ 3% per rail | 0.57% (4.0 mV) | sign-off, r15 | yes |
| DRC, LVS | clean | 0 router faults, drc and lvs pass | sign-off, r15 | yes |
| Line throughput | ≤ 65.0 fclk cycles per page | 64.0 | bench, workload | yes |
| Verdict latency | ≤ 10 mclk cycles | 8 | bench, workload | yes |
| Miss intake | one per two mclk cycles | asserted in every run | bench | yes |
| Size | about 48,000 placed cells | 48,263 at global placement (r03); 43,714 counted by sign-off without buffers and ties | runs/sizing.rst, sign-off r15 | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs; 100% lines, 99.3% branches; 28/30 and 20/20 | sign-off (run of Samoa-HPF verification, section 7), CI | yes |

Figures that rest on the SRAM macros' typical-only Liberty (macro power, and
the 10% derate on their arcs) are estimates.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step that each one runs. OpenROAD-flow-scripts and its ASAP7 platform
are taken from `$FLOW_HOME` (default `/opt/orfs/flow`). `build/` is best made
a link to a folder outside the checkout, because the layout runs write
several gigabytes there.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: bench, coverage, mutants, the slot number checks and the bench checks that must fail, beside synthesis, floorplan, scan and global placement, the placement checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` |
| `make bench` | `signoff run signoff/samoa_hpf.toml --only lock,design,bench`, then the same runs with the slot number checks (`make slot-checks`) and the bench checks that must fail (`make bench-fails`) |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make gds` | clock trees, routing, the shift-mode hold ECO on the routed database (`make eco`), fill and the GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own target checks; it exits with an error while the scan_clk insertion delay misses its target |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for SS, TT and FF, and the SDC of both modes, into `build/handoff` |
| `make handoff-views` | the same views from the final layout as it stands, without its stages |
| `make check-handoff` | the hand-off views against the GDS, the pin plan, the routed timing at each corner, the netlist and the RTL; `make check-handoff-fails` sees each check fail once on an edited view |
| `make model` | the two protocol models, outside CI (about ten minutes) |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, pipelines, memories, clocks, resets, floorplan and derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, registers and the outcome of every collision, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, power grid |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/model_findings.rst](doc/model_findings.rst) | the protocol models and what they found |
| [doc/verification.rst](doc/verification.rst) | the testbench runs, coverage and mutants |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs, with a record of each run that decided something |
