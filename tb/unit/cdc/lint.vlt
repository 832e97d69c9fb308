`verilator_config
// Domain a's reset also sets domain b's reset synchronizer, as the card's core reset does for the links
lint_off -rule SYNCASYNCNET -file "*tb/unit/cdc/cdc_planted.v" -match "*reset_a*"
// the same net, named after the synchronizer's last flop in its own file
lint_off -rule SYNCASYNCNET -file "*rtl/link/reset_sync.v" -match "*reset_a_sync.chain_copy*"
