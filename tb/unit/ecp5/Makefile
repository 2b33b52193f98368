BUILD ?= ../../../build/tb/ecp5_unit
SOURCES = $(wildcard ../../ecp5/*.v) ecp5_tb.sv

.PHONY: all verilator icarus
all: verilator icarus

verilator: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module ecp5_tb \
	  -Mdir $(BUILD)/verilator -o ecp5_tb $(SOURCES)
	$(BUILD)/verilator/ecp5_tb

icarus: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s ecp5_tb -o $(BUILD)/icarus/ecp5_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/icarus/ecp5_tb.vvp
