# ============================================================================
# Makefile    build targets of the vega engine tile
# ============================================================================

FLOW_BUILD ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD
export RTL_FILES
export PLATFORM_DIR KLAYOUT GDS_LEFS GDS_CELLS

# layout pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

.PHONY: synth floorplan pdn place cts global_route route finish gds views clean-flow ci power-sources signoff model-check bench mutants early check-floorplan check-floorplan-damage loop-slack

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs has changed.
# Its hash covers the names and contents of its scripts, settings and
# sources, and the hash of the stage before it. Of the settings it covers
# the sections up to its own, which is written out as settings.STAGE, so
# that a setting of a later stage does not start the flow again from
# synthesis.
# $(1) stage, $(2) inputs, $(3) output, $(4) command, $(5) first section
# after the stage's own
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@awk -v stop='# $(5)' '$$0 == stop {exit} {print}' flow/settings > $(FLOW_BUILD)/settings.$(1)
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
	$(call run_stage,synth,flow/synth.tcl $(FLOW_BUILD)/settings.synth $(RTL_FILES),1_synth.v,$(YOSYS) -c flow/synth.tcl,Floorplan)

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/libraries.tcl flow/scan.tcl $(FLOW_BUILD)/settings.floorplan constraints/func.sdc $(FLOW_BUILD)/synth.hash,2_1_floorplan.odb,$(OPENROAD) flow/floorplan.tcl,Placement)

pdn: floorplan
	$(call run_stage,pdn,flow/pdn.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.pdn $(FLOW_BUILD)/floorplan.hash,2_2_pdn.odb,$(OPENROAD) flow/pdn.tcl,Placement)

place: pdn
	$(call run_stage,place,flow/place.tcl flow/libraries.tcl flow/scan.tcl $(FLOW_BUILD)/settings.place constraints/func.sdc $(FLOW_BUILD)/pdn.hash,3_place.odb,$(OPENROAD) flow/place.tcl,Clock trees)

cts: place
	$(call run_stage,cts,flow/cts.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.cts constraints/func.sdc $(FLOW_BUILD)/place.hash,4_cts.odb,$(OPENROAD) flow/cts.tcl,Routing)

global_route: cts
	$(call run_stage,global_route,flow/global_route.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.global_route constraints/func.sdc $(FLOW_BUILD)/cts.hash,5_1_global_route.odb,$(OPENROAD) flow/global_route.tcl,Finishing)

route: global_route
	$(call run_stage,route,flow/route.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.route constraints/func.sdc $(FLOW_BUILD)/global_route.hash,5_2_route.odb,$(OPENROAD) flow/route.tcl,Finishing)

finish: route
	$(call run_stage,finish,flow/finish.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.finish constraints/func.sdc $(FLOW_BUILD)/route.hash,6_final.odb,$(OPENROAD) flow/finish.tcl,end of file)

# GDS from the final DEF and the kit's cell layouts. The fakeram macros
# have no layout in the kit, so their cells stay empty in the stream.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= klayout
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS     = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

gds: finish
	$(call run_stage,gds,flow/stream_gds.sh $(FLOW_BUILD)/finish.hash,6_final.gds,flow/stream_gds.sh,end of file)

# Views for chip integration, one corner a session
views: gds
	$(call run_stage,views_slow,flow/views.tcl flow/libraries.tcl constraints/func.sdc $(FLOW_BUILD)/finish.hash,vega_engine_slow.lib,env VIEW_CORNER=slow $(OPENROAD) flow/views.tcl,end of file)
	$(call run_stage,views_typical,flow/views.tcl flow/libraries.tcl constraints/func.sdc $(FLOW_BUILD)/finish.hash,vega_engine_typical.lib,env VIEW_CORNER=typical $(OPENROAD) flow/views.tcl,end of file)
	$(call run_stage,views_fast,flow/views.tcl flow/libraries.tcl constraints/func.sdc $(FLOW_BUILD)/finish.hash,vega_engine_fast.lib,env VIEW_CORNER=fast $(OPENROAD) flow/views.tcl,end of file)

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
	@for item in utilization orientation pin_side keepout channel chains layers; do \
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

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points follow the power grid. The committed list must equal the
# one written from the grid just built.
power-sources: pdn
	POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/power_sources.toml $(FLOW_BUILD)/power_sources.toml

# The project's own checks beside the sign-off command
OWN_CHECKS ?= check-floorplan loop-slack

# Every check runs, and the target fails if any of them failed.
signoff: gds views power-sources
	@status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status
