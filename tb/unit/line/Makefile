ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/line/tb
RTL   := $(ROOT)/rtl/subsys/psx_pkg.sv $(ROOT)/rtl/subsys/psx_line_pkg.sv \
         $(ROOT)/rtl/wrap/psx_regfile_1r1w.sv $(ROOT)/rtl/wrap/psx_sram_1r1w.sv \
         $(ROOT)/rtl/subsys/psx_line_framer.sv $(ROOT)/rtl/subsys/psx_line_deframer.sv \
         $(ROOT)/rtl/subsys/psx_line_port.sv $(ROOT)/rtl/subsys/psx_line.sv

TESTS  := traffic bridge frame bip drops lock change pull outage relay drift swapmatch decrease \
          timeout late unmatched reset reach order
PLANTS := data bridge scrambler bip drops lock change pull outage relay drift swapmatch \
          decrease timeout late unmatched reset reach order

.PHONY: all build test plants lint

all: lint test plants

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module psx_line $(RTL)

build: $(BUILD)/Vtb_line

$(BUILD)/Vtb_line: $(RTL) tb_line.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_line -Mdir $(BUILD) -CFLAGS -O2 $(RTL) tb_line.sv > $(BUILD).log 2>&1 || \
	  (tail -30 $(BUILD).log; exit 1)

test: build
	@for t in $(TESTS); do \
	  $(BUILD)/Vtb_line +test=$$t > $(BUILD)/$$t.log 2>&1; rc=$$?; \
	  grep -E "^[0-9]+ passed" $(BUILD)/$$t.log | sed "s/^/$$t: /"; \
	  [ $$rc -eq 0 ] || { grep FAIL $(BUILD)/$$t.log; exit 1; }; \
	done

# Each plant breaks the reference of one check, which must then fail.
plants: build
	@for p in $(PLANTS); do \
	  t=$$p; [ $$p = scrambler ] && t=frame; [ $$p = data ] && t=traffic; \
	  if $(BUILD)/Vtb_line +test=$$t +plant=$$p > $(BUILD)/plant_$$p.log 2>&1; then \
	    echo "plant $$p not caught"; exit 1; \
	  fi; \
	  echo "plant $$p caught: $$(grep -m1 FAIL $(BUILD)/plant_$$p.log)"; \
	done
