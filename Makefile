# Foulard-HDM build

DESIGN := foulard_hdm
ENGINES ?= 8
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
NETLIST := $(BUILD)/synth/$(DESIGN).v

include tools/flow.mk

.PHONY: synth floorplan scan place picture early check-floorplan bench cases FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png

# Record the content of a stage's inputs, and touch the record only when that content changes
# A stamp depends on the stage before it, so that it is taken after that stage has been redone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>/dev/null; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl,ENGINES=$(ENGINES))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FUNC_SDC) flow/settings.tcl flow/floorplan.tcl flow/power_grid.tcl)

$(STAMPS)/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/1_floorplan.odb flow/settings.tcl flow/scan.tcl scripts/scan_chains.py)

$(STAMPS)/place: $(BUILD)/2_scan.odb FORCE
	$(call content_stamp,$(BUILD)/2_scan.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/report.tcl)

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

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	DEF=$(BUILD)/$*.def IMAGE=$@ RESOLUTION=0.15 $(open_layout) flow/picture.tcl > $(BUILD)/$*.png.log 2>&1

# Constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/early

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --chains $(BUILD)/scan_chains.tsv \
	    --settings flow/settings.tcl

bench:

cases:
