# Roach-PLOC flow

# Settings
DESIGN := roach_ploc
LEVEL ?= roach_ploc
THREADS ?= 8
BUILD ?= build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
# The netlist is set, not defaulted, since a make of another level started from this one inherits it exported.
NETLIST := $(BUILD)/synth/$(DESIGN).v
FUNC_SDC ?= constraints/$(DESIGN).func.sdc
# Outline frozen with the RTL at commit 6f2c093: a 2:1 die, long side east-west, around a core of 53% of the
# scan-inserted cells (7,138 um2) plus the SRAM footprints (8,427 um2)
DIE_WIDTH ?= 248.940
DIE_HEIGHT ?= 124.470
SCAN_CHAINS ?= 10

# Levels
# A level's design description names its RTL and testbench and gives its core clock period, which the synthesis
# target, the constraints, the recovery's port window and the reset simulation all take from it. Release 2.0 (the
# 1.25 GHz level) takes its changed modules from rtl_1g25/ and the rest from rtl/; its testbench is release 1.2's,
# made by eco-sources.
ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SRC := $(ECO_BUILD)/src
LEVEL_DESIGN.roach_ploc := design.json
LEVEL_RTL_FILES.roach_ploc := $(sort $(wildcard rtl/*.sv))
LEVEL_DESIGN.roach_ploc_1g25 := designs/roach_ploc_1g25.json
LEVEL_RTL_FILES.roach_ploc_1g25 := $(sort $(wildcard rtl/*.sv rtl_1g25/*.sv))
LEVEL_DESIGN := $(LEVEL_DESIGN.$(LEVEL))
LEVEL_RTL_FILES := $(LEVEL_RTL_FILES.$(LEVEL))

# Hold to reach at the SRAM inputs when the clock trees are built, in ps on placement wires
BANK_HOLD_MARGIN.roach_ploc := 0
BANK_HOLD_MARGIN.roach_ploc_1g25 := 25
BANK_HOLD_MARGIN := $(BANK_HOLD_MARGIN.$(LEVEL))
ifeq ($(LEVEL_DESIGN),)
$(error No design description for the level $(LEVEL))
endif

# Folders and inputs
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
RTL := design.json $(sort $(wildcard rtl/*.sv))
LEVEL_RTL := $(LEVEL_DESIGN) $(LEVEL_RTL_FILES)
SDC := $(sort $(wildcard constraints/*.sdc)) constraints/core_period.tcl $(LEVEL_DESIGN)

# Tool environment
export THREADS FLOW_HOME NETLIST FUNC_SDC DIE_WIDTH DIE_HEIGHT SCAN_CHAINS LEVEL_DESIGN BANK_HOLD_MARGIN
export CHECK_LIMITS := signoff/$(LEVEL).limits.toml
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)
export QT_QPA_PLATFORM := offscreen

# Standard input is closed, since two placements whose input was left open stopped in their drawing step on
# fragments of stray Tcl commands.
OPENROAD := openroad -no_init -exit -threads $(THREADS) < /dev/null

# Log a command's wall time and peak memory under a stage name
timed = /usr/bin/time -a -o $(LOGS)/stage_times.txt -f "$(1) %e s %M kB"

.DELETE_ON_ERROR:
.PHONY: synth synth-timing floorplan place cts groute route eco recover finish views check-views check-views-faults check-timing check-timing-faults hold-loss signoff scan-shift scan-shift-fault vt-mix vt-mix-fault ci ci-flow check-floorplan check-floorplan-faults early clean FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/route_global.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
recover: $(BUILD)/recover.odb
finish: $(BUILD)/final/$(DESIGN).gds

# Rewrite a stage's stamp only when the content of its inputs or settings changes
# Each make writes its own temporary file, since the sign-off runs two makes side by side on one build folder.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; { sha256sum $(1); echo "$(2)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl constraints/core_period.tcl $(LEVEL_RTL),)

$(STAMPS)/floorplan.hash: FORCE
	$(call stamp,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(FUNC_SDC),$(NETLIST) $(FUNC_SDC) $(DIE_WIDTH) $(DIE_HEIGHT) $(THREADS))

$(STAMPS)/place.hash: FORCE
	$(call stamp,flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(SDC) $(FUNC_SDC),$(FUNC_SDC) $(THREADS))

$(STAMPS)/cts.hash: FORCE
	$(call stamp,flow/cts.tcl $(SDC),$(FUNC_SDC) $(THREADS) $(BANK_HOLD_MARGIN))

$(STAMPS)/groute.hash: FORCE
	$(call stamp,flow/groute.tcl $(SDC),$(FUNC_SDC) $(THREADS))

$(STAMPS)/route.hash: FORCE
	$(call stamp,flow/route.tcl,$(THREADS))

$(STAMPS)/eco.hash: FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl $(SDC),$(FUNC_SDC) $(THREADS))

$(STAMPS)/recover.hash: FORCE
	$(call stamp,flow/recover.tcl scripts/vt_report.tcl $(SDC),$(FUNC_SDC) $(THREADS))

$(STAMPS)/finish.hash: FORCE
	$(call stamp,flow/finish.tcl,$(THREADS))

# Synthesize the level's RTL for its core period
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(@D)
	SYNTH_OUT=$(@D) $(call timed,synth) yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl

# Floorplan, restarting from the netlist
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash $(NETLIST)
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,floorplan) $(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

# Place, restarting from the floorplan
$(BUILD)/place.odb: $(STAMPS)/place.hash $(BUILD)/floorplan.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,place) $(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# Build the clock trees and repair timing at SS and FF, restarting from the placement
$(BUILD)/cts.odb: $(STAMPS)/cts.hash $(BUILD)/place.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,cts) $(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

# Route globally and repair timing on the estimated wires, restarting from the clock trees
$(BUILD)/route_global.odb: $(STAMPS)/groute.hash $(BUILD)/cts.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,groute) $(OPENROAD) -log $(LOGS)/groute.log flow/groute.tcl

# Route in detail, restarting from the global route
$(BUILD)/route.odb: $(STAMPS)/route.hash $(BUILD)/route_global.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,route) $(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# Repair timing on the extracted wires and route the changed nets, restarting from the routed database
$(BUILD)/eco.odb: $(STAMPS)/eco.hash $(BUILD)/route.odb
	@mkdir -p $(LOGS) $(REPORTS) $(BUILD)/eco
	EXTRACT_DB=$(BUILD)/route.odb EXTRACT_SPEF=$(BUILD)/eco/route.spef \
	  $(call timed,eco_extract) $(OPENROAD) -log $(LOGS)/eco_extract.log flow/extract.tcl
	$(call timed,eco) $(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

# Move cells to a slower Vt where timing allows, restarting from the repaired database, and count the
# flavours and their TT leakage before and after
$(BUILD)/recover.odb: $(STAMPS)/recover.hash $(BUILD)/eco.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call timed,recover) $(OPENROAD) -log $(LOGS)/recover.log flow/recover.tcl
	CHECK_DB=$(BUILD)/eco.odb VT_REPORT=$(REPORTS)/vt_eco.rpt VT_JUDGE=off \
	  $(OPENROAD) -log $(LOGS)/vt_eco.log scripts/vt_report.tcl
	CHECK_DB=$(BUILD)/recover.odb VT_REPORT=$(REPORTS)/vt_recover.rpt \
	  $(OPENROAD) -log $(LOGS)/vt_recover.log scripts/vt_report.tcl

# Fill, write the final database, netlist and GDS, restarting from the recovered database
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/finish.hash $(BUILD)/recover.odb
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	$(call timed,finish) $(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

# Hand-off views of the final layout
views: $(BUILD)/views/$(DESIGN)_ff.lib

$(STAMPS)/views.hash: FORCE
	$(call stamp,flow/extract.tcl flow/views.tcl flow/views_sdc.tcl flow/views_liberty.tcl constraints/shift_timing.tcl $(SDC),$(FUNC_SDC) $(THREADS))

# Extract the final layout, then write the abstract, the constraints by mode and a timing model for each mode and
# corner, each in a session of its own
$(BUILD)/views/$(DESIGN)_ff.lib: $(STAMPS)/views.hash $(BUILD)/final/$(DESIGN).gds
	@rm -rf $(@D) $(BUILD)/views_work
	@mkdir -p $(LOGS) $(@D)
	EXTRACT_DB=$(BUILD)/final/$(DESIGN).odb EXTRACT_SPEF=$(@D)/$(DESIGN).spef \
	  $(call timed,views_extract) $(OPENROAD) -log $(LOGS)/views_extract.log flow/extract.tcl
	$(call timed,views) $(OPENROAD) -log $(LOGS)/views.log flow/views.tcl
	VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) \
	  $(call timed,views_sdc_func) $(OPENROAD) -log $(LOGS)/views_sdc_func.log flow/views_sdc.tcl
	VIEWS_MODE=shift VIEWS_SDC=constraints/$(DESIGN).shift.sdc \
	  $(call timed,views_sdc_shift) $(OPENROAD) -log $(LOGS)/views_sdc_shift.log flow/views_sdc.tcl
	VIEWS_MODE=shift VIEWS_CORNER=ss \
	  $(call timed,views_liberty_shift_ss) $(OPENROAD) -log $(LOGS)/views_liberty_shift_ss.log flow/views_liberty.tcl
	VIEWS_MODE=shift VIEWS_CORNER=ff \
	  $(call timed,views_liberty_shift_ff) $(OPENROAD) -log $(LOGS)/views_liberty_shift_ff.log flow/views_liberty.tcl
	VIEWS_MODE=func VIEWS_CORNER=ss \
	  $(call timed,views_liberty_ss) $(OPENROAD) -log $(LOGS)/views_liberty_ss.log flow/views_liberty.tcl
	VIEWS_MODE=func VIEWS_CORNER=ff \
	  $(call timed,views_liberty_ff) $(OPENROAD) -log $(LOGS)/views_liberty_ff.log flow/views_liberty.tcl

# Hold the views to the final database and to each other, after the fault cases
check-views: check-views-faults
	VIEWS_DIR=$(BUILD)/views CHECK_DB=$(BUILD)/final/$(DESIGN).odb \
	  $(OPENROAD) -log $(LOGS)/check_views.log scripts/check_views.tcl

# Show that the views check fails on each broken copy of the views
check-views-faults: $(BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(BUILD)/faults
	@for fault in missing_pin obs_in_keepout keepout_covered corridor_covered pin_covered cover_gap large_lef sdc_source slow_fast_model shift_model_arc; do \
	  echo "Fault $$fault"; \
	  FAULT=$$fault VIEWS_DIR=$(BUILD)/views FAULT_VIEWS=$(BUILD)/faults/views_$$fault tclsh tests/views_faults.tcl || exit 1; \
	  if VIEWS_DIR=$(BUILD)/faults/views_$$fault CHECK_DB=$(BUILD)/final/$(DESIGN).odb \
	    $(OPENROAD) -log $(LOGS)/check_views_$$fault.log scripts/check_views.tcl >/dev/null; then \
	    echo "The views check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(LOGS)/check_views_$$fault.log; \
	done

# Time each mode on the final layout's extracted wires and hold it to the margins
check-timing: $(BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(REPORTS)
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$(BUILD)/views/$(DESIGN).spef \
	    CHECK_REPORT=$(REPORTS)/timing_$$mode.rpt $(OPENROAD) -log $(LOGS)/check_timing_$$mode.log scripts/check_timing.tcl \
	    || exit 1; \
	done

# Show that the shift timing check fails with its scan hops shortened and with the port held at 1
check-timing-faults: $(BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(BUILD)/faults
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb FAULT=short_scan_hop FAULT_DB=$(BUILD)/faults/short_scan_hop.odb \
	  $(OPENROAD) -log $(LOGS)/fault_short_scan_hop.log tests/timing_faults.tcl
	@if CHECK_MODE=shift CHECK_DB=$(BUILD)/faults/short_scan_hop.odb CHECK_SPEF=$(BUILD)/views/$(DESIGN).spef \
	    CHECK_REPORT=$(BUILD)/faults/timing_short_scan_hop.rpt \
	    $(OPENROAD) -log $(LOGS)/check_timing_short_scan_hop.log scripts/check_timing.tcl >/dev/null; then \
	  echo "The timing check passed the shortened scan hops"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_timing_short_scan_hop.log
	@if CHECK_MODE=shift CHECK_FAULT=port_case CHECK_DB=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$(BUILD)/views/$(DESIGN).spef \
	    CHECK_REPORT=$(BUILD)/faults/timing_port_case.rpt \
	    $(OPENROAD) -log $(LOGS)/check_timing_port_case.log scripts/check_timing.tcl >/dev/null; then \
	  echo "The timing check passed the shift constraints with the port held"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_timing_port_case.log

# Measure the hold that endpoints lose from the global route's estimate to the extracted wires
hold-loss: $(BUILD)/eco.odb
	@mkdir -p $(REPORTS)
	CHECK_DB=$(BUILD)/route_global.odb HOLD_PARASITICS=global HOLD_OUT=$(REPORTS)/hold_global.tsv \
	  $(OPENROAD) -log $(LOGS)/hold_global.log scripts/hold_slacks.tcl
	CHECK_DB=$(BUILD)/route.odb HOLD_PARASITICS=$(BUILD)/eco/route.spef HOLD_OUT=$(REPORTS)/hold_extracted.tsv \
	  $(OPENROAD) -log $(LOGS)/hold_extracted.log scripts/hold_slacks.tcl
	tclsh scripts/hold_loss.tcl $(REPORTS)/hold_global.tsv $(REPORTS)/hold_extracted.tsv | tee $(REPORTS)/hold_loss.rpt
# Hold the scan enable tree's delay and slew at SS to the shift cycle
.PHONY: check-scan-enable check-scan-enable-fault
check-scan-enable: $(BUILD)/views/$(DESIGN)_ff.lib
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$(BUILD)/views/$(DESIGN).spef \
	  $(OPENROAD) -log $(LOGS)/check_scan_enable.log scripts/check_scan_enable.tcl

# Show that the scan enable check fails on a copy with a weak root buffer
check-scan-enable-fault: $(BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(BUILD)/faults
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb FAULT_DB=$(BUILD)/faults/scan_enable_root.odb \
	  $(OPENROAD) -log $(LOGS)/fault_scan_enable.log tests/scan_enable_faults.tcl
	@if CHECK_DB=$(BUILD)/faults/scan_enable_root.odb CHECK_SPEF=$(BUILD)/views/$(DESIGN).spef \
	  $(OPENROAD) -log $(LOGS)/check_scan_enable_fault.log scripts/check_scan_enable.tcl >/dev/null; then \
	  echo "The scan enable check passed the weak root buffer"; exit 1; \
	fi
	@grep "^FAIL scan-enable: slew" $(LOGS)/check_scan_enable_fault.log

# Hold the placed design to the floorplan targets
check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Show that the check fails on each broken copy of the placed design
check-floorplan-faults: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/faults
	@for fault in rotate_macro cell_in_keepout wire_in_keepout wire_in_corridor wire_in_landing stretch_die; do \
	  echo "Fault $$fault"; \
	  FAULT=$$fault CHECK_DB=$(BUILD)/place.odb FAULT_DB=$(BUILD)/faults/$$fault.odb \
	    $(OPENROAD) -log $(LOGS)/fault_$$fault.log tests/floorplan_faults.tcl || exit 1; \
	  if CHECK_DB=$(BUILD)/faults/$$fault.odb $(OPENROAD) -log $(LOGS)/check_$$fault.log scripts/check_floorplan.tcl >/dev/null; then \
	    echo "The floorplan check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(LOGS)/check_$$fault.log; \
	done

# Run the early sign-off on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.odb

# Place globally only and check the level's constraints and taps there, which CI does for the 1.25 GHz level
# The placement goes to its own folder, since a full placement in the build folder would take it as its own.
GLOBAL_BUILD := $(BUILD)/global
.PHONY: place-global early-global
place-global: $(GLOBAL_BUILD)/place_global.odb
$(GLOBAL_BUILD)/place_global.odb: $(STAMPS)/place.hash $(BUILD)/floorplan.odb
	@mkdir -p $(LOGS) $(@D)
	cp $(BUILD)/floorplan.odb $(@D)/floorplan.odb
	RESULTS_DIR=$(@D) PLACE_STOP=global $(call timed,place_global) $(OPENROAD) -log $(LOGS)/place_global.log \
	  flow/place.tcl

early-global: $(GLOBAL_BUILD)/place_global.odb
	signoff run signoff/$(LEVEL).toml --early $(GLOBAL_BUILD)/place_global.odb

# Shift a pattern through every chain of the placed netlist
scan-shift: $(BUILD)/place.odb
	bash scripts/scan_shift_sim $(BUILD)/place.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift

# Show that the scan shift simulation fails on a swapped chain entry and on a cut scan input
scan-shift-fault: $(BUILD)/place.odb
	tclsh tests/scan_shift_faults.tcl $(BUILD)/place.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift_faults

# Count the cells by threshold voltage, with TT leakage, and hold the mix to its limits
VT_DB ?= $(BUILD)/place.odb
vt-mix: $(VT_DB)
	@mkdir -p $(REPORTS)
	CHECK_DB=$(VT_DB) VT_REPORT=$(REPORTS)/vt_$(basename $(notdir $(VT_DB))).rpt \
	  $(OPENROAD) -log $(LOGS)/vt_mix.log scripts/vt_report.tcl

# Show that the mix check fails on a copy with thousands of cells swapped to SLVT
vt-mix-fault: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/faults
	CHECK_DB=$(BUILD)/place.odb FAULT_DB=$(BUILD)/faults/vt_mix.odb $(OPENROAD) -log $(LOGS)/fault_vt_mix.log tests/vt_mix_faults.tcl
	@if CHECK_DB=$(BUILD)/faults/vt_mix.odb $(OPENROAD) -log $(LOGS)/check_vt_mix_fault.log scripts/vt_report.tcl >/dev/null; then \
	  echo "The Vt mix check passed the swapped copy"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_vt_mix_fault.log

# Release 1.2: metal-only ECO on release 1.1's final layout
# The patches in eco/ go onto a copy of the RTL and testbench, the copy is synthesized by the frozen script for
# equivalence, and the ECO scripts edit, route and stream release 1.1's final database.
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TOML := signoff/$(DESIGN)_eco.toml
.PHONY: eco-sources eco-synth eco-layout eco-views eco-paths

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v
eco-layout: $(ECO_BUILD)/final/$(DESIGN).gds
eco-views: $(ECO_BUILD)/views/$(DESIGN)_ff.lib

$(STAMPS)/eco_sources.hash: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_sources.sh $(RTL) $(sort $(wildcard tb/*)),)

$(STAMPS)/eco_synth.hash: FORCE
	$(call stamp,flow/synth.tcl constraints/core_period.tcl $(ECO_PATCHES) $(RTL),)

$(STAMPS)/eco_layout.hash: FORCE
	$(call stamp,eco/eco.tcl eco/eco_route.tcl eco/eco_splice.py eco/eco_finish.tcl eco/eco_picture.py $(ECO_TOML),$(THREADS))

$(STAMPS)/eco_views.hash: FORCE
	$(call stamp,eco/lef_compare.py flow/extract.tcl flow/views.tcl flow/views_sdc.tcl flow/views_liberty.tcl constraints/shift_timing.tcl $(SDC),$(FUNC_SDC) $(THREADS))

# Apply the patches to a copy of the RTL and testbench
$(ECO_SRC)/design.json: $(STAMPS)/eco_sources.hash
	bash scripts/eco_sources.sh $(ECO_SRC)

# Synthesize the patched RTL with the frozen script, from the copy of design.json beside it, at release 1.1's period
$(ECO_BUILD)/synth/$(DESIGN).v: $(STAMPS)/eco_synth.hash $(ECO_SRC)/design.json
	@mkdir -p $(ECO_LOGS) $(@D)
	$(call timed,eco_synth) sh -c 'cd $(ECO_SRC) && SYNTH_OUT=$(CURDIR)/$(@D) LEVEL_DESIGN=design.json \
	  yosys -q -l $(CURDIR)/$(ECO_LOGS)/synth.log -c $(CURDIR)/flow/synth.tcl'

# Edit release 1.1's final database, route the changed nets with every other net held, wire them in and stream
$(ECO_BUILD)/final/$(DESIGN).gds: $(STAMPS)/eco_layout.hash $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(ECO_LOGS)
	ECO_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/final/$(DESIGN).odb \
	  $(call timed,eco_edit) $(OPENROAD) -log $(ECO_LOGS)/eco_edit.log eco/eco.tcl
	ECO_DIR=$(ECO_BUILD) ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4 \
	  $(call timed,eco_route) $(OPENROAD) -log $(ECO_LOGS)/eco_route.log eco/eco_route.tcl
	$(call timed,eco_splice) python3 eco/eco_splice.py $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/changed_nets.txt \
	  $(ECO_BUILD)/eco_wires.txt | tee $(ECO_LOGS)/eco_splice.log
	ECO_DIR=$(ECO_BUILD) ECO_TOML=$(ECO_TOML) ECO_START=$(BUILD)/final/$(DESIGN).odb \
	  $(call timed,eco_finish) $(OPENROAD) -log $(ECO_LOGS)/eco_finish.log eco/eco_finish.tcl
	python3 eco/eco_picture.py $(ECO_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/spares.txt \
	  $(ECO_BUILD)/eco_wires.png $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef \
	  L_1x_220121a.lef SL_1x_220121a.lef)

# Write the ECO layout's hand-off views as release 1.1's, and hold its abstract to release 1.1's
$(ECO_BUILD)/views/$(DESIGN)_ff.lib: $(STAMPS)/eco_views.hash $(ECO_BUILD)/final/$(DESIGN).gds $(BUILD)/views/$(DESIGN)_ff.lib
	@rm -rf $(@D) $(ECO_BUILD)/views_work
	@mkdir -p $(ECO_LOGS) $(@D)
	EXTRACT_DB=$(ECO_BUILD)/final/$(DESIGN).odb EXTRACT_SPEF=$(@D)/$(DESIGN).spef \
	  $(call timed,eco_views_extract) $(OPENROAD) -log $(ECO_LOGS)/views_extract.log flow/extract.tcl
	RESULTS_DIR=$(ECO_BUILD) $(call timed,eco_views) $(OPENROAD) -log $(ECO_LOGS)/views.log flow/views.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) \
	  $(call timed,eco_views_sdc_func) $(OPENROAD) -log $(ECO_LOGS)/views_sdc_func.log flow/views_sdc.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=shift VIEWS_SDC=constraints/$(DESIGN).shift.sdc \
	  $(call timed,eco_views_sdc_shift) $(OPENROAD) -log $(ECO_LOGS)/views_sdc_shift.log flow/views_sdc.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=shift VIEWS_CORNER=ss \
	  $(call timed,eco_views_liberty_shift_ss) $(OPENROAD) -log $(ECO_LOGS)/views_liberty_shift_ss.log flow/views_liberty.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=shift VIEWS_CORNER=ff \
	  $(call timed,eco_views_liberty_shift_ff) $(OPENROAD) -log $(ECO_LOGS)/views_liberty_shift_ff.log flow/views_liberty.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=func VIEWS_CORNER=ss \
	  $(call timed,eco_views_liberty_ss) $(OPENROAD) -log $(ECO_LOGS)/views_liberty_ss.log flow/views_liberty.tcl
	RESULTS_DIR=$(ECO_BUILD) VIEWS_MODE=func VIEWS_CORNER=ff \
	  $(call timed,eco_views_liberty_ff) $(OPENROAD) -log $(ECO_LOGS)/views_liberty_ff.log flow/views_liberty.tcl
	python3 eco/lef_compare.py $(BUILD)/views/$(DESIGN).lef $(@D)/$(DESIGN).lef

# Report the slack through each changed signal net on release 1.1's layout and on the ECO layout
eco-paths: $(ECO_BUILD)/views/$(DESIGN)_ff.lib
	@mkdir -p $(ECO_BUILD)/paths
	@nets="$$(grep -v '^spare_' $(ECO_BUILD)/changed_nets.txt | tr '\n' ' ')"; \
	for mode in func shift; do \
	  PATHS_MODE=$$mode PATHS_LABEL=before PATHS_NETS="$$nets" PATHS_DB=$(BUILD)/final/$(DESIGN).odb \
	    PATHS_SPEF=$(BUILD)/views/$(DESIGN).spef PATHS_REPORT=$(ECO_BUILD)/paths/before_$$mode.tsv \
	    $(OPENROAD) -log $(ECO_LOGS)/paths_before_$$mode.log eco/eco_paths.tcl || exit 1; \
	  PATHS_MODE=$$mode PATHS_LABEL=after PATHS_NETS="$$nets" PATHS_DB=$(ECO_BUILD)/final/$(DESIGN).odb \
	    PATHS_SPEF=$(ECO_BUILD)/views/$(DESIGN).spef PATHS_REPORT=$(ECO_BUILD)/paths/after_$$mode.tsv \
	    $(OPENROAD) -log $(ECO_LOGS)/paths_after_$$mode.log eco/eco_paths.tcl || exit 1; \
	done
	python3 eco/eco_paths_table.py $(ECO_BUILD)/paths/changed_paths.md \
	  func $(ECO_BUILD)/paths/before_func.tsv $(ECO_BUILD)/paths/after_func.tsv \
	  shift $(ECO_BUILD)/paths/before_shift.tsv $(ECO_BUILD)/paths/after_shift.tsv

ci-flow: check-floorplan check-floorplan-faults early scan-shift scan-shift-fault vt-mix vt-mix-fault

# Rebuild release 1.1 to GDS and release 2.0 beside it, then the release 1.2 ECO, and run the sign-off command and
# the project's own checks on all three layouts
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff:
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" $(call timed,release) bash scripts/release.sh

# Run the release 1.2 testbench at 889 ps and 800 ps, with its expected figures, the hold-off trials and the faults
# of its own arithmetic
.PHONY: bench-periods
bench-periods:
	bash scripts/bench_periods.sh $(BUILD)/bench_periods

# Report the worst setup paths of the placed and clock tree databases at SS, by unit and cause
.PHONY: paths paths-cts
paths: $(BUILD)/place.odb
	@mkdir -p $(REPORTS)
	PATHS_DB=$(BUILD)/place.odb PATHS_OUT=$(REPORTS)/paths_place.tsv PATHS_COUNT=2000 \
	  $(OPENROAD) -log $(LOGS)/paths_place.log scripts/trial_paths.tcl
	python3 scripts/trial_groups.py $(REPORTS)/paths_place.tsv 100 | tee $(REPORTS)/paths_place_groups.rpt

paths-cts: $(BUILD)/cts.odb
	@mkdir -p $(REPORTS)
	PATHS_DB=$(BUILD)/cts.odb PATHS_PROPAGATED=1 PATHS_OUT=$(REPORTS)/paths_cts.tsv PATHS_COUNT=2000 \
	  $(OPENROAD) -log $(LOGS)/paths_cts.log scripts/trial_paths.tcl
	python3 scripts/trial_groups.py $(REPORTS)/paths_cts.tsv 100 | tee $(REPORTS)/paths_cts_groups.rpt

# Run every CI check
ci:
	bash scripts/ci.sh

# Time the synthesized netlist at SS with no wires
synth-timing: $(BUILD)/synth/$(DESIGN).v
	$(OPENROAD) -log $(LOGS)/synth_timing.log flow/synth_timing.tcl

clean:
	rm -rf $(BUILD)

FORCE:
