# Timing hub build flow

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:
export TMPDIR := /tmp

BUILD := build
TOP := hub_top
LPF := constraints/hub.lpf
DEVICE := --85k --package CABGA756 --speed 8
SEED := $(shell cat flow/seed.txt)
OTHER_SEEDS := 7 19 42
CLOCKS := --expect '^clk_link$$' --expect '^clk_sys$$' --expect 'clk_parent' --expect 'rgmii_rxc'

# Packages first, hub_pkg ahead of the rest
PACKAGES := rtl/hub_pkg.sv $(filter-out rtl/hub_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
PRIMITIVES = $(shell yosys-config --datdir)/ecp5/cells_bb.v flow/ecp5_slice_cells.v

# Without wide LUT muxes the full design legalises with far less
# displacement, and the crossbar no longer needs fixed slice clusters
# (Full-size place and route, second series).
SYNTH_OPTIONS := -nowidelut

.PHONY: all ci full lint synchronizers pins synth synth-twice packcheck pnr timing seeds pack ooc crossings io-budget hold sizes \
        sim test model unit fourstate faults placement smoke coverage release clean sizes-compare FORCE

all: ci

# The longest targets come first, so that make -j starts them first.
# Synthesis's input stamp is made before any of them, because make starts
# every other target in the list before it comes back to a recipe whose
# prerequisite has just finished, which left synthesis waiting behind the
# unit sets.
ci: $(BUILD)/synth/inputs.sha .WAIT test synth unit faults fourstate lint pins packcheck

# The four seeds run side by side first, so that pnr only checks seed 1.
# Run with -k, because a timing miss is a result and the later steps still
# report on it.
full: synth seeds pnr pack crossings io-budget placement

# Lint

LINT_TOP = $(if $(wildcard rtl/$(TOP).sv),--top-module $(TOP),-Wno-MULTITOP)

$(BUILD)/lint/inputs.sha: FORCE
	@python3 flow/stamp.py $@ $(RTL) flow/lint.vlt $(PRIMITIVES) --text="$$(verilator --version)" \
	    --text="$(LINT_TOP)"

$(BUILD)/lint/lint.ok: $(BUILD)/lint/inputs.sha
	verilator --lint-only -Wall $(LINT_TOP) flow/lint.vlt $(addprefix -v ,$(PRIMITIVES)) $(RTL) \
	    2>&1 | tee $(BUILD)/lint/verilator.log
	touch $@

lint: $(BUILD)/lint/lint.ok

# Synchronizer first stages, each fed straight from a flop of another clock
# or from a pin, constant or PLL output listed with its reason, in the
# flattened RTL

synchronizers:
	@mkdir -p $(BUILD)/synchronizers
	python3 scripts/check_synchronizers.py --top $(TOP) --inputs constraints/synchronizer_inputs.csv \
	    --work $(BUILD)/synchronizers $(RTL) | tee $(BUILD)/synchronizers/summary.txt

# Pins

pins:
	@mkdir -p $(BUILD)/pins
	python3 scripts/check_pins.py | tee $(BUILD)/pins/check_pins.txt
	python3 tests/test_check_pins.py | tee $(BUILD)/pins/test_check_pins.txt

# Synthesis

$(BUILD)/synth/inputs.sha: FORCE
	@python3 flow/stamp.py $@ $(RTL) flow/synth.tcl flow/ecp5_slice_cells.v --text="$$(yosys -V)" \
	    --text="$(SYNTH_OPTIONS)"

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	TOP=$(TOP) OUT=$(BUILD)/synth FILELIST=$(BUILD)/synth/files.f SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	    yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 flow/check_synth_log.py $(BUILD)/synth/yosys.log
	python3 flow/utilization.py $(BUILD)/synth/utilization.txt

synth: $(BUILD)/synth/$(TOP).json

# Two syntheses of the same sources from scratch, whose netlists must match
# apart from source directories (outside CI)
TWICE := $(BUILD)/twice

synth-twice:
	rm -rf $(TWICE)
	$(MAKE) synth BUILD=$(TWICE)/first
	$(MAKE) synth BUILD=$(TWICE)/second
	python3 scripts/compare_netlists.py $(TWICE)/first/synth/$(TOP).json $(TWICE)/second/synth/$(TOP).json \
	    | tee $(TWICE)/compare.txt

# Per-unit sizes, with the hierarchy kept through synthesis (outside CI)
sizes:
	@mkdir -p $(BUILD)/sizes
	printf '%s\n' $(RTL) > $(BUILD)/sizes/files.f
	python3 flow/unit_sizes.py --filelist $(BUILD)/sizes/files.f --out $(BUILD)/sizes

# Sizes of this tree and of the RTL of commit BASE, from one run of the same
# tools, with the merge engine held to a tenth over BASE and to its block
# RAMs (outside CI), e.g. make sizes-compare BASE=26525d7
COMPARE := $(BUILD)/sizes-compare
ENGINE_BUDGET := 1.10

sizes-compare:
	@test -n "$(BASE)" || { echo "sizes-compare: set BASE=<commit>"; exit 1; }
	rm -rf $(COMPARE)
	mkdir -p $(COMPARE)/base_rtl
	git archive $(BASE) rtl | tar -x -C $(COMPARE)/base_rtl
	printf '%s\n' $(RTL) > $(COMPARE)/files.f
	cd $(COMPARE)/base_rtl && { echo rtl/hub_pkg.sv; ls rtl/*_pkg.sv | grep -vx rtl/hub_pkg.sv | LC_ALL=C sort; \
	    ls rtl/*.sv | grep -v '_pkg\.sv$$' | LC_ALL=C sort; } | sed 's|^|$(COMPARE)/base_rtl/|' > ../base_files.f
	python3 flow/unit_sizes.py --filelist $(COMPARE)/files.f --base-filelist $(COMPARE)/base_files.f \
	    --out $(COMPARE) --budget "Alignment and merge engine=$(ENGINE_BUDGET)"

# Packing check for CI

$(BUILD)/packcheck/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	@python3 flow/stamp.py $@ $(BUILD)/synth/$(TOP).json $(LPF) --text="$$(nextpnr-ecp5 --version 2>&1)"

$(BUILD)/packcheck/packed.ok: $(BUILD)/packcheck/inputs.sha
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only \
	    -l $(BUILD)/packcheck/nextpnr.log -q
	sed -n '/Device utilisation/,/^$$/p' $(BUILD)/packcheck/nextpnr.log
	touch $@

packcheck: $(BUILD)/packcheck/packed.ok

# Place and route, committed seed and three others

# The floorplan holds the middle units to the middle columns and each crate
# port to its own side, and keeps the detector flops of
# constraints/detectors.txt together (Floorplan). Its regions
# are sized for the static placer's legalisation. PLACE_OPTIONS=--placer
# static places without it, for comparison (Floorplan attempts).
FLOORPLAN := flow/floorplan.py constraints/detectors.txt
PLACE_OPTIONS := --placer static --pre-place flow/floorplan.py

$(BUILD)/pnr/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	@python3 flow/stamp.py $@ $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) $(ROUTE_FLOW) \
	    --text="$$(nextpnr-ecp5 --version 2>&1)" --text="seed $(SEED)" --text="$(PLACE_OPTIONS)" \
	    --text="$(ROUTE_SETTINGS)"

$(BUILD)/seeds/seed_%/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	@python3 flow/stamp.py $@ $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) $(ROUTE_FLOW) \
	    --text="$$(nextpnr-ecp5 --version 2>&1)" --text="seed $*" --text="$(PLACE_OPTIONS)" \
	    --text="$(ROUTE_SETTINGS)"

# Placing and routing are two runs. router2 never converged on the complete
# design at 70 % of the logic cells, while router1, which rips up and
# reroutes arc by arc, routed every seed from the same timing-driven
# placements (Full-size runs of the smaller complete design). The placed
# design carries the placing run's settings, which flow/route_settings.py
# rewrites for the router, and no clock constraints, which
# flow/route_clocks.py takes from the placing run's log before routing.
ROUTE_SETTINGS := router=router1
ROUTE_FLOW := flow/route_settings.py flow/route_clocks.py flow/export_clocks.py

# A timing failure is a result, not a broken run: the exit status is kept
# for check_timing.py so that all seeds are reported. A failed placement
# leaves its status and no routing log, which check_timing.py reports.
define place_and_route
status=0; rm -f $(@D)/nextpnr.log; nextpnr-ecp5 $(DEVICE) \
    --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) $(PLACE_OPTIONS) --seed $(1) \
    --no-route --write $(@D)/placed.json -l $(@D)/place.log -q || status=$$?; \
if [ $$status = 0 ]; then \
    python3 flow/route_settings.py $(@D)/placed.json $(@D)/route_input.json $(ROUTE_SETTINGS) \
    && PLACE_LOG=$(@D)/place.log CLOCK_MAP=$(@D)/clocks.json nextpnr-ecp5 $(DEVICE) \
        --json $(@D)/route_input.json --lpf $(LPF) --no-pack --no-place --router router1 \
        --pre-route flow/route_clocks.py --post-route flow/export_clocks.py \
        --textcfg $@ --report $(@D)/report.json --sdf $(@D)/$(TOP).sdf --write $(@D)/routed.json \
        -l $(@D)/nextpnr.log -q || status=$$?; \
    rm -f $(@D)/route_input.json; \
fi; \
echo $$status > $(@D)/nextpnr.status
endef

$(BUILD)/pnr/$(TOP).config: $(BUILD)/pnr/inputs.sha
	$(call place_and_route,$(SEED))

$(BUILD)/seeds/seed_%/$(TOP).config: $(BUILD)/seeds/seed_%/inputs.sha
	$(call place_and_route,$*)

# Hold on the routed SDF, because nextpnr reports none, less the clock skew
# that the SDF lacks (assumed, Clock and reset plan, Hold). Each probe clock of
# the phase detector clocks one flop that samples clk_link, so it has no
# path of its own to check. The check names a clock after the commoner net
# on its pins, and a probe clock has one pin on each side of its global
# buffer, so either name is taken. The result file carries the verdict to
# check_timing.py, so a failing check still leaves it.
HOLD_OPTIONS = --crossing-only '(clk_probe_(early|late)|probe_(early|late)_pll)$$'
HOLD_CHECK = mkdir -p $(@D); python3 scripts/check_hold.py --sdf $(<D)/$(TOP).sdf \
    --clocks $(<D)/clocks.json $(HOLD_OPTIONS) \
    --out $(@D)/paths.txt --result $@ > $(@D)/summary.txt 2>&1 || true; \
    tail -n 12 $(@D)/summary.txt; test -f $@

HOLD_RESULTS := $(BUILD)/pnr/hold/result.json \
    $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s)/hold/result.json)

# The results follow the status file that each place and route writes last,
# so that asking for a hold result never starts place and route again, and
# the check itself, so that a changed check runs again on old results.
HOLD_SCRIPTS := scripts/check_hold.py scripts/sdf_timing.py

$(BUILD)/pnr/hold/result.json: $(BUILD)/pnr/nextpnr.status $(HOLD_SCRIPTS)
	$(HOLD_CHECK)

$(BUILD)/seeds/seed_%/hold/result.json: $(BUILD)/seeds/seed_%/nextpnr.status $(HOLD_SCRIPTS)
	$(HOLD_CHECK)

hold: $(HOLD_RESULTS)

timing: $(BUILD)/pnr/$(TOP).config
	$(MAKE) $(BUILD)/pnr/hold/result.json
	python3 scripts/check_timing.py $(BUILD)/pnr $(CLOCKS) --hold $(BUILD)/pnr/hold/result.json \
	    | tee $(BUILD)/pnr/timing.txt

pnr: timing

seeds:
	$(MAKE) -j4 $(BUILD)/pnr/$(TOP).config $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s)/$(TOP).config)
	$(MAKE) -j4 $(HOLD_RESULTS)
	python3 scripts/check_timing.py --seeds $(BUILD)/pnr \
	    $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s)) $(CLOCKS) \
	    $(foreach r,$(HOLD_RESULTS),--hold $(r)) | tee $(BUILD)/seeds/summary.txt

# Every seed's crossings, each against the classes of constraints/
# crossings.csv, and every RAM on two clocks in its routed netlist. All four
# are reported before the verdict.
CROSSING_DIRS := $(BUILD)/pnr $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s))

crossings: $(BUILD)/pnr/nextpnr.status $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s)/nextpnr.status)
	@mkdir -p $(BUILD)/crossings
	status=0; for dir in $(CROSSING_DIRS); do \
	    name=$$(basename $$dir); mkdir -p $(BUILD)/crossings/$$name; \
	    echo "== $$dir"; \
	    python3 scripts/check_crossings.py --sdf $$dir/$(TOP).sdf --clocks $$dir/clocks.json \
	        --routed $$dir/routed.json --classes constraints/crossings.csv \
	        --clock-names constraints/clock_names.csv \
	        --out $(BUILD)/crossings/$$name/paths.txt > $(BUILD)/crossings/$$name/summary.txt 2>&1 \
	        || status=1; \
	    sed -n '/check_crossings: ERROR/p; /RAMs on two clocks/,$$p' $(BUILD)/crossings/$$name/summary.txt; \
	done; exit $$status

# RGMII margins of every seed against the I/O timing budgets of the
# specification, which also give the figures that the routed design lacks
io-budget: $(BUILD)/pnr/nextpnr.status $(foreach s,$(OTHER_SEEDS),$(BUILD)/seeds/seed_$(s)/nextpnr.status)
	@mkdir -p $(BUILD)/io_budget
	status=0; for dir in $(CROSSING_DIRS); do \
	    name=$$(basename $$dir); echo "== $$dir"; \
	    python3 scripts/check_rgmii_budget.py --sdf $$dir/$(TOP).sdf --routed $$dir/routed.json \
	        --spec doc/specification.rst > $(BUILD)/io_budget/$$name.txt 2>&1 || status=1; \
	    cat $(BUILD)/io_budget/$$name.txt; \
	done; exit $$status

# Bitstream

$(BUILD)/pnr/$(TOP).bit: $(BUILD)/pnr/$(TOP).config
	ecppack --input $< --bit $@

pack: $(BUILD)/pnr/$(TOP).bit

# Placement picture, unit extents and crate port spread for the run record
placement: $(BUILD)/pnr/$(TOP).config
	python3 flow/placement_map.py $(BUILD)/pnr/routed.json $(BUILD)/pnr/placement.png \
	    --summary $(BUILD)/pnr/placement.txt
	python3 flow/port_spread.py $(BUILD)/pnr/routed.json > $(BUILD)/pnr/port_spread.txt

# Out-of-context runs of one unit, a third above its own clock. crate_port
# holds DELAYF and gearbox cells, which nextpnr packs only next to a pad, so
# its core link_port_core is the unit run here. upstream_port is run as its
# receive side and its crate side for the same reason.

OOC_FREQ_link_port_core := 166.7
OOC_FREQ_upstream_receiver := 166.7
OOC_FREQ_upstream_crate_side := 166.7
OOC_FREQ_merge_engine := 83.3
OOC_FREQ_time_base := 166.7
OOC_FREQ_history_capture := 83.3
OOC_FREQ_trigger_sequencer := 83.3
FREQ = $(OOC_FREQ_$(UNIT))
OOC := $(BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>"; exit 1; }
	@test -n "$(FREQ)" || { echo "ooc: no target clock for $(UNIT), set FREQ=<MHz>"; exit 1; }
	@mkdir -p $(OOC)
	@python3 flow/stamp.py $(OOC)/inputs.sha $(RTL) flow/synth.tcl flow/ecp5_slice_cells.v --text="$$(yosys -V)" \
	    --text="$$(nextpnr-ecp5 --version 2>&1)" --text="$(SYNTH_OPTIONS) $(FREQ) $(SEED)"
	$(MAKE) $(OOC)/hold/result.json UNIT=$(UNIT) FREQ=$(FREQ)
	python3 scripts/check_timing.py $(OOC) --expect . --hold $(OOC)/hold/result.json \
	    | tee $(OOC)/timing.txt

$(OOC)/$(UNIT).json: $(OOC)/inputs.sha
	printf '%s\n' $(RTL) > $(OOC)/files.f
	TOP=$(UNIT) OUT=$(OOC) FILELIST=$(OOC)/files.f SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	    yosys -q -l $(OOC)/yosys.log -c flow/synth.tcl
	python3 flow/check_synth_log.py $(OOC)/yosys.log
	python3 flow/utilization.py $(OOC)/utilization.txt

$(OOC)/nextpnr.status: $(OOC)/$(UNIT).json
	status=0; CLOCK_MAP=$(OOC)/clocks.json nextpnr-ecp5 $(DEVICE) --json $< --out-of-context \
	    --freq $(FREQ) --placer static --seed $(SEED) --report $(OOC)/report.json \
	    --sdf $(OOC)/$(TOP).sdf --post-route flow/export_clocks.py \
	    -l $(OOC)/nextpnr.log -q || status=$$?; \
	echo $$status > $@

$(OOC)/hold/result.json: HOLD_OPTIONS :=
$(OOC)/hold/result.json: $(OOC)/nextpnr.status $(HOLD_SCRIPTS)
	$(HOLD_CHECK)

# Simulation and models

TEST_OPTIONS := --jobs 10 --known-failures tests/known_failures.txt
SIM_OPTIONS := --release --jobs 10 --known-failures tests/known_failures.txt

sim:
	python3 sim/run_tests.py $(SIM_OPTIONS) --build-dir $(BUILD)/release_length

# Netlist smoke test and line coverage of rtl/, release checks outside CI
smoke: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/smoke
	yosys -q -p 'read_json $<; write_verilog -noattr $(BUILD)/smoke/$(TOP).v'
	python3 sim/run_tests.py --netlist $(BUILD)/smoke/$(TOP).v --build-dir $(BUILD)/smoke

COVERAGE_TARGET := 90

coverage:
	python3 sim/run_tests.py $(TEST_OPTIONS) --coverage --coverage-target $(COVERAGE_TARGET) \
	    --build-dir $(BUILD)/coverage

# A release: every full-size result and every release check from one
# checkout. Run with -k, so that a miss still leaves the later reports.
release: full smoke fourstate coverage faults sim

test:
	python3 sim/run_tests.py $(TEST_OPTIONS)

model:
	model/run_models.sh

# Four-state run of the top level in Icarus
fourstate:
	python3 sim/run_four_state.py

# Unit tests of each block, written beside the block. Each set is a target
# of its own, so that make -j runs them side by side, the longest first.
UNIT_SETS := unit-upstream unit-top unit-merge unit-upstream-tx unit-models unit-crate unit-monitor \
    unit-history unit-host unit-sequencer unit-mdio unit-flow

.PHONY: $(UNIT_SETS)

unit: $(UNIT_SETS)

unit-merge:
	$(MAKE) -C sim/unit/merge_engine test mux_proof release_cases

unit-host:
	$(MAKE) -C sim/unit/host_port test late_answer

# The tracker and code-error cases run beside the crate port's test target,
# not in it, because the planted faults take any failure of that target as
# a catch.
unit-crate:
	$(MAKE) -C sim/unit/crate_port -k test tracker code_errors

unit-top:
	bash sim/unit/top/run.sh

unit-sequencer:
	bash sim/unit/sequencer/run.sh

unit-monitor:
	bash sim/unit/monitor/run.sh

unit-models:
	bash sim/unit/models/run.sh

unit-history:
	bash sim/unit/history/run.sh

unit-mdio:
	bash sim/unit/mdio/run.sh

unit-flow:
	python3 tests/test_check_crossings.py
	python3 tests/test_route_settings.py
	python3 tests/test_check_timing.py
	python3 tests/test_check_hold.py
	python3 tests/test_compare_netlists.py
	python3 tests/test_unit_sizes.py
	python3 tests/test_check_rgmii_budget.py
	python3 tests/test_check_synchronizers.py
	$(MAKE) synchronizers

unit-upstream-tx:
	bash sim/unit/upstream_tx/run.sh

unit-upstream:
	bash sim/unit/upstream/run.sh

# Faults planted in copies of the design, each of which a check must catch
faults:
	python3 scripts/plant_faults.py run --work $(abspath $(BUILD))/faults

clean:
	rm -rf $(BUILD)/lint $(BUILD)/pins $(BUILD)/synth $(BUILD)/packcheck $(BUILD)/pnr $(BUILD)/seeds \
	    $(BUILD)/crossings $(BUILD)/io_budget $(BUILD)/twice $(BUILD)/ooc
