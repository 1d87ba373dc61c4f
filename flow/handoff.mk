HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
supply_layer = $(shell sed -n 's/^top_supply_layer = "\(.*\)"/\1/p' signoff/$(1).limits.toml)

# sta and openroad report an object of the SDC, or a module of the netlist, that matches nothing
# as a warning only, so the logs of the read-back sessions are searched for it
NOT_FOUND := (port|pin|cell|net|clock|instance|module)s? '?[^ ]+'? not found

# Every view of a level is read back in a fresh session of the tool that consumes it: the GDS in
# KLayout against the LEF's outline, the LEF and Liberty in OpenROAD with the level placed as a
# macro in an empty die, and the Liberty, netlist, SPEF and SDC in sta, once for each mode.
define handoff_checks
	$${PYTHON_EXE:-python3} flow/handoff_check_gds.py $(1) $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef "$(2)"
	$(call handoff_run,$(1)_check_lef,LEVEL=$(1) HANDOFF=$(HANDOFF)/$(1) WORK=$(HANDOFF_LOGS)/$(1) \
	    SUPPLY_LAYER=$(call supply_layer,$(1)) openroad -exit flow/handoff_check_lef.tcl)
	grep "^error\|: PASS\|shapes on\|placed as" $(HANDOFF_LOGS)/$(1)_check_lef.log
	for mode in $(HANDOFF_MODES); do \
	    $(call handoff_run,$(1)_check_$$mode,SETTINGS=flow/settings/$(1).tcl HANDOFF=$(HANDOFF)/$(1) MODE=$$mode \
	        sta -no_splash -exit flow/handoff_check_timing.tcl); \
	    if grep -E "$(NOT_FOUND)" $(HANDOFF_LOGS)/$(1)_check_$$mode.log | grep -v "timing group"; then exit 1; fi; \
	    grep "^$(1) " $(HANDOFF_LOGS)/$(1)_check_$$mode.log; \
	done
endef

define handoff_common
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)*
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	cp $(2)/$(1).gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/9_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/9_final.spef $(HANDOFF)/$(1)/$(1).spef
	$(call handoff_run,$(1)_lef,BUILD=$(2) SETTINGS=flow/settings/$(1).tcl HANDOFF=$(HANDOFF)/$(1) \
	    openroad -exit flow/handoff_lef.tcl)
	for mode in $(HANDOFF_MODES); do \
	    $(call handoff_run,$(1)_sdc_$$mode,BUILD=$(2) SETTINGS=flow/settings/$(1).tcl HANDOFF=$(HANDOFF)/$(1) MODE=$$mode \
	        openroad -exit flow/handoff_sdc.tcl); \
	done
endef

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top

# The slice hands over the Liberty views that the top was built on. Its LEF is written again with
# its pin table and must equal the view that the top was built on.
handoff-slice: $(SLICE_FINAL) $(SLICE_GDS) $(TOP_VIEWS)
	$(call handoff_common,$(SLICE),$(SLICE_BUILD))
	cmp $(HANDOFF)/$(SLICE)/$(SLICE).lef $(SLICE_BUILD)/$(SLICE).lef
	for corner in ss tt ff; do cp $(SLICE_BUILD)/$(SLICE)_$$corner.lib $(HANDOFF)/$(SLICE)/; done
	$(call handoff_checks,$(SLICE))
	$(MAKE) --no-print-directory handoff-damaged

# the read-back sessions once on a damaged copy of the slice's views, where they must fail
DAMAGED := $(HANDOFF_LOGS)/damaged
.PHONY: handoff-damaged
handoff-damaged:
	tclsh tests/cases/handoff_damaged_views.tcl $(HANDOFF)/$(SLICE) $(DAMAGED)/$(SLICE)
	! $${PYTHON_EXE:-python3} flow/handoff_check_gds.py $(SLICE) $(DAMAGED)/$(SLICE)/$(SLICE).gds \
	    $(DAMAGED)/$(SLICE)/$(SLICE).lef > $(DAMAGED)/check_gds.log 2>&1
	grep -q "^error: layout .* reaches outside the die" $(DAMAGED)/check_gds.log
	! LEVEL=$(SLICE) HANDOFF=$(DAMAGED)/$(SLICE) WORK=$(DAMAGED)/work SUPPLY_LAYER=$(call supply_layer,$(SLICE)) \
	    openroad -exit flow/handoff_check_lef.tcl > $(DAMAGED)/check_lef.log 2>&1
	grep -q "^error: ss: .* Liberty pins not in the LEF" $(DAMAGED)/check_lef.log
	grep -q "^error: no VDD pin in the LEF" $(DAMAGED)/check_lef.log
	SETTINGS=flow/settings/$(SLICE).tcl HANDOFF=$(DAMAGED)/$(SLICE) MODE=func \
	    sta -no_splash -exit flow/handoff_check_timing.tcl > $(DAMAGED)/check_func.log 2>&1
	grep -Eq "port 'no_such_port' not found" $(DAMAGED)/check_func.log
	grep -Eq "$(NOT_FOUND)" $(DAMAGED)/check_func.log

# The top's GDS already holds the slices' layout. Its Liberty views come from its routed netlist
# and parasitics, one corner a session.
handoff-top: handoff-slice $(TOP_FINAL) $(TOP_GDS) $(TOP_BUMPS)
	$(call handoff_common,$(TOP),$(TOP_BUILD))
	for corner in ss tt ff; do \
	    $(call handoff_run,$(TOP)_liberty_$$corner,$(TOP_RUN) HANDOFF=$(HANDOFF)/$(TOP) CORNER=$$corner \
	        openroad -exit flow/handoff_liberty.tcl); \
	done
	$(call handoff_checks,$(TOP),$(SLICE))
	ls -l $(HANDOFF)/$(SLICE) $(HANDOFF)/$(TOP)

# drop maps of the sign-off ir runs, committed with the runs that they show
SIGNOFF_OUT ?= build/signoff
.PHONY: ir-maps
ir-maps:
	for level in $(SLICE) $(TOP); do \
	    for net in VDD VSS; do \
	        $${PYTHON_EXE:-python3} tests/signoff/ir_map.py $(SIGNOFF_OUT)/$$level/ir/$$net.voltage.csv $$net \
	            doc/ir_$${level}_$$net.png --level $$level || exit 1; \
	    done; \
	done
