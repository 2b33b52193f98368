ROOT  := ../../..
BUILD := $(ROOT)/build/shellline
SHELL_RTL := $(addprefix $(ROOT)/rtl/shell/, rst_ctrl_pkg.sv rst_sync.sv clk_sync_bit.sv \
  clk_monitor.sv clk_plls.sv rst_ctrl.sv line_clk_sync.sv line_tx.sv line_rx_lane.sv line_rx.sv \
  line_port.sv sdram_io.sv bridge_async_fifo.sv bridge_frame_fifo.sv bridge_gray_sync.sv \
  bridge_reset_pair.sv)
PKG   := $(ROOT)/rtl/subsys/psx_pkg.sv
CELLS := $(addprefix $(ROOT)/tb/ecp5/, ECLKSYNCB.v CLKDIVF.v ODDRX2F.v IDDRX2F.v DELAYF.v)
CHECK := $(ROOT)/tb/models/gray_step_check.sv
ALL_RTL   := $(filter-out %/rst_ctrl_pkg.sv,$(wildcard $(ROOT)/rtl/shell/*.sv))
TOP_CELLS := $(wildcard $(ROOT)/tb/ecp5/*.v)
ECP5_LIB  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LINE_FAULTS := plant_flip plant_swap plant_no_return plant_tx_reset plant_keep_clock plant_stall \
  plant_leak plant_offcentre
RESET_FAULTS := plant_wrong_bit plant_no_stop

.PHONY: all test lint pins line resets faults merges timing equiv lane_equiv port_equiv clean

all: lint pins line resets

test: all

# Shell lint against the cell models and the subsystem boundary stub. The
# subsystem has its own lint, and the top-level lint reads both together.
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps lint.vlt --top-module proto_top $(PKG) \
	  $(ROOT)/rtl/shell/rst_ctrl_pkg.sv $(ALL_RTL) psx_subsys_stub.sv $(TOP_CELLS)

# The committed LPF must be the generator's output for the committed plan
pins:
	mkdir -p $(BUILD)
	python3 $(ROOT)/flow/pinplan/gen_lpf.py --out $(BUILD)/proto_top.lpf
	cmp $(BUILD)/proto_top.lpf $(ROOT)/constraints/proto_top.lpf
	python3 $(ROOT)/flow/pinplan/check_pins.py
	python3 test_pins.py

$(BUILD)/line/tb_line_port: tb_line_port.sv $(SHELL_RTL) $(CELLS) $(CHECK)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_line_port -Mdir $(BUILD)/line -o tb_line_port \
	  $(PKG) $(SHELL_RTL) $(CELLS) tb_line_port.sv $(CHECK)

RESET_RTL := $(addprefix $(ROOT)/rtl/shell/, rst_ctrl_pkg.sv rst_sync.sv clk_sync_bit.sv \
  clk_monitor.sv rst_ctrl.sv)

$(BUILD)/resets/tb_rst_ctrl: tb_rst_ctrl.sv $(RESET_RTL)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_rst_ctrl -Mdir $(BUILD)/resets -o tb_rst_ctrl $(RESET_RTL) tb_rst_ctrl.sv

resets: $(BUILD)/resets/tb_rst_ctrl
	$(BUILD)/resets/tb_rst_ctrl > $(BUILD)/resets.log; status=$$?; cat $(BUILD)/resets.log; exit $$status

line: $(BUILD)/line/tb_line_port
	$(BUILD)/line/tb_line_port > $(BUILD)/line.log; status=$$?; cat $(BUILD)/line.log; exit $$status

# No flop may be shared by two units after synthesis (outside CI, about five
# minutes). The stub leaves only the shell's own logic.
merges:
	mkdir -p $(BUILD)/merges
	yosys -q -l $(BUILD)/merges/synth.log -p "read_slang -D SYNTHESIS $(PKG) \
	  $(ROOT)/rtl/shell/rst_ctrl_pkg.sv $(ALL_RTL) psx_subsys_stub.sv -v $(ECP5_LIB) --top proto_top; \
	  synth_ecp5 -nowidelut -top proto_top -json $(BUILD)/merges/proto_top.json"
	python3 check_merge.py $(BUILD)/merges/proto_top.json --rtl $(ROOT)/rtl/shell

# Shell timing against the loopback stand-in, which keeps every FIFO and
# data path of the shell (outside CI, about fifteen minutes)
SEED ?= 1

timing:
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/synth.log -p "read_slang -D SYNTHESIS $(PKG) \
	  $(ROOT)/rtl/shell/rst_ctrl_pkg.sv $(ALL_RTL) psx_subsys_loop.sv -v $(ECP5_LIB) --top proto_top; \
	  synth_ecp5 -nowidelut -top proto_top -json $(BUILD)/timing/proto_top.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/timing/proto_top.json \
	  --lpf $(ROOT)/constraints/proto_top.lpf --placer heap --seed $(SEED) \
	  --log $(BUILD)/timing/pnr_seed$(SEED).log -q
	grep "Max frequency" $(BUILD)/timing/pnr_seed$(SEED).log | tail -n 15

# Cycle-exact comparison of the line port with the RTL of a reference commit,
# renamed with a _ref suffix (outside CI, needs the git history)
REF       ?= 956d737
REF_DIR   := $(BUILD)/equiv/ref
REF_UNITS := line_rx_lane line_rx line_tx line_port

$(REF_DIR)/$(REF).stamp:
	mkdir -p $(REF_DIR)
	for unit in $(REF_UNITS); do \
	  git -C $(ROOT) show $(REF):rtl/shell/$$unit.sv > $(REF_DIR)/$$unit.sv || exit 1; \
	  sed -i -E 's/\b(line_port|line_rx|line_tx|line_rx_lane)\b/\1_ref/g' $(REF_DIR)/$$unit.sv; \
	done
	rm -f $(REF_DIR)/*.stamp
	touch $@

$(BUILD)/equiv/lane/tb_lane_equiv: tb_lane_equiv.sv $(SHELL_RTL) $(REF_DIR)/$(REF).stamp
	verilator --binary -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_lane_equiv -Mdir $(BUILD)/equiv/lane -o tb_lane_equiv \
	  $(PKG) $(ROOT)/rtl/shell/line_rx_lane.sv $(REF_DIR)/line_rx_lane.sv tb_lane_equiv.sv

lane_equiv: $(BUILD)/equiv/lane/tb_lane_equiv
	$< $(PLANT) > $(BUILD)/equiv/lane.log; status=$$?; cat $(BUILD)/equiv/lane.log; exit $$status

$(BUILD)/equiv/port/tb_port_equiv: tb_port_equiv.sv tb_line_port.sv $(SHELL_RTL) $(CELLS) $(CHECK) \
  $(REF_DIR)/$(REF).stamp
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_port_equiv -Mdir $(BUILD)/equiv/port -o tb_port_equiv \
	  $(PKG) $(SHELL_RTL) $(addprefix $(REF_DIR)/, $(addsuffix .sv, $(REF_UNITS))) $(CELLS) \
	  tb_line_port.sv tb_port_equiv.sv $(CHECK)

port_equiv: $(BUILD)/equiv/port/tb_port_equiv
	$< $(PLANT) > $(BUILD)/equiv/port.log; status=$$?; cat $(BUILD)/equiv/port.log; exit $$status

equiv: lane_equiv port_equiv

# every planted fault must make its check fail
faults: $(BUILD)/line/tb_line_port $(BUILD)/resets/tb_rst_ctrl
	@for f in $(LINE_FAULTS); do \
	  if $(BUILD)/line/tb_line_port +$$f > $(BUILD)/fault_$$f.log 2>&1; then \
	    echo "$$f not caught"; exit 1; else echo "$$f caught: `grep -m1 FAIL $(BUILD)/fault_$$f.log`"; fi; done
	@for f in $(RESET_FAULTS); do \
	  if $(BUILD)/resets/tb_rst_ctrl +$$f > $(BUILD)/fault_$$f.log 2>&1; then \
	    echo "$$f not caught"; exit 1; else echo "$$f caught: `grep -m1 FAIL $(BUILD)/fault_$$f.log`"; fi; done

clean:
	rm -rf $(BUILD)/line $(BUILD)/resets $(BUILD)/equiv
