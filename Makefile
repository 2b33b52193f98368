# Packet service cross-connect prototype

BUILD   ?= build
SEED    ?= 3
SEEDS   ?= 1 2 3 4
STAGE    = STAGE_DIR=$(BUILD)/stages flow/stage

SUBSYS_PKGS  = rtl/subsys/psx_pkg.sv $(filter-out rtl/subsys/psx_pkg.sv,$(sort $(wildcard rtl/subsys/*_pkg.sv)))
SUBSYS_FILES = $(SUBSYS_PKGS) $(filter-out $(SUBSYS_PKGS),$(sort $(wildcard rtl/subsys/*.sv))) $(sort $(wildcard rtl/wrap/*.sv))
SHELL_PKGS   = $(sort $(wildcard rtl/shell/*_pkg.sv))
SHELL_FILES  = $(SHELL_PKGS) $(filter-out $(SHELL_PKGS),$(sort $(wildcard rtl/shell/*.sv)))
DESIGN_FILES = $(SUBSYS_FILES) $(SHELL_FILES)
ECP5_LIB     = $(shell yosys-config --datdir)/ecp5/cells_bb.v
LPF          = constraints/proto_top.lpf
DEVICE       = --85k --package CABGA756 --speed 8

.PHONY: test lint boundary synth pack pins model pnr seeds bit print-design-files

# CI: every check that fits in about twenty minutes, run in parallel
test:
	python3 flow/run_checks.py --logs $(BUILD)/ci

# LINT
lint:
	verilator --lint-only -Wall --top-module psx_subsys flow/lint.vlt $(SUBSYS_FILES)
	yosys -q -p "read_slang -D SYNTHESIS $(DESIGN_FILES) -v $(ECP5_LIB) --top proto_top"

# SUBSYSTEM BOUNDARY
boundary:
	mkdir -p $(BUILD)/boundary
	python3 flow/boundary/check_boundary.py --top psx_subsys --json $(BUILD)/boundary/psx_subsys.json $(SUBSYS_FILES)
	flow/boundary/selftest.sh $(BUILD)/boundary

# SYNTHESIS AND PACKING
$(BUILD)/synth/proto_top.json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) synth $@ -- $(DESIGN_FILES) flow/synth.sh -- \
	  flow/synth.sh $(BUILD)/synth "$(DESIGN_FILES)"

synth: $(BUILD)/synth/proto_top.json

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/proto_top.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

# PLACE AND ROUTE (outside CI)
pnr: synth
	flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $(BUILD)

seeds: synth
	pids=""; for seed in $(SEEDS); do flow/pnr.sh $(BUILD)/pnr/seed$$seed $$seed $(BUILD) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# BITSTREAM of a routed seed
bit:
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/proto_top.config $(BUILD)/pnr/seed$(SEED)/proto_top.bit

# PROTOCOL MODELS (outside CI, needs rumur)
model:
	$(MAKE) -f model/murphi/qm.mk model-qm model-qm-faults
	$(MAKE) -f model/murphi/line.mk model

# PIN PLAN
pins:
	$(MAKE) -C tb/unit/shellline pins

FORCE:

print-design-files:
	@echo $(DESIGN_FILES)
