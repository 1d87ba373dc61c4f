TOP := xtp_top
TOP_SETTINGS ?= flow/settings/$(TOP).tcl
TOP_BUILD ?= build/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RUN := BUILD=$(TOP_BUILD) SETTINGS=$(TOP_SETTINGS)
TOP_COMMON := $(TOP_SETTINGS) flow/platform.tcl flow/common.tcl

# Stamps hash like the slice's. A stage of the shared flow takes its inputs from inputs.tcl, and
# a step of the top's own (views, bumps, IR estimate) names its files; both may add files.
top_flow_stages := synth floorplan pdn scan place report cts grt route eco final gds final_report
top_stamp = $(TOP_STAMPS)/$(1).$(firstword $(shell { echo '$(TOOLS) $(NUM_THREADS) $(2)'; \
    $(if $(filter $(1),$(top_flow_stages)),tclsh flow/inputs.tcl $(TOP_SETTINGS) $(1) values; \
    cat $(shell tclsh flow/inputs.tcl $(TOP_SETTINGS) $(1) files);) cat $(3) /dev/null; } | sha256sum))
top_done = rm -f $(TOP_STAMPS)/$(1).* && touch $@
run_top = $(TOP_RUN) $(2) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/$(1).log; exit 1; }

TOP_VIEWS := $(call top_stamp,views,$(SLICE_FINAL),flow/abstract_xtp_slice.tcl flow/timing_view.tcl flow/platform.tcl $(SLICE_SETTINGS) \
    constraints/$(SLICE).sdc $(wildcard constraints/$(SLICE)/*.sdc))
TOP_SYNTH := $(call top_stamp,synth,)
TOP_FLOORPLAN := $(call top_stamp,floorplan,$(TOP_SYNTH) $(TOP_VIEWS))
TOP_PDN := $(call top_stamp,pdn,$(TOP_FLOORPLAN))
TOP_BUMPS := $(call top_stamp,bumps,$(TOP_PDN),flow/bumps_$(TOP).tcl $(TOP_COMMON))
TOP_SCAN := $(call top_stamp,scan,$(TOP_BUMPS))
TOP_IR := $(call top_stamp,ir,$(TOP_SCAN),flow/ir_estimate_$(TOP).tcl $(TOP_COMMON))
TOP_PLACE := $(call top_stamp,place,$(TOP_SCAN),flow/repair_$(TOP).tcl flow/launch_$(TOP).tcl)
TOP_REPORT := $(call top_stamp,report,$(TOP_PLACE))
TOP_CTS := $(call top_stamp,cts,$(TOP_PLACE))
TOP_GRT := $(call top_stamp,grt,$(TOP_CTS))
TOP_ROUTE := $(call top_stamp,route,$(TOP_GRT))
TOP_ECO := $(call top_stamp,eco,$(TOP_ROUTE))
TOP_ECO2 := $(call top_stamp,eco2,$(TOP_ECO),flow/eco2_$(TOP).tcl flow/trim_hold.tcl flow/eco_route_$(TOP).tcl flow/extract.tcl $(TOP_COMMON) \
    constraints/$(TOP).sdc $(wildcard constraints/$(TOP)/*.sdc) /opt/signoff/sdc.tcl)
TOP_FINAL := $(call top_stamp,final,$(TOP_ECO2))
TOP_GDS := $(call top_stamp,gds,$(TOP_FINAL))
TOP_FINAL_REPORT := $(call top_stamp,final_report,$(TOP_FINAL))

.PHONY: top top-views top-synth top-floorplan top-pdn top-bumps top-scan top-ir top-place top-report top-check top-early

.PHONY: top-cts top-grt top-route top-eco top-eco2 top-final top-gds top-final-report

top: top-gds top-final-report top-ir top-check
top-cts: $(TOP_CTS)
top-grt: $(TOP_GRT)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-eco2: $(TOP_ECO2)
top-final: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-final-report: $(TOP_FINAL_REPORT)
top-views: $(TOP_VIEWS)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-bumps: $(TOP_BUMPS)
top-scan: $(TOP_SCAN)
top-ir: $(TOP_IR)
top-place: $(TOP_PLACE)
top-report: $(TOP_REPORT)

$(TOP_BUILD)/5_place.odb: $(TOP_PLACE) ;
$(TOP_BUILD)/bumps.toml: $(TOP_BUMPS) ;

# The slice's views come from its routed database and parasitics, each Liberty corner from a
# session of its own.
$(TOP_VIEWS): $(SLICE_FINAL) $(SLICE_GDS)
	@mkdir -p $(TOP_STAMPS)
	for view in lef ss tt ff; do \
	    SLICE_DB=$(SLICE_BUILD)/9_final.odb SLICE_SPEF=$(SLICE_BUILD)/9_final.spef VIEWS=$(SLICE_BUILD) VIEW=$$view \
	        openroad -exit flow/abstract_xtp_slice.tcl \
	        > $(SLICE_BUILD)/abstract_$$view.log 2>&1 || { tail -20 $(SLICE_BUILD)/abstract_$$view.log; exit 1; }; \
	done
	$(call top_done,views)

$(TOP_SYNTH):
	@mkdir -p $(TOP_STAMPS)
	$(call run_top,1_synth,yosys -c flow/synth.tcl)
	$(call top_done,synth)

$(TOP_FLOORPLAN): $(TOP_SYNTH) $(TOP_VIEWS)
	$(call run_top,2_floorplan,openroad -exit flow/floorplan.tcl)
	$(call top_done,floorplan)

$(TOP_PDN): $(TOP_FLOORPLAN)
	$(call run_top,3_pdn,openroad -exit flow/pdn.tcl)
	$(call top_done,pdn)

# bump feed points for sign-off and the IR estimate, from the built grid
$(TOP_BUMPS): $(TOP_PDN)
	$(call run_top,3_bumps,openroad -exit flow/bumps_$(TOP).tcl)
	$(call top_done,bumps)

$(TOP_SCAN): $(TOP_BUMPS)
	$(call run_top,4_scan,openroad -exit flow/scan.tcl)
	$(call top_done,scan)

$(TOP_IR): $(TOP_SCAN)
	$(call run_top,4_ir_estimate,openroad -exit flow/ir_estimate_$(TOP).tcl)
	$(call top_done,ir)

$(TOP_PLACE): $(TOP_SCAN)
	$(call run_top,5_place,openroad -exit flow/place.tcl)
	$(call run_top,5_repair,openroad -exit flow/repair_$(TOP).tcl)
	$(call top_done,place)

$(TOP_REPORT): $(TOP_PLACE)
	$(call run_top,6_report_func,SIGNOFF_MODE=func openroad -exit flow/report.tcl)
	$(call run_top,6_report_shift,SIGNOFF_MODE=shift openroad -exit flow/report.tcl)
	$(call top_done,report)

$(TOP_CTS): $(TOP_PLACE)
	$(call run_top,6_cts,openroad -exit flow/cts_$(TOP).tcl)
	$(call top_done,cts)

$(TOP_GRT): $(TOP_CTS)
	$(call run_top,7_grt,openroad -exit flow/global_route.tcl)
	$(call top_done,grt)

$(TOP_ROUTE): $(TOP_GRT)
	$(call run_top,8_route,openroad -exit flow/detail_route.tcl)
	$(call top_done,route)

$(TOP_ECO): $(TOP_ROUTE)
	$(call run_top,8_extract,EXTRACT_STAGE=8_route openroad -exit flow/extract.tcl)
	$(call run_top,8_eco,openroad -exit flow/eco_$(TOP).tcl)
	cp $(TOP_BUILD)/8_eco.odb $(TOP_BUILD)/8_eco1.odb
	$(call top_done,eco)

# a second round on the first one's routed and extracted database (flow/eco2_xtp_top.tcl); it
# writes 8_eco.odb again, from its own copy of the first round's, 8_eco1.odb
$(TOP_ECO2): $(TOP_ECO)
	$(call run_top,8_eco1_extract,EXTRACT_STAGE=8_eco1 openroad -exit flow/extract.tcl)
	$(call run_top,8_eco2,openroad -exit flow/eco2_$(TOP).tcl)
	$(call top_done,eco2)

$(TOP_FINAL): $(TOP_ECO2)
	$(call run_top,9_final,openroad -exit flow/final.tcl)
	$(call run_top,9_extract,EXTRACT_STAGE=9_final openroad -exit flow/extract.tcl)
	$(call top_done,final)

$(TOP_GDS): $(TOP_FINAL) $(SLICE_GDS)
	$(call run_top,9_gds,tclsh flow/gds.tcl)
	$(call top_done,gds)

$(TOP_FINAL_REPORT): $(TOP_FINAL)
	$(call run_top,9_report_func,REPORT_STAGE=9_final SIGNOFF_MODE=func openroad -exit flow/report.tcl)
	$(call run_top,9_report_shift,REPORT_STAGE=9_final SIGNOFF_MODE=shift openroad -exit flow/report.tcl)
	$(call top_done,final_report)

# the placed top against its floorplan targets, and once against a damaged copy
top-check: $(TOP_PLACE)
	DATABASE=$(TOP_BUILD)/5_place.odb openroad -exit tests/check_floorplan_$(TOP).tcl
	! DATABASE=$(TOP_BUILD)/5_place.odb CASE=tests/cases/$(TOP)_bad_floorplan.tcl \
	    openroad -exit tests/check_floorplan_$(TOP).tcl > $(TOP_BUILD)/check_bad_case.log 2>&1
	grep -q "channel of" $(TOP_BUILD)/check_bad_case.log
	grep -q "pins face east" $(TOP_BUILD)/check_bad_case.log
	grep -q "hs0_data\[0\] is on the north side" $(TOP_BUILD)/check_bad_case.log
	grep -q "is not beside the other buffer" $(TOP_BUILD)/check_bad_case.log
	grep -q "u_soft_launch1.valid_q.* lie .* um apart" $(TOP_BUILD)/check_bad_case.log

top-early: $(TOP_PLACE)
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/5_place.odb
