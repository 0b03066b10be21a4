# Host port unit test, lint and stand-alone place and route

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/host_port
export TMPDIR := /tmp
SEED  ?= 1

RTL_DIR ?= $(ROOT)/rtl
RTL := $(addprefix $(RTL_DIR)/, hub_pkg.sv host_eth_pkg.sv host_async_fifo.sv \
       host_packet_fifo.sv host_event_counter.sv host_rgmii_rx.sv host_rx_parser.sv \
       host_executor.sv host_rgmii_tx.sv mdio_master.sv replica_reset.sv host_port.sv)
MODELS := $(ROOT)/sim/models/ecp5/DELAYG.sv $(ROOT)/sim/models/ecp5/IDDRX1F.sv $(ROOT)/sim/models/ecp5/ODDRX1F.sv

.PHONY: all lint test late_answer timing clean

all: lint test late_answer

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --timescale 1ps/1ps $(RTL) $(MODELS) \
	  --top-module host_port

test: $(BUILD)/sim/Vtb_host_port
	cd $(BUILD)/sim && timeout 600 ./Vtb_host_port

$(BUILD)/sim/Vtb_host_port: $(RTL) $(MODELS) tb_host_port.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 0 -Wno-fatal --timescale 1ps/1ps -O2 \
	  --top-module tb_host_port -Mdir $(BUILD)/sim -o Vtb_host_port \
	  $(RTL) $(MODELS) tb_host_port.sv > $(BUILD)/sim/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/sim/verilator.log; exit 1)

# A register bus that answers after the time-out, and the same run with the
# timed-out access expected as carried out, which must fail
late_answer: $(BUILD)/late_answer/Vtb_host_late_answer
	cd $(BUILD)/late_answer && timeout 600 ./Vtb_host_late_answer > host_late_answer.log 2>&1; \
	  tail -20 host_late_answer.log; grep -q '^PASS' host_late_answer.log
	cd $(BUILD)/late_answer && timeout 600 ./Vtb_host_late_answer +plant=slow_done > plant_slow_done.log 2>&1; \
	  grep -Eq '^ *[0-9]+ ERROR answer after [0-9]+ cycles: the timed-out access reads' plant_slow_done.log \
	  && ! grep -q '^PASS' plant_slow_done.log
	@echo "PASS host_late_answer, and its planted expectation fails"

$(BUILD)/late_answer/Vtb_host_late_answer: $(RTL) $(MODELS) tb_host_late_answer.sv
	mkdir -p $(BUILD)/late_answer
	verilator --binary --timing -j 0 -Wno-fatal --timescale 1ps/1ps -O2 \
	  --top-module tb_host_late_answer -Mdir $(BUILD)/late_answer -o Vtb_host_late_answer \
	  $(RTL) $(MODELS) tb_host_late_answer.sv > $(BUILD)/late_answer/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/late_answer/verilator.log; exit 1)

# The DDR cells need real pads, so the port is placed with its ports as
# pins instead of out of context.
timing: $(BUILD)/host_port.json $(BUILD)/host_port.lpf
	rm -f $(BUILD)/host_port_report.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf $(BUILD)/host_port.lpf \
	  --lpf-allow-unconstrained --seed $(SEED) --report $(BUILD)/host_port_report.json \
	  --log $(BUILD)/nextpnr.log > /dev/null 2>&1; \
	  status=$$?; \
	  python3 report_timing.py $(BUILD)/host_port_report.json || status=1; \
	  exit $$status

# RGMII sites come from the hub's own pin plan
$(BUILD)/host_port.lpf: host_port.lpf $(ROOT)/constraints/hub.lpf
	mkdir -p $(BUILD)
	cp host_port.lpf $@
	grep -E '^(LOCATE|IOBUF).*"rgmii_' $(ROOT)/constraints/hub.lpf \
	  | sed 's/"rgmii_rxc"/"clk_rgmii_rx"/' >> $@
	test $$(grep -c rgmii_ $@) -eq 24

$(BUILD)/host_port.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(RTL) --top host_port; \
	  synth_ecp5 -top host_port -json $@"

clean:
	rm -rf $(BUILD)
