# Foulard-HDM build

DESIGN := foulard_hdm
ENGINES ?= 4
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).v

include tools/flow.mk
include tools/verify.mk

.PHONY: synth floorplan scan place picture early check-floorplan bench cases model-test mutants ci ci-function ci-layout FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png

# Record the content of a stage's inputs, and touch the record only when that content changes
# A stamp depends on the stage before it, so that it is taken after that stage has been redone.
# Each make writes a file of its own first, since a recursive make may take the same stamp at the same time.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>/dev/null; echo "$(2)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; echo "$@: inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl,ENGINES=$(ENGINES))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FUNC_SDC) flow/settings.tcl flow/floorplan.tcl flow/power_grid.tcl)

$(STAMPS)/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/1_floorplan.odb flow/settings.tcl flow/scan.tcl scripts/scan_chains.py)

$(STAMPS)/place: $(BUILD)/2_scan.odb FORCE
	$(call content_stamp,$(BUILD)/2_scan.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/spares.tcl flow/report.tcl)

# Synthesis
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	$(synthesize) $(@D) $(ENGINES) $(FUNC_SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log

# Layout stages, each saving its database and DEF
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	OUT_DIR=$(BUILD) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) $(layout) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/1_floorplan.log; exit 1; }

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/scan.tcl > $(BUILD)/2_scan.log 2>&1 \
	    || { tail -20 $(BUILD)/2_scan.log; exit 1; }

$(BUILD)/3_place.odb: $(STAMPS)/place
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
	    || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/3_place.timing.txt

# Layout stages after placement
FINAL := $(BUILD)/final

.PHONY: cts groute droute eco final early-synth check-floorplan-routed check-floorplan-bad check-flow check-flow-bad check-eco ci-flow \
    check-eco-pads check-eco-pads-bad check-spares check-spares-bad
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_groute.odb
droute: $(BUILD)/6_droute.odb
eco: $(BUILD)/7_eco.odb
final: $(FINAL)/$(DESIGN).gds

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call content_stamp,$(BUILD)/3_place.odb $(FUNC_SDC) flow/settings.tcl flow/cts.tcl flow/report.tcl \
	    tools/layout_hooks.tcl)

$(STAMPS)/groute: $(BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(BUILD)/4_cts.odb $(FUNC_SDC) flow/settings.tcl flow/global_route.tcl flow/report.tcl)

$(STAMPS)/droute: $(BUILD)/5_groute.odb FORCE
	$(call content_stamp,$(BUILD)/5_groute.odb $(FUNC_SDC) flow/settings.tcl flow/detail_route.tcl flow/report.tcl)

$(STAMPS)/eco: $(BUILD)/6_droute.odb FORCE
	$(call content_stamp,$(BUILD)/6_droute.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/eco_hold.tcl \
	    flow/eco_report.tcl flow/corner_report.tcl flow/report.tcl)

$(STAMPS)/final: $(BUILD)/7_eco.odb FORCE
	$(call content_stamp,$(BUILD)/7_eco.odb flow/settings.tcl flow/final.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 \
	    || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@cat $(BUILD)/4_cts.timing.txt $(BUILD)/4_cts.clocks.txt

$(BUILD)/5_groute.odb: $(STAMPS)/groute
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/global_route.tcl > $(BUILD)/5_groute.log 2>&1 \
	    || { tail -20 $(BUILD)/5_groute.log; exit 1; }
	@cat $(BUILD)/5_groute.timing.txt $(BUILD)/5_groute.clocks.txt

$(BUILD)/6_droute.odb: $(STAMPS)/droute
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/detail_route.tcl > $(BUILD)/6_droute.log 2>&1 \
	    || { tail -20 $(BUILD)/6_droute.log; exit 1; }
	@cat $(BUILD)/6_droute.timing.txt $(BUILD)/6_droute.clocks.txt $(BUILD)/6_droute.checks.txt

# Hold ECO for the shift mode on the routed layout, then the functional timing of the patched layout
$(BUILD)/7_eco.odb: $(STAMPS)/eco
	OUT_DIR=$(BUILD) SDC=$(SHIFT_SDC) $(layout) flow/eco_hold.tcl > $(BUILD)/7_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/7_eco.log; exit 1; }
	OUT_DIR=$(BUILD) SDC=$(FUNC_SDC) $(layout) flow/eco_report.tcl > $(BUILD)/7_eco.func.log 2>&1 \
	    || { tail -20 $(BUILD)/7_eco.func.log; exit 1; }
	@cat $(BUILD)/7_eco.shift_before.corners.txt $(BUILD)/7_eco.shift.corners.txt $(BUILD)/7_eco.corners.txt \
	    $(BUILD)/7_eco.checks.txt

# Fillers, final DEF and netlist, then the GDS merged from the cells' layouts
$(FINAL)/$(DESIGN).def: $(STAMPS)/final
	@mkdir -p $(@D)
	OUT_DIR=$(BUILD) FINAL_DIR=$(FINAL) SDC=$(FUNC_SDC) $(layout) flow/final.tcl > $(BUILD)/7_final.log 2>&1 \
	    || { tail -20 $(BUILD)/7_final.log; exit 1; }

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	    > $(BUILD)/7_gds.log 2>&1 || { tail -20 $(BUILD)/7_gds.log; exit 1; }

# Pictures of saved stages
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	DEF=$(BUILD)/$*.def IMAGE=$@ RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(BUILD)/$*.png.log 2>&1

# Placement picture of the final layout, cells coloured by unit, with the macros, M7 bands and spare-cell clusters
.PHONY: placement-picture
placement-picture: $(BUILD)/placement.png

$(BUILD)/placement.png: $(FINAL)/$(DESIGN).def scripts/placement_picture.py scripts/layout_check.py flow/settings.tcl
	python3 scripts/placement_picture.py --def $< --settings flow/settings.tcl --out $@

# Constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/early

# Constraints on the synthesized netlist
early-synth: $(NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(NETLIST) --out $(BUILD)/early_synth

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --chains $(BUILD)/scan_chains.tsv \
	    --settings flow/settings.tcl

# The same targets on the routed layout, whose wires must keep out of the M7 bands too
check-floorplan-routed: $(BUILD)/6_droute.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/6_droute.def --chains $(BUILD)/scan_chains.tsv \
	    --settings flow/settings.tcl

# The same targets on the signed layout, whose fillers the utilization leaves out
.PHONY: check-floorplan-final
check-floorplan-final: $(FINAL)/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $(FINAL)/$(DESIGN).def --chains $(BUILD)/scan_chains.tsv \
	    --settings flow/settings.tcl

# The floorplan check on a spoiled copy, which must fail
check-floorplan-bad: $(BUILD)/3_place.odb
	python3 tests/cases/check_floorplan_bad.py

# Routed layout against its checks, slack and router markers, less what signoff/pending lists
check-flow: $(BUILD)/6_droute.odb
	python3 scripts/check_flow.py --stage $(BUILD)/6_droute --pending signoff/pending

# The patched layout against the same checks, with its functional timing
check-eco: $(BUILD)/7_eco.odb
	python3 scripts/check_flow.py --stage $(BUILD)/7_eco --pending signoff/pending

# Shift-mode hold pads against the functional logic, with the table of pads
check-eco-pads: $(BUILD)/7_eco.odb
	@mkdir -p $(REPORTS)
	python3 scripts/check_eco_pads.py --before $(BUILD)/6_droute.def --after $(BUILD)/7_eco.def \
	    --report $(REPORTS)/eco_pads.tsv

# The same check with a functional input hung on a pad, which must fail
check-eco-pads-bad: $(BUILD)/7_eco.odb
	python3 tests/cases/check_eco_pads_bad.py

# Spare-cell reserve of the final layout against the specification
check-spares: $(FINAL)/$(DESIGN).def
	python3 scripts/spares.py check --def $< --spec doc/specification.rst

# The same check with a spare dropped and another one's output joined to a register, which must fail
check-spares-bad: $(FINAL)/$(DESIGN).def
	python3 tests/cases/check_spares_bad.py

# Clock trees and lane capture spread of the final layout, on extracted parasitics at both corners
REPORTS ?= $(BUILD)/reports
CORE_INSERTION_LIMIT ?= 380
CLOCK_SKEW_LIMIT ?= 60
SPREAD_MIN ?= -110
SPREAD_MAX ?= 80
REPORT_DB ?= $(BUILD)/7_eco.odb
export CORE_INSERTION_LIMIT CLOCK_SKEW_LIMIT SPREAD_MIN SPREAD_MAX

.PHONY: clock-report capture-spread
clock-report: $(REPORT_DB)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/clock_report.txt
	REPORT_DIR=$(REPORTS) REPORT_DB=$(REPORT_DB) SDC=$(FUNC_SDC) $(layout) flow/clock_report.tcl \
	    > $(REPORTS)/clock_report.log 2>&1 || { tail -20 $(REPORTS)/clock_report.log; exit 1; }
	@cat $(REPORTS)/clock_report.txt
	@tail -1 $(REPORTS)/clock_report.txt | grep -q "^PASS"

capture-spread: $(REPORT_DB)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/capture_spread.txt
	REPORT_DIR=$(REPORTS) REPORT_DB=$(REPORT_DB) SDC=$(FUNC_SDC) $(layout) flow/capture_spread.tcl \
	    > $(REPORTS)/capture_spread.log 2>&1 || { tail -20 $(REPORTS)/capture_spread.log; exit 1; }
	@cat $(REPORTS)/capture_spread.txt
	@tail -1 $(REPORTS)/capture_spread.txt | grep -q "^PASS"

# The same reports on a copy with delay cells ahead of one core_clk and one fclk0 register, which must fail there
BAD_REPORTS := $(BUILD)/reports_bad
SPOILED_DB := $(BAD_REPORTS)/spoiled.odb

.PHONY: clock-report-bad capture-spread-bad
$(SPOILED_DB): $(BUILD)/7_eco.odb tests/cases/clock_report_bad.tcl flow/settings.tcl
	@mkdir -p $(@D)
	REPORT_DB=$(BUILD)/7_eco.odb SPOILED_DB=$@ SDC=$(FUNC_SDC) $(layout) tests/cases/clock_report_bad.tcl \
	    > $(BAD_REPORTS)/spoil.log 2>&1 || { tail -20 $(BAD_REPORTS)/spoil.log; exit 1; }
	@grep "^clock_report_bad:" $(BAD_REPORTS)/spoil.log

clock-report-bad: $(SPOILED_DB)
	@rm -f $(BAD_REPORTS)/clock_report.txt
	@if REPORT_DIR=$(BAD_REPORTS) REPORT_DB=$(SPOILED_DB) SDC=$(FUNC_SDC) $(layout) flow/clock_report.tcl \
	    > $(BAD_REPORTS)/clock_report.log 2>&1; then echo "clock-report-bad: the report passed"; exit 1; fi
	@cat $(BAD_REPORTS)/clock_report.txt
	@tail -1 $(BAD_REPORTS)/clock_report.txt | grep "^FAIL clock trees"
	@grep -E "^miss: core_clk skew [0-9.]+ ps at slow exceeds" $(BAD_REPORTS)/clock_report.txt
	@grep -E "^miss: fclk0 skew [0-9.]+ ps at slow exceeds" $(BAD_REPORTS)/clock_report.txt
	@! grep -E "^miss: (fclk[123]|ring_clk|[0-9]+ register)" $(BAD_REPORTS)/clock_report.txt
	@echo "clock-report-bad: PASS, the report failed on the delayed registers"

capture-spread-bad: $(SPOILED_DB)
	@rm -f $(BAD_REPORTS)/capture_spread.txt
	@if REPORT_DIR=$(BAD_REPORTS) REPORT_DB=$(SPOILED_DB) SDC=$(FUNC_SDC) $(layout) flow/capture_spread.tcl \
	    > $(BAD_REPORTS)/capture_spread.log 2>&1; then echo "capture-spread-bad: the report passed"; exit 1; fi
	@sed -n '/^lane   corner/,$$p' $(BAD_REPORTS)/capture_spread.txt
	@tail -1 $(BAD_REPORTS)/capture_spread.txt | grep "^FAIL capture spread"
	@grep -E "^miss: lane 0 at (slow|fast) spreads" $(BAD_REPORTS)/capture_spread.txt
	@! grep -E "^miss: lane [123] " $(BAD_REPORTS)/capture_spread.txt
	@echo "capture-spread-bad: PASS, the report failed on lane 0"

# The same check on spoiled reports, which must fail
check-flow-bad: $(BUILD)/6_droute.odb
	python3 tests/cases/check_flow_bad.py

# Hand-off views, each read from the final database, which is written together with the final DEF
HANDOFF := $(BUILD)/handoff
VIEWS := $(BUILD)/views
FINAL_DB := $(BUILD)/7_final.odb
view_corner_ss := slow
view_corner_ff := fast
HANDOFF_RUN ?= unnamed
FUNC_VIEWS := $(HANDOFF)/$(DESIGN)_ss.lib $(HANDOFF)/$(DESIGN)_ff.lib
SHIFT_VIEWS := $(HANDOFF)/$(DESIGN)_shift_ss.lib $(HANDOFF)/$(DESIGN)_shift_ff.lib
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,ss ff,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_shift_$(corner).lib \
        $(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(DESIGN)_func_$(corner).sdc \
        $(HANDOFF)/$(DESIGN)_shift_$(corner).sdc) \
    $(HANDOFF)/$(DESIGN)_capture_spread.txt $(HANDOFF)/$(DESIGN)_spares.txt

.PHONY: handoff check-lef check-lef-bad check-views check-views-bad check-view-timing check-view-timing-bad
handoff: $(HANDOFF)/manifest.rst
	@ls -l $(HANDOFF)

$(HANDOFF)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(FINAL)/$(DESIGN).def flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(HANDOFF) $(VIEWS)
	FINAL_DB=$(FINAL_DB) LEF=$(HANDOFF)/$(DESIGN).lef RAW_LEF=$(VIEWS)/$(DESIGN).raw.lef NETLIST=$(HANDOFF)/$(DESIGN).v \
	    $(layout) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@grep "^abstract:" $(VIEWS)/abstract.log

# Timing views of each mode, one session a corner
# write_timing_model counts the clock port's driving cell into every arc, so the views are written from copies of
# the mode constraints without their input drivers.
$(VIEWS)/func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n "set_driving_cell" $@

$(VIEWS)/shift_views.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n "set_driving_cell" $@

$(FUNC_VIEWS): $(HANDOFF)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).def $(VIEWS)/func_views.sdc flow/settings.tcl \
    flow/timing_view.tcl
	@mkdir -p $(@D)
	CORNER=$(view_corner_$*) FINAL_DB=$(FINAL_DB) SDC=$(VIEWS)/func_views.sdc VIEW=$@ $(layout) flow/timing_view.tcl \
	    > $(VIEWS)/timing_$*.log 2>&1 || { tail -20 $(VIEWS)/timing_$*.log; exit 1; }
	@grep "^timing_view:" $(VIEWS)/timing_$*.log

$(SHIFT_VIEWS): $(HANDOFF)/$(DESIGN)_shift_%.lib: $(FINAL)/$(DESIGN).def $(VIEWS)/shift_views.sdc flow/settings.tcl \
    flow/timing_view.tcl
	@mkdir -p $(@D)
	CORNER=$(view_corner_$*) FINAL_DB=$(FINAL_DB) SDC=$(VIEWS)/shift_views.sdc VIEW=$@ $(layout) flow/timing_view.tcl \
	    > $(VIEWS)/timing_shift_$*.log 2>&1 || { tail -20 $(VIEWS)/timing_shift_$*.log; exit 1; }
	@grep "^timing_view:" $(VIEWS)/timing_shift_$*.log

$(HANDOFF)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN).def flow/settings.tcl flow/parasitics.tcl
	@mkdir -p $(@D) $(VIEWS)
	FINAL_DB=$(FINAL_DB) SPEF=$@ $(layout) flow/parasitics.tcl > $(VIEWS)/parasitics_$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/parasitics_$*.log; exit 1; }

# Constraints of each mode at each corner, with every port delay resolved from the clock arrivals of the hand-off
# netlist and SPEF, in the timer that reads them
$(HANDOFF)/$(DESIGN)_func_%.sdc: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef $(FUNC_SDC) flow/settings.tcl \
    flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(VIEWS)
	MODE=func CORNER=$(view_corner_$*) SDC=$(FUNC_SDC) NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$*.spef \
	    OUT=$@ $(timer) flow/handoff_sdc.tcl \
	    > $(VIEWS)/sdc_func_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_func_$*.log; exit 1; }
	@grep "^handoff_sdc:" $(VIEWS)/sdc_func_$*.log

$(HANDOFF)/$(DESIGN)_shift_%.sdc: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef $(SHIFT_SDC) flow/settings.tcl \
    flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(VIEWS)
	MODE=shift CORNER=$(view_corner_$*) SDC=$(SHIFT_SDC) NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$*.spef \
	    OUT=$@ $(timer) flow/handoff_sdc.tcl \
	    > $(VIEWS)/sdc_shift_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_shift_$*.log; exit 1; }
	@grep "^handoff_sdc:" $(VIEWS)/sdc_shift_$*.log

# Capture spread of the final layout at both corners
$(HANDOFF)/$(DESIGN)_capture_spread.txt: $(FINAL)/$(DESIGN).def $(FUNC_SDC) flow/settings.tcl flow/report.tcl \
    flow/capture_spread.tcl
	@mkdir -p $(@D) $(VIEWS)/spread
	REPORT_DIR=$(VIEWS)/spread REPORT_DB=$(FINAL_DB) SDC=$(FUNC_SDC) $(layout) flow/capture_spread.tcl \
	    > $(VIEWS)/spread/capture_spread.log 2>&1 || { tail -20 $(VIEWS)/spread/capture_spread.log; exit 1; }
	cp $(VIEWS)/spread/capture_spread.txt $@

# Spare-cell clusters of the final layout
$(HANDOFF)/$(DESIGN)_spares.txt: $(FINAL)/$(DESIGN).def scripts/spares.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/spares.py report --def $< --settings flow/settings.tcl --out $@

# Manifest, rewritten when a view, the commit, the state of the tree or the run changes
$(STAMPS)/handoff: $(HANDOFF_VIEWS) FORCE
	$(call content_stamp,$(HANDOFF_VIEWS) $(FINAL_DB) scripts/handoff_manifest.py,$(shell git rev-parse HEAD) \
	    $(shell git status --porcelain --untracked-files=no | sha256sum) RUN=$(HANDOFF_RUN))

$(HANDOFF)/manifest.rst: $(STAMPS)/handoff
	@for file in $(filter-out $(HANDOFF_VIEWS) $@,$(wildcard $(HANDOFF)/*)); do echo "removing $$file"; rm -f $$file; done
	python3 scripts/handoff_manifest.py --out $@ --design $(DESIGN) --run "$(HANDOFF_RUN)" --database $(FINAL_DB) \
	    $(HANDOFF_VIEWS)

# The abstract against the final DEF: pins, size and the open M7 bands
check-lef: $(HANDOFF)/$(DESIGN).lef
	python3 scripts/check_lef.py --lef $< --def $(FINAL)/$(DESIGN).def --settings flow/settings.tcl

# The same check on a spoiled copy, which must fail
check-lef-bad: $(HANDOFF)/$(DESIGN).lef
	python3 tests/cases/check_lef_bad.py

# Pin names, directions and bus ranges of the LEF, the four Liberty views and the netlist
check-views: $(HANDOFF)/$(DESIGN).lef $(FUNC_VIEWS) $(SHIFT_VIEWS) $(HANDOFF)/$(DESIGN).v
	python3 scripts/check_views.py --lef $(HANDOFF)/$(DESIGN).lef \
	    $(foreach view,$(FUNC_VIEWS) $(SHIFT_VIEWS),--lib $(view)) --netlist $(HANDOFF)/$(DESIGN).v

# The same check on spoiled copies, which must fail
check-views-bad: $(HANDOFF)/$(DESIGN).lef $(FUNC_VIEWS) $(SHIFT_VIEWS) $(HANDOFF)/$(DESIGN).v
	python3 tests/cases/check_views_bad.py

# Port timing of each Liberty view against the flat netlist with its SPEF, both read from the hand-off folder
# alone with the resolved constraints; the flat netlist is also timed with the project's own constraints, to
# show that the resolved port delays give the same slacks.
VIEW_TIMING := $(VIEWS)/timing
VIEW_TOLERANCE ?= 3.0
VIEW_PESSIMISM ?= 20.0
BUDGET_TOLERANCE ?= 0.5
SIGNOFF_HELPER := /opt/signoff/sdc.tcl
timer = sta -no_init -no_splash -exit
VIEW_TABLES := $(foreach corner,ss ff,$(foreach form,flat box project,$(VIEW_TIMING)/func_$(corner)_$(form)/ports.tsv) \
    $(foreach form,flat box project,$(VIEW_TIMING)/shift_$(corner)_$(form)/ports.tsv))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(view_corner_$(word 2,$(subst _, ,$(1))))

$(VIEW_TIMING)/%_flat/ports.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef \
    $(HANDOFF)/$(DESIGN)_%.sdc flow/settings.tcl flow/view_timing.tcl
	@mkdir -p $(@D)
	CORNER=$(call view_corner,$*) FORM=flat HANDOFF=$(HANDOFF) SDC=$(HANDOFF)/$(DESIGN)_$*.sdc OUT_DIR=$(@D) \
	    $(timer) flow/view_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

# Each mode's constraints time the Liberty view of that mode
$(VIEW_TIMING)/func_%_box/ports.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_func_%.sdc \
    flow/settings.tcl flow/view_timing.tcl
	@mkdir -p $(@D)
	CORNER=$(view_corner_$*) FORM=box HANDOFF=$(HANDOFF) VIEW=$(HANDOFF)/$(DESIGN)_$*.lib \
	    SDC=$(HANDOFF)/$(DESIGN)_func_$*.sdc OUT_DIR=$(@D) \
	    $(timer) flow/view_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

$(VIEW_TIMING)/shift_%_box/ports.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_shift_%.lib \
    $(HANDOFF)/$(DESIGN)_shift_%.sdc flow/settings.tcl flow/view_timing.tcl
	@mkdir -p $(@D)
	CORNER=$(view_corner_$*) FORM=box HANDOFF=$(HANDOFF) VIEW=$(HANDOFF)/$(DESIGN)_shift_$*.lib \
	    SDC=$(HANDOFF)/$(DESIGN)_shift_$*.sdc OUT_DIR=$(@D) \
	    $(timer) flow/view_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

$(VIEW_TIMING)/%_project/ports.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef \
    $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/view_timing.tcl
	@mkdir -p $(@D)
	CORNER=$(call view_corner,$*) FORM=flat HANDOFF=$(HANDOFF) SDC=constraints/$(call view_mode,$*).sdc \
	    HELPER=$(SIGNOFF_HELPER) OUT_DIR=$(@D) \
	    $(timer) flow/view_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

check-view-timing: $(VIEW_TABLES) $(BUILD)/scan_chains.tsv scripts/compare_views.py
	python3 scripts/compare_views.py --work $(VIEW_TIMING) --handoff $(HANDOFF) --chains $(BUILD)/scan_chains.tsv \
	    --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM) --budget-tolerance $(BUDGET_TOLERANCE) \
	    --out $(VIEW_TIMING)/compare.txt

# The same comparison with a spoiled slow view of each mode and a spoiled table, and a spoiled constraint file that
# sources the helper, which must all fail
check-view-timing-bad: $(VIEW_TABLES) $(BUILD)/scan_chains.tsv
	python3 tests/cases/check_view_timing_bad.py --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM) \
	    --budget-tolerance $(BUDGET_TOLERANCE)

# Top level that reads the hand-off views: a register on every data port of the block, placed around its abstract,
# repaired for hold in each mode and timed in each mode at each corner, one session a corner
TOP := $(BUILD)/top
TOP_TOLERANCE ?= 0.05
TOP_SESSIONS := func_ss func_ff shift_ss shift_ff
top_view_func_ss := $(HANDOFF)/$(DESIGN)_ss.lib
top_view_func_ff := $(HANDOFF)/$(DESIGN)_ff.lib
top_view_shift_ss := $(HANDOFF)/$(DESIGN)_shift_ss.lib
top_view_shift_ff := $(HANDOFF)/$(DESIGN)_shift_ff.lib
TOP_RECORDS := $(foreach session,$(TOP_SESSIONS),$(TOP)/$(session)/session.txt)

.PHONY: top-level top-level-bad
$(TOP)/foulard_top.v: $(HANDOFF)/$(DESIGN).lef integration/port_groups.tsv scripts/top_netlist.py scripts/port_groups.py
	@mkdir -p $(@D)
	python3 scripts/top_netlist.py --lef $< --groups integration/port_groups.tsv --out $@

$(TOP)/foulard_top_routed.odb: $(TOP)/foulard_top.v $(HANDOFF)/$(DESIGN)_ss.lib integration/settings.tcl \
    integration/layout.tcl integration/func.sdc
	HANDOFF=$(HANDOFF) NETLIST=$< SDC=integration/func.sdc OUT_DIR=$(TOP) $(layout) integration/layout.tcl \
	    > $(TOP)/layout.log 2>&1 || { tail -20 $(TOP)/layout.log; exit 1; }
	@grep "^top_layout:" $(TOP)/layout.log

# Hold repair at both corners, one mode a session, since the block's views differ by mode: func on the routed
# layout, then shift on the result
$(TOP)/foulard_top_func.odb: $(TOP)/foulard_top_routed.odb $(top_view_func_ss) $(top_view_func_ff) \
    integration/settings.tcl integration/hold.tcl integration/func.sdc
	HANDOFF=$(HANDOFF) MODE=func DB=$< SDC=integration/func.sdc OUT=$(TOP)/foulard_top_func $(layout) \
	    integration/hold.tcl > $(TOP)/hold_func.log 2>&1 || { tail -20 $(TOP)/hold_func.log; exit 1; }
	@grep "^top_hold:" $(TOP)/hold_func.log | grep -v ": added "

TOP_PLACED := $(TOP)/foulard_top_placed.v $(TOP)/foulard_top_placed_slow.spef $(TOP)/foulard_top_placed_fast.spef
$(TOP_PLACED) &: $(TOP)/foulard_top_func.odb $(top_view_shift_ss) $(top_view_shift_ff) integration/settings.tcl \
    integration/hold.tcl integration/shift.sdc
	HANDOFF=$(HANDOFF) MODE=shift DB=$< SDC=integration/shift.sdc OUT=$(TOP)/foulard_top_placed $(layout) \
	    integration/hold.tcl > $(TOP)/hold_shift.log 2>&1 || { tail -20 $(TOP)/hold_shift.log; exit 1; }
	@grep "^top_hold:" $(TOP)/hold_shift.log | grep -v ": added "

# Timing of one mode at one corner, with the view of that mode built when it is out of date
define top_session
$(TOP)/$(1)/session.txt: $(TOP_PLACED) $(4) integration/settings.tcl integration/timing.tcl integration/$(2).sdc
	@mkdir -p $$(@D)
	@rm -f $$@
	@test -f $(top_view_$(1)) || { echo "top-level: $(1): the view $(top_view_$(1)) is missing"; exit 1; }
	HANDOFF=$(HANDOFF) MODE=$(2) CORNER=$(3) NETLIST=$(TOP)/foulard_top_placed.v \
	    SPEF=$(TOP)/foulard_top_placed_$(3).spef SDC=integration/$(2).sdc OUT_DIR=$$(@D) $(timer) integration/timing.tcl \
	    > $$(@D)/timing.log 2>&1 || { tail -20 $$(@D)/timing.log; exit 1; }
endef
$(eval $(call top_session,func_ss,func,slow,$(top_view_func_ss)))
$(eval $(call top_session,func_ff,func,fast,$(top_view_func_ff)))
$(eval $(call top_session,shift_ss,shift,slow,$(top_view_shift_ss)))
$(eval $(call top_session,shift_ff,shift,fast,$(top_view_shift_ff)))

# Every session that can run, then the comparison of all four with the views, which fails on any that could not
# The comparison reads the views' sums from the manifest, so the whole hand-off folder is built first.
top-level: $(HANDOFF)/manifest.rst
	@status=0; \
	$(MAKE) --no-print-directory -k $(TOP_RECORDS) || status=1; \
	python3 scripts/check_top_level.py --groups integration/port_groups.tsv --handoff $(HANDOFF) --work $(TOP) \
	    --tolerance $(TOP_TOLERANCE) --out $(TOP)/compare.txt || status=1; \
	exit $$status

# The same comparison with a shifted arc in a copy of the slow view, a missing fast view, a line that the reader
# cannot parse, a group cut out of the reports and a negative slack of the top, which must fail
top-level-bad: $(TOP)/func_ss/session.txt
	python3 tests/cases/top_level_bad.py --tolerance $(TOP_TOLERANCE)

# Continuous integration: the flow through detailed routing and its checks
ci-flow: $(BUILD)/6_droute.odb
	$(MAKE) --no-print-directory check-flow check-flow-bad check-floorplan check-floorplan-routed check-floorplan-bad \
	    early early-synth

# Reference model and cases
TEST_PYTHON ?= /usr/bin/python3

model-test:
	$(TEST_PYTHON) -m pytest -q tests/model

cases:
	$(TEST_PYTHON) -m model.gen_cases

# Sign-off function checks on the sources, each run in a folder of its own
SIGNOFF_THREADS ?= 4

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage -j $(SIGNOFF_THREADS) \
	    --out build/signoff/function

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

# Surviving mutants: the bench on the one that a test catches, the proof of the one that no test can show, and
# that proof's recipe on a caught mutant, which must find the difference. Each part runs even when one fails.
.PHONY: mutant-checks
mutant-checks:
	$(MAKE) --no-print-directory -k mutant-tests mutant-proofs mutant-proofs-bad

# Everything that CI runs: the function checks beside the layout and its checks
ci-function: model-test
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory mutants reset-xcheck reset-xcheck-bad

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv-final reset-xcheck-final scan-shift scan-shift-bad
	$(MAKE) --no-print-directory check-floorplan-final clock-report capture-spread clock-report-bad capture-spread-bad \
	    check-lef check-lef-bad check-views check-views-bad check-spares check-spares-bad check-eco-pads check-eco-pads-bad \
	    top-level top-level-bad

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout

# Sign-off: the layout and its views rebuilt from the sources, then every check of the sign-off command beside the
# project's own checks, whose log is printed once both have ended. Each part runs even when an earlier one fails,
# and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-routed check-floorplan-final check-lef check-views check-view-timing \
    reset-xcheck reset-xcheck-final scan-shift equiv-final clock-report capture-spread check-spares check-eco-pads \
    top-level
OWN_CHECK_JOBS ?= 3
OWN_CHECK_LOG := $(BUILD)/own_checks.log

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final handoff || status=1; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) --output-sync=target $(OWN_CHECKS) > $(OWN_CHECK_LOG) 2>&1 & \
	checks=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	echo "Own checks, from $(OWN_CHECK_LOG):"; \
	cat $(OWN_CHECK_LOG); \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status
