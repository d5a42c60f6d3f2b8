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

**Release 1.4** is commit 6cd6f6e: releases 1.0 to 1.3 and **derivative
C**, release 1.3's function (release 1.1's and the hot-offers-off change's
patches) laid out anew at 900 MHz on a die of 151.902 x 197.370 um
(29,981 um2), 18.7% smaller than release 1.0's, with revision B's spare
cells designed in ([layouts/compact](layouts/compact/README.rst); Samoa-HPF
integration, section 14). The chip re-plans the block's slot: each pin keeps
its port, its edge and its order along that edge, at new positions written
from release 1.0's final DEF. For this derivative alone the die-area goal of
at most 30,000 um2 takes the place of the specification's 53% utilization,
which no die inside the goal can hold; it is at 66.1%.

![samoa_hpf derivative C with its spare groups in red (run c03, release 1.4)](runs/compact_spares.png)

Its release run, from a fresh clone with `build/` empty on eight threads a
run, rebuilt the five released layouts (releases 1.0 and 1.1, M1100,
revision B and the hot-offers-off change) to their released DEF checksums,
without repeating their sign-offs, which release 1.3's run made. It then
laid out derivative C, whose whole `signoff run` (configuration
`samoa_hpf_compact`) ended with **SIGNOFF PASS** under `--release`, its
die-area goal, `[frozen]` ports and pin order, and record included; its own
target checks, spare inventory and chain checks, pin file check, hand-off
views and checks passed, with each fail case failing. The run is recorded in
"Release 1.4: derivative C" under runs/, with the six DEF checksums, the
cost table against revision B and the worst paths; the floorplan's three
trials are in "Derivative C: trials of the floorplan".

Configurations signed off under `--release`: `samoa_hpf_compact`,
`samoa_hpf_revb` and `samoa_hpf_thr_off`. Releases 1.0 and 1.1 were signed
off with `--record`, as they were released, and the grade M1100 also with
`--record` (below).

Still open after release 1.4: the design review's 365 bits for release 1.0's
staging-band crossing could not be reproduced; the project counts release
1.0 at 397 nets at its worst slice (402 on its routed wires) and holds
derivative C to that (388). Derivative C's placed utilization, 63.3%, lies
0.3 points inside the floorplan check's band of 66 +- 3%, and its FF hold
slack is +9.3 ps. The items still open after release 1.3 (below) stay open.

**Release 1.3** is commit 624a199: releases 1.0, 1.1 and 1.2, **layout
revision B** and the **hot-offers-off change** on it. Revision B is a new
900 MHz layout of release 1.1's function with 1,107 spare cells in 77 groups
designed in (2.0% of the standard cells), on release 1.0's pins, pin order
and outline, so that a functional change found later costs metal masks and
not a new base ([layouts/revb](layouts/revb/README.rst); Samoa-HPF
integration, section 13). The change makes a THRESHOLD of zero turn hot
offers off, and with them successor offers (Samoa-HPF interface, sections 4
and 5.1). It is drawn on revision B's final database from 11 of its spares,
in metal and vias alone: no cell is added, removed, resized or moved, the
clock tree and every base layer are revision B's, and so are the wires and
vias of V5, M6, V6 and M7, so it needs eight new masks, M2 to M5 and V1 to
V4 ([eco/thr_off](eco/thr_off/README.rst)).

Its release run, from a fresh clone with `build/` empty on eight threads a
run, rebuilt releases 1.0, 1.1 and M1100 to their released DEF checksums
with their sign-offs as release 1.2 did, and then signed off revision B and
the change with `--release`: both whole `signoff run`s ended with **SIGNOFF
PASS** (configurations `samoa_hpf_revb` and `samoa_hpf_thr_off`), their
`[frozen]` tables, goals and record included, and their own target checks,
spare inventory checks, hand-off views and checks passed, with each fail case
failing. The run is recorded in "Release 1.3: layout revision B and the
hot-offers-off change" under runs/, with the five DEF checksums and both
cost tables; revision B's first trial and the change's tries are in "Layout
revision B: spare cells and the first trial" and "Hot offers off: trials of
the metal-only draw".

Configurations signed off under `--release`: `samoa_hpf_revb` and
`samoa_hpf_thr_off`. Releases 1.0 and 1.1 were signed off with `--record`, as
they were released, and the grade M1100 also with `--record`: under
`--release` its mutation score with the locked bench alone is 25 of 30, under
the bar of 26 (below).

Still open after release 1.3: the grade's locked-bench mutation score under
`--release` (below); mutant 11's formal proof, which ends undecided; release
1.0's layout still times two corners in one session, so that it builds as
released. Revision B's hold at FF is +8.8 ps (functional) and +7.8 ps
(shift), above zero but with less margin than release 1.1's. The spare
inventory check reports the spares' share without bounding it, and some of
its fail modes were seen to fail only outside its committed cases. In the
release run the disk filled once; the three steps that it stopped were run
again in the same clone (run record, section 1).

**Release 1.2** is commit 44c24f9: releases 1.0 and 1.1 and **speed
grade M1100**, the block for a DDR5-8800 near tier with mclk at 1.1 GHz
(0.909 ns). The grade is a new layout of release 1.1's function, closed at
1.1 GHz, with the pins, pin order and outline of release 1.0, so that it
drops into the same place (Samoa-HPF integration, section 12). Its design.json,
functional constraints, flow settings and pin placement are in
[grades/m1100](grades/m1100/README.rst), and apply to a copy of the sources
in the build folder, as release 1.1's patches do. Its release run, from a
fresh clone with `build/` empty on eight threads, built release 1.0
(`make signoff`) and release 1.1 (`make succ-off-release`) to their released
DEF checksums, then the grade (`make m1100-release`): its whole `signoff run`
(configuration `samoa_hpf_m1100`) ended with **SIGNOFF PASS**, its `[frozen]`
footprint and goals included, and its own target checks, hand-off views and
checks, crossing-bound check and pin check passed. The run is recorded in
"Release 1.2: releases 1.0 and 1.1 and speed grade M1100" under runs/, with
the three DEF checksums and the grade's cost against release 1.1; the
grade's trials and closure are in "Speed grade M1100: trials and closure".

The grade met 1.1 GHz at the first attempt, with the flow's own repairs
(threshold voltage, sizing and buffering) and no RTL change: worst setup
slack +48.9 ps, hold +9.1 ps at FF. Two further layouts only placed release
1.0's pins. Its mutation score with the locked bench alone is 25 of 30, under
the bar of 26: mutants 5 and 25 break the ordering unit's second event
position, which no run reaches with mclk faster than hclk (`make
m1100-second-pops` counts none at 0.909 ns). The configuration adds the
workload run at 1.111 ns as an extra bench, which catches both (Samoa-HPF
verification, section 8.6); sign-off counts an extra bench only outside
`--release` runs, which this project does not use.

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

Still open after release 1.2: mutant 11 is shown unable to change a port by
an argument whose premises are asserted in every bench run, but its formal
proof (`make ring-read-proof`, outside CI) ends undecided and so fails.
Release 1.0's layout still times two corners in one session in the flow's
own stages, in which the fast corner loses the unconditional XOR and XNOR
arcs of its SIMPLE RVT file; it is left so, so that release 1.0 builds as
released. The grade times one corner a session throughout (run record "Own
timing sessions and the kit's Liberty releases"; grades/m1100/README.rst,
section 3).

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

### Speed grade M1100

The targets of the grade, with mclk at 0.909 ns, measured in the release run
of release 1.2 (commit 44c24f9, layout m03) in the same way. Every target
that the table does not list is release 1.0's and is met as above; the cost
against release 1.1 is in the run record "Release 1.2: releases 1.0 and 1.1
and speed grade M1100", section 5.

![samoa_hpf speed grade M1100, routed (run m03, release 1.2)](runs/m1100_layout.png)

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Setup, SS, 5% OCV, 3% uncertainty (27.3 ps on mclk) | ≥ 0 | +48.9 ps (mclk, func) | sign-off | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +39.3 / +23.9 / +9.1 ps | sign-off | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | +39.3 / +23.9 / +9.1 ps | sign-off | yes |
| Crossing bounds into and out of mclk, and mrst_n | one period of the faster clock, 909 ps | 909 ps each; worst bounded path +227.2 ps | own check and sign-off | yes |
| Pins, pin order, outline | release 1.0's | 0 changes against release 1.0's final DEF | sign-off (frozen) and own check | yes |
| Skew per domain | ≤ 80 ps | 74.7 ps worst (mclk, SS); scan_clk 73.3 ps | own check | yes |
| Insertion delay | ≤ 350 ps | mclk 304.9, fclk 270.1, hclk 232.9, pclk 155.2, scan_clk 296.4 ps, at SS | own check | yes |
| Hold buffers | < 10% of cell area | 5.95% (5,676 cells) | own check | yes |
| Idle standard-cell power | ≤ 15% of full load | 8.3% | own check | yes |
| SLVT share | ≤ 35% of cells | 3.8% (LVT 6.3%) | own check | yes |
| Static IR drop | ≤ 3% per rail | 0.581% (4.06 mV) | sign-off | yes |
| Line throughput, verdict latency | ≤ 65.0 fclk cycles per page, ≤ 10 mclk cycles | 64, 8 | bench, workload at 0.909 ns | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs at 0.909 ns; 99.3% lines, 99.0% branches; 27/30 and 19/20 with the extra run at 1.111 ns (25/30 without) | sign-off | yes |

### Layout revision B and the hot-offers-off change

The targets of revision B and of the change, measured in the release run of
release 1.3 (commit 624a199) in the same way. Every target that the table
does not list is met as in release 1.0; the cost tables against release 1.1
and against revision B are in the run record "Release 1.3: layout revision B
and the hot-offers-off change", sections 4 and 6.

![samoa_hpf revision B with its spare groups in red (run b01, release 1.3)](runs/revb_spares.png)

| Target | Limit | Revision B | The change | Source | Met |
|---|---|---|---|---|---|
| Setup, SS, 5% OCV, 3% uncertainty | ≥ 0 | +120.5 ps (mclk, func) | +80.7 ps (mclk, func) | sign-off | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +38.7 / +24.4 / +8.8 ps | +38.7 / +24.4 / +8.8 ps | sign-off | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | +38.7 / +21.5 / +7.8 ps | +38.7 / +21.5 / +7.8 ps | sign-off | yes |
| Pins, pin order, outline | release 1.0's | 0 changes | 0 changes against revision B; abstract equal | sign-off (frozen) and own check | yes |
| Clock tree, base layers, V5 to M7 | revision B's (the change) | | 0 changes; no cell added, removed, resized or moved; 31 nets drawn again (bound 31) | sign-off (frozen, goals) | yes |
| Skew per domain | ≤ 80 ps | 71.5 ps worst (scan_clk, SS); mclk 60.8 ps | as revision B | own check | yes |
| Insertion delay | ≤ 350 ps | mclk 291.6, fclk 267.9, hclk 235.5, pclk 162.7, scan_clk 302.6 ps, at SS | as revision B | own check | yes |
| Hold buffers | < 10% of cell area | 5.39% (5,273 cells) | 5.39% | own check | yes |
| Idle standard-cell power | ≤ 15% of full load | 7.6% | 7.6% | own check | yes |
| SLVT share | ≤ 35% of cells | 3.0% (LVT 5.4%) | 3.0% | own check | yes |
| Spare cells | about 1.5 to 2% of the cells, every row within 15 um of a group | 1,107 (2.02% of cells, 1.81% of area), 13.7 um at worst | 11 used, connected; 1,096 as revision B's | own check | yes |
| Scan | 16 chains, every flop but the spares | 9,817 flops in 16 chains, 129 spare flops left out | as revision B | own check | yes |
| Static IR drop | ≤ 3% per rail | 0.572% (4.0 mV) | as revision B | sign-off | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs; 100% lines, 99.3% branches; 27/30 and 19/20 | 12 of 12 runs with the change's sequence; 27/30 and 19/20 | sign-off | yes |

### Derivative C

The targets of derivative C, measured in the release run of release 1.4
(commit 6cd6f6e) in the same way. Every target that the table does not list
is met as in release 1.0; the cost against revision B is in the run record
"Release 1.4: derivative C", section 4.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| Die area | ≤ 30,000 um2 | 29,980.9 um2 (151.902 x 197.370 um, aspect 1.30) | sign-off (goals) and own check | yes |
| Utilization | replaced by the die area for this derivative; band 66% +- 3 | 66.1% routed (63.3% placed) | own check | yes |
| Setup, SS, 5% OCV, 3% uncertainty | ≥ 0 | +148.1 ps (mclk, func) | sign-off | yes |
| Hold, SS / TT / FF, functional mode | ≥ 0 | +41.0 / +25.3 / +9.3 ps | sign-off | yes |
| Hold, SS / TT / FF, shift mode | ≥ 0 | +41.0 / +25.3 / +9.3 ps | sign-off | yes |
| Ports, pin order | release 1.0's | 0 changes against release 1.0's final DEF | sign-off (frozen) | yes |
| Skew per domain | ≤ 80 ps | 75.3 ps worst (scan_clk, SS); mclk 70.3 ps | own check | yes |
| Insertion delay | ≤ 350 ps | mclk 316.4, fclk 260.8, hclk 214.2, pclk 157.7, scan_clk 284.4 ps, at SS | own check | yes |
| Hold buffers | < 10% of cell area | 6.42% (6,333 cells) | own check | yes |
| Idle standard-cell power | ≤ 15% of full load | 7.8% | own check | yes |
| SLVT share | ≤ 35% of cells | 3.9% (LVT 4.1%) | own check | yes |
| Spare cells | revision B's mix and share, every row within 15 um of a group | 1,105 (1.97% of cells, 1.81% of area), 13.5 um at worst | own check | yes |
| Scan | 16 chains, every flop but the spares | 9,817 flops in 16 chains | own check | yes |
| Staging band crossing on M6 | ≤ release 1.0's, 397 nets | 388 nets (slice 3) at global routing | own check | yes |
| Static IR drop | ≤ 3% per rail | 0.566% (3.96 mV) | sign-off | yes |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 of 12 runs; 100% lines, 99.3% branches; 27/30 and 19/20 | sign-off | yes |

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
| `bash .ci/run` | CI: bench, coverage, mutants, the bound checks, the proof of mutant 2, the port signatures of mutants 2 and 11 and the bench checks that must fail, beside synthesis, floorplan, scan and global placement, the placement checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early`; then release 1.1's bench on its patched copy with its fail case, speed grade M1100's bench at 0.909 ns, crossing-bound check with its fail case and second-pop counts, and the benches of revision B and of the hot-offers-off change with the change's fail cases and the spare inventory check's fail cases; the fail cases of the floorplan and outline bands, the staging-band crossing and the congestion map; and, beside the benches, derivative C through global placement with its floorplan check and early sign-off (`make compact-layout-ci`, 197 s of an 11 min 38 s CI run on commit 6cd6f6e) |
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
| `make m1100-release` | after `make signoff` and `make succ-off-release`: speed grade M1100, that is the grade's copy of the sources (`make m1100-source`), its layout (`make m1100-layout`), its whole sign-off run and own target checks (`make m1100-signoff`), the crossing-bound check and its fail case (`make m1100-bounds`, `make m1100-bounds-fails`), the pin placement compared with release 1.0's final DEF (`make m1100-pins`), the second-pop counts (`make m1100-second-pops`), and its hand-off views and checks with the footprint check (`make m1100-handoff`, `make m1100-check-handoff`, `make m1100-check-handoff-fails`) into `build/m1100` |
| `make m1100-bench` | lock, design and bench of the grade on its copy, mclk at 0.909 ns; in CI with `make m1100-bounds m1100-bounds-fails m1100-second-pops` (66 s of a 10 min 11 s CI run on commit 13e1b4f) |
| `make succ-off-bench` | lock, design and bench of release 1.1 on the patched copy, in CI with `make succ-off-bench-fails`, which sees the unpatched RTL fail the new directed sequence (46 s of a 9 min CI run) |
| `make revb-release` | after `make gds`: layout revision B, that is its copy of the sources with release 1.1's patches (`make revb-source`), its layout with spare cells (`make revb-layout`), its whole sign-off run and own target checks (`make revb-signoff`), the pin and spare-site files compared with release 1.0's final DEF (`make revb-pins`), the spare inventory and chain checks with their fail cases (`make revb-spares`, `make revb-spares-fails`, `make revb-chains`, `make revb-chains-fails`), and its hand-off views and checks with the footprint check (`make revb-handoff`, `make revb-check-handoff`, `make revb-check-handoff-fails`) into `build/revb` |
| `make thr-off-release` | after `make revb-release`: the hot-offers-off change, that is its patched copy and synthesis (`make thr-off-source`, `make thr-off-synth`), the metal-only draw on revision B's final database (`make thr-off-layout`), its whole sign-off run and own target checks (`make thr-off-signoff`), the used-spare list compared with the committed one (`make thr-off-used`), the bench's fail cases (`make thr-off-bench-fails`), the inventory check with the used spares connected and its fail case (`make thr-off-spares`, `make thr-off-spares-fails`), and its hand-off views and checks, the abstract equal to revision B's (`make thr-off-handoff`, `make thr-off-check-handoff`, `make thr-off-check-handoff-fails`) into `build/thr_off` |
| `make compact-release` | after `make gds`: derivative C, that is its copy of the sources with both changes' patches (`make compact-source`), its layout (`make compact-layout`), its whole sign-off run and own target checks (`make compact-signoff`), the pin file written again from release 1.0's final DEF and compared, with its fail cases (`make compact-pins`, `make compact-pins-fails`), the spare inventory and chain checks with their fail cases (`make compact-spares`, `make compact-spares-fails`, `make compact-chains`, `make compact-chains-fails`), the band cases (`make band-fails-ci`), and its hand-off views and checks (`make compact-handoff`, `make compact-check-handoff`, `make compact-check-handoff-fails`) into `build/compact` |
| `make compact-global-route` | derivative C to global routing, to judge a floorplan; then `make compact-band-crossing` (the staging band's M6 crossing against release 1.0's 397 nets), `make compact-congestion-map` (the congestion map from the router's guides) and `make compact-area-table` |
| `make revb-bench thr-off-bench` | lock, design and bench of revision B and of the change on their copies; in CI with `make thr-off-bench-fails spares-fails-ci`, the bench's two fail cases and the inventory check on a small generated DEF with its three fail cases (95 s of a 13 min 10 s CI run on commit 624a199, made beside the release run) |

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
| [grades/m1100/README.rst](grades/m1100/README.rst) | speed grade M1100: the request, its sources and settings, sign-off and commands |
| [eco/succ_off/README.rst](eco/succ_off/README.rst) | the release 1.1 change request, its patches, the layout ECO and its sign-off |
| [layouts/revb/README.rst](layouts/revb/README.rst) | layout revision B: what differs from release 1.1's layout, the spare groups, their sites and ties, the checks and the sign-off |
| [eco/thr_off/README.rst](eco/thr_off/README.rst) | the release 1.3 change (a THRESHOLD of zero turns hot offers off): its patches, bench sequence, the metal-only draw on revision B's spares and its sign-off |
| [layouts/compact/README.rst](layouts/compact/README.rst) | derivative C: the request, the outline and its bands, the floorplan, the pin file, the spares, the flow's changes, the checks and the sign-off |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs, with a record of each run that decided something |
