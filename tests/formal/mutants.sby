[tasks]
accum_gate
swap_gate_visible
publish extraction
publish_visible extraction
unused_block schedule
unused_block_visible schedule

[options]
accum_gate: mode prove
accum_gate: depth 4
swap_gate_visible: mode bmc
swap_gate_visible: depth 20
swap_gate_visible: expect fail
publish: mode prove
publish: depth 4
publish_visible: mode bmc
publish_visible: depth 30
publish_visible: expect fail
unused_block: mode prove
unused_block: depth 4
unused_block_visible: mode bmc
unused_block_visible: depth 32
unused_block_visible: expect fail
multiclock on
timeout 2400

[engines]
smtbmc yices

[script]
accum_gate: read_slang clock_gate.sv lane_marks.sv gmp_sched.sv icg_model.sv accum_gate_equiv.sv --top accum_gate_equiv --blackboxed-module ICGx1_ASAP7_75t_R
swap_gate_visible: read_slang -D OUTPUTS_ONLY clock_gate.sv lane_marks.sv gmp_sched.sv icg_model.sv accum_gate_equiv.sv --top accum_gate_equiv --blackboxed-module ICGx1_ASAP7_75t_R
publish: read_slang clock_gate.sv sync_cell.sv rx_extract.sv icg_model.sv publish_equiv.sv --top publish_equiv --blackboxed-module ICGx1_ASAP7_75t_R
publish_visible: read_slang -D OUTPUTS_ONLY clock_gate.sv sync_cell.sv rx_extract.sv icg_model.sv publish_equiv.sv --top publish_equiv --blackboxed-module ICGx1_ASAP7_75t_R
schedule: read_slang clock_gate.sv lane_marks.sv gmp_sched.sv icg_model.sv unused_block_check.sv --top unused_block_check --blackboxed-module ICGx1_ASAP7_75t_R
read_verilog -sv -overwrite icg_model.sv

# Mutants, placed as the mutant draw places them
accum_gate: chtype -set icg_inverted_clock accum_gate_equiv/mutant.g_accum[4].u_accum_gate.u_icg
swap_gate_visible: chtype -set icg_enable_stuck accum_gate_equiv/mutant.g_swap[4].u_swap_gate.u_icg
hierarchy -check
proc
flatten
extraction: setattr -set keep 1 w:mutant_*
opt_clean
publish: connect -set mutant.pub_slot[13] 1'1
publish_visible: connect -set mutant.pub_slot[27] 1'1
unused_block_visible: connect -set dut.blk_used[0] 1'0

# The forward cone of the mutated register reaches rx_wp_gray and rx_held of
# the copy and no other output, so the proof compares those two alone. The
# signals that the cone reads from outside it are equal in both copies, so
# the copy's cone takes them from the design and the rest of the copy goes.
extraction: select -assert-none w:mutant.pub_slot %co* w:mutant_* %i w:mutant_rx_wp_gray w:mutant_rx_held %u %d
extraction: select -assert-none w:mutant.pub_slot %co* w:mutant.x_publish w:mutant.clear %u w:mutant.tail_len %u w:mutant.write_pointer %u %i
extraction: setattr -unset keep w:mutant_*
publish: connect -set mutant.pub_slot[12:0] gold.pub_slot[12:0]
publish: connect -set mutant.pub_slot[27:14] gold.pub_slot[27:14]
publish_visible: connect -set mutant.pub_slot[26:0] gold.pub_slot[26:0]
extraction: connect -set mutant.clear gold.clear
extraction: connect -set mutant.tail_len gold.tail_len
extraction: connect -set mutant.write_pointer gold.write_pointer
extraction: opt_clean
extraction: select -assert-none t:$dff w:mutant.* %ci1 %i c:$driver$mutant.rx_wp_gray* c:$driver$mutant.rx_held* %u %d

# An out-of-range select reads 0 rather than a free value, so that both copies
# see the same. The design never selects out of range.
extraction: chtype -map $shiftx $shift
extraction: setundef -zero

# The wrapper's own registers step on every solver step.
formalff -clk2ff w:step %co1 t:$dff %i
prep

[files]
../../rtl/clock_gate.sv
../../rtl/sync_cell.sv
../../rtl/lane_marks.sv
../../rtl/gmp_sched.sv
../../rtl/rx_extract.sv
icg_model.sv
accum_gate_equiv.sv
publish_equiv.sv
unused_block_check.sv
