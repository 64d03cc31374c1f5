# ============================================================================
# Makefile    build targets of the vega engine tile
# ============================================================================

FLOW_BUILD ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD
export RTL_FILES

# layout pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

.PHONY: synth floorplan pdn place cts global_route clean-flow ci model-check bench mutants early check-floorplan check-floorplan-damage loop-slack

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs has changed.
# Its hash covers the names and contents of its scripts, settings and
# sources, and the hash of the stage before it.
# $(1) stage, $(2) inputs, $(3) output, $(4) command
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_BUILD)/$(3) ] && [ "$$hash" = "$$(cat $(FLOW_BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_BUILD)/$(1).hash; \
		start=$$(date +%s); \
		echo "$(1): running, log in $(FLOW_BUILD)/$(1).log"; \
		if ! $(4) > $(FLOW_BUILD)/$(1).log 2>&1; then \
			grep -E "^Error|ERROR" $(FLOW_BUILD)/$(1).log | tail -5; \
			echo "$(1): FAILED after $$(( $$(date +%s) - start )) s"; \
			exit 1; \
		fi; \
		echo "$$hash" > $(FLOW_BUILD)/$(1).hash; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(call run_stage,synth,flow/synth.tcl flow/settings $(RTL_FILES),1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/libraries.tcl flow/scan.tcl flow/settings constraints/func.sdc $(FLOW_BUILD)/synth.hash,2_1_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,flow/pdn.tcl flow/libraries.tcl flow/settings $(FLOW_BUILD)/floorplan.hash,2_2_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,flow/place.tcl flow/libraries.tcl flow/scan.tcl flow/settings constraints/func.sdc $(FLOW_BUILD)/pdn.hash,3_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call run_stage,cts,flow/cts.tcl flow/libraries.tcl flow/settings constraints/func.sdc $(FLOW_BUILD)/place.hash,4_cts.odb,$(OPENROAD) flow/cts.tcl)

global_route: cts
	$(call run_stage,global_route,flow/global_route.tcl flow/libraries.tcl flow/settings constraints/func.sdc $(FLOW_BUILD)/cts.hash,5_1_global_route.odb,$(OPENROAD) flow/global_route.tcl)

clean-flow:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF     ?= signoff
CONFIG      ?= signoff/vega_engine.toml
CHECK_BUILD ?= build/checks

# The model's self-checks, and the committed cases against a fresh run of
# their generator.
model-check:
	python3 model/test_model.py
	rm -rf $(CHECK_BUILD)/cases
	mkdir -p $(CHECK_BUILD)
	python3 model/generate_cases.py --output $(CHECK_BUILD)/cases
	diff -r tests/cases $(CHECK_BUILD)/cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(CHECK_BUILD)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out $(CHECK_BUILD)/mutants

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(CHECK_BUILD)/early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each damage must make the floorplan check fail.
check-floorplan-damage: place
	@mkdir -p $(CHECK_BUILD)
	@for item in utilization orientation pin_side keepout channel chains; do \
		if CHECK_DAMAGE=$$item $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/damage_$$item.log 2>&1; then \
			echo "check_floorplan passed with damage $$item"; \
			exit 1; \
		fi; \
		echo "check_floorplan fails on damage $$item, as it must"; \
	done

# Fails while the pick loop has less than the rev B margin (open item).
loop-slack: place
	$(OPENROAD) scripts/report_loop_slack.tcl

ci: model-check bench mutants early check-floorplan check-floorplan-damage
