SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD  ?= build
SEED   ?= 2
SEEDS  ?= 1 2 3 4
PYTHON ?= python3
JOBS   ?= $(shell nproc)

# SOURCES
PKG        := rtl/core/ofp_pkg.sv rtl/core/ofp_hash_pkg.sv
CORE       := $(PKG) $(filter-out $(PKG),$(sort $(wildcard rtl/core/*.sv)))
ASIC       := $(sort $(wildcard rtl/asic/*.sv))
ECP5       := $(sort $(wildcard rtl/ecp5/*.sv))
BOARD_SIM  := $(sort $(wildcard rtl/board/sim/*.sv))
BOARD      := $(sort $(wildcard rtl/board/*.sv))
BOARD_PRIM := $(filter $(addprefix rtl/board/,$(notdir $(BOARD_SIM))),$(BOARD))
LPF        := constraints/ofp_board.lpf
TOP        := ofp_board_top
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE     := --85k --package CABGA554 --speed 7
PNR        := $(BUILD)/pnr-$(SEED)

VERILATOR_LINT := verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: all ci test lint check-resets check-pins model-test flow-test tb-short known-misses mutants synth pack pnr seeds release release-timing model clean FORCE
all: ci

# A stage reruns when the content of its inputs changes, not their dates: each stamp holds a hash of its inputs and
# is rewritten only when that hash changes.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# LINT
lint:
	$(VERILATOR_LINT) --top-module ofp_core $(CORE) $(ASIC)
	$(VERILATOR_LINT) --top-module ofp_core $(CORE) $(ECP5)
	$(if $(BOARD),$(VERILATOR_LINT) --top-module $(TOP) $(CORE) $(ECP5) $(filter-out $(BOARD_PRIM),$(BOARD)) $(BOARD_SIM))

# RESET STRUCTURE
# Pointers and RAM contents that survive a reset must never see an asynchronous reset edge, so the mapped design may
# hold no asynchronously set or reset flop and no latch. The flop list must not be empty, which proves the design was read.
check-resets:
	@mkdir -p $(BUILD)/resets
	yosys -q -l $(BUILD)/resets/yosys.log -p "read_slang $(ECP5_CELLS) $(CORE) $(ECP5) $(BOARD) --top $(TOP); proc; \
	  tee -q -o $(BUILD)/resets/async.txt select -list t:\$$adff t:\$$adffe t:\$$aldff t:\$$aldffe t:\$$dffsr \
	  t:\$$dffsre t:\$$dlatch t:\$$adlatch t:\$$sr; tee -q -o $(BUILD)/resets/sync.txt select -list t:\$$*dff*"
	test -s $(BUILD)/resets/sync.txt
	if [ -s $(BUILD)/resets/async.txt ]; then echo "asynchronous reset or latch:"; cat $(BUILD)/resets/async.txt; exit 1; fi
	@echo "no asynchronous reset or latch in $$(wc -l < $(BUILD)/resets/sync.txt) flops"

# PINS
check-pins:
	$(PYTHON) constraints/check_pins.py

# MODEL AND TESTBENCHES
model-test:
	$(PYTHON) -m pytest -q model/tests

CORE_PASSING := replace drain_cycle in_place rule goto counters first_cycle edits path rule_counters staging

# The short testbenches run side by side and print their logs whole. Each one's builds and runs take tokens from
# make's jobserver, and so does every C++ compile that Verilator starts, so the -j of make (JOBS, when called from
# make ci) bounds all of them together. A testbench build is kept while its content key holds (tb/common/sim.sh).
# The recipes are not marked with + because make then would not hold their output back. The scripts find the
# jobserver's named pipe in MAKEFLAGS all the same, which is make's default since 4.4.
TB_SHORT := tb-tcam tb-exact tb-core tb-top tb-units tb-store tb-cover tb-stress tb-replay
.PHONY: $(TB_SHORT)

tb-short:
	+$(MAKE) --no-print-directory $(if $(findstring jobserver,$(MAKEFLAGS)),,-j$(JOBS)) --output-sync=target $(TB_SHORT)

tb-tcam:
	tb/run.sh tcam
tb-exact:
	tb/run.sh exact
tb-core:
	CORE_CASES="$(CORE_PASSING)" tb/run.sh core
tb-top:
	tb/run.sh top
tb-units:
	tb/run.sh units
tb-store:
	tb/run.sh store
tb-cover:
	tb/run.sh cover
tb-stress:
	tb/run.sh stress
tb-replay:
	tb/replay/run.sh --core-only

# Listed misses, outside CI (README, known issues)
known-misses:
	tb/run.sh top --misses
	tb/run.sh stress --misses
	tb/run.sh units --misses

# PLANTED FAULTS
# Every fault's check runs in a copy of the tree and takes the builds without the faulty file from this one.
mutants:
	$(PYTHON) flow/mutants.py run

# SYNTHESIS AND PACKING
$(BUILD)/synth/inputs.sha: $(CORE) $(ECP5) $(BOARD) Makefile FORCE
	$(content_stamp)

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	yosys -q -l $(BUILD)/synth/yosys.log \
	  -p "read_slang $(ECP5_CELLS) $(CORE) $(ECP5) $(BOARD) --top $(TOP)" \
	  -p "synth_ecp5 -nowidelut -top $(TOP) -json $@" \
	  -p "tee -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/pack/inputs.sha: $(BUILD)/synth/$(TOP).json $(LPF) FORCE
	$(content_stamp)

$(BUILD)/pack/pack.log: $(BUILD)/pack/inputs.sha
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only --log $@.tmp
	mv $@.tmp $@

pack: $(BUILD)/pack/pack.log

# PLACE AND ROUTE, outside CI
$(PNR)/inputs.sha: $(BUILD)/synth/$(TOP).json $(LPF) flow/floorplan.py FORCE
	$(content_stamp)

# Placement and routing run as two nextpnr calls, so the placement survives a routed timing miss. The floorplan
# fixes the TCAM's and the ports' block RAMs and the SDRAM read-capture registers (doc/floorplan.rst).
$(PNR)/placed.json: $(PNR)/inputs.sha
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --placer static --seed $(SEED) \
	  --pre-place flow/floorplan.py --no-route --write $@.tmp --log $(PNR)/place.log
	mv $@.tmp $@

$(PNR)/route.lpf: $(LPF) flow/route_lpf.py
	$(PYTHON) flow/route_lpf.py $(LPF) $@

$(PNR)/route.log: $(PNR)/placed.json $(PNR)/route.lpf
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --lpf $(PNR)/route.lpf --no-pack --no-place \
	  --textcfg $(PNR)/$(TOP).config --report $(PNR)/report.json --sdf $(PNR)/routed.sdf --log $@.tmp || true
	mv $@.tmp $@

# The summary, not nextpnr's exit code, decides: it fails on a missed clock or a hold violation.
pnr: $(PNR)/route.log
	$(PYTHON) flow/place_png.py $(PNR)/placed.json $(PNR)/placement.png
	$(PYTHON) flow/pnr_summary.py $< > $(PNR)/summary.md || { cat $(PNR)/summary.md; exit 1; }
	cat $(PNR)/summary.md

# nextpnr uses one core, so the seeds run side by side. Every seed is reported, and any miss fails the target.
seeds: synth
	for seed in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$seed > $(BUILD)/pnr-$$seed.out 2>&1 & done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for seed in $(SEEDS); do echo "== seed $$seed"; cat $(BUILD)/pnr-$$seed/summary.md 2>/dev/null | head -12; done; \
	exit $$failed

# RELEASE TIMING, outside CI
# The release needs the committed seed and one other to meet every clock, all four seeds reported, and the crossing
# and read-capture checks on the committed seed's routed delays. A seed's miss alone does not stop the target.
release-timing: synth
	-$(MAKE) --no-print-directory seeds
	passed=""; for seed in $(SEEDS); do \
	  test -f $(BUILD)/pnr-$$seed/route.log || { echo "seed $$seed has no routed log"; exit 1; }; \
	  if $(PYTHON) flow/pnr_summary.py $(BUILD)/pnr-$$seed/route.log > /dev/null; then passed="$$passed $$seed"; fi; \
	done; \
	echo "seeds meeting every clock:$$passed"; \
	[[ " $$passed " == *" $(SEED) "* ]] || { echo "the committed seed $(SEED) misses"; exit 1; }; \
	[ $$(wc -w <<< "$$passed") -ge 2 ] || { echo "no second seed meets every clock"; exit 1; }
	$(PYTHON) flow/cdc_delays.py $(BUILD)/pnr-$(SEED)/routed.sdf | tee $(BUILD)/pnr-$(SEED)/cdc.txt
	$(PYTHON) flow/capture_bound.py $(BUILD)/pnr-$(SEED)/routed.sdf | tee $(BUILD)/pnr-$(SEED)/capture.txt
	$(PYTHON) flow/dq_drive_bound.py $(BUILD)/pnr-$(SEED)/routed.sdf | tee $(BUILD)/pnr-$(SEED)/dq_drive.txt
	$(PYTHON) flow/endpoint_delays.py $(BUILD)/pnr-$(SEED)/routed.sdf | tee $(BUILD)/pnr-$(SEED)/endpoints.txt
	ecppack --compress $(BUILD)/pnr-$(SEED)/$(TOP).config $(BUILD)/$(TOP).bit

# SDRAM DQ DRIVE ENABLE, outside CI
# The enable and write data of every DQ pin in the routed delays of one seed, against the write budget of the
# I/O timing notes. It fails on a late pin and on a pin it cannot find.
.PHONY: dq-drive dq-drive-test
dq-drive:
	$(PYTHON) flow/dq_drive_bound.py $(PNR)/routed.sdf | tee $(PNR)/dq_drive.txt

dq-drive-test:
	$(PYTHON) -m pytest -q flow/test_dq_drive_bound.py

# FLOW SELF-TESTS
flow-test:
	$(PYTHON) -m pytest -q flow/test_pnr_summary.py flow/test_dq_drive_bound.py flow/test_cdc_delays.py

# PROTOCOL MODELS, outside CI
model:
	model/protocol/run.sh

# CELLS PER UNIT, outside CI
# The board top synthesized with its hierarchy kept, each instance counted in its unit of the requirements.
.PHONY: unit-stats
unit-stats:
	flow/unit_stats.sh $(BUILD)/units

# CONTINUOUS INTEGRATION
# The stages run side by side under one jobserver of JOBS tokens, and each goes on when another fails. Each stage's
# log is kept in build/ci/STAGE.log and printed whole when the stage ends. The summary then gives every stage's
# start, time and result, and a stage that did not run counts as failed. Synthesis comes first in the list, because
# it and packing after it are the longest chain.
CI_STAGES := synth pack tb-short mutants lint check-resets check-pins model-test flow-test
CI_RUNS   := $(addprefix ci-,$(CI_STAGES))
.PHONY: $(CI_RUNS)

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@date +%s > $(BUILD)/ci/start
	+@status=0; $(MAKE) --no-print-directory -k -j$(JOBS) --output-sync=recurse $(CI_RUNS) || status=$$?; \
	start=$$(cat $(BUILD)/ci/start); \
	echo "== summary, $(JOBS) jobs, load $$(cut -d' ' -f1-3 /proc/loadavg) at the end"; \
	printf '%-14s %-8s %7s %7s\n' stage result start time; \
	for stage in $(CI_STAGES); do \
	  if [ -f $(BUILD)/ci/$$stage.result ]; then \
	    read code begin end < $(BUILD)/ci/$$stage.result; \
	    [ "$$code" = 0 ] && result=passed || { result=FAILED; status=1; }; \
	    printf '%-14s %-8s %4d:%02d %4d:%02d\n' $$stage $$result $$(( (begin - start) / 60 )) \
	      $$(( (begin - start) % 60 )) $$(( (end - begin) / 60 )) $$(( (end - begin) % 60 )); \
	  else \
	    printf '%-14s %-8s\n' $$stage "NOT RUN"; status=1; \
	  fi; \
	done; \
	now=$$(date +%s); \
	printf '%-14s %-8s %7s %4d:%02d\n' total "" "" $$(( (now - start) / 60 )) $$(( (now - start) % 60 )); \
	exit $$status

$(CI_RUNS): ci-%:
	+@begin=$$(date +%s); code=0; \
	$(MAKE) --no-print-directory $* > $(BUILD)/ci/$*.log 2>&1 || code=$$?; \
	echo "$$code $$begin $$(date +%s)" > $(BUILD)/ci/$*.result; \
	echo "== $* (status $$code, $$(( $$(date +%s) - begin )) s)"; \
	cat $(BUILD)/ci/$*.log; \
	exit $$code

# Packing reads the synthesized netlist, so it waits for synthesis.
ci-pack: ci-synth

test: ci

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF CHECKS, outside CI
.PHONY: coverage netlist-smoke xcheck

coverage:
	flow/coverage.sh

xcheck:
	tb/run.sh xcheck

netlist-smoke:
	tb/netlist/run.sh tb_basic --backdoor

# TRACE REPLAY, outside CI
# The core-level capture and its replay on both builds, then the board-level capture of tb/stress replayed on both
# builds (runs/replay/record.md).
.PHONY: replay
replay:
	tb/replay/run.sh --cycles 400000
# LINE-RATE RUNS, outside CI
# Rate runs at 64, 128 and 256 bytes and the trace capture; the figures go to runs/rates/record.md.
rates:
	tb/run.sh rates

# RELEASE, outside CI
# The four seeds, the netlist smoke test and the other simulations run side by side. The other simulations run one
# after another, because several of them build into the same folders under build/tb. Every item runs even when
# another fails, each into its own log, and the target fails if any item did. The recipe shell stops at the first
# failing command, so each item's status is taken with || rather than read from $? afterwards.
RELEASE_SIM := xcheck replay rates coverage model

release:
	@mkdir -p $(BUILD)/release
	rm -f $(BUILD)/release/*.status
	( status=0; $(MAKE) --no-print-directory release-timing > $(BUILD)/release/timing.log 2>&1 || status=$$?; \
	  echo $$status > $(BUILD)/release/timing.status ) & \
	( status=0; $(MAKE) --no-print-directory netlist-smoke > $(BUILD)/release/netlist-smoke.log 2>&1 || status=$$?; \
	  echo $$status > $(BUILD)/release/netlist-smoke.status ) & \
	for item in $(RELEASE_SIM); do \
	  status=0; $(MAKE) --no-print-directory $$item > $(BUILD)/release/$$item.log 2>&1 || status=$$?; \
	  echo $$status > $(BUILD)/release/$$item.status; \
	done; \
	wait; \
	failed=0; \
	for item in timing netlist-smoke $(RELEASE_SIM); do \
	  status=$$(cat $(BUILD)/release/$$item.status 2>/dev/null || echo missing); \
	  echo "$$item: $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed
