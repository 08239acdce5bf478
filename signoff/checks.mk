# Checks of our own, beside the sign-off command

CHECKS_BUILD ?= build/checks
CHECK_DB ?= build/flow/final.odb
# The 53% target counts macros and the synthesized cells after scan replacement, which is what
# the global placement checkpoint holds; later stages add buffers, the tree, spares and decap.
CHECK_PLACED_DB ?= build/flow/place.odb
CHECK_NETLIST ?= build/flow/final.v
CHECK_CHAINS ?= build/flow/scan_chains.txt
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

OWN_CHECKS := check-scan-shift check-scan-coverage check-x-reset check-utilization check-spare-cells check-decap-share check-tm2-spacing

.PHONY: own-checks $(OWN_CHECKS) own-check-faults

# A check keeps its log and must end on its own PASS or FAIL line. Anything else (a crash, a missing
# file, a tool error) is reported as a failure of that check.
define own_check
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' -e '^Components of this' \
	  -e 'ORD-0030' $(CHECKS_BUILD)/$(1).log; \
	verdict=$$(tail -n 1 $(CHECKS_BUILD)/$(1).log); \
	case "$$verdict" in \
	  "PASS $(1):"*) if [ $$status -ne 0 ]; then echo "FAIL $(1): exit $$status after a pass"; exit 1; fi ;; \
	  "FAIL $(1):"*) exit 1 ;; \
	  *) echo "FAIL $(1): no verdict (exit $$status), see $(CHECKS_BUILD)/$(1).log"; exit 1 ;; \
	esac
endef

check-scan-shift:
	$(call own_check,scan-shift,python3 signoff/checks/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --build $(CHECKS_BUILD)/scan_shift --jobs $(CHECK_THREADS))

check-scan-coverage:
	$(call own_check,scan-coverage,python3 signoff/checks/scan_coverage.py --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS))

check-x-reset:
	$(call own_check,x-reset,python3 signoff/checks/x_reset.py --build $(CHECKS_BUILD)/x_reset)

check-utilization:
	$(call own_check,utilization,CHECK_DB=$(CHECK_PLACED_DB) $(CHECK_OPENROAD) signoff/checks/utilization.tcl)

check-spare-cells:
	$(call own_check,spare-cells,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) signoff/checks/spare_cells.tcl)

check-decap-share:
	$(call own_check,decap-share,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) signoff/checks/decap_share.tcl)

# TopMetal2 fill is in the GDS only, so this reads the filled stream rather than the database
CHECK_GDS ?= build/flow/final.gds
check-tm2-spacing:
	$(call own_check,tm2-spacing,python3 signoff/checks/tm2_spacing.py --gds $(CHECK_GDS))

# every check, each to its verdict
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $${check#check-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(words $(OWN_CHECKS)) of $(words $(OWN_CHECKS))"

# planted faults
# Each fault damages a copy of its input under $(CHECKS_BUILD)/faults and runs its check on the copy,
# which must fail with the given line. The same damage steps run in place in the copy that the
# sign-off fault check makes.
FAULTS_BUILD := $(CHECKS_BUILD)/faults

define expect_failure
	@mkdir -p $(FAULTS_BUILD)/$(1)
	@{ $(2) ; } > $(FAULTS_BUILD)/$(1).log 2>&1; status=$$?; \
	tail -n 1 $(FAULTS_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(FAULTS_BUILD)/$(1).log; then \
	  echo "PASS fault $(1): the check failed as planted"; \
	else \
	  echo "FAIL fault $(1): the check did not fail with '$(3)', see $(FAULTS_BUILD)/$(1).log"; exit 1; \
	fi
endef


own-check-faults:
	rm -rf $(FAULTS_BUILD)/unreset_cs_valid && mkdir -p $(FAULTS_BUILD)/unreset_cs_valid
	cp -r design.json rtl $(FAULTS_BUILD)/unreset_cs_valid/
	python3 tests/faults/unreset_cs_valid.py $(FAULTS_BUILD)/unreset_cs_valid/rtl/xtc_subtractor.sv
	$(call expect_failure,unreset_cs_valid,python3 signoff/checks/x_reset.py --root $(FAULTS_BUILD)/unreset_cs_valid \
	  --build $(FAULTS_BUILD)/unreset_cs_valid/run,FAIL x-reset)
	python3 tests/faults/break_chain_link.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --output $(FAULTS_BUILD)/break_chain_link.v
	$(call expect_failure,break_chain_link,python3 signoff/checks/scan_shift.py --netlist $(FAULTS_BUILD)/break_chain_link.v \
	  --chains $(CHECK_CHAINS) --build $(FAULTS_BUILD)/break_chain_link --jobs $(CHECK_THREADS),FAIL scan-shift)
	$(call expect_failure,chain_link_coverage,python3 signoff/checks/scan_coverage.py \
	  --netlist $(FAULTS_BUILD)/break_chain_link.v --chains $(CHECK_CHAINS),FAIL scan-coverage)
	FAULT_DB=$(CHECK_PLACED_DB) FAULT_OUT=$(FAULTS_BUILD)/drop_cells.odb $(CHECK_OPENROAD) tests/faults/drop_cells.tcl
	$(call expect_failure,drop_cells,CHECK_DB=$(FAULTS_BUILD)/drop_cells.odb $(CHECK_OPENROAD) signoff/checks/utilization.tcl,FAIL utilization)
	FAULT_DB=$(CHECK_DB) FAULT_OUT=$(FAULTS_BUILD)/remove_spare_group.odb $(CHECK_OPENROAD) tests/faults/remove_spare_group.tcl
	$(call expect_failure,remove_spare_group,CHECK_DB=$(FAULTS_BUILD)/remove_spare_group.odb $(CHECK_OPENROAD) \
	  signoff/checks/spare_cells.tcl,FAIL spare-cells)
	FAULT_DB=$(CHECK_DB) FAULT_OUT=$(FAULTS_BUILD)/cut_decap.odb $(CHECK_OPENROAD) tests/faults/cut_decap.tcl
	$(call expect_failure,cut_decap,CHECK_DB=$(FAULTS_BUILD)/cut_decap.odb $(CHECK_OPENROAD) signoff/checks/decap_share.tcl,FAIL decap-share)
	mkdir -p $(FAULTS_BUILD) && python3 tests/faults/tm2_narrow_gap.py $(CHECK_GDS) $(FAULTS_BUILD)/tm2_narrow_gap.gds
	$(call expect_failure,tm2_narrow_gap,python3 signoff/checks/tm2_spacing.py --gds $(FAULTS_BUILD)/tm2_narrow_gap.gds,FAIL tm2-spacing)

# hand-off views: the abstract read back, and the Liberty models against the flat block
CHECK_VIEWS ?= $(dir $(CHECK_DB))handoff
CHECK_FLOW_BUILD := $(patsubst %/,%,$(dir $(CHECK_DB)))

.PHONY: check-abstract check-model-arcs handoff-check-faults

check-abstract:
	$(call own_check,abstract,FLOW_BUILD=$(CHECK_FLOW_BUILD) ABSTRACT_LEF=$(CHECK_VIEWS)/xtc.lef $(CHECK_OPENROAD) flow/check_abstract.tcl)

check-model-arcs:
	$(call own_check,model-arcs,CHECK_DB=$(CHECK_DB) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_WORK=$(CHECKS_BUILD)/model_arcs \
	  CHECK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) signoff/checks/model_arcs.tcl)

handoff-check-faults:
	mkdir -p $(FAULTS_BUILD) && python3 tests/faults/move_abstract_pin.py $(CHECK_VIEWS)/xtc.lef $(FAULTS_BUILD)/move_abstract_pin.lef
	$(call expect_failure,move_abstract_pin,FLOW_BUILD=$(CHECK_FLOW_BUILD) ABSTRACT_LEF=$(FAULTS_BUILD)/move_abstract_pin.lef \
	  $(CHECK_OPENROAD) flow/check_abstract.tcl,FAIL abstract)
	mkdir -p $(FAULTS_BUILD)/shift_model_arc && python3 tests/faults/shift_model_arc.py $(CHECK_VIEWS)/xtc_slow.lib \
	  $(FAULTS_BUILD)/shift_model_arc/xtc_slow.lib
	$(call expect_failure,shift_model_arc,CHECK_DB=$(CHECK_DB) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_MODELS=$(FAULTS_BUILD)/shift_model_arc \
	  CHECK_CORNERS=slow CHECK_MODES=func CHECK_WORK=$(FAULTS_BUILD)/shift_model_arc/run CHECK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) \
	  signoff/checks/model_arcs.tcl,FAIL model-arcs)
