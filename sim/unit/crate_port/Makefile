# Crate port unit test. Outputs go to build/crate_port.

ROOT  := ../../..
BUILD := $(ROOT)/build/crate_port
RTL_DIR ?= $(ROOT)/rtl
RTL   := $(RTL_DIR)/hub_pkg.sv $(RTL_DIR)/link_code_pkg.sv $(RTL_DIR)/link_receiver.sv \
         $(RTL_DIR)/link_byte_mux.sv $(RTL_DIR)/link_transmitter.sv $(RTL_DIR)/link_eye_tracker.sv \
         $(RTL_DIR)/link_port_core.sv $(RTL_DIR)/replica_reset.sv
TICKS ?= 80000

.PHONY: test plants tracker code_errors models lint timing equivalence mux_proof clean

MODELS := $(ROOT)/sim/models/ecp5/DELAYF.sv $(ROOT)/sim/models/ecp5/IDDRX2F.sv $(ROOT)/sim/models/ecp5/ODDRX2F.sv
SLICE_MODELS := $(addprefix $(ROOT)/sim/models/ecp5/, LUT4.sv PFUMX.sv L6MUX21.sv)
SLICE_CELLS := $(ROOT)/flow/ecp5_slice_cells.v

# Loopback through the behavioural primitive models
models: $(BUILD)/models/Vtb_crate_port_models
	$(BUILD)/models/Vtb_crate_port_models | tee $(BUILD)/models.log
	grep -q '^PASS' $(BUILD)/models.log

$(BUILD)/models/Vtb_crate_port_models: $(RTL) $(RTL_DIR)/link_report.sv $(RTL_DIR)/crate_port.sv $(MODELS) $(SLICE_MODELS) tb_crate_port_models.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_crate_port_models \
	  -Mdir $(BUILD)/models $(RTL) $(RTL_DIR)/link_report.sv $(RTL_DIR)/crate_port.sv $(MODELS) $(SLICE_MODELS) tb_crate_port_models.sv \
	  > $(BUILD)/models_build.log 2>&1 || (cat $(BUILD)/models_build.log; exit 1)

# Drift up, drift down, a cable break, results outside their slots, and a
# crate that ignores return-delay frames, which must fail
test: mux_proof $(BUILD)/obj/Vtb_link_port_core
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) > $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=240000 +drift_down > $(BUILD)/test_drift_down.log
	grep -q '^PASS' $(BUILD)/test_drift_down.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=40000 +break_at=20000 > $(BUILD)/test_break.log
	grep -q '^PASS' $(BUILD)/test_break.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +extra_results > $(BUILD)/test_extra_results.log
	grep -q '^PASS' $(BUILD)/test_extra_results.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=20000 +ignore_return_delay > $(BUILD)/test_bad_crate.log
	grep -q '^FAIL link not up at the end' $(BUILD)/test_bad_crate.log && ! grep -q '^PASS' $(BUILD)/test_bad_crate.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +group2 +stray_results > $(BUILD)/test_group2.log
	grep -q '^PASS' $(BUILD)/test_group2.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +stray_results > $(BUILD)/test_strays.log
	grep -q '^PASS' $(BUILD)/test_strays.log
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +crate_group2 > $(BUILD)/test_group2_off.log
	grep -q '^PASS' $(BUILD)/test_group2_off.log
	for epoch in 4 5 6; do \
	  $(BUILD)/obj/Vtb_link_port_core +ticks=240000 +epoch=$$epoch +triggers > $(BUILD)/test_e$$epoch.log && \
	  grep -q '^PASS' $(BUILD)/test_e$$epoch.log && \
	  $(BUILD)/obj/Vtb_link_port_core +ticks=240000 +epoch=$$epoch +triggers +group2 > $(BUILD)/test_e$${epoch}_group2.log && \
	  grep -q '^PASS' $(BUILD)/test_e$${epoch}_group2.log || exit 1; \
	done
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +epoch=4 +triggers +group2 +management_offers \
	  > $(BUILD)/test_management_offers.log
	grep -q '^PASS' $(BUILD)/test_management_offers.log
	$(MAKE) --no-print-directory plants
	grep -h -E '^(link up|eye change|RTT|centre|frames|results|E = |key|return-delay|merged|events|PASS|FAIL)' $(BUILD)/test*.log

# Idle frames whose symbol 5 pairs D.0 with the wrong form of .7, each of
# which must be rejected as a code error
code_errors: $(BUILD)/obj/Vtb_link_port_core
	$(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +bad_pairing > $(BUILD)/code_errors.log
	grep -h -E '^(link up|wrong|events|PASS|FAIL)' $(BUILD)/code_errors.log
	grep -q '^PASS' $(BUILD)/code_errors.log

# The eye tracker alone on set scan maps, built as the crate port and as
# the upstream receiver use it
TRACKER_SOURCES := $(RTL_DIR)/hub_pkg.sv $(RTL_DIR)/link_code_pkg.sv $(RTL_DIR)/link_eye_tracker.sv

$(BUILD)/tracker_%/Vtb_link_eye_tracker: $(TRACKER_SOURCES) tb_link_eye_tracker.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_link_eye_tracker -GUPSTREAM=$* \
	  -Mdir $(BUILD)/tracker_$* $(TRACKER_SOURCES) tb_link_eye_tracker.sv > $(BUILD)/tracker_$*_build.log 2>&1 \
	  || (cat $(BUILD)/tracker_$*_build.log; exit 1)

tracker: $(BUILD)/tracker_0/Vtb_link_eye_tracker $(BUILD)/tracker_1/Vtb_link_eye_tracker
	status=0; for upstream in 0 1; do \
	  $(BUILD)/tracker_$$upstream/Vtb_link_eye_tracker > $(BUILD)/tracker_$$upstream.log; \
	  grep -v '^- ' $(BUILD)/tracker_$$upstream.log; \
	  grep -q '^PASS' $(BUILD)/tracker_$$upstream.log || status=1; \
	done; exit $$status

# Planted faults, each caught by its own check: the port not told of the
# management slot, and wrong expectations for F, group-2 delivery, the
# merged frame types and key 0x03
PLANTS := hide_management:+epoch=4:+triggers:trigger.in.management.slot f_rule:+epoch=5:+group2:return-delay.F \
          group2_delivered:+epoch=8:+epoch=8:group-2.result.delivered.while.group.2.is.off \
          merged_type:+epoch=8:+group2:merged.frame.of.group key03:+epoch=8:+group2:key.0x03.value

plants: $(BUILD)/obj/Vtb_link_port_core
	for plant in $(PLANTS); do \
	  set -- $$(echo $$plant | tr ':' ' '); \
	  $(BUILD)/obj/Vtb_link_port_core +ticks=$(TICKS) +plant=$$1 $$2 $$3 > $(BUILD)/plant_$$1.log; \
	  if grep -q '^PASS' $(BUILD)/plant_$$1.log || ! grep -q "^FAIL $$4" $(BUILD)/plant_$$1.log; then \
	    echo "FAIL plant $$1 not caught by its own check"; exit 1; \
	  fi; \
	  echo "plant $$1 caught: $$(grep -c "^FAIL $$4" $(BUILD)/plant_$$1.log) reports"; \
	done

$(BUILD)/obj/Vtb_link_port_core: $(RTL) $(SLICE_MODELS) tb_link_port_core.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_link_port_core \
	  -Mdir $(BUILD)/obj $(RTL) $(SLICE_MODELS) tb_link_port_core.sv > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

# The slice-cell byte multiplexer against data[select] for every input, with
# Yosys's own models of the cells. A copy with its PFUMX inputs swapped
# must fail the same proof.
MUX_PROOF = read_verilog -sv -D NO_INCLUDES +/ecp5/common_sim.vh; read_verilog -sv $(1); \
  read_verilog -sv reference_byte_mux.sv; hierarchy -check; flatten -wb; \
  miter -equiv -flatten -make_outputs reference_byte_mux link_byte_mux miter; hierarchy -top miter; \
  sat -verify -prove trigger 0 -show-ports miter

mux_proof: $(RTL_DIR)/link_byte_mux.sv reference_byte_mux.sv
	mkdir -p $(BUILD)/mux_proof
	yosys -q -l $(BUILD)/mux_proof/proof.log -p "$(call MUX_PROOF,$<)"
	sed 's/.ALUT(pair\[2 \* i + 1\]), .BLUT(pair\[2 \* i\])/.ALUT(pair[2 * i]), .BLUT(pair[2 * i + 1])/' $< \
	  > $(BUILD)/mux_proof/planted.sv
	! cmp -s $< $(BUILD)/mux_proof/planted.sv
	! yosys -q -l $(BUILD)/mux_proof/planted.log -p "$(call MUX_PROOF,$(BUILD)/mux_proof/planted.sv)"
	grep -q 'model found: FAIL' $(BUILD)/mux_proof/planted.log
	@echo "PASS: byte multiplexer proved, planted swap caught"

# Cycle comparison with the port logic of an earlier commit, outside CI.
# The reference is taken from git and renamed, so both can be built together.
BASE ?= 4863bb5
REFERENCE_FILES := link_code_pkg link_receiver link_transmitter link_eye_tracker link_port_core link_report
RENAME := s/\b(link_(port_core|eye_tracker|transmitter|receiver|report))\b/\1_reference/g; \
          s/\blink_code_pkg\b/link_code_reference_pkg/g

equivalence: $(RTL) $(SLICE_MODELS) $(RTL_DIR)/link_report.sv tb_link_port_core.sv
	rm -rf $(BUILD)/reference && mkdir -p $(BUILD)/reference
	for f in $(REFERENCE_FILES); do \
	  git -C $(ROOT) show $(BASE):rtl/$$f.sv > $(BUILD)/reference/$$f.git || exit 1; \
	  sed -E '$(RENAME)' $(BUILD)/reference/$$f.git > $(BUILD)/reference/$$f.sv || exit 1; \
	done
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_link_port_core -DREFERENCE \
	  -Mdir $(BUILD)/reference/obj $(RTL) $(SLICE_MODELS) $(RTL_DIR)/link_report.sv \
	  $(addprefix $(BUILD)/reference/,$(addsuffix .sv,$(REFERENCE_FILES))) tb_link_port_core.sv \
	  > $(BUILD)/reference/build.log 2>&1 || (cat $(BUILD)/reference/build.log; exit 1)
	$(BUILD)/reference/obj/Vtb_link_port_core +ticks=$(TICKS) > $(BUILD)/reference/test.log
	$(BUILD)/reference/obj/Vtb_link_port_core +ticks=240000 +drift_down > $(BUILD)/reference/test_drift_down.log
	$(BUILD)/reference/obj/Vtb_link_port_core +ticks=40000 +break_at=20000 > $(BUILD)/reference/test_break.log
	$(BUILD)/reference/obj/Vtb_link_port_core +ticks=$(TICKS) +extra_results > $(BUILD)/reference/test_extra_results.log
	grep -h -E '^(equivalence|MISMATCH|PASS|FAIL)' $(BUILD)/reference/test*.log
	! grep -q -E '^(FAIL|MISMATCH)' $(BUILD)/reference/test*.log
	test $$(cat $(BUILD)/reference/test*.log | grep -c '^equivalence: [1-9][0-9]* ticks compared, 0 mismatches') -eq 4

lint:
	verilator --lint-only -Wall --top-module crate_port $(ROOT)/flow/lint.vlt lint.vlt $(RTL) $(RTL_DIR)/link_report.sv $(RTL_DIR)/crate_port.sv \
	  -v /usr/local/share/yosys/ecp5/cells_bb.v -v $(SLICE_CELLS)

# Core alone, out of context, clk_link at FREQ MHz
FREQ ?= 170
SEED ?= 1
timing:
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && TMPDIR=/tmp yosys -q -l yosys.log \
	  -p 'read_slang -v $(abspath $(SLICE_CELLS)) $(abspath $(RTL)) --top link_port_core' \
	  -p 'synth_ecp5 -top link_port_core -json link_port_core.json' \
	  -p 'tee -o utilization.txt stat'
	cd $(BUILD)/synth && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json link_port_core.json --freq $(FREQ) --seed $(SEED) -l nextpnr.log || true
	python3 timing_summary.py $(BUILD)/synth/utilization.txt $(BUILD)/synth/nextpnr.log $(FREQ)

clean:
	rm -rf $(BUILD)/obj
