# Back half of the flow: scan stitching and spares after global placement, then clock tree to GDS.
# Included by the Makefile, which defines BUILD, OPENROAD, COMMON, SDC and run_stage.

.PHONY: scan_stitch spares cts global_route detail_route route eco finish gds mode-timing drc

scan_stitch: $(BUILD)/scan_stitch.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/detail_route_wires.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# placement order: global placement, stitching, spares, then detailed placement
$(BUILD)/scan_stitch.odb: flow/scan_stitch.tcl $(COMMON) $(BUILD)/place.odb $(SDC)
	$(call run_stage,scan_stitch)

$(BUILD)/spares.odb: flow/spares.tcl $(COMMON) $(BUILD)/scan_stitch.odb $(SDC)
	$(call run_stage,spares)

# The functional repair comes first, then hold in shift and in mbist, one session each.
$(BUILD)/cts.odb: flow/cts.tcl flow/mode_hold.tcl $(COMMON) $(BUILD)/detail_place.odb $(SDC)
	$(call run_stage,cts)
	$(call run_stage,mode_hold,cts_shift,MODE=shift FROM=cts_func TO=cts_shift)
	$(call run_stage,mode_hold,cts_mbist,MODE=mbist FROM=cts_shift TO=cts)

# The setup repair's rebuffer chains come out in a second session, before its first route.
$(BUILD)/global_route.odb: flow/global_route.tcl flow/reroute.tcl $(COMMON) $(BUILD)/cts.odb $(SDC)
	$(call run_stage,global_route)
	$(call run_stage,reroute)

$(BUILD)/detail_route_wires.odb: flow/detail_route.tcl flow/rows.tcl $(COMMON) $(BUILD)/global_route.odb $(SDC)
	$(call run_stage,detail_route)

# antenna rounds on the routed wires
$(BUILD)/detail_route.odb: flow/antenna.tcl flow/rows.tcl $(COMMON) $(BUILD)/detail_route_wires.odb $(SDC)
	$(call run_stage,antenna)

# Timing repair on extracted parasitics and an incremental route of what it changed, one round for
# each mode, then the antennas of the new wires. Each extraction runs in a session of its own
# (flow/eco_extract.tcl says why), and so does the antenna repair (flow/eco.tcl says why).
$(BUILD)/eco.odb: flow/eco.tcl flow/spare_reach.tcl flow/eco_extract.tcl flow/antenna.tcl flow/rows.tcl $(COMMON) $(BUILD)/detail_route.odb $(SDC)
	$(call run_stage,eco_extract,eco_extract_detail_route,FROM=detail_route)
	$(call run_stage,eco,eco_func,MODE=func FROM=detail_route TO=eco_func)
	$(call run_stage,eco_extract,eco_extract_eco_func,FROM=eco_func)
	$(call run_stage,eco,eco_shift,MODE=shift FROM=eco_func TO=eco_shift)
	$(call run_stage,eco_extract,eco_extract_eco_shift,FROM=eco_shift)
	$(call run_stage,eco,eco_mbist,MODE=mbist FROM=eco_shift TO=eco_mbist)
	$(call run_stage,antenna,eco,FROM=eco_mbist TO=eco)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: flow/finish.tcl flow/spare_reach.tcl $(COMMON) $(BUILD)/eco.odb $(SDC)
	$(call run_stage,finish)

# stream, then fill in the top cell
$(BUILD)/final.gds: flow/gds.py flow/fill.py $(BUILD)/final.def
	start=$$(date +%s); python3 flow/gds.py $(BUILD)/final.def $(BUILD)/final_unfilled.gds > $(BUILD)/gds.log 2>&1 && \
	python3 flow/fill.py $(BUILD)/final_unfilled.gds $@ >> $(BUILD)/gds.log 2>&1; status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; cat $(BUILD)/gds.log; test $$status -eq 0

# slow setup and fast hold of every mode on a checkpoint after the tree (STAGE=cts, global_route or final)
STAGE ?= final
mode-timing:
	for mode in func mbist shift; do \
	  STAGE=$(STAGE) MODE=$$mode $(OPENROAD) flow/mode_report.tcl 2>&1 | tee $(BUILD)/$(STAGE).$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# the kit's DRC deck on the filled GDS, outside sign-off, for counts by rule
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
drc: $(BUILD)/final.gds
	mkdir -p $(BUILD)/drc
	python3 $(DRC_DECK) --path=$(BUILD)/final.gds --topcell=xtc --run_dir=$(BUILD)/drc --mp=$(NUM_THREADS) \
	  --density_thr=$(NUM_THREADS) 2>&1 | tee $(BUILD)/drc.log

# hand-off views: GDS, abstract, netlists and constraints, a timing model and parasitics for each
# corner, and the pin and port clock tables of the integration notes
.PHONY: handoff signoff
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
handoff: $(HANDOFF)/xtc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).lib $(HANDOFF)/xtc_shift_$(corner).lib) \
  $(HANDOFF)/pins.rst $(HANDOFF)/port_clocks.rst

# arguments: view, and the mode for a timing model other than func
define run_handoff
	@mkdir -p $(HANDOFF)
	start=$$(date +%s); VIEW=$(1) MODE=$(or $(2),func) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/handoff_$(if $(2),$(2)_)$(1).log; \
	status=$${PIPESTATUS[0]}; echo "handoff_$(if $(2),$(2)_)$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	test $$status -eq 0
endef

# The abstract is read back against the database before anything uses it.
$(HANDOFF)/xtc.lef $(HANDOFF)/xtc.v $(HANDOFF)/xtc_lvs.v $(HANDOFF)/xtc.gds &: flow/handoff.tcl flow/check_abstract.tcl \
  $(BUILD)/final.odb $(BUILD)/final.gds $(SDC)
	$(call run_handoff,layout)
	$(OPENROAD) flow/check_abstract.tcl 2>&1 | tee $(BUILD)/check_abstract.log; test $${PIPESTATUS[0]} -eq 0

# One session for each corner, because write_timing_model must see that corner alone. The finishing
# stage writes final.spef together with final.odb.
$(HANDOFF)/xtc_%.lib $(HANDOFF)/xtc_%.spef: flow/handoff.tcl flow/corners.tcl $(BUILD)/final.odb $(SDC)
	$(call run_handoff,$*)

# The shift models read the corner's SPEF that the func session wrote.
$(HANDOFF)/xtc_shift_%.lib: flow/handoff.tcl flow/corners.tcl $(BUILD)/final.odb $(HANDOFF)/xtc_%.spef $(SDC)
	$(call run_handoff,$*,shift)

$(HANDOFF)/pins.rst: flow/pin_table.tcl $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	$(OPENROAD) flow/pin_table.tcl 2>&1 | tee $(BUILD)/pin_table.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/port_clocks.rst: flow/port_clocks.tcl flow/port_registers.tcl flow/corners.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_$(corner).spef) $(SDC)
	$(OPENROAD) flow/port_clocks.tcl 2>&1 | tee $(BUILD)/port_clocks.log; test $${PIPESTATUS[0]} -eq 0

# The whole sign-off from a clean checkout: the layout to the filled GDS and the hand-off views, the
# sign-off command on every group, then our own checks and their planted faults, the timing with the
# fill extracted and the MBIST fault runs. Every part runs, and the target fails if any of them failed.
signoff: handoff
	@failed=""; \
	signoff run signoff/xtc.toml -j $(NUM_THREADS) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-check-faults || failed="$$failed own-check-faults"; \
	$(MAKE) --no-print-directory check-model-arcs || failed="$$failed model-arcs"; \
	$(MAKE) --no-print-directory handoff-check-faults || failed="$$failed handoff-check-faults"; \
	$(MAKE) --no-print-directory fill-timing || failed="$$failed fill-timing"; \
	$(MAKE) --no-print-directory mbist-faults || failed="$$failed mbist-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# MBIST with a planted read fault in each macro, and STATUS polled at the end of a failing run, on
# the RTL and on the final netlist
.PHONY: mbist-faults
mbist-faults: $(BUILD)/final.v
	bash tb/run_mbist_faults.sh $(BUILD)/final.v

# Timing with the density fill in the extraction, since sign-off extracts before fill. Each mode and
# extraction is timed in a session of its own, six side by side on one thread each.
.PHONY: fill-timing
fill-timing: $(BUILD)/final.odb $(BUILD)/final.gds
	rm -rf $(BUILD)/fill_timing
	python3 flow/fill_shapes.py
	$(call run_stage,fill_extract)
	@pids=""; for parasitics in final final_filled; do for mode in func mbist shift; do \
	  MODE=$$mode PARASITICS=$$parasitics NUM_THREADS=1 $(OPENROAD) flow/fill_timing.tcl \
	    > $(BUILD)/fill_timing.$$parasitics.$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
	python3 flow/fill_timing_table.py | tee $(BUILD)/fill_timing.rpt; test $${PIPESTATUS[0]} -eq 0
