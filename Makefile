# Build of the xtc block: synthesis to placement, tests and CI

NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
OPENROAD := openroad -no_init -exit
FLOW_BUILD := $(BUILD)
export NUM_THREADS DESIGN_JSON FLOW_BUILD

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl flow/port_registers.tcl

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Each stage runs flow/SCRIPT.tcl, logs to build/flow/NAME.log and adds its run time to
# build/flow/stage_times.txt. Arguments: script, name (the script's by default), environment.
define run_stage
	@mkdir -p $(BUILD)
	start=$$(date +%s); $(if $(3),$(3) )$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(or $(2),$(1)).log; status=$${PIPESTATUS[0]}; \
	echo "$(or $(2),$(1)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; test $$status -eq 0
endef

.PHONY: all synth floorplan scan pdn place detail_place mode-reports test proof model ci-flow check-floorplan cell-breakdown clean

all: detail_place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
detail_place: $(BUILD)/detail_place.odb

$(BUILD)/synth.v: flow/synth.tcl $(RTL) $(DESIGN_JSON)
	@mkdir -p $(BUILD)
	start=$$(date +%s); yosys -c flow/synth.tcl 2>&1 | tee $(BUILD)/synth.log; status=$${PIPESTATUS[0]}; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; test $$status -eq 0

$(BUILD)/floorplan.odb: flow/floorplan.tcl $(COMMON) $(BUILD)/synth.v $(SDC)
	$(call run_stage,floorplan)

$(BUILD)/scan.odb: flow/scan.tcl $(COMMON) $(BUILD)/floorplan.odb $(SDC)
	$(call run_stage,scan)

$(BUILD)/pdn.odb: flow/pdn.tcl $(COMMON) $(BUILD)/scan.odb $(SDC)
	$(call run_stage,pdn)

$(BUILD)/place.odb: flow/place.tcl $(COMMON) $(BUILD)/pdn.odb $(SDC)
	$(call run_stage,place)

$(BUILD)/detail_place.odb: flow/detail_place.tcl $(COMMON) $(BUILD)/spares.odb $(SDC)
	$(call run_stage,detail_place)

# slow-corner timing of the other modes on the placed and repaired design
mode-reports: $(BUILD)/detail_place.odb
	for mode in mbist shift; do \
	  STAGE=detail_place MODE=$$mode $(OPENROAD) flow/report_mode.tcl 2>&1 | tee $(BUILD)/detail_place.$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# cells by kind and logic by unit, of the routed block or of CHECK_DB
cell-breakdown:
	$(OPENROAD) flow/cell_breakdown.tcl

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

test:
	bash tb/run_bench.sh

# equivalence proofs of RTL changes made for timing
proof:
	mkdir -p build/proof
	cd tb/formal && sby -f --prefix $(CURDIR)/build/proof/fifo_head fifo_head.sby

model:
	@echo "make model: reserved"

ci-flow: place

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.log $(BUILD)/*.rpt $(BUILD)/abc.constr $(BUILD)/synth_stat.txt $(BUILD)/stage_times.txt
include flow/backend.mk
include signoff/checks.mk
