# ============================================================================
# ring_read.sby -- mutant 11's window on the far link, and its cover
# ============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
prove: timeout 2400
cover: mode cover
cover: depth 120
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang hpf_pkg.sv hpf_sync.sv hpf_clock_gate.sv hpf_formal_cells.sv hpf_reset_sync.sv hpf_cdc_join.sv hpf_async_fifo.sv hpf_stage_ram.sv hpf_far_requester.sv hpf_staging.sv hpf_ring_read_proof.sv --top hpf_ring_read_proof
prep -top hpf_ring_read_proof
chformal -remove a:src=hpf_staging.sv:* a:src=hpf_far_requester.sv:*

[files]
hpf_pkg.sv
hpf_sync.sv
hpf_clock_gate.sv
hpf_formal_cells.sv
hpf_reset_sync.sv
hpf_cdc_join.sv
hpf_async_fifo.sv
hpf_stage_ram.sv
hpf_far_requester.sv
hpf_staging.sv
hpf_ring_read_proof.sv
