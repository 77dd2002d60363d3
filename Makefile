SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: synth floorplan place ci-flow check-floorplan equivalence early picture clean-flow FORCE

TOP := pgen
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIV_DIR := $(BUILD)/equivalence
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MEMORIES := fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
VT_FLAVOURS := L SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := INVBUF_%VT_SS_nldm_220122.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz AO_%VT_SS_nldm_211120.lib.gz \
             OA_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIBS)))) \
             $(MEMORIES:%=$(LIB_DIR)/%.lib)
SDC_FUNC := constraints/clocks_func.sdc constraints/electrical.sdc constraints/interfaces_func.sdc constraints/crossings.sdc
SDC_SHIFT := constraints/clocks_shift.sdc constraints/electrical.sdc constraints/interfaces_shift.sdc constraints/crossings.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(FLOW_DIR)/9_detail_place.def
export FLOW_DIR SDC_FUNC SDC_SHIFT SYNTH_NETLIST SLOW_LIBS MEMORIES VT_FLAVOURS

# layout stages and what each one reads
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place
STAGE_COMMON := flow/open.tcl flow/settings/common.tcl $(SDC_FUNC)
inputs.synth := design.json $(RTL) tools/synth.tcl $(SDC_FUNC)
inputs.1_floorplan := $(SYNTH_NETLIST) flow/1_floorplan.tcl flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(SDC_FUNC)
inputs.2_macros := $(FLOW_DIR)/1_floorplan.odb flow/2_macros.tcl flow/settings/macros.tcl $(STAGE_COMMON)
inputs.3_pins := $(FLOW_DIR)/2_macros.odb flow/3_pins.tcl flow/settings/pins.tcl $(STAGE_COMMON)
inputs.4_taps := $(FLOW_DIR)/3_pins.odb flow/4_taps.tcl flow/settings/floorplan.tcl flow/settings/macros.tcl $(STAGE_COMMON)
inputs.5_grid := $(FLOW_DIR)/4_taps.odb flow/5_grid.tcl flow/settings/grid.tcl $(STAGE_COMMON)
inputs.6_scan_swap := $(FLOW_DIR)/5_grid.odb flow/6_scan_swap.tcl flow/settings/scan.tcl $(STAGE_COMMON)
inputs.7_global_place := $(FLOW_DIR)/6_scan_swap.odb flow/7_global_place.tcl flow/settings/place.tcl $(STAGE_COMMON)
inputs.8_scan_stitch := $(FLOW_DIR)/7_global_place.odb flow/8_scan_stitch.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(STAGE_COMMON)
inputs.9_detail_place := $(FLOW_DIR)/8_scan_stitch.odb flow/9_detail_place.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(STAGE_COMMON)

include tools/tools.mk

synth: $(SYNTH_NETLIST)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

floorplan: $(FLOW_DIR)/5_grid.odb

place: $(FLOW_DIR)/9_detail_place.odb picture

# the flow that CI runs: stages up to the stitched global placement, then the floorplan and scan check
ci-flow: $(FLOW_DIR)/8_scan_stitch.odb check-floorplan

check-floorplan: $(FLOW_DIR)/8_scan_stitch.odb
	CHECK_DEF=$(FLOW_DIR)/8_scan_stitch.def CHECK_SETTINGS=flow/settings CHECK_CASE=$(CHECK_CASE) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

early: $(FLOW_DIR)/9_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

picture: $(BUILD)/$(TOP)_placed.png

$(BUILD)/$(TOP)_placed.png: $(FLOW_DIR)/9_detail_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture.log

# content stamps: a stage runs again only when the sums of its inputs, or the settings passed to it, change
$(SYNTH_DIR)/inputs.sha: $(inputs.synth) FORCE
	$(stamp)

$(STAGES:%=$(FLOW_DIR)/%.sha): $(FLOW_DIR)/%.sha: $$(inputs.$$*) FORCE
	$(stamp)

define stamp
@mkdir -p $(@D)
@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^); echo "$(SLOW_LIBS) $(SDC_FUNC) $(SDC_SHIFT)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# continuous integration: sign-off of the sources and bench, the flow to placement, equivalence and the early check
CI_CHECKS ?= lock,design,bench
.PHONY: ci
ci:
	CI_CHECKS=$(CI_CHECKS) scripts/ci.sh

# small copies of the layout pictures for the documents (ImageMagick)
doc/pgen_%.png: $(BUILD)/pgen_%.png
	convert $< -resize 480x -colors 16 $@
