ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tracestore
SHELL_RTL := $(ROOT)/rtl/shell
RTL   := $(addprefix $(SHELL_RTL)/, rst_sync.sv clk_sync_bit.sv bridge_reset_pair.sv \
  bridge_gray_sync.sv bridge_frame_fifo.sv bridge_async_fifo.sv sdram_io.sv trace_stream.sv \
  trace_regs.sv trace_store.sv)
CTRL  := $(SHELL_RTL)/sdram_ctrl.sv
CELLS := $(ROOT)/tb/ecp5/ODDRX1F.v $(ROOT)/tb/ecp5/IDDRX1F.v
BENCH := $(ROOT)/tb/models/sdram_sdr.sv tb_tracestore.sv tb_tracestore.cpp $(ROOT)/tb/models/gray_step_check.sv

VERILATE := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  -j 4 --top-module tb_tracestore

.PHONY: all test lint faults synth clean

all: lint test

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps $(ROOT)/tb/unit/shellline/lint.vlt $(RTL) $(CTRL) \
	  $(CELLS) --top-module trace_store

$(BUILD)/bench/Vtb_tracestore: $(RTL) $(CTRL) $(CELLS) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD)/bench $(RTL) $(CTRL) $(CELLS) $(BENCH) > $(BUILD)/bench.build.log 2>&1 \
	  || (tail -30 $(BUILD)/bench.build.log; echo "0 passed, 1 failed"; exit 1)

test: $(BUILD)/bench/Vtb_tracestore
	$< > $(BUILD)/bench.log 2>&1; status=$$?; cat $(BUILD)/bench.log; exit $$status

# PLANTED CONTROLLER FAULTS
# Each is applied to a copy of the controller, and the bench must fail on it.
# A plant whose line is gone fails too.
PLANTS := rcd refresh page arm mask epoch disarm
plant_rcd     := s/LOAD_RCD  = 3'd1;/LOAD_RCD  = 3'd0;/
plant_refresh := s/REFRESH_CYCLES = 940,/REFRESH_CYCLES = 990,/
plant_page    := s/10'd512 - 10'(plan_address/10'd520 - 10'(plan_address/
plant_arm     := s/init_done \&\& !writes_pending \&\& !apply_arm/init_done \&\& !apply_arm/
plant_mask    := s/ || \(cur\|nxt\)\.epoch != port_epoch\[\(cur\|nxt\)\.port\]//
plant_epoch   := s/plan.epoch <= offer_epoch\[pick_port\];/plan.epoch <= port_epoch[pick_port];/
plant_disarm  := s/enabled     <= 1'b0;/;/

faults: $(addprefix fault_,$(PLANTS))

fault_%: $(RTL) $(CTRL) $(CELLS) $(BENCH)
	@mkdir -p $(BUILD)/$@
	@sed -e "$(plant_$*)" $(CTRL) > $(BUILD)/$@/sdram_ctrl.sv
	@! cmp -s $(CTRL) $(BUILD)/$@/sdram_ctrl.sv || { echo "$*: planted line not found"; exit 1; }
	@$(VERILATE) -Mdir $(BUILD)/$@ $(RTL) $(BUILD)/$@/sdram_ctrl.sv $(CELLS) $(BENCH) \
	  > $(BUILD)/$@/build.log 2>&1 || { echo "$*: does not build"; exit 1; }
	@if $(BUILD)/$@/Vtb_tracestore +short > $(BUILD)/$@/run.log 2>&1; then \
	  echo "$* not caught"; exit 1; \
	else echo "$* caught: `grep -m1 'FAIL\|ERROR' $(BUILD)/$@/run.log`"; fi

clean:
	rm -rf $(BUILD)/bench $(BUILD)/fault_*

# SIZE AND TIMING ALONE (outside CI, about ten minutes)
# gtx must reach 167 MHz and the core side 67 MHz, a third above their clocks
SEED ?= 1

synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -p "read_slang $(RTL) $(CTRL) --top trace_store; \
	  synth_ecp5 -nowidelut -top trace_store -json $(BUILD)/synth/trace_store.json; \
	  tee -o $(BUILD)/synth/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(SEED) \
	  --json $(BUILD)/synth/trace_store.json --pre-pack ooc_clocks.py \
	  --log $(BUILD)/synth/pnr_seed$(SEED).log -q
	grep -A3 "Device utilisation" $(BUILD)/synth/pnr_seed$(SEED).log | tail -n 3 || true
	grep "Max frequency" $(BUILD)/synth/pnr_seed$(SEED).log | tail -n 2
