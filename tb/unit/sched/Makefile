ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/sched
RTL   := $(ROOT)/rtl/wrap/psx_regfile_1r1w.sv $(ROOT)/rtl/wrap/psx_sram_1r1w.sv $(ROOT)/rtl/subsys/psx_sched.sv
SEED  ?= 1

.PHONY: all lint run xcheck mutants

all: lint run xcheck

lint:
	verilator --lint-only -Wall $(RTL) --top-module psx_sched

$(BUILD)/obj/Vpsx_sched: $(RTL) tb_sched.cpp sched_model.h
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 -O2 -Wall --x-assign unique --x-initial unique --top-module psx_sched \
	  -CFLAGS "-O2 -std=c++17" --Mdir $(BUILD)/obj $(RTL) $(abspath tb_sched.cpp)

run: $(BUILD)/obj/Vpsx_sched
	$(BUILD)/obj/Vpsx_sched all $(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED)

# four-state run, Icarus
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_sched_x -o $(BUILD)/tb_sched_x.vvp $(RTL) tb_sched_x.sv
	vvp -n $(BUILD)/tb_sched_x.vvp

mutants:
	BUILD=$(abspath $(BUILD)) python3 mutants.py
