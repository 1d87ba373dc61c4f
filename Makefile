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
SLICE_CTS := $(call slice_stamp,cts,$(SLICE_PLACE))
SLICE_GRT := $(call slice_stamp,grt,$(SLICE_CTS))
SLICE_ROUTE := $(call slice_stamp,route,$(SLICE_GRT))
SLICE_ECO := $(call slice_stamp,eco,$(SLICE_ROUTE))
SLICE_FINAL := $(call slice_stamp,final,$(SLICE_ECO))
SLICE_GDS := $(call slice_stamp,gds,$(SLICE_FINAL))
SLICE_REPORT := $(call slice_stamp,report,$(SLICE_PLACE))
SLICE_FINAL_REPORT := $(call slice_stamp,final_report,$(SLICE_FINAL))

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-report slice-check slice-early
.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-final-report

slice: slice-gds slice-final-report slice-check
slice-cts: $(SLICE_CTS)
slice-grt: $(SLICE_GRT)
slice-route: $(SLICE_ROUTE)
slice-eco: $(SLICE_ECO)
slice-final: $(SLICE_FINAL)
slice-gds: $(SLICE_GDS)
slice-final-report: $(SLICE_FINAL_REPORT)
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

$(SLICE_CTS): $(SLICE_PLACE)
	$(call run_stage,6_cts,openroad -exit flow/cts.tcl)
	$(call slice_done,cts)

$(SLICE_GRT): $(SLICE_CTS)
	$(call run_stage,7_grt,openroad -exit flow/global_route.tcl)
	$(call slice_done,grt)

$(SLICE_ROUTE): $(SLICE_GRT)
	$(call run_stage,8_route,openroad -exit flow/detail_route.tcl)
	$(call slice_done,route)

# the last setup and hold misses, mended on the routed database
$(SLICE_ECO): $(SLICE_ROUTE)
	$(call run_stage,8_extract,EXTRACT_STAGE=8_route openroad -exit flow/extract.tcl)
	$(call run_stage,8_eco,openroad -exit flow/eco_$(SLICE).tcl)
	$(call slice_done,eco)

$(SLICE_FINAL): $(SLICE_ECO)
	$(call run_stage,9_final,openroad -exit flow/final.tcl)
	$(call run_stage,9_extract,EXTRACT_STAGE=9_final openroad -exit flow/extract.tcl)
	$(call slice_done,final)

# the layout, from the final DEF and the cell libraries' own
$(SLICE_GDS): $(SLICE_FINAL)
	$(call run_stage,9_gds,tclsh flow/gds.tcl)
	$(call slice_done,gds)

$(SLICE_FINAL_REPORT): $(SLICE_FINAL)
	$(call run_stage,9_report_func,REPORT_STAGE=9_final SIGNOFF_MODE=func openroad -exit flow/report.tcl)
	$(call run_stage,9_report_shift,REPORT_STAGE=9_final SIGNOFF_MODE=shift openroad -exit flow/report.tcl)
	$(call slice_done,final_report)

$(SLICE_REPORT): $(SLICE_PLACE)
	$(call run_stage,6_report_func,SIGNOFF_MODE=func openroad -exit flow/report.tcl)
	$(call run_stage,6_report_shift,SIGNOFF_MODE=shift openroad -exit flow/report.tcl)
	$(call slice_done,report)

# the placed slice against its floorplan and scan targets, and once each against a rotated macro
# and an extra macro that lifts the utilization
slice-check: $(SLICE_PLACE)
	$(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb openroad -exit tests/check_floorplan.tcl
	! $(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb CASE=tests/cases/xtp_slice_rotated_macro.tcl \
	    openroad -exit tests/check_floorplan.tcl > $(SLICE_BUILD)/check_bad_case.log 2>&1
	grep -q "macro orientation" $(SLICE_BUILD)/check_bad_case.log
	! $(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb CASE=tests/cases/xtp_slice_extra_macro.tcl \
	    openroad -exit tests/check_floorplan.tcl > $(SLICE_BUILD)/check_utilization_case.log 2>&1
	grep -q "utilization .* lies more than 2 points from the target" $(SLICE_BUILD)/check_utilization_case.log
	! $(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb CASE=tests/cases/xtp_slice_bar_without_via.tcl \
	    openroad -exit tests/check_floorplan.tcl > $(SLICE_BUILD)/check_supply_case.log 2>&1
	grep -q "bar of .* meets no via" $(SLICE_BUILD)/check_supply_case.log
	! $(SLICE_RUN) DATABASE=$(SLICE_BUILD)/5_place.odb CASE=tests/cases/xtp_slice_closed_gap.tcl \
	    openroad -exit tests/check_floorplan.tcl > $(SLICE_BUILD)/check_gap_case.log 2>&1
	grep -q "apart in one column, less than the gap" $(SLICE_BUILD)/check_gap_case.log

slice-early: $(SLICE_PLACE)
	signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/5_place.odb

-include flow/top.mk
-include flow/handoff.mk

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
	signoff run signoff/xtp_top.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out $(FUNCTION)/xtp_top
slice-function:
	signoff run signoff/xtp_slice.toml -j $(NUM_THREADS) --only lock,design,bench,coverage --out $(FUNCTION)/xtp_slice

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

# sign-off: both levels to GDS, the command on each, then the project's own checks
SIGNOFF_OUT := build/signoff
.PHONY: signoff signoff-slice signoff-top
signoff:
	bash tests/ci.sh signoff-slice signoff-top $(OWN_CHECKS)

signoff-slice: slice
	signoff run signoff/$(SLICE).toml -j $(NUM_THREADS)

signoff-top: top slice
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS)

# own checks on the final netlists: a shift through every chain and four-state values after reset,
# each seen to fail on a damaged copy
OWN_CHECKS := scan-shift four-state flat-timing targets
.PHONY: $(OWN_CHECKS)
scan-shift: $(SLICE_FINAL) $(TOP_FINAL)
	@mkdir -p build/scan_shift
	bash tests/signoff/scan_shift.sh slice top --out build/scan_shift
	! bash tests/signoff/scan_shift.sh slice --case tests/cases/scan_shift_swapped_hops.tcl \
	    --out build/scan_shift/swapped_hops > build/scan_shift/swapped_hops.log 2>&1
	grep -q "^error: chain on scan_in\[0\], flop [12] (" build/scan_shift/swapped_hops.log
	! bash tests/signoff/scan_shift.sh slice --case tests/cases/scan_shift_cut_chain.tcl \
	    --out build/scan_shift/cut_chain > build/scan_shift/cut_chain.log 2>&1
	grep -q "^error: scan_out\[0\] differs" build/scan_shift/cut_chain.log

four-state: $(SLICE_FINAL) $(TOP_FINAL)
	@mkdir -p build/four_state
	bash tests/signoff/four_state.sh rtl netlist --out build/four_state
	! bash tests/signoff/four_state.sh rtl --case tests/cases/four_state_output_resets.tcl \
	    --out build/four_state/output_resets > build/four_state/output_resets.log 2>&1
	grep -q "^error: rb_last is x" build/four_state/output_resets.log
	grep -q "^error: sx_ext_valid is 1 at .* in reset" build/four_state/output_resets.log

# flat timing across both levels in sta, and the targets that sign-off does not measure
flat-timing: $(SLICE_FINAL) $(TOP_FINAL)
	@mkdir -p build/measure
	bash tests/signoff/flat_timing.sh
	! CASE=tests/cases/flat_timing_short_period.tcl MODES=func CORNERS=ss OUT=build/measure/flat_timing_bad \
	    bash tests/signoff/flat_timing.sh > build/measure/flat_timing_bad.log 2>&1
	grep -q "^FAIL: setup WNS -" build/measure/flat_timing_bad.log
	grep -q "^FAIL: hold WNS -" build/measure/flat_timing_bad.log

targets: $(SLICE_FINAL) $(TOP_FINAL)
	@mkdir -p build/measure
	bash tests/signoff/targets.sh
	! CASE=tests/cases/targets_damaged_top.tcl LEVELS=xtp_top CHECKS="floorplan cells" OUT=build/measure/targets_damaged_top \
	    bash tests/signoff/targets.sh > build/measure/targets_damaged_top.log 2>&1
	grep -q "^xtp_top aspect: .*: FAIL" build/measure/targets_damaged_top.log
	grep -q "^xtp_top channel u_slice2 to u_slice3: .*: FAIL" build/measure/targets_damaged_top.log
	grep -q "^xtp_top SLVT share: .*: FAIL" build/measure/targets_damaged_top.log
	! CASE=tests/cases/targets_damaged_slice.tcl LEVELS=xtp_slice CHECKS="floorplan cells" OUT=build/measure/targets_damaged_slice \
	    bash tests/signoff/targets.sh > build/measure/targets_damaged_slice.log 2>&1
	grep -q "^xtp_slice aspect: .*: FAIL" build/measure/targets_damaged_slice.log
	grep -q "^xtp_slice utilization: .*: FAIL" build/measure/targets_damaged_slice.log
	grep -q "^xtp_slice SLVT share: .*: FAIL" build/measure/targets_damaged_slice.log
	! CASE=tests/cases/targets_ir_high_drop.tcl CHECKS=ir OUT=build/measure/targets_ir_high_drop \
	    bash tests/signoff/targets.sh > build/measure/targets_ir_high_drop.log 2>&1
	grep -q "^xtp_top IR drop VDD of both levels: .*: FAIL" build/measure/targets_ir_high_drop.log
	! CASE=tests/cases/targets_ir_cut_report.tcl CHECKS=ir OUT=build/measure/targets_ir_cut_report \
	    bash tests/signoff/targets.sh > build/measure/targets_ir_cut_report.log 2>&1
	grep -q "^FAIL: .*xtp_top_cut.json cannot be read" build/measure/targets_ir_cut_report.log
