# ============================================================================
# mutant_2.sby -- proof of mutant 2 and its cover
# ============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang hpf_pkg.sv hpf_sync.sv hpf_clock_gate.sv hpf_formal_cells.sv hpf_stage_ram.sv hpf_far_requester.sv hpf_staging.sv hpf_staging_mutant.sv hpf_mutant_2_miter.sv --top hpf_mutant_2_miter
prep -top hpf_mutant_2_miter
chformal -remove a:src=hpf_staging.sv:* a:src=hpf_staging_mutant.sv:* a:src=hpf_far_requester.sv:*

[files]
hpf_pkg.sv
hpf_sync.sv
hpf_clock_gate.sv
hpf_formal_cells.sv
hpf_stage_ram.sv
hpf_far_requester.sv
hpf_staging.sv
hpf_staging_mutant.sv
hpf_mutant_2_miter.sv
