# Samoa-HPF

Samoa-HPF is the page hotness prefetcher of a CXL tiered-memory expander. It
counts DRAM cache misses per 4 KB page, picks the pages whose count reaches a
programmed threshold, and copies each one from the far tier (DDR4 controller,
fclk 400 MHz) to the near tier (DDR5 DRAM cache, mclk 900 MHz) through a
two-clock staging ring. Host writes (hclk 1.0 GHz) are checked against every
page in flight, and a line written during its copy is copied again. It is one
flat block, `samoa_hpf`, in ASAP7 with 16 SRAM macros, 14 migration slots and
APB4 configuration (pclk 100 MHz), in a functional and a scan-shift mode.

![samoa_hpf, routed (run r33, release 1.0)](runs/layout.png)

The picture shows run r33, the layout of release 1.0: the staging ring along
the south edge, the lookup column of hotness and successor banks in the
north-west, and the slot table and ordering logic in the middle.

## Status

**Release 1.1** is commit 4cee38a. It makes a SUCC_THRESHOLD of zero turn
successor offers off (Samoa-HPF interface, section 5.1), by a functional ECO
of four gates on release 1.0's routed database. The RTL, bench and model
changes are patches under [eco/succ_off](eco/succ_off/README.rst), which make
applies to a copy in the build folder, so the frozen sources still build
release 1.0. Its release run, from a fresh clone with `build/` empty, was
`make signoff SIGNOFF_ARGS=--record THREADS=8`, which rebuilt release 1.0
with its released DEF checksum, then `make succ-off-release
SIGNOFF_ARGS=--record THREADS=8`: the ECO's whole `signoff run`
(configuration `samoa_hpf_succ_off`) ended with **SIGNOFF PASS**, its
`[frozen]` table and goals included (4 cells added, none moved, 10 nets
routed again), its own target checks and hand-off checks passed, and the
slack of every mode and corner equals release 1.0's. The run is recorded in
"Release 1.1: successor offers off" under runs/, with both releases' DEF
checksums. The figures in the table below hold for both releases.

Still open after release 1.1: mutant 11 is shown unable to change a port by
an argument whose premises are asserted in every bench run, but its formal
proof (`make ring-read-proof`, outside CI) ends undecided and so fails. The
flow's own stages still time two corners in one session, in which the fast
corner loses the unconditional XOR and XNOR arcs of its SIMPLE RVT file; the
own checks and the layout ECO now time one corner a session, and the
shift-mode hold ECO does so with `ECO_CORNER=fast`, which is left unset so
that release 1.0 builds as released (run record "Own timing sessions and the
kit's Liberty releases").

**Release 1.0** is commit 4965534, layout r33. Its release run was made from
a fresh clone with `build/` empty: `make signoff SIGNOFF_ARGS=--record`, then
`make handoff` and `make check-handoff`. It is recorded in the run record
"r33: release 1.0" under runs/, and its sign-off figures are in
`runs/signoff.csv`.

The whole `signoff run`, in both modes and at SS, TT and FF, ended with
**SIGNOFF PASS** (the die-area goal included), and every target check of the
project's own passes, so no row is pending (`signoff/pending` was removed). The hand-off views
pass their four checks (abstract, timing models, constraints and
equivalence), each of which was seen to fail on an edited view.

The scan_clk insertion delay, which missed its 350 ps limit on every layout
with one clock mux a clock at the pins, meets it on r33 (336.7 ps at SS),
where each unit takes its clocks through a mux of its own placed where its
tree begins. That is an RTL change after the freeze (Samoa-HPF
specification, section 10), and its trials are in the run record "r17 to
r33: clock insertion delay". An earlier release run of r30 is kept as "r30:
first release run". Still open: mutants 2, 10, 11 and 98 survive, and none
of them can change a port from reset. 10 and 98 were shown so from the RTL
and by probes, 2 by a formal proof at the staging unit's boundary, and 11
from the RTL with its premises asserted in every bench run (Samoa-HPF
verification, sections 8.2 to 8.5). DRC was drawn
on a sample of the die's windows, and figures that rest on the SRAMs'
typical-only Liberty are estimates.

In CI the placed netlist is proved equal to the RTL. The equivalence job
reads an x of the RTL as any value, because slot numbers 14 and 15 never
index the 14-entry slot arrays. The bench asserts that at every such read
(Samoa-HPF verification, section 3.1, and Tools, section 3, in tools/).

## Targets and results

The table below gives each target of the statement of work with the figure
measured in the release run (r33, commit 4965534). "Sign-off" figures are
from its whole `signoff run`, "own check" figures from `make check-targets`
on the same build, and "bench" figures from the workload run of the
testbench. The release run of release 1.1 (commit 4cee38a) measured the same
figures again on release 1.0 and on the patched layout, whose only
differences are 4 more cells (55,818 placed) and 0.34 um2 more cell area.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | ≥ 0 | +155.0 ps (mclk, func) | sign-off | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +44.6 / +29.1 / +14.7 ps | sign-off | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | +44.6 / +25.5 / +9.5 ps | sign-off | yes |
| Port budgets (west, east, north, APB) | statement of work, section 4 | sdc, constrained and clocks pass; port skew 17.8 ps worst | sign-off | yes |
| Skew per domain | ≤ 80 ps | 73.5 ps worst (scan_clk, SS); mclk 67.3 ps | own check | yes |
| Insertion delay, root gates included | ≤ 350 ps | mclk 306.0, fclk 270.2, hclk 232.8, pclk 154.9, scan_clk 336.7 ps, at SS | own check | yes |
| Hold buffers | < 10% of cell area | 7.14% (6,721 cells and 43 ECO buffers) | own check | yes |
| Idle standard-cell power | ≤ 15% of full load | 7.7% | own check | yes |
| SLVT share | ≤ 35% of cells | 3.7% | own check | yes |
| Outline | rectangle, aspect 1.2 to 1.4; die 36,200 to 37,550 um2 | 169.668 x 217.350 um, aspect 1.28, 36,877 um2 | sign-off and own check | yes |
| Utilization | 53% | 53.2% routed (51.3% placed) | own check | yes |
| Signal layers | M1 to M7 | no wire on M8 or M9; routing passes | sign-off | yes |
| Static IR drop | ≤ 3% per rail | 0.573% (4.0 mV) | sign-off | yes |
| DRC, LVS | clean | 0 router faults, drc and lvs pass | sign-off | yes |
| Line throughput | ≤ 65.0 fclk cycles per page | 64 | bench, workload | yes |
| Verdict latency | ≤ 10 mclk cycles | 8 | bench, workload | yes |
| Miss intake | one per two mclk cycles | asserted in every run | bench | yes |
| Size | about 48,000 placed cells | 54,785 cells after global placement (flow); 55,814 placed cells and 43,433 logic cells in the routed layout (sign-off) | flow and sign-off | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs; 100% lines, 99.3% branches; 27/30 and 19/20 | sign-off | yes |

Figures that rest on the SRAM macros' typical-only Liberty (macro power, the
IR drop and the 10% derate on their arcs) are estimates.

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step that each one runs. OpenROAD-flow-scripts and its ASAP7 platform
are taken from `$FLOW_HOME` (default `/opt/orfs/flow`). The proof of mutant 2
needs SymbiYosys (`sby`, 0.68 was used) and Yosys with its built-in
`read_slang` (0.69), with Yices as the solver. `build/` is best made a link
to a folder outside the checkout, because the layout runs write several
gigabytes there.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: bench, coverage, mutants, the bound checks, the proof of mutant 2, the port signatures of mutants 2 and 11 and the bench checks that must fail, beside synthesis, floorplan, scan and global placement, the placement checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` |
| `make bench` | `signoff run signoff/samoa_hpf.toml --only lock,design,bench`, then the same runs with the slot number and staging checks bound in (`make bound-checks`), the proof of mutant 2 (`make mutant-2-proof`), the port signatures of mutants 2 and 11 (`make mutant-ports`) and the bench checks that must fail (`make bench-fails`) |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make gds` | clock trees, routing, the shift-mode hold ECO on the routed database (`make eco`), fill and the GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own target checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`); it exits with an error if the sign-off run or any own target check fails |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for SS, TT and FF, and the SDC of both modes, into `build/handoff` |
| `make handoff-views` | the same views from the final layout as it stands, without its stages |
| `make check-handoff` | the hand-off views against the GDS, the pin plan, the routed timing at each corner, the netlist and the RTL; `make check-handoff-fails` sees each check fail once on an edited view |
| `make trace-clock-tree` | the latest clock pin of each clock traced stage by stage at SS, on the final layout |
| `make model` | the two protocol models, outside CI (about ten minutes) |
| `make succ-off-release` | after `make signoff`: release 1.1, that is the patched copy (`make succ-off-source`), its synthesis (`make succ-off-synth`), the ECO on release 1.0's final database (`make succ-off-layout`), the ECO's whole sign-off run and own target checks (`make succ-off-signoff`), and its hand-off views and checks (`make succ-off-handoff`, `make succ-off-check-handoff`, `make succ-off-check-handoff-fails`) into `build/succ_off` |
| `make succ-off-bench` | lock, design and bench of release 1.1 on the patched copy, in CI with `make succ-off-bench-fails`, which sees the unpatched RTL fail the new directed sequence (46 s of a 9 min CI run) |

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
| [eco/succ_off/README.rst](eco/succ_off/README.rst) | the release 1.1 change request, its patches, the layout ECO and its sign-off |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs, with a record of each run that decided something |
