NUM_THREADS ?= 8
export NUM_THREADS

SLICE := xtp_slice
SLICE_SETTINGS ?= flow/settings/$(SLICE).tcl
SLICE_BUILD ?= build/$(SLICE)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_RUN := BUILD=$(SLICE_BUILD) SETTINGS=$(SLICE_SETTINGS)

# A stage's stamp is named by the hash of its input files, the settings that it reads, the tool
# versions, the thread count and the stamp before it. A change of content reruns the stage and
# everything after it, while a fresh checkout with new file dates reruns nothing.
TOOLS := $(shell yosys -V; openroad -version 2>/dev/null)
stage_files = $(shell tclsh flow/inputs.tcl $(SLICE_SETTINGS) $(1) files)
slice_stamp = $(SLICE_STAMPS)/$(1).$(firstword $(shell { echo '$(TOOLS) $(NUM_THREADS) $(2)'; \
    tclsh flow/inputs.tcl $(SLICE_SETTINGS) $(1) values; cat $(call stage_files,$(1)); } | sha256sum))
slice_done = rm -f $(SLICE_STAMPS)/$(1).* && touch $@

# a stage's log stays in the build folder; its tail is shown when it fails
run_stage = $(SLICE_RUN) $(2) > $(SLICE_BUILD)/$(1).log 2>&1 || { tail -20 $(SLICE_BUILD)/$(1).log; exit 1; }

SLICE_SYNTH := $(call slice_stamp,synth,)
SLICE_FLOORPLAN := $(call slice_stamp,floorplan,$(SLICE_SYNTH))
SLICE_PDN := $(call slice_stamp,pdn,$(SLICE_FLOORPLAN))
SLICE_SCAN := $(call slice_stamp,scan,$(SLICE_PDN))
SLICE_PLACE := $(call slice_stamp,place,$(SLICE_SCAN))
SLICE_REPORT := $(call slice_stamp,report,$(SLICE_PLACE))

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-report slice-check slice-early

slice: slice-report slice-check
slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-pdn: $(SLICE_PDN)
slice-scan: $(SLICE_SCAN)
slice-place: $(SLICE_PLACE)
slice-report: $(SLICE_REPORT)

$(SLICE_BUILD)/1_synth.v: $(SLICE_SYNTH) ;
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_FLOORPLAN) ;
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_PDN) ;
$(SLICE_BUILD)/4_scan.odb: $(SLICE_SCAN) ;
$(SLICE_BUILD)/5_place.odb: $(SLICE_PLACE) ;

$(SLICE_SYNTH):
	@mkdir -p $(SLICE_STAMPS)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	$(call slice_done,synth)

$(SLICE_FLOORPLAN): $(SLICE_SYNTH)
	$(call run_stage,2_floorplan,openroad -exit flow/floorplan.tcl)
	$(call slice_done,floorplan)

$(SLICE_PDN): $(SLICE_FLOORPLAN)
	$(call run_stage,3_pdn,openroad -exit flow/pdn.tcl)
	$(call slice_done,pdn)

$(SLICE_SCAN): $(SLICE_PDN)
	$(call run_stage,4_scan,openroad -exit flow/scan.tcl)
	$(call slice_done,scan)

$(SLICE_PLACE): $(SLICE_SCAN)
	$(call run_stage,5_place,openroad -exit flow/place.tcl)
	$(call slice_done,place)

$(SLICE_REPORT): $(SLICE_PLACE)
	$(call run_stage,6_report_func,SIGNOFF_MODE=func openroad -exit flow/report.tcl)
	$(call run_stage,6_report_shift,SIGNOFF_MODE=shift openroad -exit flow/report.tcl)
	$(call slice_done,report)

# the placed slice against its floorplan and scan targets, and once against a rotated macro
slice-check: $(SLICE_PLACE)
	$(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb openroad -exit tests/check_floorplan.tcl
	! $(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb CASE=tests/cases/xtp_slice_rotated_macro.tcl \
	    openroad -exit tests/check_floorplan.tcl > $(SLICE_BUILD)/check_bad_case.log 2>&1
	grep -q "macro orientation" $(SLICE_BUILD)/check_bad_case.log

slice-early: $(SLICE_PLACE)
	signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/5_place.odb

-include flow/top.mk

# constraints that match nothing, unconstrained endpoints, macros and supplies of the placed
# slice in both modes, and once on a damaged copy
UNMATCHED := STA-[0-9]+\] (port|pin|cell|net|clock|instance)s? '.*' not found

.PHONY: slice-design-check
slice-design-check: $(SLICE_PLACE)
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode $(SLICE_RUN) openroad -exit flow/check_design.tcl > $(SLICE_BUILD)/check_design_$$mode.log 2>&1 \
	        || { grep -v '^FAIL .*:   ' $(SLICE_BUILD)/check_design_$$mode.log | tail -20; exit 1; }; \
	    if grep -E "$(UNMATCHED)" $(SLICE_BUILD)/check_design_$$mode.log; then exit 1; fi; \
	done
	! SIGNOFF_MODE=func CASE=tests/cases/xtp_slice_bad_design.tcl $(SLICE_RUN) openroad -exit flow/check_design.tcl \
	    > $(SLICE_BUILD)/check_design_bad.log 2>&1
	grep -Eq "$(UNMATCHED)" $(SLICE_BUILD)/check_design_bad.log
	grep -q "unconstrained endpoints" $(SLICE_BUILD)/check_design_bad.log
	grep -q "overlaps" $(SLICE_BUILD)/check_design_bad.log
	grep -q "is not on a POWER net" $(SLICE_BUILD)/check_design_bad.log

# function: the top-level bench on the RTL, with mutants, and the slice where it stands in it
FUNCTION := build/function
.PHONY: top-function slice-function unit docs
top-function:
	signoff run signoff/xtp_top.toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out $(FUNCTION)/xtp_top
slice-function:
	signoff run signoff/xtp_slice.toml -j $(NUM_THREADS) --only lock,design,bench --out $(FUNCTION)/xtp_slice

# the slice's own unit bench at both lane counts
unit:
	bash tests/unit/run.sh build/unit

# the documents render without a message
docs:
	bash tests/docs.sh build/docs

# the synthesized top against its constraints before placement
.PHONY: top-early-synth
top-early-synth: $(TOP_SYNTH)
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/1_synth.v --out build/signoff/$(TOP).early-synth

.PHONY: ci
ci:
	bash tests/ci.sh docs unit top-function slice-function slice-check slice-design-check slice-early top-early-synth
