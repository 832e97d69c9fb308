# smithville-dagg build and test targets

BUILD      ?= build
# the committed seed, 2 since release 2.1 (release 2.0 was seed 1 of 4cc44a6,
# release 1.0 at grade 8 seed 2 of 6c8dbc3)
SEED       ?= 2
SPEED      ?= 7
PYTHON     ?= python3
IODB       ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

RTL        := $(shell grep -v '^\#' rtl/files.f)
MODELS     := $(wildcard tb/models/*.v)

.PHONY: all ci hold-probe unit-tables test-top-ci lint pins synth cdc pack pnr pnr-seeds pnr-ooc-merge model test-model test-units test-top fullrun coverage netlist-smoke four-state mutants release clean

all: ci

# CI: lint, model tests, unit and top-level tests, synthesis and pack
ci: pins lpf-check lint equiv-lane-ctrl equiv-host-if equiv-merge-engine equiv-gatherer equiv-status-tx equiv-frame-fifo equiv-run-former equiv-link-framer equiv-link-align equiv-record-fifo equiv-fold equiv-fold-flags hold-probe pnr-limits-test test-model test-units test-top-ci cdc pack mutants flash-image-test release-summary-test

pins:
	mkdir -p $(BUILD)/pins
	$(PYTHON) constr/pinplan.py --db $(IODB) --lpf $(BUILD)/pins/card.lpf --table $(BUILD)/pins/pins.csv
	cmp $(BUILD)/pins/card.lpf constr/card.lpf
	cmp $(BUILD)/pins/pins.csv constr/pins.csv

# LPF against the pin and clock tables of the documents
.PHONY: lpf-check
lpf-check:
	$(PYTHON) flow/lpf_check.py

# lane control against its form before the held training causes and credit flags
.PHONY: equiv-lane-ctrl
equiv-lane-ctrl:
	formal/lane_ctrl_equiv.sh $(BUILD)/formal/lane_ctrl_equiv

# host interface and control buffer against their form before the header
# word's group flags, the kind flag and the room's single sum
.PHONY: equiv-host-if
equiv-host-if:
	formal/host_if_equiv.sh $(BUILD)/formal/host_if_equiv

# Merge tree against its form before the held heads of engines 2 and 1. The
# induction does not close (the two forms write different words into the
# level-1 queue on clocks without a write), so it is not in CI; the tree's
# ports are compared clock by clock in tb/unit/merge_tree_lockstep instead.
.PHONY: equiv-merge-tree
equiv-merge-tree:
	formal/merge_tree_a_equiv.sh $(BUILD)/formal/merge_tree_a_equiv

# merge engine's levels 5, 4, 3 and 0 against their form before the held heads
.PHONY: equiv-merge-engine
equiv-merge-engine:
	formal/merge_engine_a_equiv.sh $(BUILD)/formal/merge_engine_a_equiv

# gatherer against its form before the early lane choice; the chosen lane
# agrees with the old pick only when idle, so the two go unmatched
.PHONY: equiv-gatherer
equiv-gatherer:
	formal/module_equiv.sh gatherer rtl/host/gatherer.v 3 $(BUILD)/formal/gatherer_equiv

# status sender against its form before the codes made ahead; they reach a
# load two clocks after the byte, hence the window of four
.PHONY: equiv-status-tx
equiv-status-tx:
	formal/module_equiv.sh status_tx rtl/lane/status_tx.v 4 $(BUILD)/formal/status_tx_equiv

# run former and its merge stages against their form before the head enables
# and held flags were picked by the compare
.PHONY: equiv-run-former
equiv-run-former:
	formal/run_former_equiv.sh $(BUILD)/formal/run_former_equiv

# frame FIFO and both MACs against their forms before the reader's compares
# and the MAC's flags were worked out a clock ahead; asynchronous presets are
# taken as synchronous on both sides (async2sync)
.PHONY: equiv-frame-fifo
equiv-frame-fifo:
	formal/module_equiv.sh frame_fifo rtl/host/frame_fifo.v 3 $(BUILD)/formal/frame_fifo_equiv
	formal/module_equiv.sh mac_tx rtl/host/mac_tx.v 1 $(BUILD)/formal/mac_tx_equiv
	formal/module_equiv.sh mac_rx rtl/host/mac_rx.v 2 $(BUILD)/formal/mac_rx_equiv

# link framer against its form before the event and CRC-state flags
.PHONY: equiv-link-framer
equiv-link-framer:
	SUBMODULES=rtl/link/crc32_word.v formal/module_equiv.sh link_framer rtl/link/link_framer.v 2 $(BUILD)/formal/link_framer_equiv

# link aligner against its form before the tally and centring terms were worked out a clock ahead
.PHONY: equiv-link-align
equiv-link-align:
	SUBMODULES=rtl/link/sync_bits.v formal/module_equiv.sh link_align rtl/link/link_align.v 3 $(BUILD)/formal/link_align_equiv

# record FIFO against its form before the per-bit Gray decode
.PHONY: equiv-record-fifo
equiv-record-fifo:
	SUBMODULES="rtl/link/reset_sync.v rtl/link/sync_bits.v" formal/module_equiv.sh record_fifo rtl/link/record_fifo.v 1 $(BUILD)/formal/record_fifo_equiv

# Fold's beat flags against the group compares they replace and its push
# flags against the beat registers they copy, from reset on any input.
# FOLD_RTL names another copy of the fold to check, and the proof's time
# limit counts as a failure.
FOLD_RTL ?= rtl/lane/fold.v
.PHONY: equiv-fold-flags
equiv-fold-flags:
	mkdir -p $(BUILD)/formal
	sed 's|^fold.v rtl/lane/fold.v$$|fold.v $(FOLD_RTL)|' formal/fold_flags.sby > $(BUILD)/formal/fold_flags.sby
	grep -qx 'fold.v $(FOLD_RTL)' $(BUILD)/formal/fold_flags.sby
	status=0; timeout 300 sby -f -d $(BUILD)/formal/fold_flags $(BUILD)/formal/fold_flags.sby \
	    > $(BUILD)/formal/fold_flags.log 2>&1 || status=$$?; \
	grep -E 'summary: +(failed|counterexample|engine)|DONE' $(BUILD)/formal/fold_flags.log; \
	verdict=$$(cut -d' ' -f1 $(BUILD)/formal/fold_flags/status 2> /dev/null); \
	if [ "$$status" -ne 0 ] || [ "$$verdict" != PASS ]; then \
	    echo "FAIL equiv-fold-flags: sby exit $$status, verdict '$$verdict'"; exit 1; fi

# fold against its form before the push flags
.PHONY: equiv-fold
equiv-fold:
	formal/module_equiv.sh fold rtl/lane/fold.v 2 $(BUILD)/formal/fold_equiv

# pnr.sh's legaliser, solve and router limits on a stand-in nextpnr
.PHONY: pnr-limits-test
pnr-limits-test:
	tests/pnr_limits/run.sh $(BUILD)/pnr-limits

lint:
	verilator --lint-only -Wall --timing -Irtl/merge --top-module card_top flow/lint.vlt $(filter-out tb/models/spi_flash.v,$(MODELS)) $(RTL)

synth: $(BUILD)/synth/card_top.json

$(BUILD)/synth/card_top.json: $(RTL) rtl/files.f flow/synth.tcl flow/build_id.sh constr/card.lpf flow/floorplan.py flow/ram_sites.csv flow/pnr.sh
	mkdir -p $(BUILD)/synth
	id=$$(flow/build_id.sh) && TOP=card_top OUT=$(BUILD)/synth BUILD_ID="32'h$$id" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	@if grep -q "multiple conflicting drivers" $(BUILD)/synth/yosys.log; then \
	    grep -m 3 -A 2 "multiple conflicting drivers" $(BUILD)/synth/yosys.log; \
	    echo "FAIL synth: a signal has more than one driver"; rm -f $@; exit 1; fi

cdc: $(BUILD)/synth/card_top.json
	$(PYTHON) flow/cdc_check.py $<

pack: $(BUILD)/synth/card_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $< --lpf constr/card.lpf \
	    --pack-only --log $(BUILD)/pack/pack.log --report $(BUILD)/pack/report.json
	$(PYTHON) flow/report.py --pack $(BUILD)/pack/report.json --log $(BUILD)/pack/pack.log

pnr: $(BUILD)/synth/card_top.json
	JSON=$< flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $(SPEED)

# four seeds side by side, one core each; the committed seed is listed first
pnr-seeds: $(BUILD)/synth/card_top.json
	mkdir -p $(BUILD)/pnr
	for seed in 1 2 3 4; do JSON=$< flow/pnr.sh $(BUILD)/pnr/seed$$seed $$seed $(SPEED) > $(BUILD)/pnr/seed$$seed.out 2>&1 & done; wait
	$(PYTHON) flow/seeds_table.py $(BUILD)/pnr/seeds.md $(BUILD)/pnr/seed$(SEED) $(filter-out $(BUILD)/pnr/seed$(SEED),$(foreach seed,1 2 3 4,$(BUILD)/pnr/seed$(seed)))
	$(PYTHON) flow/cdc_check.py $< --pnr $(BUILD)/pnr/seed$(SEED)/report.json

# nextpnr's hold check, seen to fail on a planted crossing
hold-probe:
	flow/hold_probe/run.sh $(BUILD)/hold

pnr-ooc-merge:
	flow/ooc.sh merge_ooc_top "rtl/merge/*.v" 100 $(BUILD)/ooc/merge

model:
	$(MAKE) -C formal model BUILD=$(abspath $(BUILD))/formal

test-model:
	cd model && PYTHONPATH=. $(PYTHON) -m pytest -q tests

test-units:
	tb/unit/run_all.sh $(BUILD)/units

test-top:
	tb/top/run.sh $(BUILD)/top

# short top-level tests for CI: Verilator on a subset, Icarus on the smoke test
TOP_CI_TESTS ?= t_smoke t_registers t_r9 t_crc_errors t_resets t_counter_restart t_flash_cut t_ecc_inject t_ecc_short_runs t_minmax_extremes t_fragment_boundary t_rxc_stop_reset t_lost_last_block
test-top-ci:
	SIM=verilator tb/top/run.sh $(BUILD)/top-ci $(TOP_CI_TESTS)
	SIM=icarus ICARUS_TESTS=t_smoke tb/top/run.sh $(BUILD)/top-ci-icarus t_smoke

fullrun:
	tb/full/run.sh $(BUILD)/full

# release checks, run outside CI
coverage:
	flow/coverage.sh $(BUILD)/coverage

netlist-smoke: $(BUILD)/synth/card_top.json
	flow/netlist_smoke.sh $< $(BUILD)/netlist

four-state:
	flow/four_state.sh $(BUILD)/four_state

mutants:
	$(PYTHON) ci/mutants.py run --build $(BUILD)/mutants

# per-unit area and out-of-context timing
unit-tables:
	$(PYTHON) flow/unit_tables.py --speed $(SPEED) --build $(BUILD)/unittables $(BUILD)/unittables/tables.md

# external timing budgets of doc/interface.rst from the committed seed's routed
# report; PNR8 names a routed folder at grade 8 for the second column
.PHONY: io-budget
io-budget:
	$(PYTHON) flow/io_budget.py --check --speed $(SPEED) --pnr $(BUILD)/pnr/seed$(SEED) $(if $(PNR8),--compare-speed 8 --compare-pnr $(PNR8) --compare-flash-sample-delay 0)

# Place and route takes about three hours, so the netlist is made first and
# the seeds take the first job slot; as a plain prerequisite list make gave
# every simulation a slot ahead of them. A new machine lacks rumur and pytest,
# so the packages are installed first, as in CI. Each check runs as a make of
# its own, with its log and exit status kept in $(BUILD)/release, and
# flow/release_summary.py judges them against flow/release_misses.txt. Its
# verdict is the release's. Without a netlist the checks are not started,
# because each would build it again at the same time as the others.
RELEASE_CHECKS := pnr-seeds ci test-top model fullrun coverage four-state netlist-smoke unit-tables cdc-routed flash-image io-budget
RELEASE_RUNS   := $(addprefix release-run-,synth $(RELEASE_CHECKS))
.PHONY: release-setup release-checks cdc-routed release-summary-test $(RELEASE_RUNS)

release:
	rm -rf $(BUILD)/release
	mkdir -p $(BUILD)/release
	touch $(BUILD)/release/started
	$(MAKE) release-setup
	$(MAKE) release-run-synth
	if [ "$$(cat $(BUILD)/release/synth.status)" = 0 ]; then $(MAKE) release-checks; fi
	$(PYTHON) flow/release_summary.py --build $(BUILD) --speed $(SPEED) --seed $(SEED)

release-setup:
	status=0; flow/setup.sh > $(BUILD)/release/setup.log 2>&1 || status=$$?; echo $$status > $(BUILD)/release/setup.status

release-checks: $(addprefix release-run-,$(RELEASE_CHECKS))

release-run-cdc-routed: release-run-pnr-seeds
release-run-flash-image: release-run-pnr-seeds
release-run-io-budget: release-run-pnr-seeds

$(RELEASE_RUNS): release-run-%:
	status=0; $(MAKE) -k $* > $(BUILD)/release/$*.log 2>&1 || status=$$?; echo $$status > $(BUILD)/release/$*.status

# routed crossing bounds of the committed seed, which pnr-seeds skips when a seed misses timing
cdc-routed: $(BUILD)/synth/card_top.json
	$(PYTHON) flow/cdc_check.py $< --pnr $(BUILD)/pnr/seed$(SEED)/report.json

# the release verdict on made-up check results, with planted faults
release-summary-test:
	$(PYTHON) tests/release_summary/run.py $(BUILD)/release-summary-test

clean:
	rm -rf $(BUILD)/*

# Configuration flash file from the committed seed's routed result. The
# production image goes at address 0, which power-up and every PROGRAMN
# read, and the golden image is the same routed result with the image marker
# of reg_bank set. Both are compressed, or they would not fit their 2 MB
# areas. GOLDEN_CONFIG can name an older release's result, if it has the
# marker, to keep as the golden image.
.PHONY: flash-image flash-image-test
PRODUCTION_CONFIG ?= $(BUILD)/pnr/seed$(SEED)/card.config
GOLDEN_CONFIG     ?= $(PRODUCTION_CONFIG)
flash-image:
	mkdir -p $(BUILD)/flash
	$(PYTHON) flow/flash_image.py --golden-config $(GOLDEN_CONFIG) --out $(BUILD)/flash/golden.config \
	    $(if $(wildcard $(dir $(GOLDEN_CONFIG))placement.csv),--placement $(dir $(GOLDEN_CONFIG))placement.csv)
	boot=$$($(PYTHON) flow/flash_image.py --boot-address) && \
	    ecppack --compress --bootaddr $$boot $(PRODUCTION_CONFIG) $(BUILD)/flash/production.bit && \
	    ecppack --compress --bootaddr $$boot $(BUILD)/flash/golden.config $(BUILD)/flash/golden.bit
	$(PYTHON) flow/flash_image.py --production $(BUILD)/flash/production.bit --golden $(BUILD)/flash/golden.bit \
	    --out $(BUILD)/flash/card_flash.bin --map $(BUILD)/flash/card_flash.map
	$(PYTHON) flow/flash_image_check.py $(BUILD)/flash/card_flash.bin --map $(BUILD)/flash/card_flash.map \
	    --production-config $(PRODUCTION_CONFIG) --golden-config $(BUILD)/flash/golden.config \
	    --golden-source $(GOLDEN_CONFIG)

# the flash check on small bitstreams with the image marker, with planted faults
flash-image-test:
	$(PYTHON) tests/flash_image/run.py $(BUILD)/flash-image-test
