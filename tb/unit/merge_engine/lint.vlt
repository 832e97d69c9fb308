`verilator_config
// check() takes every value widened to 512 bits
lint_off -rule WIDTHEXPAND -file "*tb/unit/merge_engine/tb_merge_engine.sv"
// The generator state and the counters are updated at once inside the clocked processes
lint_off -rule BLKSEQ -file "*tb/unit/merge_engine/tb_merge_engine.sv"
// Stimulus and counters start from their declared values
lint_off -rule PROCASSINIT -file "*tb/unit/merge_engine/tb_merge_engine.sv"
// The lockstep pair lives in the testbench's file
lint_off -rule DECLFILENAME -file "*tb/unit/merge_engine/tb_merge_engine.sv"
// Each draw takes only some bits of the random word
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/merge_engine/tb_merge_engine.sv"
