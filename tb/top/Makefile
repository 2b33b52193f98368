ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/tb
PROV   ?= $(ROOT)/tests/cases/top_ci.prov
JOBS   ?= 8
SEED   ?= 1

ECP5   := $(wildcard $(ROOT)/tb/ecp5/*.v)
MODELS := $(ROOT)/tb/models/tb_clock.sv $(ROOT)/tb/models/tb_delay.sv \
          $(ROOT)/tb/models/rgmii_phy.sv $(ROOT)/tb/models/line_far_end.sv \
          $(ROOT)/tb/models/ft232h_fifo.sv $(ROOT)/tb/models/sdram_sdr.sv \
          $(ROOT)/tb/models/phy_mdio.sv
TOP    := $(ROOT)/tb/top/tb_top.sv
MONITOR := $(ROOT)/tb/top/tb_monitor.sv $(ROOT)/tb/top/tb_bridge_probe.sv
CHECKS := $(ROOT)/tb/models/gray_step_check.sv

# Packages first, then the wrappers, the subsystem and the shell
RTL    := $(ROOT)/rtl/subsys/psx_pkg.sv \
          $(filter-out %/psx_pkg.sv,$(wildcard $(ROOT)/rtl/subsys/*_pkg.sv)) \
          $(wildcard $(ROOT)/rtl/shell/*_pkg.sv) \
          $(wildcard $(ROOT)/rtl/wrap/*.sv) \
          $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/subsys/*.sv)) \
          $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/shell/*.sv))
STANDIN := $(ROOT)/tb/top/standin/proto_top.sv
SHELL_ONLY := $(ROOT)/rtl/subsys/psx_pkg.sv $(wildcard $(ROOT)/rtl/shell/*_pkg.sv) \
          $(wildcard $(ROOT)/rtl/wrap/*.sv) $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/shell/*.sv)) \
          $(ROOT)/tb/top/standin/psx_subsys.sv

CXX_SOURCES := $(ROOT)/tb/top/main.cpp $(ROOT)/tb/top/tb_harness.cpp $(ROOT)/tb/top/host.cpp \
               $(ROOT)/tb/top/judge.cpp $(ROOT)/tb/top/accept.cpp $(ROOT)/tb/top/trace_judge.cpp \
               $(wildcard $(ROOT)/model/src/*.cpp) \
               $(filter-out %_main.cpp,$(wildcard $(ROOT)/model/hostlib/*.cpp))

VOPT   ?= -O2
CXXOPT ?= -O2
VERILATOR_FLAGS := --cc --exe --build --timing $(VOPT) -j $(JOBS) --top-module tb_top \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -CFLAGS "$(CXXOPT) -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/model/hostlib -I$(ROOT)/tb/top" \
  -o Vtb_top

.PHONY: all ci full pull acceptance accept_full accept_rates accept_pull standin bitflip line_pull rgmii_pull soft_gtx soft_line_tx soft_rgmii rgmii_reset_prov \
  soft_core soft_line_rx usb_pull mdio sram1 l2l envelope_short sram1_busy sram1_busy_old_limit cases plant \
  shell clean trace_ci trace_service trace_tag trace_gap trace_breach trace_overflow trace_full trace_live \
  plant_trace plant_trace_checks
all: ci

$(BUILD)/top/Vtb_top: $(ECP5) $(MODELS) $(TOP) $(MONITOR) $(CHECKS) $(RTL) $(CXX_SOURCES) $(ROOT)/tb/top/tb_harness.h \
  $(ROOT)/model/hostlib/psx_trace.h
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) +define+TB_RESET_PROBES -Mdir $(BUILD)/top $(ECP5) $(RTL) $(MODELS) $(TOP) $(MONITOR) $(CHECKS) $(CXX_SOURCES) \
	  > $(BUILD)/top.build.log 2>&1 || (tail -40 $(BUILD)/top.build.log; echo "0 passed, 1 failed"; exit 1)

$(BUILD)/standin/Vtb_top: $(ECP5) $(MODELS) $(TOP) $(STANDIN) $(CXX_SOURCES) $(ROOT)/tb/top/tb_harness.h
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/standin $(ECP5) $(STANDIN) $(MODELS) $(TOP) $(CXX_SOURCES) \
	  > $(BUILD)/standin.build.log 2>&1 || (tail -40 $(BUILD)/standin.build.log; echo "0 passed, 1 failed"; exit 1)

$(BUILD)/shell/Vtb_top: $(ECP5) $(MODELS) $(TOP) $(CHECKS) $(SHELL_ONLY) $(CXX_SOURCES) $(ROOT)/tb/top/tb_harness.h
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) +define+TB_RESET_PROBES -Mdir $(BUILD)/shell $(ECP5) $(SHELL_ONLY) $(MODELS) $(TOP) $(CHECKS) $(CXX_SOURCES) \
	  > $(BUILD)/shell.build.log 2>&1 || (tail -40 $(BUILD)/shell.build.log; echo "0 passed, 1 failed"; exit 1)

# PROFILES
ci: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +prov=$(PROV) +seed=$(SEED)

full: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=full +prov=$(ROOT)/tests/cases/top_full.prov +seed=$(SEED)

pull: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=pull +prov=$(PROV) +seed=$(SEED)

# DIRECTED CASES
bitflip line_pull rgmii_pull soft_gtx soft_line_tx soft_rgmii rgmii_reset_prov soft_core soft_line_rx usb_pull: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=$@ +prov=$(PROV) +seed=$(SEED)

# PHY management through the pins in mid-traffic
mdio: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=mdio +prov=$(PROV) +seed=$(SEED)

sram1: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=sram1 +prov=$(ROOT)/tests/cases/top_sram1.prov +seed=$(SEED)

l2l: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=l2l +prov=$(ROOT)/tests/cases/top_l2l.prov +seed=$(SEED)

envelope_short: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=envelope_short +prov=$(ROOT)/tests/cases/top_envelope_short.prov +seed=$(SEED)

sram1_busy: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=sram1_busy +prov=$(ROOT)/tests/cases/top_sram1_busy.prov +seed=$(SEED)

# The same case with the fast queue at two largest frames must lose frames
sram1_busy_old_limit: $(BUILD)/top/Vtb_top
	@if $(BUILD)/top/Vtb_top +profile=ci +case=sram1_busy +prov=$(ROOT)/tests/cases/top_sram1_busy_old_limit.prov \
	    +seed=$(SEED) > $(BUILD)/sram1_busy_old_limit.log 2>&1; then \
	  echo "old SRAM 1 limit not caught"; echo "0 passed, 1 failed"; exit 1; fi
	@if grep -q "^sram1_refused 576 " $(BUILD)/sram1_busy_old_limit.log && grep -q "^LOST source 8 " $(BUILD)/sram1_busy_old_limit.log; then \
	  grep -m 2 "^sram1_refused\|frames lost" $(BUILD)/sram1_busy_old_limit.log; echo "1 passed, 0 failed"; \
	else tail -20 $(BUILD)/sram1_busy_old_limit.log; echo "0 passed, 1 failed"; exit 1; fi

# TRACE CASES
trace_ci trace_service trace_live: TRACE_PROV = top_trace_tx.prov
trace_tag trace_gap: TRACE_PROV = top_trace_rx.prov
trace_breach: TRACE_PROV = top_trace_breach.prov
trace_overflow: TRACE_PROV = top_trace_overflow.prov
trace_full: TRACE_PROV = top_trace_full.prov

trace_ci trace_service trace_tag trace_gap trace_breach trace_overflow trace_full trace_live: $(BUILD)/top/Vtb_top
	$(BUILD)/top/Vtb_top +profile=ci +case=$@ +prov=$(ROOT)/tests/cases/$(TRACE_PROV) +seed=$(SEED)

cases: bitflip line_pull rgmii_pull soft_gtx soft_line_tx soft_rgmii rgmii_reset_prov soft_core soft_line_rx \
  usb_pull mdio sram1 l2l envelope_short sram1_busy sram1_busy_old_limit trace_service trace_tag trace_gap \
  trace_breach trace_overflow trace_full trace_live plant

# PLANTED MISMATCHES
# Each run must fail on a mismatch report of the model or of the line stream
# check, so the target passes only when the judge catches the planted fault.
plant: plant_decision plant_container plant_frame plant_line plant_trace plant_trace_checks

plant_%: $(BUILD)/top/Vtb_top
	@if $(BUILD)/top/Vtb_top +profile=ci +prov=$(PROV) +seed=$(SEED) +traffic_us=60 +plant=$* \
	    > $(BUILD)/plant_$*.log 2>&1; then \
	  echo "planted $* mismatch not caught"; echo "0 passed, 1 failed"; exit 1; fi
	@if grep -q "^model mismatch\|^FAIL line [01] mf" $(BUILD)/plant_$*.log; then \
	  grep -m 2 "planted\|^model mismatch\|^FAIL line [01] mf" $(BUILD)/plant_$*.log; echo "1 passed, 0 failed"; \
	else tail -20 $(BUILD)/plant_$*.log; echo "0 passed, 1 failed"; exit 1; fi

# ACCEPTANCE CASES AT FULL LENGTH
# Outside CI. Each case writes its log and figures to $(BUILD)/acceptance
# and prints its figures and final line.
ACCEPT := accept_full accept_rates accept_pull
COMMIT := $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null)$(shell git -C $(ROOT) diff --quiet HEAD 2>/dev/null || echo -modified)

acceptance:
	$(MAKE) -k -j3 $(ACCEPT)

$(ACCEPT): $(BUILD)/top/Vtb_top
	mkdir -p $(BUILD)/acceptance
	@rm -f $(BUILD)/acceptance/$@.txt
	@$(BUILD)/top/Vtb_top +case=$@ +prov=$(ROOT)/tests/cases/top_$@.prov +seed=$(SEED) \
	  +figures=$(BUILD)/acceptance/$@.txt +commit=$(COMMIT) > $(BUILD)/acceptance/$@.log 2>&1; \
	  status=$$?; cat $(BUILD)/acceptance/$@.txt 2>/dev/null || echo "$@: no figures written"; \
	  tail -n 1 $(BUILD)/acceptance/$@.log; exit $$status

# The trace judge must report a record mismatch in the short trace case
plant_trace: $(BUILD)/top/Vtb_top
	@if $(BUILD)/top/Vtb_top +profile=ci +case=trace_ci +prov=$(ROOT)/tests/cases/top_trace_tx.prov +seed=$(SEED) \
	    +plant=trace > $(BUILD)/plant_trace.log 2>&1; then \
	  echo "planted trace mismatch not caught"; echo "0 passed, 1 failed"; exit 1; fi
	@if grep -q "^FAIL trace mismatch stream" $(BUILD)/plant_trace.log; then \
	  grep -m 2 "^planted\|^FAIL trace mismatch" $(BUILD)/plant_trace.log; echo "1 passed, 0 failed"; \
	else tail -20 $(BUILD)/plant_trace.log; echo "0 passed, 1 failed"; exit 1; fi

# Each register and port check of the trace judge must fail on its own fault
TRACE_CHECKS := "trace counter HDR_RECORDS" "trace TRIG_TIME" "trace POST_CYCLES" "trace STATUS" \
  "trace header pointer" "trace decision DROPPED" "trace WRITE_WORDS" "trace: the SDRAM model took" \
  "trace port mismatch stream decision"
plant_trace_checks: $(BUILD)/top/Vtb_top
	@if $(BUILD)/top/Vtb_top +profile=ci +case=trace_ci +prov=$(ROOT)/tests/cases/top_trace_tx.prov +seed=$(SEED) \
	    +plant=trace_checks > $(BUILD)/plant_trace_checks.log 2>&1; then \
	  echo "planted trace register faults not caught"; echo "0 passed, 1 failed"; exit 1; fi
	@missing=0; for check in $(TRACE_CHECKS); do \
	  if ! grep -q "^FAIL $$check" $(BUILD)/plant_trace_checks.log; then echo "not caught: $$check"; missing=1; fi; \
	done; \
	if [ $$missing = 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# MODELS AGAINST THE LOOPBACK STAND-IN
standin: $(BUILD)/standin/Vtb_top
	$(BUILD)/standin/Vtb_top +standin +profile=ci +seed=$(SEED)

# SHELL AGAINST A LOOPBACK SUBSYSTEM
shell: $(BUILD)/shell/Vtb_top
	$(BUILD)/shell/Vtb_top +standin +shell +profile=ci +seed=$(SEED)

clean:
	rm -rf $(BUILD)/top $(BUILD)/standin $(BUILD)/shell
