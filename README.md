# Samoa-HPF

Samoa-HPF is the page hotness prefetcher of a CXL tiered-memory expander. It
counts DRAM cache misses per 4 KB page, picks the pages whose count reaches a
programmed threshold, and copies each one from the far tier (DDR4 controller,
fclk 400 MHz) to the near tier (DDR5 DRAM cache, mclk 900 MHz) through a
two-clock staging ring. Host writes (hclk 1.0 GHz) are checked against every
page in flight, and a line written during its copy is copied again. It is one
flat block, `samoa_hpf`, in ASAP7 with 16 SRAM macros, 14 migration slots and
APB4 configuration (pclk 100 MHz), in a functional and a scan-shift mode.

![samoa_hpf, routed (run r12)](runs/layout.png)

The picture shows run r12: the staging ring along the south edge, the lookup
column of hotness and successor banks in the north-west, and the slot table
and ordering logic in the middle.

## Status

The design is **not signed off**. The full-size block has been taken to a
routed GDS (run r12) and through one whole `signoff run` in both modes, which
ended with SIGNOFF FAIL: 26 checks passed, and shift-mode hold and the
crossing check failed. The causes were found, and the fixes (reset
synchronizers held released in test mode, link states registered before they
cross, shift hold paths constrained for repair) are committed. A layout with
them (r14) has been routed and partly judged, but no whole sign-off has been
run on it yet. Every open item stands in `signoff/pending` with its figure
and cause. The RTL is frozen (Samoa-HPF specification, section 10).

In CI, the equivalence run of the placed netlist against the RTL has ended
with no answer since the idle-power clock gating was added (no relation found
between the registers, also with the resets named). CI prints it as open
because it is listed in `signoff/pending`, and a not-equal answer would still
fail CI. The sign-off command's own equiv and rtl checks pass on r12, which
carries that RTL. A CI run from a clean clone took 15 minutes.

## Targets and results

The table below gives each target of the statement of work with the figure
measured and the run that made it. Run r12 is the RTL of commit 35d20af laid
out with the flow of commit fd313df. "Sign-off" figures are from its whole
`signoff run`, "own check" figures from `make check-targets` on the same
layout, and "bench" figures from the workload run of the testbench at commit
3bf67e8.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | ≥ 0 | +135.3 ps (mclk, func) | sign-off, r12 | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +36.8 / +24.0 / +13.9 ps | sign-off, r12 | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | −59.1 / −52.2 / −45.4 ps | sign-off, r12 | no, fixed in efb3557, not yet re-signed |
| Port budgets (west, east, north, APB) | statement of work, section 4 | sdc, constrained and clocks pass; port skew 20 ps | sign-off, r12 | yes |
| Skew per domain | ≤ 80 ps | 50.0 ps worst (mclk, SS) | own check, r12 | yes |
| Insertion delay, root gates included | ≤ 350 ps | mclk 351.4 ps at SS; scan_clk 415.8 ps at SS | own check, r12 | no |
| Hold buffers | < 10% of cell area | 5.49% (5,279 cells, 427.5 um2) | own check, r12 | yes |
| Idle standard-cell power | ≤ 15% of full load | 5.7% | own check, r12 | yes |
| SLVT share | ≤ 35% of cells | 3.4% | own check, r12 | yes |
| Outline | rectangle, aspect 1.2 to 1.4 | core 160.0 x 206.0 um, aspect 1.29 | sign-off, r12 | yes |
| Utilization | 53% | 56.6% after tree and repair (53.9% placed) | sign-off and own check, r12 | no |
| Signal layers | M1 to M7 | no wire on M8 or M9; routing passes | sign-off, r12 | yes |
| Static IR drop | ≤ 3% per rail | 0.57% (4.0 mV) | sign-off, r12 | yes |
| DRC, LVS | clean | 0 router faults, drc and lvs pass | sign-off, r12 | yes |
| Line throughput | ≤ 65.0 fclk cycles per page | 64.0 | bench, workload | yes |
| Verdict latency | ≤ 10 mclk cycles | 8 | bench, workload | yes |
| Miss intake | one per two mclk cycles | asserted in every run | bench | yes |
| Size | about 48,000 placed cells | 48,263 at global placement (r03), 54,828 routed | runs/sizing.rst, sign-off r12 | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs; 100% lines, 99.0% branches; 27/30 and 20/20 | sign-off, CI | yes |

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
| `bash .ci/run` | CI: bench, coverage and mutants beside synthesis, floorplan, scan and global placement, the placement checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` |
| `make bench` | `signoff run signoff/samoa_hpf.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make gds` | clock trees, routing, fill and the GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own target checks |
| `make handoff` | GDS, netlist, LEF, Liberty for SS, TT and FF, SPEF and the SDC of both modes, into `build/handoff` |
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
