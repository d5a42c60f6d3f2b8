# Samoa-HPF

Samoa-HPF is the page hotness prefetcher of a CXL tiered-memory expander. It
counts DRAM cache misses per 4 KB page, picks the pages whose count reaches a
programmed threshold, and copies each one from the far tier (DDR4 controller,
fclk 400 MHz) to the near tier (DDR5 DRAM cache, mclk 900 MHz) through a
two-clock staging ring. Host writes (hclk 1.0 GHz) are checked against every
page in flight, and a line written during its copy is copied again. It is one
flat block, `samoa_hpf`, in ASAP7 with 16 SRAM macros (11 in derivative W),
14 migration slots and APB4 configuration (pclk 100 MHz), in a functional and
a scan-shift mode.

![samoa_hpf, routed (run r36, release 1.9)](runs/layout.png)

The picture shows run r36, release 1.0's layout of release 1.9, which keeps
the floorplan and pins of r33, its layout up to release 1.7. The staging
ring lies along the south edge, the lookup column of hotness and successor
banks in the north-west, and the slot table and ordering logic in the
middle.

## Releases

Release 1.10 (commit b00914c for its layout) is the newest. It lays out
release 1.1's ECO on r36 again with a route that keeps to the ten nets that
the change touches (the ECO script stops if the router moves any other
net), and signs it off, and signs off speed grade M1100's m05 under
`--release`, whose own bench now catches 26 of 30 mutants, and runs W's and
the hot-offers-off change's whole sign-off again for their figures by
corner. With it every
configuration's delivered layout has a passing whole sign-off run under
`--release`. The runs are recorded in "Release 1.10: the ECO route of
release 1.1" under `runs/`.

Release 1.9 (commit 226c438 for its layouts) signs off the RTL repair of
release 1.8 (far credits after `frst_n`, a stale far response after a tag
error, a statistics read in an mclk reset, HOST_DROPPED after `hrst_n`),
which every configuration carries. It mends the layout faults that release
1.8 left open: the clock tree stage puts back an input's buffer or inverter
that timing repair removed (release 1.0's `hrst_n` and `presetn`, M1100's
`nt_wr_ready`), and a clock pass on the routed database moves clock
groups by whole buffer stages where the tree builder missed the skew
target (M1100 and C-LP). Release 1.0 (r36), M1100 (m05) and C-LP (t05) are
laid out again; the other layouts are those of release 1.8. Its sign-off
left release 1.1 open, whose ECO route had redrawn an untouched net. The
runs are recorded in
"Release 1.9: sign-off of the RTL repair" under `runs/`. Release 1.8
(commit 9cecf75) repaired the RTL and laid out every configuration anew;
the hot-offers-off change is laid out in revision B's floorplan, and its
metal-only draw (`eco/thr_off/layout_eco.tcl`) and used-spares list stay
in the tree, outside the build and CI, and run at commit ea4d51d, as does
`make revb-spare-sites`. Release 1.7 (commit ea4d51d) added the testbench's
second revision. Release 1.6 (commit 3906355) added derivative W
([layouts/wide](layouts/wide/README.rst)), release 1.5 (commit e8d52eb)
derivative C-LP ([layouts/lp](layouts/lp/README.rst)). Each release's run,
targets and open items are described in
[doc/release_history.rst](doc/release_history.rst).

The configurations are listed below, each with the repair. "Sign-off" is
the verdict of the configuration's last whole `signoff run` under
`--release` on the layout named, with
setup slack at SS, hold slack at FF and power from that run, and the
release whose run it was. Mutation scores are by the configuration's own
bench alone.

| Release | Configuration | Carries the repair | Layout, DEF | Sign-off | Setup slack | FF hold, functional / shift | Die area | Workload power (Liberty) |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `samoa_hpf` | yes | r36, 458f5bc4 | release 1.9: SIGNOFF PASS, `--release`, 29 passed, 28/30 and 19/20; own target and hand-off checks passed | +41.7 ps | +14.5 / +14.5 ps | 36,877 um2 | 86.12 mW (34.12 mW) |
| 1.1 | `samoa_hpf_succ_off` | yes | ECO on r36, 81182832 | release 1.10: SIGNOFF PASS, `--release`, 30 passed, 28/30 and 19/20; own target and hand-off checks passed | +41.7 ps | +14.5 / +14.5 ps | 36,877 um2 | 86.12 mW (34.12 mW) |
| 1.2, speed grade M1100 | `samoa_hpf_m1100` | yes | m05, b6a1bd1b | release 1.10: SIGNOFF PASS, `--release`, 30 passed, 26/30 and 19/20; own target, bound, pin, second-pop, footprint and hand-off checks passed | +23.2 ps | +11.3 / +8.2 ps | 36,877 um2 | 90.20 mW (38.20 mW) |
| 1.3, revision B | `samoa_hpf_revb` | yes | b02, 0b52336f | release 1.9: SIGNOFF PASS, `--release`, 30 passed, 28/30 and 19/20; own target, pin, spare, chain and hand-off checks passed | +112.6 ps | +7.1 / +7.1 ps | 36,877 um2 | 86.01 mW (34.01 mW) |
| 1.3, hot-offers-off change | `samoa_hpf_thr_off` | yes | h01, 96195ee3 | release 1.10: SIGNOFF PASS, `--release`, 30 passed, 28/30 and 19/20 (its own checks: release 1.9) | +119.3 ps | +9.9 / +9.9 ps | 36,877 um2 | 86.01 mW (34.01 mW) |
| 1.4, derivative C | `samoa_hpf_compact` | yes | c04, e60cc438 | release 1.9: SIGNOFF PASS, 30 passed, 28/30 and 19/20 | +125.2 ps | +9.0 / +9.0 ps | 29,981 um2 | 86.12 mW (34.12 mW) |
| 1.5, derivative C-LP | `samoa_hpf_lp` | yes | t05, a4134c03 | release 1.9: SIGNOFF PASS, `--release`, 30 passed, 28/30 and 18/20; own target, spare, chain and hand-off checks passed | +116.4 ps | +9.9 / +9.9 ps | 29,981 um2 | 80.97 mW (28.97 mW) |
| 1.6, derivative W | `samoa_hpf_wide` | yes | w05, 790b5564 | release 1.10: SIGNOFF PASS, `--release`, 30 passed, 27/30 and 19/20 (its own checks: release 1.9) | +153.8 ps | +9.7 / +9.7 ps | 29,981 um2 | 84.25 mW (28.25 mW) |

Workload power is sign-off's `power_mw`, the block's power on the
testbench's workload run at TT, averaged over the whole run. It is not the
Liberty power alone. Every sign-off limits file carries the statement of
work's macro power for the IR-drop target as `[power] macro_mw`, 52 mW for
the 16 macros (56 mW for derivative W's 11), and sign-off adds it to each
macro's own Liberty power, in `power_mw` as in the IR-drop analysis. The
figure in parentheses is the Liberty power, `power_mw` less 52 mW (less
56 mW for W). On release 1.0's r36 sign-off's macro
power is 71.7 mW, the 52 mW of `macro_mw` and about 19.7 mW of the macros'
Liberty power (Samoa-HPF integration, section 7). The project's own power
check measures the steady window of the run instead (19.89 mW of
standard-cell power under load on release 1.1's layout), so its figures
are not parts of `power_mw`.

## Targets and results

The targets of derivative W are listed below for its delivered layout,
w05, with the RTL repair. "Sign-off" figures are from its whole `signoff
run` under `--release` in release 1.8 (SIGNOFF PASS, run record "Release
1.8: the RTL repair"), "own check" figures from `make wide-targets` and the
spare check on w05 in release 1.9's runs, and "bench" figures from the
workload run of the testbench. Every target that the table does not list is
met as in release 1.0, and the cost against C-LP is in the run record
"Release 1.6: derivative W", section 4.

| Target | Limit | Measured | Source | Met |
|---|---|---|---|---|
| SRAM instances | 11 | 11: three `fakeram7_256x256`, eight `fakeregfile_128x64` | sign-off (design, macros) | yes |
| Workload power | `power_mw` ≤ 86.8 mW (56 mW of `macro_mw` plus C-LP's Liberty budget of 30.8 mW) | 84.25 mW, 28.25 mW of Liberty power (C-LP 28.97) | sign-off (goals) | yes |
| Ports, pins, pin order, outline | C-LP's | 0 changes against C-LP's final DEF | sign-off (frozen) | yes |
| Die area | ≤ 30,000 um2 | 29,980.9 um2, C-LP's outline | sign-off (goals) | yes |
| Setup, SS, 5% OCV, 3% uncertainty | ≥ 0 | +153.8 ps | sign-off | yes |
| Hold, every mode and corner | ≥ 0 | +9.7 ps at FF in both modes, the worst corner; the SS and TT figures of that run were not kept | sign-off | yes |
| Skew per domain | ≤ 80 ps | 70.5 ps worst (mclk, SS); scan_clk 67.2 ps | own check | yes |
| Insertion delay | ≤ 350 ps | mclk 293.7, fclk 267.9, hclk 259.0, pclk 190.9, scan_clk 288.0 ps, at SS | own check | yes |
| Hold buffers | < 10% of cell area | 6.05% (6,071 cells) | own check | yes |
| Idle standard-cell power | ≤ 15% of full load | 13.4% (2.00 of 14.99 mW) | own check | yes |
| SLVT share | ≤ 35% of cells | 4.2% (LVT 6.0%) | own check | yes |
| Spare cells | revision B's mix, every row within 15 um of a group | 1,143 (2.03% of cells, 1.82% of area), 14.0 um at worst | own check | yes |
| Scan | 16 chains, every flop but the spares | 10,129 flops in 16 chains | own check | yes |
| Static IR drop | ≤ 3% per rail | passed in that run; its figure was not kept | sign-off | yes |
| Line throughput, verdict latency | ≤ 65.0 fclk cycles per page, ≤ 10 mclk cycles | 64, 8 | bench, workload | yes |
| Bench, coverage | pass, 90% | 12 of 12 runs; 100% lines, 98.1% branches | sign-off | yes |
| Mutants, the design's own bench alone (as a release counts) | 26/30 and 14/20 | 27/30 and 19/20 (release 1.8's run, with the RTL repair) | sign-off, `--release` | yes |
| Mutants, with the scrub-stream bench | 26/30 and 14/20 | 27/30 and 20/20 (release 1.6's run, before the RTL repair) | sign-off, `--record` | yes |

## Building and checking

The project needs the installed `signoff` command, which is its sign-off, and
the tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step that each one runs. OpenROAD-flow-scripts and its ASAP7 platform
are taken from `$FLOW_HOME` (default `/opt/orfs/flow`). The proof of mutant 2
needs SymbiYosys (`sby`, 0.68 was used) and Yosys with its built-in
`read_slang` (0.69), with Yices as the solver. `build/` is best made a link
to a folder outside the checkout, because the layout runs write several
gigabytes there. The commands are listed below.

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: the bench with coverage and mutants, the bound checks, the proof of mutant 2, the mutants' port signatures and the bench checks that must fail, beside synthesis through global placement, the placement and floorplan checks, equivalence of the placed netlist with the RTL and `signoff run --early`; then the bench and fail cases of each released configuration, the fail cases of the bands, the staging-band crossing and the congestion map, and derivatives C, C-LP and W through global placement, each with its floorplan check and early sign-off (`make compact-layout-ci`, `lp-layout-ci`, `wide-layout-ci`), beside the benches of C-LP and W; after the mutants, the port traces of release 1.0 and W against the released bench (`make bench-trace-samoa_hpf bench-trace-samoa_hpf_wide bench-trace-fails`); derivative C's bench (`make compact-bench`) the revised bench's fault cases (`make bench-revision-fails`), and the release 1.8 repair's bench fail cases and directed crossing tests with their fail cases (`make repair-bench-fails crossing-tests crossing-tests-fails`) |
| `make bench` | `signoff run signoff/samoa_hpf.toml --only lock,design,bench`, then the same runs with the slot number and staging checks bound in (`make bound-checks`), the proof of mutant 2 (`make mutant-2-proof`), the port signatures of mutants 2 and 11 (`make mutant-ports`) and the bench checks that must fail (`make bench-fails`) |
| `make bench-trace-all` | every run of the revised bench against the released bench of commit 3906355, on the RTL of each of the eight configurations with its own patches on both, equal at every output up to the released run's last cycle; `make bench-trace-CONFIGURATION` for one, `make bench-trace-fails` for the fail cases and `make bench-trace-patch` to regenerate the released bench's reverse patch ([tests/bench_trace](tests/bench_trace/README.rst)) |
| `make bench-revision-fails` | W with the survivor patches of mutants 0, 105 and 26 and release 1.0 with two planted faults, each failing the design's own bench with the message of the scrub refresh or epoch-hold check |
| `scripts/release_run --release` | the release run from a clean `build/`: the eight layouts and their DEF checksums, a record run of each configuration's main figures, each configuration signed off whole with its own checks and hand-off views (at most two sign-off runs at a time), the port traces, the repair's fail cases and the own checks that read bench runs |
| `make repair-bench-fails` | the bench runs of the release 1.8 repair (far credits after `frst_n`, stale far response) on release 1.7's RTL, made by the generated reverse patch `tests/repair/released_rtl.patch` (`make repair-rtl-patch`); each must fail with its message |
| `make crossing-tests` | the directed tests of late synchronizer resolutions (statistics read in an mclk reset, HOST_DROPPED after `hrst_n`); `make crossing-tests-fails` sees them fail on release 1.7's RTL ([tests/crossings](tests/crossings/README.rst)) |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make gds` | clock trees, routing, the shift-mode hold ECO on the routed database (`make eco`), fill and the GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own target checks (`SIGNOFF_ARGS=--record` keeps the figures in `runs/signoff.csv`); it exits with an error if the sign-off run or any own target check fails |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for SS, TT and FF, and the SDC of both modes, into `build/handoff` |
| `make handoff-views` | the same views from the final layout as it stands, without its stages |
| `make check-handoff` | the hand-off views against the GDS, the pin plan, the routed timing at each corner, the netlist and the RTL; `make check-handoff-fails` sees each check fail once on an edited view |
| `make trace-clock-tree` | the latest clock pin of each clock traced stage by stage at SS, on the final layout |
| `make model` | the two protocol models, outside CI (about ten minutes) |
| `make succ-off-release` | after `make signoff`: release 1.1 into `build/succ_off`, by `make succ-off-source`, `succ-off-synth`, `succ-off-layout`, `succ-off-signoff`, `succ-off-handoff`, `succ-off-check-handoff` and `succ-off-check-handoff-fails` |
| `make m1100-release` | after `make signoff` and `make succ-off-release`: speed grade M1100 into `build/m1100`, by `make m1100-source`, `m1100-layout`, `m1100-signoff`, `m1100-bounds`, `m1100-bounds-fails`, `m1100-pins`, `m1100-second-pops`, `m1100-handoff`, `m1100-check-handoff` and `m1100-check-handoff-fails` |
| `make m1100-bench` | lock, design and bench of the grade on its copy, mclk at 0.909 ns; in CI with `make m1100-bounds m1100-bounds-fails m1100-second-pops` |
| `make succ-off-bench` | lock, design and bench of release 1.1 on the patched copy; in CI with `make succ-off-bench-fails` |
| `make revb-release` | after `make gds`: layout revision B into `build/revb`, by `make revb-source`, `revb-layout`, `revb-signoff`, `revb-pins`, `revb-spares`, `revb-spares-fails`, `revb-chains`, `revb-chains-fails`, `revb-handoff`, `revb-check-handoff` and `revb-check-handoff-fails` |
| `make thr-off-release` | after `make revb-release`: the hot-offers-off change into `build/thr_off`, by `make thr-off-source`, `thr-off-synth`, `thr-off-layout` (a new layout in revision B's floorplan and flow), `thr-off-signoff`, `thr-off-bench-fails`, `thr-off-spares`, `thr-off-spares-fails`, `thr-off-handoff`, `thr-off-check-handoff` and `thr-off-check-handoff-fails` |
| `make compact-release` | after `make gds`: derivative C into `build/compact`, by `make compact-source`, `compact-layout`, `compact-signoff`, `compact-pins`, `compact-pins-fails`, `compact-spares`, `compact-spares-fails`, `compact-chains`, `compact-chains-fails`, `band-fails-ci`, `compact-handoff`, `compact-check-handoff` and `compact-check-handoff-fails` |
| `make compact-global-route` | derivative C to global routing, to judge a floorplan; then `make compact-band-crossing` (the staging band's M6 crossing against release 1.0's 397 nets), `make compact-congestion-map` (the congestion map from the router's guides) and `make compact-area-table` |
| `make lp-release` | after `make compact-layout`: derivative C-LP into `build/lp`, by `make lp-source`, `lp-layout`, `lp-signoff`, `lp-spares`, `lp-spares-fails`, `lp-chains`, `lp-chains-fails`, `lp-handoff`, `lp-check-handoff` and `lp-check-handoff-fails` |
| `make lp-baseline` | derivative C's layout under C-LP's limits, which must miss the power goal alone; `make lp-baseline-power` and `make lp-power-breakdown` split the power by kind, unit, register and macro access, and `make lp-cost-table` sets C-LP against derivative C |
| `make lp-mutants` | the mutation bars with the locked bench alone on the sources with the patches in `LP_MUTANT_PATCHES` |
| `make wide-release` | after `make lp-layout`: derivative W into `build/wide`, by `make wide-source`, `wide-layout`, `wide-signoff`, `wide-spares`, `wide-spares-fails`, `wide-chains`, `wide-chains-fails`, `wide-handoff`, `wide-check-handoff` and `wide-check-handoff-fails` |
| `make wide-global-route` | W to global routing, to judge a tier arrangement (`TIER_ORDER`); then `make wide-band-crossing`, `wide-congestion-map` and `wide-area-table` |
| `make wide-reference` | C-LP's layout judged again for the cost table's figures, with its own checks; `make wide-cost-table` sets W against C-LP |
| `make wide-mutants` | the mutation bars on W's sources, with the scrub-stream bench (`--release` counts the design's own bench alone) |
| `make wide-bench` | lock, design and bench of W on its copy; in CI with `make wide-model-check wide-model-check-fails wide-unit-test wide-unit-test-fails wide-port-trace wide-port-trace-fails wide-survivor-tests wide-golden-check wide-golden-fails` (the macro model against its generator, W's units and every bench run's outputs against C-LP's RTL, the survivors' tests, the scrub-stream bench's golden trace, and the fail cases) and `make wide-layout-ci` |
| `make lp-bench` | lock, design and bench of C-LP on its copy; in CI with `make lp-scrub-test lp-scrub-test-fails lp-port-trace lp-port-trace-fails power-breakdown-fails` (the hotness unit's trace and every bench run's outputs against derivative C's RTL, and the fail cases) and `make lp-layout-ci` (through global placement with the floorplan check and early sign-off) |
| `make revb-bench thr-off-bench` | lock, design and bench of revision B and of the change on their copies; in CI with `make thr-off-bench-fails spares-fails-ci` (the inventory check on a small generated DEF) |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, pipelines, memories, clocks, resets, floorplan and derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, registers and the outcome of every collision, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, power grid |
| [doc/release_history.rst](doc/release_history.rst) | each release from 1.0 on: its release run, targets and results, and open items |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/model_findings.rst](doc/model_findings.rst) | the protocol models and what they found |
| [doc/verification.rst](doc/verification.rst) | the testbench runs, coverage and mutants |
| [grades/m1100/README.rst](grades/m1100/README.rst) | speed grade M1100: the request, its sources and settings, sign-off and commands |
| [eco/succ_off/README.rst](eco/succ_off/README.rst) | the release 1.1 change request, its patches, the layout ECO and its sign-off |
| [layouts/revb/README.rst](layouts/revb/README.rst) | layout revision B: what differs from release 1.1's layout, the spare groups, their sites and ties, the checks and the sign-off |
| [eco/thr_off/README.rst](eco/thr_off/README.rst) | the release 1.3 change (a THRESHOLD of zero turns hot offers off): its patches, bench sequence, layout in revision B's floorplan and sign-off, and the metal-only draw of releases 1.3 to 1.7, which stays outside the build and runs at commit ea4d51d |
| [layouts/compact/README.rst](layouts/compact/README.rst) | derivative C: the request, the outline and its bands, the floorplan, the pin file, the spares, the flow's changes, the checks and the sign-off |
| [layouts/lp/README.rst](layouts/lp/README.rst) | derivative C-LP: the request, the power figure and baseline, the levers with their estimates and measures, the tests, the checks and the sign-off |
| [layouts/wide/README.rst](layouts/wide/README.rst) | derivative W: the request, the memories and the RTL patch, the tests, the tier and flow, the checks and the sign-off |
| [runs/runs.rst](runs/runs.rst) | the table of layout runs, with a record of each run that decided something |

## Open items

The following stay open after release 1.10, and are described with their
releases in the release history.

- Layouts can come out differently at another thread count: revision B
  at three threads lost a port buffer that it keeps at six. The release run
  pins each configuration's count; a layout made at another count is not
  the released one.
- Release 1.0's setup slack at SS is +41.7 ps on r36 (r33: +155.0 ps), with
  r33's pins and the repaired netlist, and M1100's is +23.2 ps on m05
  (+48.9 ps on its layout of release 1.2).
- C-LP's clock pass puts a BUFx12 stage in front of 28 clock groups, and its idle share rose to 14.4% (limit 15%); their
  cost in clock power is in its sign-off's power figure, not split out.
- `scripts/release_run` (two sign-off runs at a time, thread counts
  pinned) has not been run whole; each of its layouts was made again at its
  pinned count and matched its checksum.
- The control draws of C-LP and W gain a survivor (107 and 108): the
  near-tier writer's root gate enable stuck at 1, which changes only the
  clock activity. No test of clock activity catches it.
- The repair's tests have limits (Samoa-HPF verification, section 10.3):
  the stale-response check accepts an abort of the page; the new sequence
  is the only check of a lost credit; the crossing tests hold one
  first-stage flop for one edge, on RTL alone.

- W's mutant 23 survives the design's own bench. It moves only the read-slot
  phase after an idle stretch, which the specification leaves open, so the
  bench does not time it. The scrub-stream bench catches it against W's
  golden trace, which a release does not count.
- On release 1.0 the page-pair hold check catches a hold that engages after
  one epoch of a pass but not after two or three, because no pass of
  release 1.0 lasts more than about two epochs under page pairs. The
  one-bank hold check in the mclk reset run catches all three.
- The revised bench is traced against the released one with seed 1 alone.
  Its twelve runs take 29.8 s of sign-off's 40 s on the slowest
  configuration (the hot-offers-off change, release 1.7's run).
- W's (w05) mclk skew at SS is 70.5 ps, its idle share 13.4% against the
  15% limit, and its FF hold slack +9.7 ps.
- W's hclk and pclk trees reach the host and APB logic past the macro tier,
  and are 47.8 and 30.9 ps later at SS than C-LP's, so the chip must
  re-balance them (Samoa-HPF integration, section 16).

- C-LP's (t05) scan_clk skew at SS is 74.2 ps, 5.8 ps inside the 80 ps
  limit, and its FF hold slack is +9.9 ps.
- The scrub patch skips every scrub pass of the workload run, which lasts
  about four epochs. Over a long run it saves about three quarters of the
  scrub power, and a bank that lookups starve refreshes on every pass.

- Mutants 2, 10, 11 and 98 survive, and none of them can change a port from
  reset. Mutant 11's formal proof (`make ring-read-proof`, outside CI) ends
  undecided.
- Speed grade M1100's own bench catches 26 of 30 mutants under `--release`
  (86.7% against the bar of 85%, which 25 would miss). Its mutants 5 and
  25 need two host events popped in one mclk cycle, which the
  specification's clocks never give in zero-delay simulation; the
  configuration's extra bench at 1.111 ns catches both, and sign-off counts
  it only outside `--release`.
- Release 1.0's layout still times two corners in one session in the flow's
  own stages, where the fast corner loses the unconditional XOR and XNOR arcs
  of its SIMPLE RVT file. It is left so, so that release 1.0 builds as
  released.
- The SRAM macros' Liberty views are typical only, so the macros' Liberty
  power, the IR drop and the timing of macro paths are estimates. The SRAMs
  are black boxes, taken as their LEF pins in DRC and LVS.
- Sign-off's DRC runs on a sample of the die's windows (75 of 374 a draw in
  release 1.0's run, 64 of 320 on derivative C in release 1.4's run).
- The design review's 365 bits for release 1.0's staging-band crossing could
  not be reproduced. The project counts 397 nets at release 1.0's worst slice
  (402 on its routed wires) and holds derivative C to that (388).
- Derivative C's placed utilization, 63.3%, lies 0.3 points inside the
  floorplan check's band of 66 +- 3%, and its FF hold slack is +9.3 ps
  (release 1.4's run). Revision B's is +8.8 ps (functional) and +7.8 ps
  (shift), with less margin than release 1.1's (release 1.3's run).
- The spare inventory check reports the spares' share without bounding it,
  and some of its fail modes were seen to fail only outside its committed
  cases.
