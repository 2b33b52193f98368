ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/shellhost
SHELL_RTL := $(ROOT)/rtl/shell
ECP5  := $(ROOT)/tb/ecp5
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CHECK := $(ROOT)/tb/models/gray_step_check.sv

SYNC := $(SHELL_RTL)/rst_sync.sv $(SHELL_RTL)/clk_sync_bit.sv $(SHELL_RTL)/bridge_reset_pair.sv
FIFO := $(SYNC) $(SHELL_RTL)/bridge_gray_sync.sv $(SHELL_RTL)/bridge_frame_fifo.sv
MAC  := $(FIFO) $(SHELL_RTL)/bridge_event_count.sv $(SHELL_RTL)/mac_rx.sv $(SHELL_RTL)/mac_tx.sv \
        $(SHELL_RTL)/rgmii_io.sv $(SHELL_RTL)/mac_client_adapter.sv
USB  := $(SYNC) $(SHELL_RTL)/usb_byte_fifo.sv $(SHELL_RTL)/usb_fifo_if.sv $(SHELL_RTL)/host_cmd.sv \
        $(SHELL_RTL)/host_reg_cross.sv $(SHELL_RTL)/host_shell_regs.sv $(SHELL_RTL)/usb_host_bridge.sv

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
PLANTS   := hold_late refuse issue_in_reset no_bound pulse_short pulse_read

.PHONY: all lint test synth plants tb_mac tb_ifg tb_bridge tb_bridge_reg tb_usb tb_gray_step gray_plants

all: lint test

test: tb_gray_step gray_plants tb_bridge tb_bridge_reg tb_mac tb_usb tb_ifg plants

lint:
	for top in mac_client_adapter usb_host_bridge bridge_async_fifo; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps lint.vlt $(sort $(MAC) $(USB)) \
	    $(SHELL_RTL)/bridge_async_fifo.sv \
	    -v $(CELLS) -v $(ECP5)/io.v --top-module $$top || exit 1; \
	done

tb_bridge:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module $@ -Mdir $(BUILD)/$@ $@.sv $(FIFO) $(SHELL_RTL)/bridge_async_fifo.sv $(CHECK)
	$(BUILD)/$@/V$@

tb_bridge_reg:
	mkdir -p $(BUILD)
	$(VERILATE) -GWRITE_REG=1 --top-module tb_bridge -Mdir $(BUILD)/$@ tb_bridge.sv $(FIFO) \
	  $(SHELL_RTL)/bridge_async_fifo.sv $(CHECK)
	$(BUILD)/$@/Vtb_bridge

tb_mac tb_ifg:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module $@ -Mdir $(BUILD)/$@ shellhost_tb_pkg.sv $@.sv $(MAC) \
	  $(ECP5)/IDDRX1F.v $(ECP5)/ODDRX1F.v $(CHECK)
	$(BUILD)/$@/V$@

tb_usb:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module $@ -Mdir $(BUILD)/$@ $@.sv $(USB)
	$(BUILD)/$@/V$@

# The Gray step check must pass its own legal counter and stop the run on
# each planted step
GRAY_PLANTS := first jump back
gray_first  := value 0 to 2
gray_jump   := value 62 to 93
gray_back   := value 40 to 39

tb_gray_step:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module $@ -Mdir $(BUILD)/$@ $@.sv $(CHECK)
	$(BUILD)/$@/V$@

gray_plants: $(addprefix gray_plant_,$(GRAY_PLANTS))

gray_plant_%: tb_gray_step
	@if $(BUILD)/tb_gray_step/Vtb_gray_step +plant_$* > $(BUILD)/tb_gray_step/plant_$*.log 2>&1; then \
	  echo "plant $* not caught"; exit 1; fi
	@grep -q "^FAIL.*($(gray_$*)," $(BUILD)/tb_gray_step/plant_$*.log || \
	  { echo "plant $* failed, but not on its step ($(gray_$*))"; tail -5 $(BUILD)/tb_gray_step/plant_$*.log; exit 1; }
	@echo "plant $* caught: `grep -m 1 '^FAIL' $(BUILD)/tb_gray_step/plant_$*.log`"

# Each planted fault in a copy of the crossing or the shell registers must
# fail its own check of tb_usb
plants:
	mkdir -p $(BUILD)
	for plant in $(PLANTS); do ./plants.sh $$plant $(BUILD)/plant_$$plant $(USB) || exit 1; done

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_mac.log -p "read_verilog -lib $(CELLS); \
	  read_slang $(MAC) --top mac_client_adapter; \
	  synth_ecp5 -nowidelut -top mac_client_adapter -json $(BUILD)/mac.json; stat"
	yosys -q -l $(BUILD)/synth_usb.log -p "read_slang $(USB) --top usb_host_bridge; \
	  synth_ecp5 -nowidelut -top usb_host_bridge -json $(BUILD)/usb.json; stat"
	yosys -q -l $(BUILD)/synth_fifo.log -p "read_slang $(FIFO) $(SHELL_RTL)/bridge_async_fifo.sv \
	  --top bridge_async_fifo; synth_ecp5 -nowidelut -top bridge_async_fifo -json $(BUILD)/fifo.json; stat"
