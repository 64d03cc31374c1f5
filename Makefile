# ============================================================================
# Makefile    build targets of the vega engine tile
# ============================================================================

FLOW_BUILD ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD
export RTL_FILES

# layout pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

# The core period is set in constraints/core_clock.tcl, which both modes
# and flow/settings read, so every stage hashes it.
FUNC_SDC  = constraints/func.sdc constraints/core_clock.tcl
SHIFT_SDC = constraints/shift.sdc constraints/core_clock.tcl

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

.PHONY: synth floorplan pdn place cts global_route route extract repair swap finish gds views views-revb view-stages unit-cells pictures revb-sources revb-synth revb-gds revb-stages scan-shift-revb revb-targets revb-targets-damage clean-flow ci power-sources signoff release lock-revb buffer-classes clock-power region-fill targets targets-damage scan-shift scan-shift-damage reset-x reset-x-damage model-check bench mutants early check-floorplan check-floorplan-damage loop-slack endpoint-classes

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
	$(call run_stage,synth,flow/synth.tcl $(FLOW_BUILD)/settings.synth constraints/core_clock.tcl $(RTL_FILES),1_synth.v,$(YOSYS) -c flow/synth.tcl,Floorplan)

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/libraries.tcl flow/scan.tcl $(FLOW_BUILD)/settings.floorplan $(FUNC_SDC) $(FLOW_BUILD)/synth.hash,2_1_floorplan.odb,$(OPENROAD) flow/floorplan.tcl,Placement)

pdn: floorplan
	$(call run_stage,pdn,flow/pdn.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.pdn $(FLOW_BUILD)/floorplan.hash,2_2_pdn.odb,$(OPENROAD) flow/pdn.tcl,Placement)

place: pdn
	$(call run_stage,place,flow/place.tcl flow/port_registers.tcl flow/libraries.tcl flow/scan.tcl flow/vt_swap.tcl flow/scan_enable_tree.tcl $(FLOW_BUILD)/settings.place $(FUNC_SDC) $(FLOW_BUILD)/pdn.hash,3_place.odb,$(OPENROAD) flow/place.tcl,Clock trees)

cts: place
	$(call run_stage,cts,flow/cts.sh flow/cts.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/port_registers.tcl flow/scan.tcl flow/scan_order.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.cts $(FUNC_SDC) $(FLOW_BUILD)/place.hash,4_cts.odb,env OPENROAD='$(OPENROAD)' flow/cts.sh,Routing)

global_route: cts
	$(call run_stage,global_route,flow/global_route.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.global_route $(FUNC_SDC) $(FLOW_BUILD)/cts.hash,5_1_global_route.odb,$(OPENROAD) flow/global_route.tcl,Finishing)

route: global_route
	$(call run_stage,route,flow/route.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.route $(FUNC_SDC) $(FLOW_BUILD)/global_route.hash,5_2_route.odb,$(OPENROAD) flow/route.tcl,Finishing)

extract: route
	$(call run_stage,extract,flow/extract.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.extract $(FLOW_BUILD)/route.hash,5_2_route.spef,$(OPENROAD) flow/extract.tcl,Routed swap)

repair: extract
	$(call run_stage,repair,flow/repair.sh flow/repair.tcl flow/pin_cuts.tcl flow/vt_swap.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.repair $(FUNC_SDC) $(FLOW_BUILD)/extract.hash,5_3_repair.odb,env OPENROAD='$(OPENROAD)' flow/repair.sh,end of file)

swap: repair
	$(call run_stage,swap,flow/swap.sh flow/swap.tcl flow/extract.tcl flow/vt_swap.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.swap $(FUNC_SDC) $(FLOW_BUILD)/repair.hash,5_4_swap.odb,env OPENROAD='$(OPENROAD)' flow/swap.sh,end of file)

finish: swap
	$(call run_stage,finish,flow/finish.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.finish $(FUNC_SDC) $(FLOW_BUILD)/swap.hash,6_final.odb,$(OPENROAD) flow/finish.tcl,end of file)

# GDS from the final DEF and the kit's cell layouts. The fakeram macros
# have no layout in the kit, so their cells stay empty in the stream.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT      ?= klayout
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS     = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export PLATFORM_DIR KLAYOUT GDS_LEFS GDS_CELLS

gds: finish
	$(call run_stage,gds,flow/stream_gds.sh $(FLOW_BUILD)/finish.hash,6_final.gds,flow/stream_gds.sh,end of file)

# Views for chip integration. Rev B writes the same set into its own
# folder once its GDS is streamed.
VIEW_SOURCE ?= 6_final
VIEW_AFTER  ?= gds
VIEW_INPUTS  = flow/libraries.tcl $(FLOW_BUILD)/$(VIEW_AFTER).hash
VIEW_ENV     = env VIEW_SOURCE=$(VIEW_SOURCE)

views: gds
	@$(MAKE) --no-print-directory view-stages

views-revb: revb-gds
	@$(MAKE) --no-print-directory view-stages FLOW_BUILD=$(REVB_BUILD) VIEW_SOURCE=7_revb VIEW_AFTER=revb_gds

# Clock, input and output arcs of the timing models, for the integration
# notes
view-arcs: views
	python3 scripts/report_view_arcs.py $(addprefix $(FLOW_BUILD)/views/vega_engine_,slow.lib typical.lib fast.lib)

# Hold and placement buffers by class, of the final database unless
# BUFFER_ODB names another
buffer-classes:
	$(OPENROAD) scripts/report_buffer_classes.tcl

# How the cells fill the scheduler region of the placed database (or of
# REGION_ODB)
region-fill: place
	$(OPENROAD) scripts/report_region_fill.tcl

# Clock network power on the workload by class and branch, from the power
# table of the last sign-off run (POWER_TSV) and the final database
clock-power:
	$(OPENROAD) scripts/report_clock_power.tcl

# Cells of each unit, for the size table of the specification
unit-cells: finish
	python3 scripts/report_unit_cells.py

# Timing models take one corner a session.
view-stages:
	$(call run_stage,views_abstract,flow/views_abstract.tcl $(VIEW_INPUTS),views/vega_engine.lef,$(VIEW_ENV) $(OPENROAD) flow/views_abstract.tcl,end of file)
	$(call run_stage,views_func,flow/views_sdc.tcl $(FUNC_SDC) $(VIEW_INPUTS),views/vega_engine_func.sdc,$(VIEW_ENV) VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl,end of file)
	$(call run_stage,views_shift,flow/views_sdc.tcl $(SHIFT_SDC) $(VIEW_INPUTS),views/vega_engine_shift.sdc,$(VIEW_ENV) VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl,end of file)
	$(call run_stage,views_slow,flow/views.tcl $(FUNC_SDC) $(VIEW_INPUTS),views/vega_engine_slow.lib,$(VIEW_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl,end of file)
	$(call run_stage,views_typical,flow/views.tcl $(FUNC_SDC) $(VIEW_INPUTS),views/vega_engine_typical.lib,$(VIEW_ENV) VIEW_CORNER=typical $(OPENROAD) flow/views.tcl,end of file)
	$(call run_stage,views_fast,flow/views.tcl $(FUNC_SDC) $(VIEW_INPUTS),views/vega_engine_fast.lib,$(VIEW_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl,end of file)

# Layout pictures of the finished tile: cells by unit, clock trees and
# global-route congestion
PICTURE_DIR ?= $(FLOW_BUILD)/pictures
export PICTURE_DIR

pictures: finish
	$(OPENROAD) scripts/draw_tile.tcl
	$(OPENROAD) scripts/draw_clock_tree.tcl
	$(OPENROAD) scripts/draw_congestion.tcl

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

# The locked files against the rev B configuration, which includes the same
# locked limits, with the rev B design description: a run that judges
# nothing fails, and lock has nothing to compare where the locked files
# are not beside the checkout.
lock-revb: revb-sources
	$(SIGNOFF) run $(CONFIG_REVB) --only lock,design --out $(CHECK_BUILD)/lock_revb -D revb=$(REVB_BUILD) -D reva=$(FLOW_BUILD)

mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out $(CHECK_BUILD)/mutants

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(CHECK_BUILD)/early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each damage must make the floorplan check fail.
check-floorplan-damage: place
	@mkdir -p $(CHECK_BUILD)
	@for item in utilization outline orientation pin_side keepout channel chains layers; do \
		if CHECK_DAMAGE=$$item $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/damage_$$item.log 2>&1; then \
			echo "check_floorplan passed with damage $$item"; \
			exit 1; \
		fi; \
		echo "check_floorplan fails on damage $$item, as it must"; \
	done

# Failing setup endpoints of the placed database, or of CLASS_ODB, by
# unit and by start and end kind.
endpoint-classes: place
	$(OPENROAD) scripts/report_endpoint_classes.tcl

# Fails while the pick loop has less than the rev B margin.
loop-slack: place
	$(OPENROAD) scripts/report_loop_slack.tcl

ci: model-check bench lock-revb mutants early check-floorplan check-floorplan-damage reset-x reset-x-damage starvation-reva starvation-reva-damage

# ----------------------------------------------------------------------------
# Scan and reset simulations
# ----------------------------------------------------------------------------

FINAL_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_REPORT   ?= $(FLOW_BUILD)/reports/scan_chains.txt
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth.v

scan-shift: finish
	NETLIST=$(FINAL_NETLIST) CHAIN_REPORT=$(SCAN_REPORT) SCAN_BUILD=$(CHECK_BUILD)/scan_shift scripts/scan_shift.sh

# Chain 5 is fed from scan_in[6], and the report gives chain 9 one flop
# more than it has. Exactly these two chains must fail.
scan-shift-damage: finish
	@mkdir -p $(CHECK_BUILD)/scan_shift_damage
	@sed 's/(scan_in\[5\])/(scan_in[6])/' $(FINAL_NETLIST) > $(CHECK_BUILD)/scan_shift_damage/netlist.v
	@if cmp -s $(FINAL_NETLIST) $(CHECK_BUILD)/scan_shift_damage/netlist.v; then \
		echo "scan_in[5] not found in $(FINAL_NETLIST)"; \
		exit 1; \
	fi
	@awk '$$1 == "chain" && $$2 == 9 { $$4 = $$4 + 1 } { print }' $(SCAN_REPORT) > $(CHECK_BUILD)/scan_shift_damage/scan_chains.txt
	@if NETLIST=$(CHECK_BUILD)/scan_shift_damage/netlist.v \
		CHAIN_REPORT=$(CHECK_BUILD)/scan_shift_damage/scan_chains.txt \
		SCAN_BUILD=$(CHECK_BUILD)/scan_shift_damage \
		scripts/scan_shift.sh > $(CHECK_BUILD)/scan_shift_damage.log 2>&1; then \
		echo "scan_shift passed with damaged chains 5 and 9"; \
		exit 1; \
	fi
	@if [ "$$(grep -Ec '^ +(5|9) .*FAIL$$' $(CHECK_BUILD)/scan_shift_damage.log)" != 2 ] || \
		[ "$$(grep -Ec 'FAIL$$' $(CHECK_BUILD)/scan_shift_damage.log)" != 2 ]; then \
		echo "scan_shift did not fail on exactly chains 5 and 9, see $(CHECK_BUILD)/scan_shift_damage.log"; \
		exit 1; \
	fi
	@echo "scan_shift fails on damaged chains 5 and 9, as it must"

reset-x: synth
	NETLIST=$(SYNTH_NETLIST) RESET_BUILD=$(CHECK_BUILD)/reset_x scripts/reset_x.sh

# The readout output register loses its reset: its D pin is tied to its own
# QN, so it keeps the unknown start value.
reset-x-damage: synth
	@mkdir -p $(CHECK_BUILD)/reset_x_damage
	@perl -0pe 's{(readout_guard\.offer_valid\$$\S*\s*\(.*?\);)}{my $$cell = $$1; my ($$output) = $$cell =~ /\.QN\(([^)]*)\)/; $$cell =~ s/\.D\([^)]*\)/.D($$output)/; $$cell}se' \
		$(SYNTH_NETLIST) > $(CHECK_BUILD)/reset_x_damage/netlist.v
	@if cmp -s $(SYNTH_NETLIST) $(CHECK_BUILD)/reset_x_damage/netlist.v; then \
		echo "readout_guard.offer_valid not found in $(SYNTH_NETLIST)"; \
		exit 1; \
	fi
	@if NETLIST=$(CHECK_BUILD)/reset_x_damage/netlist.v RESET_BUILD=$(CHECK_BUILD)/reset_x_damage \
		scripts/reset_x.sh > $(CHECK_BUILD)/reset_x_damage.log 2>&1; then \
		echo "reset_x passed with the reset of readout_tvalid removed"; \
		exit 1; \
	fi
	@if ! grep -Eq '^readout_tvalid .* [1-9][0-9]* +[0-9.]+$$' $(CHECK_BUILD)/reset_x_damage.log; then \
		echo "reset_x failed, but not on readout_tvalid, see $(CHECK_BUILD)/reset_x_damage.log"; \
		exit 1; \
	fi
	@echo "reset_x fails on readout_tvalid without its reset, as it must"

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

TARGETS_ODB       ?= $(FLOW_BUILD)/6_final.odb
TARGETS_SPEF_SLOW ?= $(FLOW_BUILD)/6_final.spef
POWER_TSV         ?= build/signoff/vega_engine/power/instances.tsv
export TARGETS_ODB TARGETS_SPEF_SLOW POWER_TSV

targets:
	$(OPENROAD) scripts/report_targets.tcl

# Each damage must turn its own report line into a miss.
targets-damage:
	@mkdir -p $(CHECK_BUILD)
	@for entry in slvt:'^slvt_share ' clock:'^core_clk_registers_skew ' port:'^port_offset_slow ' keepout:'^m7_keepout_tracks_taken ' power:'\.macro .* MISS$$'; do \
		item=$${entry%%:*}; pattern=$${entry#*:}; \
		log=$(CHECK_BUILD)/targets_damage_$$item.log; \
		TARGETS_DAMAGE=$$item $(OPENROAD) scripts/report_targets.tcl > $$log 2>&1; \
		if ! grep -E "$$pattern" $$log | grep -q ' MISS$$'; then \
			echo "report_targets shows no miss for damage $$item, see $$log"; \
			exit 1; \
		fi; \
		echo "report_targets misses on damage $$item, as it must"; \
	done

# ----------------------------------------------------------------------------
# Rev B
# ----------------------------------------------------------------------------

# Rev B adds the starvation guard as an ECO on the routed rev A tile. Its
# RTL and test changes are patches, applied to a copy in REVB_BUILD/src,
# and its stages run with FLOW_BUILD set to REVB_BUILD.
REVB_BUILD ?= build/revb
REVA_BUILD ?= build/flow

revb-sources:
	@rm -rf $(REVB_BUILD)/src
	@mkdir -p $(REVB_BUILD)/src
	@cp -r rtl tb model tests $(REVB_BUILD)/src/
	patch -s -d $(REVB_BUILD)/src -p1 < eco/revb.patch
	patch -s -d $(REVB_BUILD)/src -p1 < eco/revb_tests.patch
	python3 eco/revb_design.py design.json $(REVB_BUILD)/src $(REVB_BUILD)/design.json

revb-synth: revb-sources
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(REVB_BUILD)/synth RTL_FILES="$$(ls $(REVB_BUILD)/src/rtl/*.sv | sort | tr '\n' ' ')"

revb-gds: revb-synth finish
	@$(MAKE) --no-print-directory revb-stages FLOW_BUILD=$(REVB_BUILD)

revb-stages:
	$(call run_stage,revb_eco,eco/revb.tcl eco/find_nets.py eco/map_patch.py flow/vt_swap.tcl flow/pin_cuts.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.revb_eco $(FUNC_SDC) $(REVA_BUILD)/finish.hash $(FLOW_BUILD)/synth/synth.hash,7_revb_placed.odb,env REVA_BUILD=$(REVA_BUILD) REVB_SYNTH=$(FLOW_BUILD)/synth/1_synth.v $(OPENROAD) eco/revb.tcl,end of file)
	$(call run_stage,revb_route,eco/revb_route.sh eco/revb_route.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.revb_route $(FLOW_BUILD)/revb_eco.hash,7_revb_routed.odb,env OPENROAD='$(OPENROAD)' eco/revb_route.sh,end of file)
	$(call run_stage,revb_swap,flow/swap.sh flow/swap.tcl flow/extract.tcl flow/vt_swap.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.revb_swap $(FUNC_SDC) $(FLOW_BUILD)/revb_route.hash,7_revb_swap.odb,env OPENROAD='$(OPENROAD)' SWAP_SOURCE=7_revb_routed SWAP_TARGET=7_revb_swap flow/swap.sh,end of file)
	$(call run_stage,revb_finish,flow/finish.tcl flow/libraries.tcl $(FLOW_BUILD)/settings.revb_finish $(FUNC_SDC) $(FLOW_BUILD)/revb_swap.hash,7_revb.odb,env FINISH_SOURCE=7_revb_swap FINISH_TARGET=7_revb $(OPENROAD) flow/finish.tcl,end of file)
	$(call run_stage,revb_gds,flow/stream_gds.sh $(FLOW_BUILD)/revb_finish.hash,7_revb.gds,env GDS_NAME=7_revb flow/stream_gds.sh,end of file)

scan-shift-revb: revb-gds
	NETLIST=$(REVB_BUILD)/7_revb.v CHAIN_REPORT=$(REVB_BUILD)/reports/scan_chains.txt SCAN_BUILD=$(CHECK_BUILD)/scan_shift_revb scripts/scan_shift.sh

# The rev B bench's starvation run must fail on the rev A RTL, and the
# check must fail when it is given the rev B RTL, on which the run passes.
starvation-reva: revb-sources
	scripts/starvation_reva.sh

starvation-reva-damage: revb-sources
	@if RTL_DIR=$(REVB_BUILD)/src/rtl RUN_BUILD=$(CHECK_BUILD)/starvation_reva_damage \
		scripts/starvation_reva.sh > $(CHECK_BUILD)/starvation_reva_damage.log 2>&1; then \
		echo "starvation_reva passed on the rev B RTL, see $(CHECK_BUILD)/starvation_reva_damage.log"; \
		exit 1; \
	fi
	@grep -Eq "starvation_reva: FAIL, the starvation run .* passes on" $(CHECK_BUILD)/starvation_reva_damage.log || { \
		echo "starvation_reva failed on the rev B RTL for another reason, see $(CHECK_BUILD)/starvation_reva_damage.log"; exit 1; }
	@echo "starvation_reva fails on the rev B RTL, as it must"

# The ECO's own targets against rev A. Macros and the clock tree are held
# by the [frozen] table of the rev B configuration.
REVA_ODB ?= $(REVA_BUILD)/6_final.odb
REVB_ODB ?= $(REVB_BUILD)/7_revb.odb

revb-targets: revb-gds
	env REVA_ODB=$(REVA_ODB) REVB_ODB=$(REVB_ODB) $(OPENROAD) eco/check_revb.tcl

# Each damage of the loaded rev B design must fail the check and turn its
# own report line into a miss.
revb-targets-damage: revb-gds
	@mkdir -p $(CHECK_BUILD)
	@for entry in cells:cells_added_or_moved power:power_grid_shapes_changed \
		leaf:count_flops_off_leaf chain:count_flops_off_chain balance:scan_chain_spread_pct; do \
		item=$${entry%%:*}; line=$${entry#*:}; \
		log=$(CHECK_BUILD)/revb_targets_damage_$$item.log; \
		if env REVA_ODB=$(REVA_ODB) REVB_ODB=$(REVB_ODB) REVB_DAMAGE=$$item \
			$(OPENROAD) eco/check_revb.tcl > $$log 2>&1; then \
			echo "check_revb passed with damage $$item, see $$log"; \
			exit 1; \
		fi; \
		if ! grep -Eq "^$$line .* MISS$$" $$log; then \
			echo "check_revb shows no $$line miss for damage $$item, see $$log"; \
			exit 1; \
		fi; \
		echo "check_revb misses $$line on damage $$item, as it must"; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points follow the power grid. The committed list must equal the
# one written from the grid just built.
power-sources: pdn
	POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/power_sources.toml $(FLOW_BUILD)/power_sources.toml

# The project's own checks beside the sign-off command
OWN_CHECKS ?= check-floorplan loop-slack targets scan-shift scan-shift-damage reset-x targets-damage scan-shift-revb revb-targets revb-targets-damage starvation-reva starvation-reva-damage

# Rev A is judged before rev B is built. Every check runs, and the target
# fails if any of them failed. SIGNOFF_FLAGS=--record renews the figures
# in runs/signoff.csv.
CONFIG_REVB   ?= signoff/vega_engine_revb.toml
SIGNOFF_FLAGS ?=

signoff: gds views power-sources
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory revb-gds || status=1; \
	$(MAKE) --no-print-directory views-revb || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB) -D revb=$(REVB_BUILD) -D reva=$(REVA_BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status

# The release's sign-off runs on the build that make signoff finished. The
# command refuses --record together with --release, so a release is
# make signoff, then make release. The stages and views are only checked to
# be current; both runs are made, and the target fails if either does.
release: views views-revb
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --release || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB) --release -D revb=$(REVB_BUILD) -D reva=$(REVA_BUILD) || status=1; \
	exit $$status
