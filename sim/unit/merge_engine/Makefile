# Merge engine unit test, lint and out-of-context place and route

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/merge_engine
export TMPDIR := /tmp

RTL_DIR ?= $(ROOT)/rtl
RTL := $(addprefix $(RTL_DIR)/, hub_pkg.sv replica_register.sv merge_counter.sv merge_mux64.sv \
       merge_reorder.sv merge_crossbar.sv merge_engine.sv)
SLICE_MODELS := $(addprefix $(ROOT)/sim/models/ecp5/, LUT4.sv PFUMX.sv L6MUX21.sv)
SLICE_CELLS := $(ROOT)/flow/ecp5_slice_cells.v

SEED   ?= 1
EPOCHS ?= 600
FREQ   ?= 85
PNR_SEED ?= 1

.PHONY: all lint test seeds xcheck mux_proof release_cases mutants timing clean

all: lint test xcheck mux_proof release_cases

lint:
	verilator --lint-only -Wall lint.vlt -v $(SLICE_CELLS) $(RTL) --top-module merge_engine

test: $(BUILD)/sim/Vmerge_engine_tb
	cd $(BUILD)/sim && timeout 600 ./Vmerge_engine_tb +seed=$(SEED) +epochs=$(EPOCHS) \
	  | tee run_$(SEED).log
	grep -q '^PASS' $(BUILD)/sim/run_$(SEED).log

seeds: $(BUILD)/sim/Vmerge_engine_tb
	set -e; for seed in 1 2 3 4 5 6 7 8; do \
	  $(MAKE) --no-print-directory test SEED=$$seed; done

$(BUILD)/sim/Vmerge_engine_tb: $(RTL) $(SLICE_MODELS) merge_engine_tb.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --assert -j 0 -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module merge_engine_tb -Mdir $(BUILD)/sim -o Vmerge_engine_tb \
	  $(RTL) $(SLICE_MODELS) merge_engine_tb.sv > $(BUILD)/sim/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/sim/verilator.log; exit 1)

xcheck: $(RTL) $(SLICE_MODELS) merge_engine_xcheck_tb.sv
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/xcheck.vvp $(RTL) $(SLICE_MODELS) merge_engine_xcheck_tb.sv
	timeout 120 vvp -n $(BUILD)/icarus/xcheck.vvp | tee $(BUILD)/icarus/xcheck.log
	grep -q '^PASS' $(BUILD)/icarus/xcheck.log

# The slice-cell multiplexer against data[select] for every input, with
# Yosys's own models of the cells. A copy with its PFUMX inputs swapped
# must fail the same proof.
MUX_PROOF = read_verilog -sv -D NO_INCLUDES +/ecp5/common_sim.vh; read_verilog -sv $(1); \
  read_verilog -sv reference_mux64.sv; hierarchy -check; flatten -wb; \
  miter -equiv -flatten -make_outputs reference_mux64 merge_mux64 miter; hierarchy -top miter; \
  sat -verify -prove trigger 0 -show-ports miter

mux_proof: $(ROOT)/rtl/merge_mux64.sv reference_mux64.sv
	mkdir -p $(BUILD)/mux_proof
	yosys -q -l $(BUILD)/mux_proof/proof.log -p "$(call MUX_PROOF,$<)"
	sed 's/.ALUT(pair\[2\*i+1\]), .BLUT(pair\[2\*i\])/.ALUT(pair[2*i]), .BLUT(pair[2*i+1])/' $< \
	  > $(BUILD)/mux_proof/planted.sv
	! cmp -s $< $(BUILD)/mux_proof/planted.sv
	! yosys -q -l $(BUILD)/mux_proof/planted.log -p "$(call MUX_PROOF,$(BUILD)/mux_proof/planted.sv)"
	grep -q 'model found: FAIL' $(BUILD)/mux_proof/planted.log
	@echo "PASS: multiplexer proved, planted swap caught"

# Directed results and commits around the release cycle
release_cases:
	OUT=$(BUILD)/release_cases bash release_cases.sh

mutants:
	python3 mutants.py --seed $(SEED)

# Same synthesis options as the full design
$(BUILD)/ooc/merge_engine.json: $(RTL)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang --best-effort-hierarchy -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v $(SLICE_CELLS) $(RTL) --top merge_engine; \
	  hierarchy -check -top merge_engine; \
	  synth_ecp5 -top merge_engine -nowidelut -json $@; \
	  tee -q -o $(BUILD)/ooc/utilization.txt stat"

timing: $(BUILD)/ooc/merge_engine.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json $< --freq $(FREQ) --seed $(PNR_SEED) \
	  --report $(BUILD)/ooc/report_$(PNR_SEED).json \
	  --log $(BUILD)/ooc/nextpnr_$(PNR_SEED).log > /dev/null 2>&1 \
	  || (tail -30 $(BUILD)/ooc/nextpnr_$(PNR_SEED).log; exit 1)
	python3 ooc_report.py --freq $(FREQ) $(BUILD)/ooc/utilization.txt \
	  $(BUILD)/ooc/report_$(PNR_SEED).json $(BUILD)/ooc/nextpnr_$(PNR_SEED).log

clean:
	rm -rf $(BUILD)
